module index_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clear_valid,
  input  logic [7:0]  clear_addr,

  input  logic        count_valid,
  input  logic [7:0]  count_slot,

  input  logic        scan_read_valid,
  input  logic [7:0]  scan_read_slot,
  output logic [15:0] scan_count,

  input  logic        scan_write_valid,
  input  logic [7:0]  scan_write_slot,
  input  logic [15:0] scan_write_cursor,

  input  logic        assign_valid,
  input  logic [7:0]  assign_slot,
  output logic [15:0] cursor_row
);

  // stage R: table read
  logic        update;
  logic [7:0]  read_slot;
  logic        read_enable;
  logic [63:0] read_data;

  assign update = count_valid | assign_valid;
  assign read_slot = scan_read_valid ? scan_read_slot : (assign_valid ? assign_slot : count_slot);
  assign read_enable = update | scan_read_valid;

  // pipeline valids run on the free clock, data on the gated one
  logic       d_valid;
  logic       i_valid;
  logic       w_valid;
  logic [1:0] history_valid;
  logic       data_enable;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      i_valid <= 1'b0;
      w_valid <= 1'b0;
      history_valid <= 2'b00;
    end else begin
      d_valid <= update;
      i_valid <= d_valid;
      w_valid <= i_valid;
      history_valid <= {history_valid[0], w_valid};
    end
  end

  // a history entry is only ever used by an operation in I, and that
  // operation kept the clock running through the two cycles before it
  assign data_enable = read_enable | d_valid | i_valid | w_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // stage D: read data registered
  logic        d_assign;
  logic [7:0]  d_slot;

  always_ff @(posedge data_clk) begin
    d_assign <= assign_valid;
    d_slot <= read_slot;
  end

  assign scan_count = d_slot[0] ? read_data[47:32] : read_data[15:0];

  // word matches are found in D against the stages that will be W and the
  // history when this operation reaches I, to keep the compare out of I
  logic        i_assign;
  logic [7:0]  i_slot;
  logic [63:0] i_read;
  logic [3:0]  i_match;
  logic [3:0]  d_match;

  always_ff @(posedge data_clk) begin
    i_assign <= d_assign;
    i_slot <= d_slot;
    i_read <= read_data;
    i_match <= d_match;
  end

  // stage I: forward the youngest write of the same word, both halves, then
  // add one. A read in the cycle its word is written returns X for the whole
  // word; the writer is always in this window.
  logic [6:0]       w_word;
  logic [63:0]      w_data;
  logic [1:0][6:0]  history_word;
  logic [2:0][63:0] history_data;
  logic [63:0]      current;
  logic [31:0]      field;
  logic [31:0]      updated;
  logic [63:0]      next_data;

  assign d_match[0] = i_valid & (i_slot[7:1] == d_slot[7:1]);
  assign d_match[1] = w_valid & (w_word == d_slot[7:1]);
  assign d_match[2] = history_valid[0] & (history_word[0] == d_slot[7:1]);
  assign d_match[3] = history_valid[1] & (history_word[1] == d_slot[7:1]);

  always_comb begin
    if (i_match[0]) begin
      current = w_data;
    end else if (i_match[1]) begin
      current = history_data[0];
    end else if (i_match[2]) begin
      current = history_data[1];
    end else if (i_match[3]) begin
      current = history_data[2];
    end else begin
      current = i_read;
    end
  end

  assign field = i_slot[0] ? current[63:32] : current[31:0];
  assign updated = i_assign ? {field[31:16] + 16'd1, field[15:0]} : {field[31:16], field[15:0] + 16'd1};
  assign next_data = i_slot[0] ? {updated, current[31:0]} : {current[63:32], updated};

  // stage W: masked write of the half
  logic w_half;

  always_ff @(posedge data_clk) begin
    w_word <= i_slot[7:1];
    w_half <= i_slot[0];
    w_data <= next_data;
    cursor_row <= field[31:16];
    history_word <= {history_word[0], w_word};
    history_data <= {history_data[1:0], w_data};
  end

  // write port: clear pass, scan write-back or stage W
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        clear_write;

  assign clear_write = clear_valid & ~clear_addr[7];
  assign write_enable = clear_write | scan_write_valid | w_valid;

  always_comb begin
    if (clear_write) begin
      write_address = clear_addr[6:0];
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else if (scan_write_valid) begin
      write_address = scan_write_slot[7:1];
      write_data = {2{scan_write_cursor, 16'd0}};
      write_mask = scan_write_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      write_address = w_word;
      write_data = w_data;
      write_mask = w_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  regfile_128x64 u_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_slot[7:1]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // one source a cycle on each port
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(scan_read_valid && update));
      assert (!(count_valid && assign_valid));
      assert ($onehot0({clear_write, scan_write_valid, w_valid}));
    end
  end

endmodule
