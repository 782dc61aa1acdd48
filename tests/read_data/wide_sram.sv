// row staging and the return buffer in banks of two 256x256 macros. This file is
// read ahead of read_data_check.sv, whose binds at the top take the name below.

`define READ_DATA_TOP lazulite_edm_wide_sram

bind sram_256x256 read_data_mark u_read_mark (.clk (clk), .read (enable & ~write), .fresh ());

// the transmitter's flit register loads the merge chain, half h of bank b at bit 2b + h
bind `READ_DATA_TOP read_data_use #(.MACROS (8), .USE ("staging read in the flit stage")) u_staging_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_link_tx.valid_issued & ~u_link_tx.layout_issued),
  .needed ({{2{u_row_staging.bank_select[3]}}, {2{u_row_staging.bank_select[2]}},
            {2{u_row_staging.bank_select[1]}}, {2{u_row_staging.bank_select[0]}}}),
  .fresh  ({u_row_staging.g_bank[3].g_half[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[3].g_half[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[2].g_half[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[2].g_half[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[1].g_half[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[1].g_half[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[0].g_half[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[0].g_half[0].u_sram.u_read_mark.fresh})
);

// the ring read data register loads in the cycle after a taken read, which the
// writeback's first latency stage marks unless the beat is a zero fill. Slices 2h and
// 2h + 1 of the register take half h, each from the bank that its own copy of the
// bank select names, so a half is needed when either slice selects its bank.
bind `READ_DATA_TOP read_data_use #(.MACROS (4), .USE ("return ring read")) u_ring_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_writeback.pipe_valid_1 & ~u_writeback.pipe_zero_1),
  .needed ({u_return_buffer.read_bank_held[3] | u_return_buffer.read_bank_held[2],
            u_return_buffer.read_bank_held[1] | u_return_buffer.read_bank_held[0],
            ~u_return_buffer.read_bank_held[3] | ~u_return_buffer.read_bank_held[2],
            ~u_return_buffer.read_bank_held[1] | ~u_return_buffer.read_bank_held[0]}),
  .fresh  ({u_return_buffer.bank[1].half[1].u_macro.u_read_mark.fresh, u_return_buffer.bank[1].half[0].u_macro.u_read_mark.fresh,
            u_return_buffer.bank[0].half[1].u_macro.u_read_mark.fresh, u_return_buffer.bank[0].half[0].u_macro.u_read_mark.fresh})
);
