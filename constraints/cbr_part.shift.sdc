# ============================================================================
# cbr_part.shift.sdc  Partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

# The SRAMs have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester's 4 ns each way, as at the top
set outside [at_mean_arrival scan_clk]
set budget  4000

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0       $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs
