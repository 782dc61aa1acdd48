rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/regfile_128x64.sv
rtl/router_in.sv
rtl/expert_map.sv
rtl/index_lane.sv
rtl/index_buffer.sv
rtl/slot_scan.sv
rtl/layout_tx.sv
rtl/descriptor_queue.sv
rtl/assign_pass.sv
rtl/row_fetch.sv
rtl/row_staging.sv
rtl/link_tx.sv
rtl/link_rx.sv
rtl/return_buffer.sv
rtl/return_fifo.sv
rtl/writeback.sv
rtl/scoreboard.sv
rtl/regs.sv
rtl/cfg_port.sv
rtl/lazulite_edm.sv
