# times in ps, capacitance in fF

# clocks
# the configuration gives the core clock in MHz (CORE_CLOCK_MHZ). The period is taken
# to a tenth of a picosecond and the setup uncertainty is 3% of it, rounded up.
set core_period [format %.1f [expr { 1e6 / $::env(CORE_CLOCK_MHZ) }]]
set core_setup_uncertainty [format %.1f [expr { ceil(3e5 / $::env(CORE_CLOCK_MHZ) - 1e-6) / 10.0 }]]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan enable held low in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# router and release streams, north edge
set north_inputs [get_ports {rtr_valid rtr_data* rel_ready}]
set north_outputs [get_ports {rtr_ready rel_valid rel_data*}]
set_input_delay {*}$core_clock -max $::env(STREAM_BUDGET_PS) $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max $::env(STREAM_BUDGET_PS) $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# axi4 manager, west edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid* axi_awready axi_wready axi_bvalid axi_bresp* axi_bid*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arid* axi_rready
                            axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awid* axi_wvalid axi_wdata* axi_wstrb* axi_wlast
                            axi_bready}]
set_input_delay {*}$core_clock -max $::env(AXI_BUDGET_PS) $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max $::env(AXI_BUDGET_PS) $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# link port, east edge
set link_inputs [get_ports {link_tx_credit link_rx_valid link_rx_hdr* link_rx_data*}]
set link_outputs [get_ports {link_tx_valid link_tx_hdr* link_tx_data* link_rx_credit}]
set_input_delay {*}$core_clock -max $::env(LINK_BUDGET_PS) $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max $::env(LINK_BUDGET_PS) $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# register port, south edge
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$port_clock -max 2500 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 2500 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# scan chains
# scan_in is read only through the scan muxes, which the case analysis closes, and
# scan_out follows the last flop of each chain; both keep a budget so that no port
# is left without one
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $::env(STREAM_BUDGET_PS) [get_ports $core_chain_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_clock -max $::env(STREAM_BUDGET_PS) [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$port_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[15]}]

# register port crossing
# the request, address and data from cfg_port and the acknowledge, error and read data
# from regs are held stable while only request and acknowledge pass the synchronizers.
# one core period keeps every held bit well inside the synchronizers' latency, and hold
# has no meaning across the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# rst_n reaches the reset synchronizers of both domains and the gates that force the
# handshake outputs low, cfg_rst_n the register port's synchronizer and the gates that
# force its acknowledge, error and request to the core low. each is bounded to one
# period of the clock of the domain that it resets, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
