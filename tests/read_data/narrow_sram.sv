// the revision's row staging and return buffer, in banks of four 256x128 macros

bind sram_256x128 read_data_mark u_read_mark (.clk (clk), .read (enable & ~write), .fresh ());

// the transmitter's flit register loads the merge chain, slice s of bank b at bit 4b + s
bind `READ_DATA_TOP read_data_use #(.MACROS (16), .USE ("staging read in the flit stage")) u_staging_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_link_tx.valid_issued & ~u_link_tx.layout_issued),
  .needed ({{4{u_row_staging.bank_select[3]}}, {4{u_row_staging.bank_select[2]}},
            {4{u_row_staging.bank_select[1]}}, {4{u_row_staging.bank_select[0]}}}),
  .fresh  ({u_row_staging.g_bank[3].g_slice[3].u_sram.u_read_mark.fresh, u_row_staging.g_bank[3].g_slice[2].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[3].g_slice[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[3].g_slice[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[2].g_slice[3].u_sram.u_read_mark.fresh, u_row_staging.g_bank[2].g_slice[2].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[2].g_slice[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[2].g_slice[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[1].g_slice[3].u_sram.u_read_mark.fresh, u_row_staging.g_bank[1].g_slice[2].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[1].g_slice[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[1].g_slice[0].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[0].g_slice[3].u_sram.u_read_mark.fresh, u_row_staging.g_bank[0].g_slice[2].u_sram.u_read_mark.fresh,
            u_row_staging.g_bank[0].g_slice[1].u_sram.u_read_mark.fresh, u_row_staging.g_bank[0].g_slice[0].u_sram.u_read_mark.fresh})
);

// the ring read data register loads in the cycle after a taken read, which the
// writeback's first latency stage marks unless the beat is a zero fill
bind `READ_DATA_TOP read_data_use #(.MACROS (8), .USE ("return ring read")) u_ring_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_writeback.pipe_valid_1 & ~u_writeback.pipe_zero_1),
  .needed ({u_return_buffer.read_bank_held[3], u_return_buffer.read_bank_held[2],
            u_return_buffer.read_bank_held[1], u_return_buffer.read_bank_held[0],
            ~u_return_buffer.read_bank_held[3], ~u_return_buffer.read_bank_held[2],
            ~u_return_buffer.read_bank_held[1], ~u_return_buffer.read_bank_held[0]}),
  .fresh  ({u_return_buffer.bank[1].slice[3].u_macro.u_read_mark.fresh, u_return_buffer.bank[1].slice[2].u_macro.u_read_mark.fresh,
            u_return_buffer.bank[1].slice[1].u_macro.u_read_mark.fresh, u_return_buffer.bank[1].slice[0].u_macro.u_read_mark.fresh,
            u_return_buffer.bank[0].slice[3].u_macro.u_read_mark.fresh, u_return_buffer.bank[0].slice[2].u_macro.u_read_mark.fresh,
            u_return_buffer.bank[0].slice[1].u_macro.u_read_mark.fresh, u_return_buffer.bank[0].slice[0].u_macro.u_read_mark.fresh})
);
