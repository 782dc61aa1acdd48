module assign_pass #(
  parameter int NUM_LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            scan_done,
  input  logic                            scan_parity,
  input  logic [1:0][11:0]                batch_tokens,
  input  logic [3:0]                      expert_shift,
  input  logic                            tok_valid,
  input  logic                            tok_last,

  output logic                            index_read_valid,
  output logic [10:0]                     index_read_token,
  input  logic                            index_row_valid,
  input  logic [63:0]                     index_row,

  output logic                            assign_valid,
  output logic [1:0]                      assign_phase,
  output logic [NUM_LANES-1:0][7:0]       assign_slot,
  input  logic [NUM_LANES-1:0][15:0]      lane_cursor_row,

  output logic [1:0]                      desc_valid,
  output logic [1:0][10:0]                desc_token,
  output logic [1:0]                      desc_last,
  output logic [1:0][7:0][31:0]           desc_dest,
  input  logic [1:0]                      desc_pop,

  output logic                            assign_active,
  output logic                            assign_done,
  output logic                            latency_valid,
  output logic [15:0]                     latency_cycles
);

  localparam int SLOTS_PER_LANE = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam logic [1:0] LAST_PHASE = 2'(SLOTS_PER_LANE - 1);
  localparam int LAST_PHASE_LANES = 8 - NUM_LANES * (SLOTS_PER_LANE - 1);

  logic        parity;
  logic [10:0] final_token;
  logic        issued_all;
  logic [1:0]  issue_wait;
  logic [2:0]  in_pipe;
  logic [1:0][2:0] occupancy;
  logic        room;
  logic        queue_write;
  logic        queue_write_last;

  // token walk
  assign room = ({1'b0, occupancy[parity]} + {1'b0, in_pipe}) < 4'd4;
  assign index_read_valid = assign_active & ~issued_all & (issue_wait == 2'd0) & room;

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_active <= 1'b0;
      assign_done <= 1'b0;
      parity <= 1'b0;
      final_token <= 11'd0;
      issued_all <= 1'b0;
      index_read_token <= 11'd0;
      in_pipe <= 3'd0;
    end else begin
      assign_done <= queue_write & queue_write_last;

      if (scan_done) begin
        assign_active <= 1'b1;
        parity <= scan_parity;
        final_token <= 11'(batch_tokens[scan_parity] - 12'd1);
        issued_all <= 1'b0;
        index_read_token <= 11'd0;
      end else begin
        if (queue_write && queue_write_last) begin
          assign_active <= 1'b0;
        end
        if (index_read_valid) begin
          index_read_token <= index_read_token + 11'd1;
          if (index_read_token == final_token) begin
            issued_all <= 1'b1;
          end
        end
      end

      in_pipe <= in_pipe + 3'(index_read_valid) - 3'(queue_write);
    end
  end

  if (SLOTS_PER_LANE == 1) begin : g_no_wait
    assign issue_wait = 2'd0;
  end else begin : g_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_wait <= 2'd0;
      end else if (index_read_valid) begin
        issue_wait <= LAST_PHASE;
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
    end
  end

  // token and last flag beside the index read, held through the phases
  logic [1:0][10:0] fetch_token;
  logic [1:0]       fetch_last;
  logic             fetch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= index_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (index_read_valid) begin
      fetch_token[0] <= index_read_token;
      fetch_last[0] <= (index_read_token == final_token);
    end
    if (fetch_valid) begin
      fetch_token[1] <= fetch_token[0];
      fetch_last[1] <= fetch_last[0];
    end
  end

  // cursor requests, one phase a cycle
  logic [1:0] phase;
  logic [1:0] current_phase;

  assign current_phase = index_row_valid ? 2'd0 : phase;
  assign assign_valid = index_row_valid | (phase != 2'd0);
  assign assign_phase = current_phase;

  if (SLOTS_PER_LANE == 1) begin : g_single_phase
    assign phase = 2'd0;
  end else begin : g_phases
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 2'd0;
      end else if (assign_valid && current_phase != LAST_PHASE) begin
        phase <= current_phase + 2'd1;
      end else begin
        phase <= 2'd0;
      end
    end
  end

  if (8 % NUM_LANES == 0) begin : g_full_phases
    always_comb begin
      for (int k = 0; k < NUM_LANES; k++) begin
        assign_slot[k] = index_row[8 * (k + NUM_LANES * current_phase) +: 8];
      end
    end
  end else begin : g_short_phase
    // lanes without a slot in the last phase read zero, and so do the phase
    // values that never occur, to keep x out of the select
    logic [3:0][NUM_LANES-1:0][7:0] phase_slots;

    assign phase_slots = (32 * NUM_LANES)'(index_row);
    assign assign_slot = phase_slots[current_phase];
  end

  // request details wait for the lane pipeline (stages D and I)
  typedef struct packed {
    logic [10:0]               token;
    logic                      last;
    logic [1:0]                phase;
    logic [NUM_LANES-1:0][7:0] slot;
  } request_t;

  request_t [2:0] request;
  request_t       request_in;
  logic [2:0]     request_valid;
  logic           request_clk;

  assign request_in.token = fetch_token[1];
  assign request_in.last = fetch_last[1];
  assign request_in.phase = current_phase;
  assign request_in.slot = assign_slot;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (assign_valid | request_valid[0] | request_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 3'b000;
    end else begin
      request_valid <= {request_valid[1:0], assign_valid};
    end
  end

  always_ff @(posedge request_clk) begin
    request[0] <= request_in;
    request[1] <= request[0];
    request[2] <= request[1];
  end

  // destinations
  logic [NUM_LANES-1:0][31:0] phase_dest;
  logic [7:0][31:0]           token_dest;
  logic                       result_valid;

  assign result_valid = request_valid[2];

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      phase_dest[k] = {8'(request[2].slot[k] >> expert_shift), request[2].slot[k], lane_cursor_row[k]};
    end
  end

  if (SLOTS_PER_LANE == 1) begin : g_direct
    assign token_dest = phase_dest;
  end else begin : g_staged
    logic [NUM_LANES * (SLOTS_PER_LANE - 1) - 1:0][31:0] staged;

    always_ff @(posedge request_clk) begin
      for (int j = 0; j < SLOTS_PER_LANE - 1; j++) begin
        if (result_valid && request[2].phase == 2'(j)) begin
          staged[NUM_LANES * j +: NUM_LANES] <= phase_dest;
        end
      end
    end

    assign token_dest = {phase_dest[LAST_PHASE_LANES-1:0], staged};
  end

  assign queue_write = result_valid & (request[2].phase == LAST_PHASE);
  assign queue_write_last = request[2].last;

  // one descriptor queue per parity
  for (genvar q = 0; q < 2; q++) begin : g_queue
    descriptor_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write_valid (queue_write & (parity == 1'(q))),
      .write_token (request[2].token),
      .write_last  (request[2].last),
      .write_dest  (token_dest),
      .pop         (desc_pop[q]),
      .head_valid  (desc_valid[q]),
      .head_token  (desc_token[q]),
      .head_last   (desc_last[q]),
      .head_dest   (desc_dest[q]),
      .occupancy   (occupancy[q])
    );
  end

  // latency from the beat that ended the batch to its first descriptor
  logic        latency_counting;
  logic [15:0] latency_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_counting <= 1'b0;
      latency_count <= 16'd0;
      latency_valid <= 1'b0;
      latency_cycles <= 16'd0;
    end else begin
      latency_valid <= 1'b0;
      if (tok_valid && tok_last) begin
        latency_counting <= 1'b1;
        latency_count <= 16'd2;
      end else if (latency_counting) begin
        if (queue_write) begin
          latency_counting <= 1'b0;
          latency_valid <= 1'b1;
          latency_cycles <= latency_count;
        end
        if (latency_count != 16'hffff) begin
          latency_count <= latency_count + 16'd1;
        end
      end
    end
  end

endmodule
