# ============================================================================
# eco_top.tcl  Routed top on the ECO partition's timing views
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

# Start database from make; the partition's timing views are the ECO's
# (FLOW_PART_VIEWS), its abstract is unchanged
set start_db $::env(ECO_TOP_START_DB)
read_db $start_db
tool_settings
read_corners $settings(corners)
bar_cells
if {[info exists settings(reference_on_wires)] && $settings(reference_on_wires)} {
  extract_wires
}
read_constraints
set_propagated_clock [all_clocks]
set_wire_values

set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/10_eco_drc.rpt

# ----------------------------------------------------------------------------
# Ends that the ECO's views make worse
# ----------------------------------------------------------------------------
# The fence changes no port of the partition, so only the partition's pin arcs can
# move. An end is repaired only where it fails now and its slack fell by more than
# the tolerance against the start's own final report of the same corner.
extract_wires
set tolerance 1.0
set worse {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {kind limit} {max setup min hold} {
    set slack [worst_slack -$kind -corner $corner]
    puts [format "ECO top: %s %s worst slack %.1f ps on the ECO views" $corner $limit $slack]
    dict set worse "$corner $limit" $slack
  }
}

proc start_slack {corner limit} {
  global start_db
  set report [file join [file dirname $start_db] reports 10_final.rpt]
  set in [open $report]
  set text [read $in]
  close $in
  if {![regexp "$corner setup WNS (-?\[0-9.\]+) ps, TNS \[^,\]+, hold WNS (-?\[0-9.\]+) ps" $text -> setup hold]} {
    error "ECO top: no $corner slack in $report"
  }
  return [set $limit]
}

set repair 0
dict for {key slack} $worse {
  lassign $key corner limit
  set before [start_slack $corner $limit]
  puts [format "ECO top: %s %s %.1f ps on the start's views, %.1f ps on the ECO's" $corner $limit $before $slack]
  if {$slack < 0 && $slack < $before - $tolerance} { set repair 1 }
}

# ----------------------------------------------------------------------------
# Routed repair where needed
# ----------------------------------------------------------------------------
# As the top's own routed repair: slew and capacitance, hold, then setup by sizing
# alone, with the kept cells locked while the new and resized ones are made legal,
# and the nets of every changed cell routed again.
if {$repair} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 0
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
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
  puts "ECO top: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
  connect_supplies
} else {
  puts "ECO top: no end fails worse than before, so the routed top is kept as it is"
}

# ----------------------------------------------------------------------------
# Final database, netlist and reports
# ----------------------------------------------------------------------------
save_stage 10_final
write_verilog $build_dir/10_final.v
extract_wires
report_stage 10_final [dict merge [dict create "router violations" [count_markers $drc_file]] \
  [clock_figures $settings(clock_slew)]]
