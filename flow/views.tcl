# ============================================================================
# views.tcl  Partition abstract and timing views for the top
# ============================================================================

source flow/common.tcl

set source $::env(VIEW_SOURCE)
set output $::env(VIEW_FILE)
file mkdir [file dirname $output]

# Abstract
# Every layer that the partition uses is blocked over its whole outline, so the top
# crosses it only above M6.
if {$::env(VIEW_KIND) eq "lef"} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Timing view of one corner
# One corner a session, so the view keeps that corner's clock-to-output. The driver is
# left out, and the scan enable is free, so that the shift paths through the partition
# keep their arcs at the top.
set corner $::env(VIEW_CORNER)
set stage  [scan $source %d]
if {$stage >= 7} { set ::clock_tree_built 1 }
read_db $build_dir/$source.odb
read_timing $corner
set ::flow_timing_view 1
read_constraints
set_wire_values

# Before the tree the view has ideal clocks and placement wires. Behind it the clock
# is propagated, so the clock pin carries the insertion delay that the top's tree
# balances against, and a routed partition is extracted.
if {$stage >= 7} { set_propagated_clock [all_clocks] }
if {$stage >= 9} {
  extract_wires
} elseif {$stage == 8} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $settings(top)_$corner -cell_name $settings(top) $output
