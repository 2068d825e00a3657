# ============================================================================
# views.tcl  Partition abstract and timing views for the top
# ============================================================================

source flow/common.tcl

set source $::env(VIEW_SOURCE)
file mkdir $build_dir/views

# Abstract
# Every layer that the partition uses is blocked over its whole outline, so the top
# crosses it only above M6.
if {$::env(VIEW_KIND) eq "lef"} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$settings(top).lef
  exit
}

# Timing view of one corner
# One corner a session, so the view keeps that corner's clock-to-output. The driver is
# left out, and the scan enable is free, so that the shift paths through the partition
# keep their arcs at the top.
set corner $::env(VIEW_CORNER)
read_db $build_dir/$source.odb
read_timing $corner
set ::flow_timing_view 1
read_constraints
set_wire_values

# Before the clock tree the view has ideal clocks and placement wires
estimate_parasitics -placement
write_timing_model -library_name $settings(top)_$corner -cell_name $settings(top) \
  $build_dir/views/$settings(top)_$corner.lib
