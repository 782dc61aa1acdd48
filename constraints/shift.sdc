# times in ps, capacitance in fF

# clocks, both driven by the tester at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan enable held high at the scan flops while shifting
# The case is set on the flops' SE pins rather than on the port, because the clock
# gates' rising clock arc holds only while neither ENA nor SE is a constant 1. Held
# at the port, the timer passes no rising edge through any gate, and every register
# behind one goes untimed. The gates' SE pins take the tester's budget instead.
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins [lmap cell $scan_flops { string cat [get_full_name $cell] /SE }]]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they carry twice the derate
set macro_cells [get_lib_cells */fake*]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival cfg_clk]

# scan chains, 0 to 14 on clk and 15 on cfg_clk
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 2500 [get_ports [concat scan_en $core_chain_inputs]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat scan_en $core_chain_inputs]]
set_output_delay {*}$core_clock -max 2500 [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_chain_outputs]

set_input_delay {*}$port_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[15]}]

# functional ports, strobed by the tester at the same budget
set core_inputs [get_ports {rtr_valid rtr_data* rel_ready
                            axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid* axi_awready axi_wready axi_bvalid axi_bresp* axi_bid*
                            link_tx_credit link_rx_valid link_rx_hdr* link_rx_data*}]
set core_outputs [get_ports {rtr_ready rel_valid rel_data*
                             axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arid* axi_rready
                             axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awid* axi_wvalid axi_wdata* axi_wstrb* axi_wlast
                             axi_bready
                             link_tx_valid link_tx_hdr* link_tx_data* link_rx_credit}]
set_input_delay {*}$core_clock -max 2500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$port_clock -max 2500 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 2500 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# register port crossing
# the clocks stay asynchronous while shifting, since every chain keeps to one domain.
# the held handshake words are bounded as in functional mode, with no hold check.
set core_period [format %.1f [expr { 1e6 / $::env(CORE_CLOCK_MHZ) }]]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# both resets stay asynchronous inputs into their synchronizers and the handshake
# output gates, with no hold check. rst_n is bounded by one shift period here,
# because its path to the handshake outputs also carries the tester's 2.5 ns
# output budget, which one core period cannot hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
