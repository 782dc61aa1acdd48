module link_rx (
  input  logic                  clk,
  input  logic                  rst,

  // link port pins
  input  logic                  link_rx_valid,
  // header bits outside the result fields are ignored on receive
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           link_rx_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]          link_rx_data,
  output logic                  link_rx_credit,

  // configuration and batch state
  input  logic                  init_done,
  input  logic [8:0]            row_beats,
  input  logic [1:0][11:0]      batch_tokens,
  input  logic                  tx_batch_start,
  input  logic                  tx_batch_parity,
  input  logic                  release_done,
  input  logic                  release_parity,

  // ring writes
  output logic [511:0]          flit_data,
  output logic                  ring_write_valid,
  output logic [8:0]            ring_write_index,

  // row records to the writeback
  output logic                  record_push,
  output logic [25:0]           row_record,
  input  logic                  record_pop,
  input  logic                  ring_free_valid,
  input  logic [8:0]            ring_free_beats,

  // errors
  output logic                  err_drop,
  output logic                  err_broken
);

  // pin flops
  logic         flit_valid;
  logic [1:0]   flit_kind;
  logic         flit_parity;
  logic [10:0]  flit_token;
  logic [2:0]   flit_slot;
  logic [7:0]   flit_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_kind <= link_rx_hdr[63:62];
    flit_parity <= link_rx_hdr[60];
    flit_token <= link_rx_hdr[27:17];
    flit_slot <= link_rx_hdr[16:14];
    flit_beat <= link_rx_hdr[13:6];
    flit_data <= link_rx_data;
  end

  // dispatched batches; the epoch toggles when the window opens, after the count start that toggles
  // the writeback's, and no row opens while the two differ
  logic [1:0] window;
  logic [1:0] epoch;
  logic [1:0] window_closing;
  logic [1:0] window_open_now;

  for (genvar q = 0; q < 2; q++) begin : batch
    logic opening;

    assign opening = tx_batch_start && (tx_batch_parity == 1'(q));
    assign window_closing[q] = release_done && (release_parity == 1'(q));
    assign window_open_now[q] = window[q] && !window_closing[q];

    always_ff @(posedge clk) begin
      if (rst) begin
        window[q] <= 1'b0;
        epoch[q] <= 1'b0;
      end else begin
        if (opening) begin
          window[q] <= 1'b1;
          epoch[q] <= !epoch[q];
        end else if (window_closing[q]) begin
          window[q] <= 1'b0;
        end
      end
    end
  end

  // open row
  logic        open_valid;
  logic        open_epoch;
  logic        open_parity;
  logic [10:0] open_token;
  logic [2:0]  open_slot;
  logic [8:0]  open_beats;

  // flit checks
  logic header_good;
  logic same_row;
  logic continues;
  logic starts;
  logic accept;
  logic breaks;
  logic completes_open;
  logic completes_new;
  logic [8:0] open_beats_next;
  logic [1:0] token_inside;

  assign token_inside[0] = ({1'b0, flit_token} < batch_tokens[0]);
  assign token_inside[1] = ({1'b0, flit_token} < batch_tokens[1]);
  assign header_good = (flit_kind == 2'b11) && window_open_now[flit_parity] && token_inside[flit_parity];
  assign same_row = (flit_kind == 2'b11) && (flit_parity == open_parity) && (flit_token == open_token) && (flit_slot == open_slot);
  assign continues = flit_valid && open_valid && !window_closing[open_parity] && same_row && (flit_beat == open_beats[7:0]);
  assign starts = flit_valid && !continues && header_good && (flit_beat == 8'd0);
  assign accept = continues || starts;

  // a row still open when its batch is released is closed as broken, which keeps row_beats fixed under any open row
  assign breaks = open_valid && ((flit_valid && !continues) || window_closing[open_parity]);

  assign open_beats_next = open_beats + 9'd1;
  assign completes_open = continues && (open_beats_next == row_beats);
  assign completes_new = starts && (row_beats == 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (starts) begin
      open_valid <= !completes_new;
    end else if (completes_open || breaks) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      open_epoch <= epoch[flit_parity];
      open_parity <= flit_parity;
      open_token <= flit_token;
      open_slot <= flit_slot;
      open_beats <= 9'd1;
    end else if (continues) begin
      open_beats <= open_beats_next;
    end
  end

  // row records, at most one a cycle because an open row implies rows of two beats or more
  always_ff @(posedge clk) begin
    if (rst) begin
      record_push <= 1'b0;
    end else begin
      record_push <= breaks || completes_open || completes_new;
    end
  end

  always_ff @(posedge clk) begin
    if (breaks) begin
      row_record <= {open_epoch, open_parity, open_token, open_slot, open_beats, 1'b1};
    end else if (completes_open) begin
      row_record <= {open_epoch, open_parity, open_token, open_slot, open_beats_next, 1'b0};
    end else begin
      row_record <= {epoch[flit_parity], flit_parity, flit_token, flit_slot, 9'd1, 1'b0};
    end
  end

  // ring writes
  logic [8:0] ring_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write_valid <= 1'b0;
      ring_tail <= '0;
    end else begin
      ring_write_valid <= accept;
      if (accept) begin
        ring_tail <= ring_tail + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_write_index <= ring_tail;
  end

  // errors
  always_ff @(posedge clk) begin
    if (rst) begin
      err_drop <= 1'b0;
      err_broken <= 1'b0;
    end else begin
      err_drop <= flit_valid && !accept;
      err_broken <= breaks;
    end
  end

  // credit counts move on registered events, all in the same cycle; a grant is counted
  // at once but reaches the pin a cycle later, because the pin sits at the south end
  logic       arrived;
  logic       opened;
  logic       popped;
  logic       freed;
  logic [8:0] freed_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      opened <= 1'b0;
      popped <= 1'b0;
      freed <= 1'b0;
    end else begin
      arrived <= flit_valid;
      opened <= starts;
      popped <= record_pop;
      freed <= ring_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_beats <= ring_free_beats;
  end

  logic [6:0]  granted;
  logic [9:0]  beats_used;
  logic [6:0]  records_held;
  logic [10:0] beat_sum;
  logic [7:0]  record_sum;
  logic        grant;
  logic        grant_held;

  assign beat_sum = 11'(beats_used) + 11'(granted);
  assign record_sum = 8'(records_held) + 8'(granted);
  assign grant = init_done && (beat_sum < 11'd512) && (record_sum < 8'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_held <= 1'b0;
      link_rx_credit <= 1'b0;
      granted <= '0;
      beats_used <= '0;
      records_held <= '0;
    end else begin
      grant_held <= grant;
      link_rx_credit <= grant_held;
      granted <= granted + 7'(grant) - 7'(arrived);
      beats_used <= beats_used + 10'(ring_write_valid) - (freed ? 10'(freed_beats) : 10'd0);
      records_held <= records_held + 7'(opened) - 7'(popped);
    end
  end

endmodule
