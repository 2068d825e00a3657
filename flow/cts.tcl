# ============================================================================
# cts.tcl  Register clock tree, SRAM clocks and timing repair
# ============================================================================

source flow/common.tcl
load_stage 6_detail_place $settings(corners)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the registers, and hold repair would pay for the difference. Their clock pins are
# taken off before the tree is built and hung on the register tree after it.
set sram_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter is_memory] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_pins [list $pin $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "SRAM clock pins off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Clock gates split by place
# ----------------------------------------------------------------------------
# A gate whose registers stand far apart heads a deep branch, so the tree clocks it
# well before them and its enable loses that time. A level may set clock_gate_split to
# a pattern of gate names and a span in um. Each such gate whose registers spread
# further than the span along either axis gets copies: its registers are cut, in order
# of place along their longer axis, into groups of about that extent, and each group
# takes a gate of its own with the same clock, enable and scan enable at the group's
# centre. The first group keeps the gate. The top's settings do not set it: on run
# T-Y19 the project's equivalence check found no partner for the copies
# (runs/top-gates.rst).
proc gate_sinks {gate} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} { return {} }
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc split_clock_gates {pattern span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICGx} [[$gate getMaster] getName]]} continue
    if {![regexp $pattern [$gate getName]]} continue
    set sinks [gate_sinks $gate]
    if {[llength $sinks] < 2} continue
    set xs [lmap iterm $sinks { lindex [center [[$iterm getInst] getBBox]] 0 }]
    set ys [lmap iterm $sinks { lindex [center [[$iterm getInst] getBBox]] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {max($width, $height)}]
    if {$extent <= $limit} continue
    set axis [expr {$height > $width ? 1 : 0}]
    set count [expr {int(ceil(double($extent) / $limit))}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [center [[$iterm getInst] getBBox]] $axis] }]]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set group 0} {$group < $count} {incr group} {
      set members [lmap entry [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $entry 0 }]
      if {![llength $members]} continue
      if {$group == 0} {
        set head $gate
      } else {
        set head [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$group"]
        foreach pin {CLK ENA SE} {
          [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_split$group"]
        $net setSigType CLOCK
        [$head findITerm GCLK] connect $net
        foreach iterm $members {
          set mterm [$iterm getMTerm]
          set inst [$iterm getInst]
          $iterm disconnect
          [$inst findITerm [$mterm getName]] connect $net
        }
        incr copies
      }
      set cx [expr {round([tcl::mathop::+ {*}[lmap iterm $members { lindex [center [[$iterm getInst] getBBox]] 0 }]] / [llength $members])}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap iterm $members { lindex [center [[$iterm getInst] getBBox]] 1 }]] / [llength $members])}]
      $head setLocation $cx $cy
      $head setPlacementStatus PLACED
    }
    incr gates
    puts [format "Clock gate %s: %d registers over %.1f um, %d gates" [$gate getName] [llength $sinks] \
      [ord::dbu_to_microns $extent] $count]
  }
  puts "Clock gates split: $gates, copies added: $copies"
  if {$copies} {
    connect_supplies
    detailed_placement
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[info exists settings(clock_gate_split)]} {
  split_clock_gates {*}$settings(clock_gate_split)
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The tree aims a quarter under the slew limit at the slow corner. Wires at global
# route came out about a fifth heavier than the placement estimate that the tree is
# built on. A level may give the tree builder a skew limit of its own, with room for
# what legalization and routing add; later stages hold the tree to clock_skew.
set slew_aim [expr {$settings(clock_slew_aim) * $settings(clock_slew)}]
set tree_skew [expr {[info exists settings(clock_tree_skew)] ? $settings(clock_tree_skew) : $settings(clock_skew)}]
set tree_options {}
# A level may bound the distance between the tree's cells, or the span of a cluster
# of sinks under one cell.
if {[info exists settings(clock_buffer_distance)]} {
  lappend tree_options -distance_between_buffers $settings(clock_buffer_distance)
}
if {[info exists settings(clock_cluster_diameter)]} {
  lappend tree_options -sink_clustering_max_diameter $settings(clock_cluster_diameter)
}
clock_tree_synthesis -buf_list $settings(clock_buffers) -root_buf $settings(clock_root) \
  -max_slew $slew_aim -max_sink_slew $settings(clock_slew) -max_skew $tree_skew -no_inverters {*}$tree_options

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Tree buffers below a net, through buffers alone, that drive register clock pins
# directly. Clock gates stop the walk, so the leaves carry the same gated clock as
# the net.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    set below [$output getNet]
    if {$below eq "NULL"} continue
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
    lappend leaves {*}[tree_leaves $below]
  }
  return $leaves
}

