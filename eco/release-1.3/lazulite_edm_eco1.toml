include = ["signoff/lazulite_edm.limits.toml", "signoff/lazulite_edm.bumps.toml"]
design = "build/eco/design.json"
patience = 2

# the patched RTL synthesized (make eco1-synth) and the layout of the metal-only change
[files]
synth = "build/eco/synth/lazulite_edm.v"
def = "build/eco/layout/lazulite_edm.def"
gds = "build/eco/layout/lazulite_edm.gds"

[frozen]
start = "build/layout/lazulite_edm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "V6"]
reason = "metal-only change on the routed release-1.2 layout: the spare cells are wired on M1 to M5, so the two top metals and the vias between them stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the seven-layer platform that the layout was made with (make platform)
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLOCK_MHZ = "1350", LINK_BUDGET_PS = "480", AXI_BUDGET_PS = "330", STREAM_BUDGET_PS = "300" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLOCK_MHZ = "1350", LINK_BUDGET_PS = "480", AXI_BUDGET_PS = "330", STREAM_BUDGET_PS = "300" }

# the tester's budget while shifting, a quarter of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports in functional mode: scan_in reaches only the closed scan muxes and
# scan_out follows the last flop of a chain, so they carry the router stream's
# budget on clk and the register port's on cfg_clk
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xreq*"]
stages = 3
reason = "the register port's request enters the core through a three-stage synchronizer in regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack*"]
stages = 2
reason = "the core's acknowledge enters the register port through a two-stage synchronizer in cfg_port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xwe*", "u_cfg_port.xaddr*", "u_cfg_port.xwdata*"]
reason = "held stable by cfg_port from before the request rises until the acknowledge is seen, and read by regs only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xerr*", "u_regs.xrdata*"]
reason = "held stable by regs while the acknowledge is high, and read by cfg_port only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, each synchronized into the domains that it resets (rst_n also into cfg_clk as the core's reset state)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arid", "axi_awsize", "axi_awburst", "axi_awid", "axi_wstrb"]
reason = "AXI4 fields that the block fixes: 64-byte beats, INCR bursts, read ID 0, write ID 1 and full write strobes"

[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
]
reason = "read bursts start on a 64-byte row beat, so the low address bits are zero"

[[allow]]
what = "unread_input"
names = [
    "rtr_data[75]", "rtr_data[76]", "rtr_data[77]", "rtr_data[78]", "rtr_data[79]", "rtr_data[80]", "rtr_data[81]", "rtr_data[82]",
    "rtr_data[83]", "rtr_data[84]", "rtr_data[85]", "rtr_data[86]", "rtr_data[87]", "rtr_data[88]", "rtr_data[89]", "rtr_data[90]",
    "rtr_data[91]", "rtr_data[92]", "rtr_data[93]", "rtr_data[94]", "rtr_data[95]", "rtr_data[96]", "rtr_data[97]", "rtr_data[98]",
    "rtr_data[99]", "rtr_data[100]", "rtr_data[101]", "rtr_data[102]", "rtr_data[103]", "rtr_data[104]", "rtr_data[105]", "rtr_data[106]",
    "rtr_data[107]", "rtr_data[108]", "rtr_data[109]", "rtr_data[110]", "rtr_data[111]", "rtr_data[112]", "rtr_data[113]", "rtr_data[114]",
    "rtr_data[115]", "rtr_data[116]", "rtr_data[117]", "rtr_data[118]", "rtr_data[119]", "rtr_data[120]", "rtr_data[121]", "rtr_data[122]",
    "rtr_data[123]", "rtr_data[124]", "rtr_data[125]", "rtr_data[126]",
]
reason = "router beat bits outside the expert IDs, the token index and the last flag are ignored"

[[allow]]
what = "unread_input"
names = [
    "link_rx_hdr[0]", "link_rx_hdr[1]", "link_rx_hdr[2]", "link_rx_hdr[3]", "link_rx_hdr[4]", "link_rx_hdr[5]", "link_rx_hdr[28]", "link_rx_hdr[29]",
    "link_rx_hdr[30]", "link_rx_hdr[31]", "link_rx_hdr[32]", "link_rx_hdr[33]", "link_rx_hdr[34]", "link_rx_hdr[35]", "link_rx_hdr[36]", "link_rx_hdr[37]",
    "link_rx_hdr[38]", "link_rx_hdr[39]", "link_rx_hdr[40]", "link_rx_hdr[41]", "link_rx_hdr[42]", "link_rx_hdr[43]", "link_rx_hdr[44]", "link_rx_hdr[45]",
    "link_rx_hdr[46]", "link_rx_hdr[47]", "link_rx_hdr[48]", "link_rx_hdr[49]", "link_rx_hdr[50]", "link_rx_hdr[51]", "link_rx_hdr[52]", "link_rx_hdr[53]",
    "link_rx_hdr[54]", "link_rx_hdr[55]", "link_rx_hdr[56]", "link_rx_hdr[57]", "link_rx_hdr[58]", "link_rx_hdr[59]", "link_rx_hdr[61]",
]
reason = "result flit header bits that carry no kind, parity, token, slot or beat are ignored"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "read beats are counted, so the last flag of a burst is ignored"

[power]
workload = "test=workload"

# timing floors of the change: the setup and hold slack of release 1.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0039

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0033
