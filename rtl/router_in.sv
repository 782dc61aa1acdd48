module router_in #(
  parameter int NUM_LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            rtr_valid,
  output logic                            rtr_ready,
  // bits 126:75 of a beat are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                    rtr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                            init_done,
  input  logic [1:0]                      armed,
  input  logic                            assign_done,
  input  logic                            release_done,
  input  logic                            release_parity,
  input  logic                            tx_batch_end,
  input  logic                            tx_batch_parity,

  output logic                            count_start,
  output logic                            count_parity,
  output logic                            count_active,
  output logic                            next_parity,
  output logic [1:0]                      in_flight,
  output logic [1:0]                      parity_free,

  output logic                            tok_valid,
  output logic [10:0]                     tok_index,
  output logic                            tok_parity,
  output logic                            tok_last,
  output logic [1:0][11:0]                batch_tokens,
  output logic                            err_index,

  output logic                            logical_valid,
  output logic [10:0]                     logical_token,
  output logic [1:0]                      logical_phase,
  output logic                            logical_end,
  output logic [NUM_LANES-1:0][7:0]       logical_expert
);

  localparam int SLOTS_PER_LANE = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam logic [1:0] LAST_PHASE = 2'(SLOTS_PER_LANE - 1);

  typedef enum logic [1:0] {
    IDLE,
    COUNTING,
    DRAINING
  } state_t;

  state_t      state;
  logic [10:0] position;
  logic        final_position;
  logic        accept;
  logic        batch_end;
  logic        start;
  logic [1:0]  ready_wait;

  logic [1:0]  sending;
  logic [1:0]  returning;
  logic        batch_sent;
  logic        sent_parity;
  logic [1:0]  sent;
  logic [1:0]  released;

  logic        beat_valid;
  logic [63:0] beat_experts;
  logic [10:0] beat_index;
  logic [10:0] beat_token;
  logic        beat_last;
  logic [1:0]  phase;
  logic [1:0]  current_phase;

  assign final_position = &position;
  assign accept = rtr_valid & rtr_ready;
  assign batch_end = accept & (rtr_data[127] | final_position);
  assign start = (state == IDLE) & init_done & armed[next_parity] & ~in_flight[next_parity];

  // batch state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count_start <= 1'b0;
      count_parity <= 1'b0;
      next_parity <= 1'b0;
      sending <= 2'b00;
      returning <= 2'b00;
    end else begin
      count_start <= start;

      case (state)
        IDLE: begin
          if (start) begin
            state <= COUNTING;
            count_parity <= next_parity;
            next_parity <= ~next_parity;
          end
        end
        COUNTING: begin
          if (batch_end) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (assign_done) begin
            state <= IDLE;
          end
        end
      endcase

      for (int q = 0; q < 2; q++) begin
        if (start && next_parity == 1'(q)) begin
          sending[q] <= 1'b1;
          returning[q] <= 1'b1;
        end else begin
          if (sent[q]) begin
            sending[q] <= 1'b0;
          end
          if (released[q]) begin
            returning[q] <= 1'b0;
          end
        end
      end
    end
  end

  // The transmitter reads the parity's base, row length and offset table until the
  // batch's last flit is issued, and results may all arrive before that. So a parity
  // is freed, and its arm bit cleared, only when the batch is both released and sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_sent <= 1'b0;
    end else begin
      batch_sent <= tx_batch_end;
    end
  end

  always_ff @(posedge clk) begin
    sent_parity <= tx_batch_parity;
  end

  assign sent = batch_sent ? 2'(1) << sent_parity : 2'd0;
  assign released = release_done ? 2'(1) << release_parity : 2'd0;
  assign in_flight = sending | returning;
  assign parity_free = in_flight & ~((sending & ~sent) | (returning & ~released));

  // the arm bit and in_flight clear at one edge, so no count pass starts on a freed bit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((in_flight & ~armed) == 2'b00);
    end
  end

  assign count_active = (state == COUNTING);

  // ready flop; at fewer lanes it is high in one cycle of every SLOTS_PER_LANE
  if (SLOTS_PER_LANE == 1) begin : g_no_wait
    assign ready_wait = 2'd0;
  end else begin : g_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        ready_wait <= 2'd0;
      end else if (rtr_ready) begin
        ready_wait <= LAST_PHASE;
      end else if (ready_wait != 2'd0) begin
        ready_wait <= ready_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rtr_ready <= 1'b0;
    end else begin
      if (state == IDLE) begin
        rtr_ready <= start;
      end else if (state == COUNTING) begin
        if (rtr_ready) begin
          rtr_ready <= ~batch_end & (SLOTS_PER_LANE == 1);
        end else begin
          rtr_ready <= (ready_wait <= 2'd1);
        end
      end else begin
        rtr_ready <= 1'b0;
      end
    end
  end

  // position and batch size
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 11'd0;
      batch_tokens <= '0;
    end else begin
      if (start) begin
        position <= 11'd0;
      end else if (accept) begin
        position <= position + 11'd1;
      end

      if (batch_end) begin
        batch_tokens[count_parity] <= {1'b0, position} + 12'd1;
      end
    end
  end

  // beat capture; the data flops hold while ready is low
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rtr_ready) begin
      beat_experts <= rtr_data[63:0];
      beat_index <= rtr_data[74:64];
      beat_token <= position;
      beat_last <= rtr_data[127] | final_position;
    end
  end

  // token announcements
  always_ff @(posedge clk) begin
    if (rst) begin
      err_index <= 1'b0;
    end else begin
      err_index <= beat_valid & (beat_index != beat_token);
    end
  end

  assign tok_valid = beat_valid;
  assign tok_index = beat_token;
  assign tok_parity = count_parity;
  assign tok_last = beat_last;

  // slot phases toward the map
  assign current_phase = beat_valid ? 2'd0 : phase;
  assign logical_valid = beat_valid | (phase != 2'd0);
  assign logical_token = beat_token;
  assign logical_phase = current_phase;
  assign logical_end = beat_last & (current_phase == LAST_PHASE);

  if (SLOTS_PER_LANE == 1) begin : g_single_phase
    assign phase = 2'd0;
  end else begin : g_phases
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 2'd0;
      end else if (logical_valid && current_phase != LAST_PHASE) begin
        phase <= current_phase + 2'd1;
      end else begin
        phase <= 2'd0;
      end
    end
  end

  if (8 % NUM_LANES == 0) begin : g_full_phases
    always_comb begin
      for (int k = 0; k < NUM_LANES; k++) begin
        logical_expert[k] = beat_experts[8 * (k + NUM_LANES * current_phase) +: 8];
      end
    end
  end else begin : g_short_phase
    // lanes without a slot in the last phase read zero, and so do the phase
    // values that never occur, to keep x out of the select
    logic [3:0][NUM_LANES-1:0][7:0] phase_experts;

    assign phase_experts = (32 * NUM_LANES)'(beat_experts);
    assign logical_expert = phase_experts[current_phase];
  end

endmodule
