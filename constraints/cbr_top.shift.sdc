# ============================================================================
# cbr_top.shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set period      10000
set ring_period 10000
create_clock -name scan_clk -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {scan_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {scan_clk ring_clk}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Held at 1 in this mode: every register shifts
set_case_analysis 1 [get_ports scan_en]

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
# Scan clock ports
# ----------------------------------------------------------------------------
# The tester's 4 ns each way on every port but the ring's. Chain 7 is the register
# ring's and shifts on ring_clk.
set outside [at_mean_arrival scan_clk]
set inputs  [get_ports {scan_en upd_valid upd_slot* upd_line* upd_data* upd_be* drw_begin_valid drw_begin_id* drw_done_* fch*_req_valid fch*_req_version* fch*_req_line*}]
set outputs [get_ports {upd_ready drw_begin_ready drw_bind_* fch*_req_ready fch*_ret_*}]
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit == 7} continue
  lappend inputs  [get_ports "scan_in\[$bit\]"]
  lappend outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs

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
# Crossings between scan_clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous, and the chains never cross between them. The remaining
# crossings end on synchronizers or on data held behind one, as in functional mode.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]
