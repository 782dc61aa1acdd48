module link_tx #(
  parameter int LINK_TX_DEPTH = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // a row of 256 beats ends at beat 255, so bit 8 drops out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]            row_beats,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]            desc_valid,
  input  logic [1:0][10:0]      desc_token,
  input  logic [1:0]            desc_last,
  input  logic [1:0][7:0][31:0] desc_dest,
  output logic [1:0]            desc_pop,

  input  logic                  layout_valid,
  input  logic [63:0]           layout_hdr,
  input  logic [511:0]          layout_data,
  output logic                  layout_pop,

  output logic                  tx_batch_start,
  output logic                  tx_batch_parity,
  output logic                  flit_sent,

  input  logic                  row_valid,
  input  logic                  row_parity,
  input  logic [10:0]           row_token,
  input  logic                  row_poison,
  output logic                  read_enable,
  output logic [7:0]            read_beat,
  input  logic [511:0]          read_data,
  output logic                  row_release,

  output logic                  link_tx_valid,
  output logic [63:0]           link_tx_hdr,
  output logic [511:0]          link_tx_data,
  input  logic                  link_tx_credit
);

  localparam logic [7:0] DEPTH = 8'(LINK_TX_DEPTH);

  // sequencer state
  logic       data_phase;
  logic       parity;
  logic       first_layout;
  logic [2:0] slot;
  logic [7:0] beat;
  logic [7:0] last_beat;
  logic       beat_last;
  logic       row_end;
  logic       batch_end;

  // credits
  logic       credit_return;
  logic [7:0] credits;
  logic [7:0] credits_next;
  logic       credit_ok;

  logic       issue_data;
  logic       issue_layout;
  logic       issue;

  always_ff @(posedge clk) begin
    last_beat <= row_beats[7:0] - 8'd1;
  end

  assign beat_last = beat == last_beat;
  assign row_end = beat_last && slot == 3'd7;
  assign batch_end = row_end && desc_last[parity];

  assign issue_data = data_phase && row_valid && desc_valid[parity] && credit_ok;
  assign issue_layout = !data_phase && layout_valid && credit_ok;
  assign issue = issue_data || issue_layout;

  assign read_enable = issue_data;
  assign read_beat = beat;
  assign row_release = issue_data && row_end;
  assign desc_pop[0] = issue_data && row_end && !parity;
  assign desc_pop[1] = issue_data && row_end && parity;
  assign layout_pop = issue_layout;

  // layout flits of a batch, then its rows, slot 0 first
  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase <= 1'b0;
      parity <= 1'b0;
      first_layout <= 1'b1;
      slot <= '0;
      beat <= '0;
    end else begin
      if (issue_layout) begin
        first_layout <= 1'b0;
        if (layout_hdr[37]) begin
          data_phase <= 1'b1;
        end
      end
      if (issue_data) begin
        if (beat_last) begin
          beat <= '0;
          slot <= slot + 3'd1;
        end else begin
          beat <= beat + 8'd1;
        end
        if (batch_end) begin
          data_phase <= 1'b0;
          parity <= !parity;
          first_layout <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_batch_start <= 1'b0;
      tx_batch_parity <= 1'b0;
    end else begin
      tx_batch_start <= issue_layout && first_layout;
      tx_batch_parity <= parity;
    end
  end

  // credit count
  // a credit is taken when the flit enters the pipeline, three cycles before the pin,
  // so the count never lags the link.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= link_tx_credit;
    end
  end

  assign credits_next = credits - {7'd0, issue} + {7'd0, credit_return};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= DEPTH;
      credit_ok <= DEPTH != 8'd0;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != 8'd0;
    end
  end

  // header and layout stage
  logic         issue_clk;
  logic         layout_clk;
  logic         valid_issued;
  logic         layout_issued;
  logic [63:0]  hdr_issued;
  logic [511:0] layout_issued_data;
  logic [31:0]  dest;
  logic [63:0]  data_hdr;

  assign dest = desc_dest[parity][slot];
  assign data_hdr = {2'b01, row_poison, parity, dest, row_token, slot, beat, beat_last, 5'd0};

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (issue_layout),
    .test_enable (scan_en),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_issued <= 1'b0;
      layout_issued <= 1'b0;
    end else begin
      valid_issued <= issue;
      layout_issued <= issue_layout;
    end
  end

  always_ff @(posedge issue_clk) begin
    hdr_issued <= data_phase ? data_hdr : layout_hdr;
  end

  always_ff @(posedge layout_clk) begin
    layout_issued_data <= layout_data;
  end

  // flit stage, the staging read data lands here
  logic         flit_clk;
  logic         flit_valid;
  logic [63:0]  flit_hdr;
  logic [511:0] flit_data;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (valid_issued),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= valid_issued;
    end
  end

  always_ff @(posedge flit_clk) begin
    flit_hdr <= hdr_issued;
    flit_data <= layout_issued ? layout_issued_data : read_data;
  end

  // link pin flops
  logic pin_clk;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      link_tx_valid <= 1'b0;
      flit_sent <= 1'b0;
    end else begin
      link_tx_valid <= flit_valid;
      flit_sent <= flit_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    link_tx_hdr <= flit_hdr;
    link_tx_data <= flit_data;
  end

  token_match: assert property (@(posedge clk) disable iff (rst) issue_data |-> row_token == desc_token[parity]);
  parity_match: assert property (@(posedge clk) disable iff (rst) issue_data |-> row_parity == parity);
  layout_match: assert property (@(posedge clk) disable iff (rst) issue_layout |-> layout_hdr[60] == parity);

endmodule