# Each SRAM takes the place of a leaf buffer of its own clock, ungated or behind its
# gate: one buffer of its own at the pin, just outside the keep-out, fed from the net
# that feeds the nearest such leaf buffer. Its clock
# so passes as many buffers as that of the registers around it, and the buffer drives
# the 25 fF clock pin over a short wire. A long wire from a leaf net gave the pin 90 to
# 110 ps of slew, and buffers hung two levels up overloaded the upper nets.
set offset [expr {$settings(macro_halo) + 1.0}]
set sram_buffer [lindex $settings(clock_buffers) end-1]
foreach entry $sram_pins {
  lassign $entry pin iterm root
  lassign [center [$iterm getBBox]] px py
  set best ""
  foreach leaf [tree_leaves $root] {
    lassign [center [$leaf getBBox]] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set sram [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if {$best eq "" || [input_net $best] eq "NULL"} {
    # A clock with no tree below it: the pin goes back on its own net
    $iterm connect $root
    puts "SRAM [$sram getName]/$pin_name: no leaf buffer, back on [$root getName]"
    continue
  }

  set feed [input_net $best]
  $iterm connect $feed
  lassign [center [$sram getBBox]] mx my
  set side [expr {$px < $mx ? -1 : 1}]
  set name [string map {\\ {} [ _ ] _ . _} [$sram getName]]_$pin_name
  insert_buffer -buffer_cell $sram_buffer -load_pins $pin \
    -location [list [expr {[ord::dbu_to_microns $px] + $side * $offset}] [ord::dbu_to_microns $py]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "SRAM %s/%s: fed from %s beside leaf %s, %.1f um from the pin" [$sram getName] $pin_name \
    [$feed getName] [$best getName] [ord::dbu_to_microns $nearest]]
}

# Clock nets over the aim, the SRAMs' feeding nets among them, get stronger drivers
estimate_parasitics -placement
repair_clock_slew $slew_aim

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Read again, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Clock gates on critical enables
# ----------------------------------------------------------------------------
# Repairs leave clock gates alone. A level that sets clock_gate_swap_margin gives each
# gate whose enable has less setup slack than that (in ps) the SLVT cell of its size,
# whose setup time at SS is about 35 ps against about 60 ps for RVT. No level sets it
# yet; run T-Y19 did (runs/top-gates.rst).
if {[info exists settings(clock_gate_swap_margin)]} {
  set swapped 0
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R"] {
    set slack ""
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "ENA"} { set slack [get_property $pin slack_max] }
    }
    if {$slack eq "" || $slack >= $settings(clock_gate_swap_margin)} continue
    regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [get_property $gate ref_name] -> size
    replace_cell $gate ${size}_ASAP7_75t_SL
    incr swapped
  }
  puts "Clock gates under $settings(clock_gate_swap_margin) ps of enable slack, swapped to SLVT: $swapped"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition clock delays
# ----------------------------------------------------------------------------
# A level may clock a hardened partition later than the tree's balance, where the
# partition's inputs miss setup and its outputs have slack to give. Buffers are added
# at the partition's clock pin one at a time until the pin's arrival has grown by the
# delay asked for, and are kept out of later tree repairs.
if {[info exists settings(partition_clock_delay)]} {
  estimate_parasitics -placement
  foreach {name delay} $settings(partition_clock_delay) {
    set pin [get_pins $name/clk]
    set base [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center [$iterm getBBox]] px py
    lassign [center [[$iterm getInst] getBBox]] mx my
    set y [expr {[ord::dbu_to_microns $py] + ($py > $my ? 1.0 : -1.0)}]
    set added 0.0
    for {set count 1} {$count <= 4 && $added < $delay - 5.0} {incr count} {
      set buffer [string map {. _} $name]_clock_delay_$count
      insert_buffer -buffer_cell [lindex $settings(clock_buffers) 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $px] $y] -buffer_name $buffer -net_name $buffer
      set net [$iterm getNet]
      $net setSigType CLOCK
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set_dont_touch [get_cells [[$driver getInst] getName]] }
      }
      estimate_parasitics -placement
      set added [expr {[get_property $pin arrival_max_rise] - $base}]
    }
    puts [format "Partition %s: clock %.1f ps later with %d buffers (asked %.1f ps)" $name $added [expr {$count - 1}] $delay]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin $settings(hold_margin)

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/7_cts_tree.rpt
report_clock_skew -digits 1 > $build_dir/reports/7_cts_skew.rpt
report_stage 7_cts [clock_figures $settings(clock_slew)]
save_stage 7_cts
