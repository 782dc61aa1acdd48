kind = "block"
kit = "asap7"
# ceiling: twice the estimate at two lanes, about 40% under 85,000 cells
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.5
fakeregfile_128x64 = 1.5

# core clock, 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0223]

# register port, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# link port, east edge
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# axi4 manager, west edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# router and release streams, north edge
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# register port, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the count pass takes four cycles a token at two lanes
[[goal]]
figure = "bench_count_tokens_per_kcycle"
min = 250

[[goal]]
figure = "bench_tx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_first_address_latency_cycles"
max = 280

# outline: 1.6:1 at 63% starting utilization of the two-lane first
# synthesis (9,414 um2 of cells, 41,994 um2 of macros), die 230.202 x 365.85 um
# (core 225.882 x 361.530 um)
[[goal]]
figure = "die_area_um2"
min = 84100
max = 84400
