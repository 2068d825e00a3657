# ============================================================================
# cbr_top.func.sdc  Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period      740.7
set ring_period 10000
create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The map and tracker SRAMs have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Update port, west edge
set_input_delay  {*}$outside -max 330 [get_ports {upd_valid upd_slot* upd_line* upd_data* upd_be*}]
set_input_delay  {*}$outside -min 0   [get_ports {upd_valid upd_slot* upd_line* upd_data* upd_be*}]
set_output_delay {*}$outside -max 330 [get_ports upd_ready]
set_output_delay {*}$outside -min 0   [get_ports upd_ready]

# Draw begin, west edge
set_input_delay  {*}$outside -max 300 [get_ports {drw_begin_valid drw_begin_id*}]
set_input_delay  {*}$outside -min 0   [get_ports {drw_begin_valid drw_begin_id*}]
set_output_delay {*}$outside -max 300 [get_ports drw_begin_ready]
set_output_delay {*}$outside -min 0   [get_ports drw_begin_ready]

# Draw done and bind, east edge
set_input_delay  {*}$outside -max 300 [get_ports {drw_done_valid drw_done_id*}]
set_input_delay  {*}$outside -min 0   [get_ports {drw_done_valid drw_done_id*}]
set_output_delay {*}$outside -max 300 [get_ports drw_bind_*]
set_output_delay {*}$outside -min 0   [get_ports drw_bind_*]

# Fetch requests and returns, east edge
set_input_delay  {*}$outside -max 480 [get_ports {fch*_req_valid fch*_req_version* fch*_req_line*}]
set_input_delay  {*}$outside -min 0   [get_ports {fch*_req_valid fch*_req_version* fch*_req_line*}]
set_output_delay {*}$outside -max 480 [get_ports {fch*_req_ready fch*_ret_*}]
set_output_delay {*}$outside -min 0   [get_ports {fch*_req_ready fch*_ret_*}]

# Scan ports, south edge
# The chains carry nothing in this mode, but their last registers still reach scan_out,
# partly from the north partitions across the die. These ports get all but 100 ps of
# the cycle; shift mode times them against the tester's 4 ns. Chain 7 is the register
# ring's and is timed with the ring ports.
set scan_inputs  [get_ports scan_en]
set scan_outputs {}
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit == 7} continue
  lappend scan_inputs  [get_ports "scan_in\[$bit\]"]
  lappend scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$outside -max 100 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Register ring ports
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_* scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_* scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_* scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter through their synchronizers. The
# delay to the first stage is bounded by one core period, and hold does not apply.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends on a synchronizer or on data held
# stable behind one, so its delay is bounded by one core period and hold does not apply.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
