# Lampanga-IMD intra mode decision engine: the specification's limits
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sram2clk_128x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rank_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "ctu_cycle_excess"
value = "bench_ctu_cycles - (103936 / bench_lanes + 2080)"
max = 0

# Outline fixed at RTL freeze: 283.500 x 189.000 um, 1.5:1, 56% starting utilisation
[[goal]]
figure = "die_area_um2"
min = 53581
max = 53582

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Neighbour loop: last reconstructed tile accepted to the dependent block's first predicted tile, without contention
[[goal]]
figure = "bench_max_neighbour_loop"
max = 10
