# ============================================================================
# finish.tcl  Final database, netlist, parasitics and reports
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "9_detail_route"}]
load_stage $routed $settings(corners)

# Supplies of every cell, fill and taps included
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------
save_stage 10_final
write_verilog $build_dir/10_final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_wires
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} { puts "Ports without a buffer: $unbuffered" }
report_stage 10_final [dict merge \
  [dict create "router violations" [count_markers $build_dir/reports/${routed}_drc.rpt]] \
  [clock_figures $settings(clock_slew)] [dict create "unbuffered ports" [llength $unbuffered]]]
