module layout_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         scan_done,
  input  logic         scan_parity,
  input  logic [3:0]   expert_shift,

  output logic         layout_read_valid,
  output logic         layout_read_parity,
  output logic [7:0]   layout_read_addr,
  input  logic [31:0]  layout_read_data,

  output logic         layout_valid,
  output logic [63:0]  layout_hdr,
  output logic [511:0] layout_data,
  input  logic         layout_pop
);

  logic       scan_ended;
  logic       scan_ended_parity;
  logic [1:0] pending;
  logic       batch_parity;
  logic       busy;
  logic [7:0] flit_first;
  logic [4:0] entries;
  logic [8:0] flit_next;
  logic [7:0] rank_mask;
  logic       rank_end;
  logic       batch_end;
  logic [3:0] read_position;
  logic       read_last;
  logic       capture_valid;
  logic [3:0] capture_position;
  logic       capture_last;
  logic       word_valid;
  logic [3:0] word_position;
  logic       word_last;
  logic [31:0] read_word;
  logic       flit_done;

  assign entries = (expert_shift >= 4'd4) ? 5'd16 : 5'(5'd1 << expert_shift);
  assign rank_mask = 8'((9'd1 << expert_shift) - 9'd1);
  assign flit_next = {1'b0, flit_first} + {4'd0, entries};
  assign rank_end = (flit_next[7:0] & rank_mask) == 8'd0;
  assign batch_end = flit_next[8];
  assign read_last = layout_read_valid & ({1'b0, read_position} == entries - 5'd1);
  assign flit_done = layout_valid & layout_pop;

  // scan_done comes two cycles ahead of the last table write, so wait one
  // more cycle before the first read of that table
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_ended <= 1'b0;
      scan_ended_parity <= 1'b0;
    end else begin
      scan_ended <= scan_done;
      scan_ended_parity <= scan_parity;
    end
  end

  // batches in count order, each once its scan has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'b00;
      batch_parity <= 1'b0;
      busy <= 1'b0;
      flit_first <= 8'd0;
      layout_read_valid <= 1'b0;
      layout_read_parity <= 1'b0;
      layout_read_addr <= 8'd0;
      read_position <= 4'd0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (scan_ended && scan_ended_parity == 1'(q)) begin
          pending[q] <= 1'b1;
        end else if (flit_done && batch_end && batch_parity == 1'(q)) begin
          pending[q] <= 1'b0;
        end
      end

      if (!busy && pending[batch_parity]) begin
        busy <= 1'b1;
        flit_first <= 8'd0;
        layout_read_valid <= 1'b1;
        layout_read_parity <= batch_parity;
        layout_read_addr <= 8'd0;
        read_position <= 4'd0;
      end else if (flit_done) begin
        if (batch_end) begin
          busy <= 1'b0;
          batch_parity <= ~batch_parity;
        end else begin
          flit_first <= flit_next[7:0];
          layout_read_valid <= 1'b1;
          read_position <= 4'd0;
        end
      end else if (layout_read_valid) begin
        layout_read_addr <= layout_read_addr + 8'd1;
        read_position <= read_position + 4'd1;
        if (read_last) begin
          layout_read_valid <= 1'b0;
        end
      end
    end
  end

  // read data registered once beside the tables, then into its entry
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      word_valid <= 1'b0;
      layout_valid <= 1'b0;
    end else begin
      capture_valid <= layout_read_valid;
      word_valid <= capture_valid;
      if (word_valid && word_last) begin
        layout_valid <= 1'b1;
      end else if (layout_pop) begin
        layout_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_position <= read_position;
    capture_last <= read_last;
    word_position <= capture_position;
    word_last <= capture_last;
    read_word <= layout_read_data;
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_last) begin
      layout_hdr <= {2'b10, 1'b0, batch_parity, 8'(flit_first >> expert_shift), flit_first, entries, rank_end, batch_end, 37'd0};
    end
  end

  // entries, one clock gate each; the first entry of a flit clears the rest
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic        selected;
    logic [31:0] entry;

    assign selected = (word_position == 4'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid & (selected | (word_position == 4'd0))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= selected ? read_word : 32'd0;
    end

    assign layout_data[32 * i +: 32] = entry;
  end

endmodule
