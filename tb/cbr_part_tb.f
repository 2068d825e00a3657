// ============================================================================
// cbr_part_tb.f  Sources of the partition testbench, from the project root
// ============================================================================
rtl/common/cbr_clock_gate.v
rtl/common/cbr_ecc16_decode.v
rtl/common/cbr_ecc16_encode.v
rtl/common/cbr_ecc72_decode.v
rtl/common/cbr_ecc72_encode.v
rtl/common/cbr_regfile_64x64.v
rtl/common/cbr_sram_256x128.v
rtl/common/cbr_sram_256x64.v
rtl/part/cbr_count.v
rtl/part/cbr_entry_select.v
rtl/part/cbr_free_bitmap.v
rtl/part/cbr_lane.v
rtl/part/cbr_lane_scheduler.v
rtl/part/cbr_line_decode.v
rtl/part/cbr_line_encode.v
rtl/part/cbr_part.v
rtl/part/cbr_part_input.v
rtl/part/cbr_return_mux.v
rtl/part/cbr_status.v
rtl/part/cbr_write_buffer.v
sim/cells/ICGx1_ASAP7_75t_R.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_64x64.v
tb/cbr_part_tb.sv
