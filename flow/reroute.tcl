# ============================================================================
# reroute.tcl  Reroute of the nets at the router's markers
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_eco $settings(corners)

set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_reroute_drc.rpt
file copy -force $build_dir/reports/9_eco_drc.rpt $drc_file

proc marker_nets {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set nets {}
  foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach word $sources {
      if {[regexp {^net:(.*)$} $word -> name]} { dict set nets $name 1 }
    }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The nets of the markers that the routed repair left are taken out and routed again
# from new guides, in a session of their own on the saved repair. On run T-X this
# closed all 130 markers in one call, where a further call from the old wires left 74.
# Done in the repair's own session after its second round, it took 728 markers to
# over 2,600 (runs/top-corners.rst).
proc reroute_markers {calls} {
  global block settings bottom top drc_file
  set violations [count_markers $drc_file]
  for {set call 1} {$call <= $calls && $violations > 0} {incr call} {
    global_route -start_incremental
    set count 0
    foreach name [marker_nets $drc_file] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    puts "Reroute: $violations router violations, $count of their nets routed again (call $call)"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
      -or_seed $settings(route_seed) -verbose 1
    set violations [count_markers $drc_file]
  }
  return $violations
}
set violations [reroute_markers 3]

# ----------------------------------------------------------------------------
# Repair on the final wires
# ----------------------------------------------------------------------------
# The last failing ends, hold under the margin and slew or load over the limits are
# repaired in rounds that route their changes at once. The design-rule repair of
# T-X3's repair had left 5 pins over the slew limit at sign-off, and one more round of
# it alone here put a slew buffer on a return bus and lost 46 ps (runs/top-stage.rst).
remove_fillers
tool_routed_repair $settings(routed_setup_margin) $settings(routed_hold_margin) $bottom $top $settings(route_seed) \
  $drc_file
set violations [reroute_markers 2]
filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
connect_supplies
check_placement -verbose

# The database is written before extraction, which drops the router's patches
save_stage 9_reroute

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
report_stage 9_reroute [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
