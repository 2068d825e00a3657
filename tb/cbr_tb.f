// ============================================================================
// cbr_tb.f  Sources of the testbench, from the project root
// ============================================================================
rtl/common/cbr_clock_gate.v
rtl/common/cbr_ecc16_decode.v
rtl/common/cbr_ecc16_encode.v
rtl/common/cbr_ecc72_decode.v
rtl/common/cbr_ecc72_encode.v
rtl/common/cbr_regfile_64x64.v
rtl/common/cbr_reset_sync.v
rtl/common/cbr_sram_256x128.v
rtl/common/cbr_sram_256x64.v
rtl/common/cbr_sram_64x28.v
rtl/common/cbr_sync.v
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
rtl/top/cbr_count_queue.v
rtl/top/cbr_crossbar.v
rtl/top/cbr_fetch_arb.v
rtl/top/cbr_fetch_port.v
rtl/top/cbr_find_first.v
rtl/top/cbr_ingress.v
rtl/top/cbr_line_pools.v
rtl/top/cbr_map_bank.v
rtl/top/cbr_map_ctrl.v
rtl/top/cbr_reset_copies.v
rtl/top/cbr_retire.v
rtl/top/cbr_ring.v
rtl/top/cbr_ring_core.v
rtl/top/cbr_ring_handshake.v
rtl/top/cbr_ring_stop.v
rtl/top/cbr_slot_table.v
rtl/top/cbr_status_counter.v
rtl/top/cbr_status_sum.v
rtl/top/cbr_top.v
rtl/top/cbr_tracker.v
rtl/top/cbr_update_issue.v
rtl/top/cbr_version_alloc.v
sim/cells/ICGx1_ASAP7_75t_R.v
sim/macros/fakeram7_64x28.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_64x64.v
tb/cbr_ref.sv
tb/cbr_tb.sv
