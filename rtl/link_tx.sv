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
  output logic                  tx_batch_end,
  output logic                  flit_sent,
  output logic                  err_credit,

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
  logic       excess_credit;
  logic       credit_accepted;
  logic [7:0] credits;
  logic [7:0] credits_next;
  logic       credit_ok;

  logic       issue_data;
  logic       issue_layout;
  logic       issue;

  // descriptor in service, taken from the queue head; the destination of each slot is
  // chosen a cycle ahead through a one-hot copy of the slot, so the header needs no select
  logic             held_valid;
  logic             held_last;
  logic [10:0]      held_token;
  logic [7:0][31:0] held_dest;
  logic             held_load;
  logic             held_clk;
  logic [7:0]       slot_select;
  logic             slot_advance;
  logic [31:0]      dest;
  logic [31:0]      dest_following;

  always_ff @(posedge clk) begin
    last_beat <= row_beats[7:0] - 8'd1;
  end

  assign beat_last = beat == last_beat;
  assign row_end = beat_last && slot == 3'd7;
  assign batch_end = row_end && held_last;

  assign issue_data = data_phase && row_valid && held_valid && credit_ok;
  assign issue_layout = !data_phase && layout_valid && credit_ok;
  assign issue = issue_data || issue_layout;

  assign read_enable = issue_data;
  assign read_beat = beat;
  assign row_release = issue_data && row_end;
  assign layout_pop = issue_layout;

  // the next descriptor of the batch follows at a row end without a gap; after the
  // batch end the parity turns first
  assign held_load = desc_valid[parity] && (!held_valid || (issue_data && row_end && !held_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (issue_data && row_end) begin
      held_valid <= 1'b0;
    end
  end

  // the pop reaches the queue a cycle late, which is safe because the next load from
  // the same queue comes a row of at least eight flits later
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_pop <= '0;
    end else begin
      desc_pop[0] <= held_load && !parity;
      desc_pop[1] <= held_load && parity;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= desc_last[parity];
    held_token <= desc_token[parity];
    held_dest <= desc_dest[parity];
  end

  assign slot_advance = issue_data && beat_last;

  always_comb begin
    dest_following = '0;
    for (int k = 0; k < 8; k++) begin
      dest_following = dest_following | (held_dest[k] & {32{slot_select[(k + 7) % 8]}});
    end
  end

  // a slot change at slot 7 is a row end, where the row either takes the next
  // descriptor or leaves the held one invalid, so the select needs no load term
  always_ff @(posedge clk) begin
    if (held_load || slot_advance) begin
      dest <= (!held_valid || slot_select[7]) ? desc_dest[parity][0] : dest_following;
    end
  end

  // layout flits of a batch, then its rows, slot 0 first
  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase <= 1'b0;
      parity <= 1'b0;
      first_layout <= 1'b1;
      slot <= '0;
      slot_select <= 8'd1;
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
          slot_select <= {slot_select[6:0], slot_select[7]};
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
      tx_batch_end <= 1'b0;
    end else begin
      tx_batch_start <= issue_layout && first_layout;
      tx_batch_parity <= parity;
      tx_batch_end <= issue_data && batch_end;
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

  // a credit that would raise a full count is dropped and reported; one that meets a
  // flit taking a credit in the same cycle leaves the count as it is
  assign excess_credit = credit_return && !issue && credits == DEPTH;
  assign credit_accepted = credit_return && !excess_credit;
  assign credits_next = credits - {7'd0, issue} + {7'd0, credit_accepted};

  // The report is registered once, because the error flags lie across the macro field.
  // It needs no reset: credit_return is held low in reset, so it is low long before the end.
  always_ff @(posedge clk) begin
    err_credit <= excess_credit;
  end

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
  logic [63:0]  data_hdr;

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

  token_match: assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_data |-> row_token == held_token);
  parity_match: assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_data |-> row_parity == parity);
  layout_match: assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_layout |-> layout_hdr[60] == parity);

endmodule
