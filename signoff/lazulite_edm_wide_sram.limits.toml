kind = "block"
kit = "asap7"
# the wide-memory derivative of the power-recovered revision: row staging and
# return buffer in 256x256 macros, in the outline, pins and bumps of the
# released 8-lane block
# ceiling: twice the estimate of 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

# 256x256: the specification's figures at 256 words fit 1.0 mW plus 1.0 mW
# for every 64 bits of width (256x32 1.5, 256x64 2.0, 256x128 3.0 mW)
[power.macro_mw]
fakeram7_256x256 = 5.0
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

# the released 8-lane block's outline, so that the derivative takes its place:
# die 237.384 x 377.19 um (core 233.064 x 372.870 um)
[[goal]]
figure = "die_area_um2"
min = 89400
max = 89700

# at most 190 mW at SS in the workload, against 206.0 mW for the
# power-recovered revision: about 175 mW is expected from twelve fewer macros
# and half the clock pins in row staging and the return buffer
[[goal]]
figure = "power_mw"
max = 190
