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
set violations [count_markers $drc_file]
for {set call 1} {$call <= 3 && $violations > 0} {incr call} {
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

# ----------------------------------------------------------------------------
# Slew and capacitance on the final wires
# ----------------------------------------------------------------------------
# Buffers that the routed repair adds for slew can end on inputs whose wires the
# reroutes leave long: on T-X3 sign-off found 5 pins over the slew limit behind them.
# Any such net is repaired once more, with a margin, and only the changed cells move.
extract_wires
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "Reroute: $slew_misses slew and $load_misses capacitance violations on the final wires"
if {$slew_misses + $load_misses > 0} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  repair_design -slew_margin $settings(routed_slew_margin) -cap_margin $settings(routed_slew_margin)
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name]}]
    if {!$changed} {
      lassign [dict get $before $name] location master status
      if {[$inst getPlacementStatus] eq "LOCKED" && $status ne "LOCKED"} { $inst setPlacementStatus $status }
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Reroute: [dict size $nets] nets of new or resized cells routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
  for {set call 1} {$call <= 2 && $violations > 0} {incr call} {
    global_route -start_incremental
    foreach name [marker_nets $drc_file] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
      -or_seed $settings(route_seed) -verbose 1
    set violations [count_markers $drc_file]
  }
  filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
  connect_supplies
  check_placement -verbose
}

# The database is written before extraction, which drops the router's patches
save_stage 9_reroute

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
report_stage 9_reroute [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
