# Gozo-CBR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["drw_begin_*", "drw_done_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["drw_bind_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["fch*_req_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["fch*_ret_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_fetch_lines_per_cycle"
min = 2.0

[[goal]]
figure = "bench_merges_per_cycle"
min = 1.0

# Outline at RTL freeze: 714.366 x 357.210 um, from the partitions at 63%
[[goal]]
figure = "die_area_um2"
max = 255700

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x28 = 1.0 }
