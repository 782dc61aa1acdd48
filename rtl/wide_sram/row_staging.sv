module row_staging (
  input  logic         clk,
  input  logic         rst,

  input  logic         fill_valid,
  input  logic [1:0]   fill_bank,
  input  logic [7:0]   fill_beat,
  input  logic [511:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_parity,
  input  logic [10:0]  fill_token,
  input  logic         fill_poison,

  output logic         row_valid,
  output logic         row_parity,
  output logic [10:0]  row_token,
  output logic         row_poison,

  input  logic         read_enable,
  input  logic [7:0]   read_beat,
  output logic [511:0] read_data,
  input  logic         row_release
);

  // east input stage
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_beat;
  logic [511:0] write_data;
  logic         write_last;
  logic         write_parity;
  logic [10:0]  write_token;
  logic         write_poison;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= fill_bank;
    write_beat <= fill_beat;
    write_data <= fill_data;
    write_last <= fill_last;
    write_parity <= fill_parity;
    write_token <= fill_token;
    write_poison <= fill_poison;
  end

  // row records, one per bank, drained from the head
  logic [1:0]  head;
  logic [3:0]  record_valid;
  logic [3:0]  record_parity;
  logic [3:0]  record_poison;
  logic [10:0] record_token [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      record_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (row_release && head == b[1:0]) begin
          record_valid[b] <= 1'b0;
        end
        if (write_valid && write_last && write_bank == b[1:0]) begin
          record_valid[b] <= 1'b1;
        end
      end
      if (row_release) begin
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      record_parity[write_bank] <= write_parity;
      record_token[write_bank] <= write_token;
      record_poison[write_bank] <= write_poison;
    end
  end

  assign row_valid = record_valid[head];
  assign row_parity = record_parity[head];
  assign row_token = record_token[head];
  assign row_poison = record_poison[head];

  // banks
  logic [3:0]           bank_write;
  logic [3:0]           bank_read;
  logic [3:0]           bank_select;
  logic [3:0][511:0]    bank_data;
  logic [4:0][511:0]    chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select <= '0;
    end else begin
      bank_select <= bank_read;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = write_valid && write_bank == b;
    assign bank_read[b] = read_enable && head == b;

    // half h holds bits 256*h to 256*h+255 of the beat
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x256 u_sram (
        .clk        (clk),
        .enable     (bank_write[b] || bank_read[b]),
        .write      (bank_write[b]),
        .address    (bank_write[b] ? write_beat : read_beat),
        .write_data (write_data[256*h +: 256]),
        .read_data  (bank_data[b][256*h +: 256])
      );
    end

    // merge chain runs east from bank 0
    assign chain[b+1] = chain[b] | (bank_data[b] & {512{bank_select[b]}});
  end

  assign chain[0] = '0;
  assign read_data = chain[4];

  collision: assert property (@(posedge clk) disable iff (rst !== 1'b0) (bank_write & bank_read) == 4'd0);

endmodule
