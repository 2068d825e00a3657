# ============================================================================
# global_route.tcl  Global route, timing repair, antennas, congestion map
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts $settings(corners)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------
# A level may give the clock a range of its own from here on (clock_route_layers, set
# by no level yet; run T-Y19 took M6 and M7, runs/top-gates.rst); the floorplan and
# placement read clock_layers
set clock_route [expr {[info exists settings(clock_route_layers)] ? $settings(clock_route_layers) : $settings(clock_layers)}]
set_routing_layers -signal $settings(signal_layers) -clock $clock_route
foreach {layers adjustment} $settings(route_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Congestion is accepted here so that the map below can show where it stands; the
# stage fails on any overflow that is left at its end.
global_route -allow_congestion -congestion_iterations $settings(route_iterations) -verbose \
  -congestion_report_file $build_dir/reports/8_global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------
# The clock first, since each change to it moves its branch against the rest of the
# tree and so changes setup and hold. Clock nets over the slew limit on the routes get
# stronger drivers; only those over the limit itself.
estimate_parasitics -global_routing
global_route -start_incremental
tool_clock_repair [expr {$settings(clock_slew_aim) * $settings(clock_slew)}] $settings(clock_skew)
estimate_parasitics -global_routing
repair_clock_slew $settings(clock_slew)
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Repaired only where the kit has rules and a diode cell; a violation that stays fails.
set antennas [check_antennas -report_file $build_dir/reports/8_global_route_antennas.rpt]
if {$antennas && $settings(antenna_diode) ne ""} {
  repair_antennas $settings(antenna_diode) -ratio_margin 30
  set antennas [check_antennas -report_file $build_dir/reports/8_global_route_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------
# Usage over capacity of the horizontal and vertical routing layers in bins of a few
# gcells, with the die and the macros, for the picture. A layer closed in a gcell (over
# a macro that blocks it) counts for neither. The overflow is the sum of usage over
# capacity across every gcell and layer.
proc write_congestion_map {file bin} {
  global block tech
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    if {[$layer getRoutingLevel] > [[$tech findLayer [lindex [split $::settings(signal_layers) -] 1]] getRoutingLevel]} continue
    lappend layers $layer [$layer getDirection]
  }

  set out [open $file w]
  puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  set overflow 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i $bin} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j $bin} {
      array set used {HORIZONTAL 0 VERTICAL 0}
      array set room {HORIZONTAL 0 VERTICAL 0}
      for {set x $i} {$x < min($i + $bin, [llength $xs] - 1)} {incr x} {
        for {set y $j} {$y < min($j + $bin, [llength $ys] - 1)} {incr y} {
          foreach {layer direction} $layers {
            set usage    [$grid getUsage $layer $x $y]
            set capacity [$grid getCapacity $layer $x $y]
            if {$usage > $capacity} { set overflow [expr {$overflow + $usage - $capacity}] }
            if {$capacity == 0} continue
            set used($direction) [expr {$used($direction) + $usage}]
            set room($direction) [expr {$room($direction) + $capacity}]
          }
        }
      }
      set x0 [ord::dbu_to_microns [lindex $xs $i]]
      set y0 [ord::dbu_to_microns [lindex $ys $j]]
      set x1 [ord::dbu_to_microns [lindex $xs [expr {min($i + $bin, [llength $xs] - 1)}]]]
      set y1 [ord::dbu_to_microns [lindex $ys [expr {min($j + $bin, [llength $ys] - 1)}]]]
      set horizontal [expr {$room(HORIZONTAL) ? double($used(HORIZONTAL)) / $room(HORIZONTAL) : 0}]
      set vertical   [expr {$room(VERTICAL) ? double($used(VERTICAL)) / $room(VERTICAL) : 0}]
      puts $out [format "bin %.3f %.3f %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1 $horizontal $vertical]
    }
  }
  close $out
  return [expr {round($overflow)}]
}

set overflow [write_congestion_map $build_dir/reports/8_global_route_congestion.map 4]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 8_global_route [dict merge [dict create overflow $overflow antennas $antennas] \
  [clock_figures $settings(clock_slew)]]

# The stage is saved also with overflow, for a look at the routes; make then removes
# the database and keeps the DEF. A run may let a small overflow through to detailed
# routing (FLOW_OVERFLOW_LIMIT from make's OVERFLOW_LIMIT, 0 by default), and says so.
save_stage 8_global_route
set limit [expr {[info exists ::env(FLOW_OVERFLOW_LIMIT)] ? $::env(FLOW_OVERFLOW_LIMIT) : 0}]
if {$overflow > $limit} {
  error "Global route: overflow of $overflow tracks; detailed routing needs none"
} elseif {$overflow} {
  puts "Global route: overflow of $overflow tracks let through to detailed routing (limit $limit)"
}
