# ============================================================================
# eco_change.tcl  Changed cones into the routed partition, placed and routed
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

# Start database and patch from make
set start_db $::env(ECO_START_DB)
set patch    $::env(ECO_PATCH)

read_db $start_db
tool_settings
read_corners $settings(corners)
bar_cells
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
source $patch

set db    [ord::get_db]
set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_detail_route_drc.rpt

# Every cell as it stands, so that the changed ones can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Reserved area
# ----------------------------------------------------------------------------
# The free area beside the count register file: its rows from the file's lower edge
# to the core's upper edge, and this far to either side of it. The fill and decap
# cells there nearest to the file's pins give their rows to the new cells, three
# times the new cells' area, which leaves room for the repair's buffers.
set area_side 14.0
set area_below 6.0

set counts [$block findInst {u_count.u_counts.u_macro}]
set box [$counts getBBox]
set core [$block getCoreArea]
set area [list [expr {[$box xMin] - [ord::microns_to_dbu $area_side]}] \
               [expr {[$box yMin] - [ord::microns_to_dbu $area_below]}] \
               [expr {[$box xMax] + [ord::microns_to_dbu $area_side]}] \
               [$core yMax]]
lassign $area area_x0 area_y0 area_x1 area_y1
puts [format "ECO: reserved area (%.2f %.2f) (%.2f %.2f) um" \
  [ord::dbu_to_microns $area_x0] [ord::dbu_to_microns $area_y0] [ord::dbu_to_microns $area_x1] [ord::dbu_to_microns $area_y1]]

proc in_area {inst} {
  global area_x0 area_y0 area_x1 area_y1
  set cell [$inst getBBox]
  expr {[$cell xMin] >= $area_x0 && [$cell xMax] <= $area_x1 && [$cell yMin] >= $area_y0 && [$cell yMax] <= $area_y1}
}

proc is_fill {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------
# Brackets in a register's name are escaped in the database, as the netlist reader
# stores them, so that the parasitics and the netlist name the new registers alike.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# A port's logic hangs behind its input buffer, so the port's own load stays as it
# was. A register's or macro's pin keeps its net.
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {. _ [ _ ] _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
  }
  error "ECO: unknown reference $reference"
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each becomes the scan twin of its flop, as the scan step makes them. They hang on a
# leaf buffer of their own, driven from the net above the leaf of a kept register of
# the same clock, and they extend the scan chain whose output lies nearest.
foreach entry $eco_registers {
  set anchors([lindex $entry 3]) 1
}
set anchor [$block findInst [db_name [lindex [array names anchors] 0]]]
if {[llength [array names anchors]] != 1 || $anchor eq "NULL"} { error "ECO: the new registers need one kept register beside them" }

# The scan enable comes from the buffered net of the kept register, as the port's
# own net reaches only its input buffer
set enable [[$anchor findITerm SE] getNet]
set registers {}
foreach entry $eco_registers {
  lassign $entry name master output
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} { error "ECO: $name is a $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  [$inst findITerm QN] connect [patch_net $output]
  [$inst findITerm SE] connect $enable
  lappend registers $inst
}

# Clock leaf
set leaf_net [[$anchor findITerm CLK] getNet]
set leaf ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
}
if {$leaf eq ""} { error "ECO: the new registers need one clock leaf" }

# A leaf of 74 registers on one buffer reached 85 ps of clock slew (limit 60 ps),
# so they share leaves of at most this many, in name order, which keeps each
# register group of the fence together.
set leaf_size 25
set clock_buffers {}
set leaf_count [expr {([llength $registers] + $leaf_size - 1) / $leaf_size}]
for {set index 0} {$index < $leaf_count} {incr index} {
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clock_leaf_$index]
  set net [odb::dbNet_create $block eco_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set group [lrange [lsort -command compare_names $registers] [expr {$index * $leaf_size}] [expr {($index + 1) * $leaf_size - 1}]]
  foreach inst $group {
    [$inst findITerm CLK] connect $net
  }
  lappend clock_buffers $buffer
}
puts "ECO: [llength $registers] registers on $leaf_count new leaves beside [$leaf getName] ([[$leaf getMaster] getName])"

