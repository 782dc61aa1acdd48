kind = "block"
kit = "asap7"
# the 1.5 GHz speed grade of the 8-lane block
# ceiling: twice the estimate of 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# the estimates of 3.0, 2.0 and 1.5 mW hold at 1.35 GHz; the same accesses per
# cycle at 1.5 GHz draw 1500/1350 of them
[power.macro_mw]
fakeram_256x128 = 3.333
fakeram_256x64 = 2.222
fakeram7_256x32 = 1.667
fakeregfile_128x64 = 1.667

# core clock, 1.5 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.0200]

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

# core port budgets keep their share of the period: link 65%, axi 44.6%,
# router and release 40.5%

# link port, east edge
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.4333]
output_ns = [0.0, 0.4333]

# axi4 manager, west edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.297]
output_ns = [0.0, 0.297]

# router and release streams, north edge
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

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

[[goal]]
figure = "bench_count_tokens_per_kcycle"
min = 1000

[[goal]]
figure = "bench_tx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_first_address_latency_cycles"
max = 280

# outline of the grade's first synthesis: 1.6:1 at 63% starting utilization,
# die 238.734 x 379.350 um
[[goal]]
figure = "die_area_um2"
min = 90400
max = 90700
