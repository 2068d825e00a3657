# ============================================================================
# detail_route.tcl  Fill, detailed route and router checks
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_global_route $settings(corners)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap cells go in before routing, so the router sees their M1 shapes. Decaps
# added to a routed block can break spacing to its wires. The taps stay as placed.
filler_placement $settings(fill_cells)
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_detail_route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $settings(route_seed) -verbose 1
set violations [count_markers $drc_file]

# The database is written before extraction, which drops the router's patches
save_stage 9_detail_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
report_stage 9_detail_route [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