# Scan chain: the new registers go in ahead of the chain's output buffer
set nearest ""
set distance inf
for {set chain 0} {$chain < [lindex $settings(chains) 1]} {incr chain} {
  set port [$block findBTerm [format $settings(scan_out) $chain]]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set gap [expr {abs($x - ($area_x0 + $area_x1) / 2) + abs($y - $area_y1)}]
  if {$gap < $distance} {
    set distance $gap
    set nearest $chain
    set out_buffer $driver
  }
}
set chain_input [$out_buffer findITerm A]
set previous [$chain_input getNet]
foreach inst [lsort -command compare_names $registers] {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$chain_input disconnect
$chain_input connect $previous
puts "ECO: the new registers extend scan chain $nearest, ahead of [$out_buffer getName]"

# ----------------------------------------------------------------------------
# Cone cells and changed ends
# ----------------------------------------------------------------------------
set added {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
}
foreach entry $eco_ends {
  lassign $entry name pin reference
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "ECO: no register $name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}
puts "ECO: [llength $added] cone cells, [llength $eco_ends] changed register inputs"

# ----------------------------------------------------------------------------
# Room in the reserved area
# ----------------------------------------------------------------------------
# New cells start at the middle of the reserved area beside the file's pins.
set new_cells [concat $added $registers $clock_buffers]
set start_x [expr {$area_x0 + ([$box xMin] - $area_x0) / 2}]
set start_y [expr {($area_y0 + $area_y1) / 2}]

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set needed 0.0
foreach inst $new_cells {
  set needed [expr {$needed + [cell_area $inst]}]
}
set candidates {}
foreach inst [$block getInsts] {
  if {![is_fill $inst] || ![in_area $inst]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $start_x) + abs($y - $start_y)}] $inst]
}
set freed 0.0
set fill_removed 0
foreach candidate [lsort -real -index 0 $candidates] {
  if {$freed >= 3 * $needed} break
  set inst [lindex $candidate 1]
  set freed [expr {$freed + [cell_area $inst]}]
  odb::dbInst_destroy $inst
  incr fill_removed
}
puts [format "ECO: new cells %.1f um2; %d fill and decap cells removed beside the file, %.1f um2 free" \
  $needed $fill_removed $freed]

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Cells whose outputs reach nothing are removed, round by round, and then the nets
# that are left without a pin. Registers and macros stay.
set swept {}
set neighbours {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_fill $inst]} continue
    if {[regexp {^(TAPCELL|SDF|DFF|ICG)} [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { incr used; continue }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr used; break }
      }
    }
    if {$outputs && !$used} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} { lappend neighbours [[$other getInst] getName] }
        }
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "ECO: [llength $swept] dead cells and $empty empty nets removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the new cells move while the placement is made legal.
foreach inst $new_cells {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
proc lock_kept {} {
  global block before new_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
foreach {layers adjustment} $settings(route_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set locked [lock_kept]
detailed_placement
unlock $locked
set outside 0
foreach inst $new_cells {
  if {![in_area $inst]} { incr outside }
}
puts "ECO: [llength $new_cells] new cells placed, $outside of them outside the reserved area"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the partition's global route stage: slew and capacitance, then setup, then
# hold with the same margin. The kept cells and nets are not touched, since their
# timing was signed off on extracted wires and the estimates here are coarser: on a
# first trial the hold repair padded 494 kept cells. Only new and resized cells then
# move while the placement is made legal.
set kept_objects {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_objects $inst
  }
}
# The registers whose inputs changed keep their nets open too: their scan input
# paths were routed again, and one of them came out 0.3 ps short of hold at FF.
set changed_ends {}
foreach entry $eco_ends {
  dict set changed_ends [db_name [lindex $entry 0]] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_* [$net getName]]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $before $name] || [dict exists $changed_ends $name]} { set touched 1; break }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend kept_objects $net
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# New paths are repaired with setup and hold in hand, since the kept ones were
# signed off with about 14 ps and 6 ps, and the estimates here miss the extracted
# wires: the first trial left the fence's zero detection at 4.2 ps of setup, and a
# later one a new reset path at -3.4 ps of hold at the fast corner.
set setup_margin 15
set hold_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $kept_objects {
  $object setDoNotTouch 0
}
foreach buffer $clock_buffers {
  move_to_loads $buffer [[$buffer findITerm Y] getNet]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
}
set locked [lock_kept]
detailed_placement
unlock $locked
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and route
# ----------------------------------------------------------------------------
# Fill goes back into the gaps before routing, as in the partition's flow, so the
# router sees its shapes. The wires of every net on a new, resized or moved cell and
# on the cells around the removed ones are taken out and routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![is_fill $inst]} { lappend changed $inst }
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach name [lsort -unique $neighbours] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $inst ni $changed} { lappend changed $inst }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets routed again"

filler_placement -prefix ECO_FILL_ $settings(fill_cells)
connect_supplies
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $settings(route_seed) -verbose 1
set violations [count_markers $drc_file]
for {set call 1} {$call <= 2 && $violations > 0} {incr call} {
  puts "ECO: $violations router violations, further call $call"
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
}

# The database is written before extraction, which drops the router's patches
save_stage 9_detail_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set out [open $build_dir/reports/eco_change.txt w]
puts $out "start $start_db"
puts $out "fill removed $fill_removed"
puts $out "cone cells [llength $added]"
puts $out "registers [llength $registers]"
puts $out "dead cells [llength $swept]"
puts $out "changed cells [llength $changed]"
puts $out "rerouted nets [dict size $nets]"
puts $out "router violations $violations"
foreach inst $changed { puts $out "changed [$inst getName] [[$inst getMaster] getName]" }
foreach name $swept { puts $out "removed $name" }
close $out

extract_wires
report_stage 9_detail_route [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
