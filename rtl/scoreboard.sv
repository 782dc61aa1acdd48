module scoreboard (
  input  logic                  clk,
  input  logic                  rst,

  // configuration and batch state
  input  logic                  clear_valid,
  input  logic [7:0]            clear_addr,
  input  logic                  init_done,
  input  logic [1:0][11:0]      batch_tokens,
  input  logic                  tx_batch_start,
  input  logic                  tx_batch_parity,

  // writeback
  input  logic                  check_valid,
  input  logic                  check_parity,
  input  logic [10:0]           check_token,
  input  logic [2:0]            check_slot,
  output logic                  check_done,
  output logic                  check_duplicate,
  input  logic                  row_complete,
  input  logic [1:0]            batch_error,

  // release stream pins
  output logic                  rel_valid,
  input  logic                  rel_ready,
  output logic [31:0]           rel_data,

  // release events
  output logic                  release_done,
  output logic                  release_parity,
  output logic                  token_released
);

  typedef enum logic [2:0] {
    FETCH,
    LOAD,
    EXAMINE,
    SETTLE,
    OFFER,
    TAKEN,
    CLEAR
  } release_state_t;

  release_state_t release_state;

  // batch state per parity
  logic [15:0]      batch_number;
  logic [1:0]       dispatched;
  logic [1:0][11:0] position;
  logic             current_parity;
  logic [10:0]      current_token;
  logic             current_last;

  assign current_parity = batch_number[0];
  assign current_token = position[current_parity][10:0];

  // the batch count has a cycle of its own for the increment; batches are far apart
  logic [15:0] batch_following;

  always_ff @(posedge clk) begin
    batch_following <= batch_number + 16'd1;
  end

  // last-token flags are registered; a position is steady for a cycle before its flag is read
  logic [1:0]       last_token;
  logic [1:0][11:0] position_following;

  for (genvar q = 0; q < 2; q++) begin : last
    assign position_following[q] = position[q] + 12'd1;

    always_ff @(posedge clk) begin
      last_token[q] <= (position_following[q] == batch_tokens[q]);
    end
  end

  assign current_last = last_token[current_parity];

  // read-modify-write stages
  logic        rmw_read;
  logic        rmw_wait;
  logic        rmw_modify;
  logic        rmw_parity;
  logic [10:0] rmw_token;
  logic [2:0]  rmw_slot;
  logic [1:0]  rmw_macro;

  assign rmw_macro = {rmw_parity, rmw_token[10]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read <= 1'b0;
      rmw_wait <= 1'b0;
      rmw_modify <= 1'b0;
    end else begin
      rmw_read <= check_valid;
      rmw_wait <= rmw_read;
      rmw_modify <= rmw_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      rmw_parity <= check_parity;
      rmw_token <= check_token;
      rmw_slot <= check_slot;
    end
  end

  // access scheduled for the next cycle
  logic        release_read_request;
  logic        release_clear_request;
  logic        release_granted;
  logic [1:0]  release_macro;
  logic [7:0]  release_address;
  logic [3:0]  scheduled_enable;
  logic        scheduled_write;
  logic [7:0]  scheduled_address;
  logic [1:0]  scheduled_macro;
  logic        scheduled_release;

  assign release_read_request = (release_state == FETCH) && init_done && dispatched[current_parity];
  assign release_clear_request = (release_state == CLEAR);
  assign release_granted = !clear_valid && !check_valid && !rmw_wait && (release_read_request || release_clear_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      scheduled_enable <= '0;
      scheduled_write <= 1'b0;
    end else if (clear_valid) begin
      scheduled_enable <= 4'b1111;
      scheduled_write <= 1'b1;
    end else if (check_valid) begin
      scheduled_enable <= 4'b0001 << {check_parity, check_token[10]};
      scheduled_write <= 1'b0;
    end else if (release_granted) begin
      scheduled_enable <= 4'b0001 << (release_read_request ? {current_parity, current_token[10]} : release_macro);
      scheduled_write <= release_clear_request;
    end else begin
      scheduled_enable <= '0;
      scheduled_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      scheduled_address <= clear_addr;
    end else if (check_valid) begin
      scheduled_address <= check_token[9:2];
    end else if (release_read_request) begin
      scheduled_address <= current_token[9:2];
    end else begin
      scheduled_address <= release_address;
    end
    scheduled_macro <= check_valid ? {check_parity, check_token[10]} : {current_parity, current_token[10]};
    scheduled_release <= !check_valid;
  end

  // macros; the modify cycle of a read-modify-write owns the port
  logic [31:0]      modified_word;
  logic             duplicate;
  logic [3:0][31:0] macro_data;

  for (genvar i = 0; i < 4; i++) begin : macro
    logic modify_here;

    assign modify_here = rmw_modify && !duplicate && (rmw_macro == 2'(i));

    sram_256x32 u_macro (
      .clk        (clk),
      .enable     (scheduled_enable[i] || modify_here),
      .write      (rmw_modify || scheduled_write),
      .address    (rmw_modify ? rmw_token[9:2] : scheduled_address),
      .write_data (rmw_modify ? modified_word : 32'd0),
      .read_data  (macro_data[i])
    );
  end

  // read data, one cycle after the read
  logic        read_live;
  logic        read_release;
  logic [1:0]  read_macro;
  logic [31:0] read_word;
  logic [31:0] release_word;
  logic        release_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_live <= 1'b0;
    end else begin
      read_live <= (scheduled_enable != 4'd0) && !scheduled_write;
    end
  end

  always_ff @(posedge clk) begin
    read_release <= scheduled_release;
    read_macro <= scheduled_macro;
    read_word <= macro_data[read_macro];
  end

  assign release_loaded = read_live && read_release && (release_state == LOAD);

  always_ff @(posedge clk) begin
    if (release_loaded) begin
      release_word <= macro_data[read_macro];
    end
  end

  // duplicate check and arrival bit
  logic [7:0] arrival_mask;
  logic       passed;

  assign arrival_mask = read_word[8*rmw_token[1:0] +: 8];
  assign passed = ({1'b0, rmw_token} < position[rmw_parity]);
  assign duplicate = arrival_mask[rmw_slot] || passed;
  assign modified_word = read_word | (32'd1 << {rmw_token[1:0], rmw_slot});

  always_ff @(posedge clk) begin
    if (rst) begin
      check_done <= 1'b0;
    end else begin
      check_done <= rmw_modify;
    end
  end

  always_ff @(posedge clk) begin
    check_duplicate <= duplicate;
  end

  // a token waits until every row accepted before its mask was seen full has completed
  logic [15:0] rows_accepted;
  logic [15:0] rows_completed;
  logic [15:0] snapshot;
  logic signed [15:0] completion_margin;

  // the accepted count lags the arrival bit by a cycle, which no snapshot can see
  logic row_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_accepted <= 1'b0;
      rows_accepted <= '0;
      rows_completed <= '0;
    end else begin
      row_accepted <= rmw_modify && !duplicate;
      rows_accepted <= rows_accepted + 16'(row_accepted);
      rows_completed <= rows_completed + 16'(row_complete);
    end
  end

  assign completion_margin = signed'(rows_completed - snapshot);

  // release walk
  logic [7:0] current_mask;
  logic       release_last;

  assign current_mask = release_word[8*current_token[1:0] +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_state <= FETCH;
      rel_valid <= 1'b0;
      token_released <= 1'b0;
      release_done <= 1'b0;
      release_parity <= 1'b0;
      batch_number <= '0;
      dispatched <= '0;
      position <= '0;
      rel_data <= '0;
    end else begin
      token_released <= 1'b0;
      release_done <= 1'b0;

      if (tx_batch_start) begin
        dispatched[tx_batch_parity] <= 1'b1;
        position[tx_batch_parity] <= '0;
      end

      case (release_state)
        FETCH: begin
          if (release_granted) begin
            release_state <= LOAD;
          end
        end
        LOAD: begin
          if (release_loaded) begin
            release_state <= EXAMINE;
          end
        end
        EXAMINE: begin
          release_state <= (current_mask == 8'hff) ? SETTLE : FETCH;
        end
        SETTLE: begin
          if (completion_margin >= 0) begin
            rel_valid <= 1'b1;
            rel_data <= {batch_number, 2'b00, current_last, batch_error[current_parity], current_parity, current_token};
            release_state <= OFFER;
          end
        end
        // rel_ready ends the offer and nothing else; the release is counted a cycle later
        OFFER: begin
          if (rel_ready) begin
            rel_valid <= 1'b0;
            release_state <= TAKEN;
          end
        end
        TAKEN: begin
          token_released <= 1'b1;
          position[current_parity] <= position_following[current_parity];
          release_state <= (current_last || (current_token[1:0] == 2'd3)) ? CLEAR : EXAMINE;
        end
        CLEAR: begin
          if (release_granted) begin
            release_state <= FETCH;
            if (release_last) begin
              release_done <= 1'b1;
              release_parity <= current_parity;
              dispatched[current_parity] <= 1'b0;
              batch_number <= batch_following;
            end
          end
        end
        default: begin
          release_state <= FETCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_state == EXAMINE) begin
      snapshot <= rows_accepted;
    end
    if (release_state == TAKEN) begin
      release_last <= current_last;
    end
    if (release_state == FETCH) begin
      release_macro <= {current_parity, current_token[10]};
      release_address <= current_token[9:2];
    end
  end

endmodule
