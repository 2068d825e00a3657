# ============================================================================
# eco.tcl  Repair on the routed layout, reroute of the changed nets
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_detail_route $settings(corners)

set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_eco_drc.rpt

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------
# Leaf nets whose driver is already the strongest can still reach a far clock gate
# with a slow edge, as in the channels between the partitions. The pins over the
# limit on each such net get a buffer of their own beside them, fed from the net
# that feeds the leaf buffer, so that their clock passes as many buffers as before.
# Behind the leaf buffer instead, two rounds of it put 93 ps on a map bank's buffer
# gate, whose pin was 4 ps over the limit, and a slot gate's enable missed setup by
# 35 ps (run T-Y12).
proc repair_far_clock_pins {round} {
  global settings
  set far {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    if {[get_property $pin slew_max] <= $settings(clock_slew)} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {name iterms} $far {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
    incr count
    insert_buffer -buffer_cell [lindex $settings(clock_buffers) end-1] -load_pins $pins \
      -location $location -buffer_name clock_eco_${round}_$count -net_name clock_eco_${round}_$count
    set net [[lindex $iterms 0] getNet]
    $net setSigType CLOCK
    set level "behind"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set input [[$driver getInst] findITerm A]
      set leaf ""
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} { set leaf [$other getInst] }
      }
      if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
      set feed [[$leaf findITerm A] getNet]
      if {$feed eq "NULL"} continue
      $input disconnect
      $input connect $feed
      set level "beside"
    }
    puts [format "ECO: %d clock pins of %s over %.0f ps get a buffer %s its leaf buffer at (%.1f, %.1f)" \
      [llength $iterms] $name $settings(clock_slew) $level {*}$location]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers on failing setup paths
# ----------------------------------------------------------------------------
# Hold buffers put in at an earlier stage can outlive their need once the tree and
# the wires are final: on T-W2 the worst end, a fetch request input, passed eight of
# them with 40 ps of hold slack left. A hold buffer on a failing setup path goes where
# the hold slack through it stays above the margin with twice its delay taken off,
# which allows for the wire of the joined net. The cells on both of its nets are
# returned, so that their nets are routed again.
proc remove_spare_hold_buffers {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> name]} {
        dict set candidates $name 1
      }
    }
  }
  set neighbours {}
  set removed 0
  foreach name [dict keys $candidates] {
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    if {[get_property $output slack_max] >= 0} continue
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - 2 * $delay < $margin} continue
    set cells {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ne $name} { lappend cells [[$other getInst] getName] }
      }
    }
    if {[catch {remove_buffers $name} message]} {
      puts "ECO: hold buffer $name kept: $message"
      continue
    }
    lappend neighbours {*}$cells
    incr removed
  }
  puts "ECO: $removed of [dict size $candidates] hold buffers on failing setup paths removed"
  return [lsort -unique $neighbours]
}

# ----------------------------------------------------------------------------
# One round: repair on extracted wires, legal placement, reroute
# ----------------------------------------------------------------------------
# Fill gives its rows back to the repair. Every other cell is noted with its place and
# master, so that the changed ones can be found afterwards.
proc eco_round {round} {
  global block settings bottom top drc_file

  extract_wires
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # Slew and capacitance first, then hold, then spare hold buffers, then setup. Each
  # change costs a reroute in a crowded layout, so hold repair pads only the ends under
  # a small margin, and setup repair only sizes cells and swaps their threshold: on run T-W the
  # added buffering gained 4 ps for 4,086 buffers and 22,816 rerouted nets.
  global_route -start_incremental
  repair_far_clock_pins $round
  repair_design
  repair_timing -hold -hold_margin $settings(routed_hold_margin)
  set neighbours [remove_spare_hold_buffers $settings(hold_margin)]
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

  # Only new and resized cells move: the others are locked while the placement is
  # made legal
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation] && $inst ni $changed} {
      lappend changed $inst
    }
  }
  foreach name $neighbours {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ni $changed} { lappend changed $inst }
  }
  check_placement -verbose
  puts "ECO round $round: [llength $changed] cells new, resized or moved"

  # The wires of every net on a changed cell are taken out and routed again from the
  # updated guides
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
  puts "ECO round $round: [dict size $nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# The second round repairs what the reroute of the first left. The router goes on
# from its own wires while markers are left, since a further call can close knots
# that one call left.
foreach round {1 2} {
  eco_round $round
}
set violations [count_markers $drc_file]
for {set call 1} {$call <= 2 && $violations > 0} {incr call} {
  puts "ECO: $violations router violations, further call $call"
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decaps placed around routed wires can break their spacing, so only plain fill goes
# into the gaps that the repair left.
filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
connect_supplies
check_placement -verbose

save_stage 9_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
report_stage 9_eco [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
