# ============================================================================
# cbr_part.func.sdc  Partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 740.7
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Held at 0 in this mode. The flow sets flow_scan_free to leave it free, so that repair
# also sees the shift paths and buffers the enable's wide fan-out. The enable itself
# then carries no timing: it is static here and changes only between shifts.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views for the top are written without the driver, which would else be counted
# into every arc of the view.
if {![info exists ::flow_timing_view] || !$::flow_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every channel is registered at the pin on both sides. The partition keeps 40% of the
# period (296.3 ps) for its side of a port, pin to register or register to pin, and
# leaves 60% (444.4 ps) to the top for its register, the wire across a strip and its
# repeaters. The least delay is 0, so hold at the pin registers is closed here.
set outside [at_mean_arrival clk]
set budget  [expr {0.6 * $period}]

# Reset, scan, fetch, merge, counts, free lines
set inputs [get_ports {rst_n scan_en scan_in* fq_* mq_valid mq_line* mq_new mq_entry* mq_full mq_data* mq_be* mq_flip* ri_* rd_* fl_ready*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0       $inputs

# Scan, returns, lane slots, credits, grants, status
set outputs [get_ports {scan_out* fr_* lb_* mq_ready* fl_valid fl_line* st_*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs
