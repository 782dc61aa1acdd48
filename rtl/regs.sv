module regs #(
  parameter int NUM_LANES = 8,
  parameter int LINK_TX_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             xreq,
  input  logic             xwe,
  input  logic [11:0]      xaddr,
  input  logic [31:0]      xwdata,
  output logic             xack,
  output logic             xerr,
  output logic [31:0]      xrdata,

  output logic             clear_valid,
  output logic [7:0]       clear_addr,
  output logic             init_done,
  output logic [8:0]       row_beats,
  output logic [3:0]       expert_shift,
  output logic [1:0]       armed,
  output logic [1:0][41:0] src_base,
  output logic [1:0][41:0] result_base,
  output logic             map_wr_valid,
  output logic [5:0]       map_wr_word,
  output logic [31:0]      map_wr_data,
  output logic [5:0]       map_rd_word,
  input  logic [31:0]      map_rd_data,
  output logic             ofs_rd_req,
  output logic             ofs_rd_parity,
  output logic [7:0]       ofs_rd_addr,
  input  logic             ofs_rd_ack,
  input  logic [31:0]      ofs_rd_data,

  input  logic             tok_valid,
  input  logic [1:0][11:0] batch_tokens,
  input  logic             err_index,
  input  logic             latency_valid,
  input  logic [15:0]      latency_cycles,
  input  logic             count_active,
  input  logic             scan_active,
  input  logic             assign_active,
  input  logic             next_parity,
  input  logic [1:0]       in_flight,

  input  logic             flit_sent,
  input  logic             err_read,
  input  logic             err_credit,

  input  logic [1:0]       parity_free,
  input  logic             token_released,
  input  logic             beat_written,
  input  logic             err_write,
  input  logic             err_broken,
  input  logic             err_duplicate,
  input  logic             err_drop,
  input  logic             first_error_valid,
  input  logic [17:0]      first_error
);

  localparam logic [31:0] IDENTIFIER = 32'h4C5A_0102;

  localparam logic [4:0] ID              = 5'd0;
  localparam logic [4:0] CONFIGURATION   = 5'd1;
  localparam logic [4:0] STATUS          = 5'd2;
  localparam logic [4:0] ARM             = 5'd3;
  localparam logic [4:0] ROW_BEATS       = 5'd4;
  localparam logic [4:0] EXPERT_SHIFT    = 5'd5;
  localparam logic [4:0] ERROR           = 5'd6;
  localparam logic [4:0] FIRST_ERROR     = 5'd7;
  localparam logic [4:0] DROP_COUNT      = 5'd8;
  localparam logic [4:0] LATENCY         = 5'd9;
  localparam logic [4:0] BATCH_SIZE      = 5'd10;
  localparam logic [4:0] TOKENS_COUNTED  = 5'd12;
  localparam logic [4:0] FLITS_SENT      = 5'd13;
  localparam logic [4:0] BEATS_WRITTEN   = 5'd14;
  localparam logic [4:0] TOKENS_RELEASED = 5'd15;

  localparam logic [7:0] TX_DEPTH = 8'(LINK_TX_DEPTH);
  localparam logic [3:0] LANES = 4'(NUM_LANES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    EXECUTE,
    MAP_WAIT,
    MAP_READ,
    OFFSET_READ,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        request;
  logic        withdrawn;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;

  logic [4:0]  index;
  logic        in_registers;
  logic        in_map;
  logic        in_offsets;
  logic        refused;
  logic [31:0] read_value;
  logic        decoded_refused;
  logic [31:0] decoded_value;
  logic        write_strobe;
  logic        register_write;
  logic        answer;
  logic [31:0] response;

  logic [6:0]  error_flags;
  logic [6:0]  error_events;
  logic [6:0]  error_clear;
  logic        first_error_held;
  logic [17:0] first_error_fields;
  logic [15:0] drop_count;
  logic [1:0]  drop_events;
  logic [15:0] drop_base;
  logic [16:0] drop_sum;
  logic        latency_held;
  logic [15:0] latency_value;
  logic [31:0] tokens_counted;
  logic [31:0] flits_sent;
  logic [31:0] beats_written;
  logic [31:0] tokens_released;
  logic [41:0] selected_base;
  logic [1:0]  arm_set;
  logic [1:0]  arm_clear;

  // request crossing
  sync_bit #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (xreq),
    .q   (request)
  );

  // the port holds these stable while its request is up, so one capture is enough
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= xwe;
      access_addr <= xaddr;
      access_data <= xwdata;
    end
  end

  // decode
  assign index = access_addr[6:2];

  // the address decode and the read select are registered in turn, one cycle each,
  // ahead of the access
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      in_registers <= access_addr[1:0] == 2'd0 && access_addr[11:7] == 5'd0;
      in_map <= access_addr[1:0] == 2'd0 && access_addr[11:8] == 4'h4;
      in_offsets <= access_addr[1:0] == 2'd0 && access_addr[11];
    end
  end

  assign selected_base = index[1] ? result_base[index[2]] : src_base[index[2]];

  always_comb begin
    refused = 1'b1;
    read_value = '0;
    if (in_registers) begin
      if (index[4:3] == 2'b10) begin
        refused = access_write && armed[index[2]];
        if (index[0]) begin
          read_value = {16'd0, selected_base[41:26]};
        end else begin
          read_value = {selected_base[25:0], 6'd0};
        end
      end else begin
        case (index)
          ID: begin
            refused = access_write;
            read_value = IDENTIFIER;
          end
          CONFIGURATION: begin
            refused = access_write;
            read_value = {16'd0, TX_DEPTH, 4'd0, LANES};
          end
          STATUS: begin
            refused = access_write;
            read_value = {25'd0, in_flight, next_parity, assign_active, scan_active, count_active, init_done};
          end
          ARM: begin
            refused = access_write && |(access_data[1:0] & armed);
            read_value = {30'd0, armed};
          end
          ROW_BEATS: begin
            refused = access_write && (|armed || access_data[8:0] == 9'd0 || access_data[8:0] > 9'd256);
            read_value = {23'd0, row_beats};
          end
          EXPERT_SHIFT: begin
            refused = access_write && (|armed || access_data[3:0] > 4'd8);
            read_value = {28'd0, expert_shift};
          end
          ERROR: begin
            refused = 1'b0;
            read_value = {25'd0, error_flags};
          end
          FIRST_ERROR: begin
            refused = 1'b0;
            read_value = {first_error_held, first_error_fields, 13'd0};
          end
          DROP_COUNT: begin
            refused = 1'b0;
            read_value = {16'd0, drop_count};
          end
          LATENCY: begin
            refused = access_write;
            read_value = {latency_held, 15'd0, latency_value};
          end
          BATCH_SIZE: begin
            refused = access_write;
            read_value = {4'd0, batch_tokens[1], 4'd0, batch_tokens[0]};
          end
          TOKENS_COUNTED: begin
            refused = access_write;
            read_value = tokens_counted;
          end
          FLITS_SENT: begin
            refused = access_write;
            read_value = flits_sent;
          end
          BEATS_WRITTEN: begin
            refused = access_write;
            read_value = beats_written;
          end
          TOKENS_RELEASED: begin
            refused = access_write;
            read_value = tokens_released;
          end
          default: begin
            refused = 1'b1;
          end
        endcase
      end
    end else if (in_map) begin
      refused = access_write && |armed;
    end else if (in_offsets) begin
      refused = access_write;
    end
  end

  // only a freed parity can change an arm bit between the select and the access, and then
  // the access acts as if it had come a cycle earlier
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      decoded_refused <= refused;
      decoded_value <= read_value;
    end
  end

  assign write_strobe = state == EXECUTE && access_write && !decoded_refused;
  assign register_write = write_strobe && in_registers;

  // handshake
  assign answer = (state == EXECUTE && (access_write || decoded_refused || in_registers))
               || state == MAP_READ
               || (state == OFFSET_READ && ofs_rd_ack);

  // a request that fell before its answer was withdrawn by the port, which then waits for no
  // acknowledge, so none is raised and a later request is not answered with stale data
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      xack <= 1'b0;
      ofs_rd_req <= 1'b0;
      map_wr_valid <= 1'b0;
    end else begin
      withdrawn <= state != IDLE && (withdrawn || !request);
      map_wr_valid <= write_strobe && in_map;
      if (answer) begin
        ofs_rd_req <= 1'b0;
        if (withdrawn || !request) begin
          state <= IDLE;
        end else begin
          xack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
      end else begin
        case (state)
          IDLE: begin
            if (request) begin
              state <= DECODE;
            end
          end
          DECODE: begin
            state <= SELECT;
          end
          SELECT: begin
            state <= EXECUTE;
          end
          EXECUTE: begin
            if (in_map) begin
              state <= MAP_WAIT;
            end else begin
              ofs_rd_req <= 1'b1;
              state <= OFFSET_READ;
            end
          end
          MAP_WAIT: begin
            state <= MAP_READ;
          end
          ACKNOWLEDGE: begin
            if (!request) begin
              xack <= 1'b0;
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // answer registers have no reset, so an acknowledge already seen by the port still finds its data
  always_comb begin
    response = '0;
    if (state == MAP_READ) begin
      response = map_rd_data;
    end else if (state == OFFSET_READ) begin
      response = ofs_rd_data;
    end else if (!access_write && !decoded_refused) begin
      response = decoded_value;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      xerr <= state == EXECUTE && decoded_refused;
      xrdata <= response;
    end
  end

  // map and offset table access
  assign map_wr_word = access_addr[7:2];
  assign map_wr_data = access_data;
  assign map_rd_word = access_addr[7:2];
  assign ofs_rd_addr = access_addr[9:2];
  assign ofs_rd_parity = access_addr[10];

  // clear pass
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b1;
      clear_addr <= '0;
    end else if (clear_valid) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_valid <= 1'b0;
      end
    end
  end

  assign init_done = !clear_valid;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      row_beats <= 9'd256;
      expert_shift <= 4'd8;
    end else if (register_write) begin
      if (index == ROW_BEATS) begin
        row_beats <= access_data[8:0];
      end
      if (index == EXPERT_SHIFT) begin
        expert_shift <= access_data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_base <= '0;
      result_base <= '0;
    end else if (register_write && index[4:3] == 2'b10) begin
      case (index[1:0])
        2'd0: src_base[index[2]][25:0] <= access_data[31:6];
        2'd1: src_base[index[2]][41:26] <= access_data[15:0];
        2'd2: result_base[index[2]][25:0] <= access_data[31:6];
        default: result_base[index[2]][41:26] <= access_data[15:0];
      endcase
    end
  end

  // arm bits
  assign arm_set = register_write && index == ARM ? access_data[1:0] : 2'd0;
  assign arm_clear = parity_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
    end else begin
      armed <= (armed | arm_set) & ~arm_clear;
    end
  end

  // sticky errors
  assign error_events = {err_credit, err_duplicate, err_broken, err_drop, err_write, err_read, err_index};

  // the clear is a mask rather than a branch, so that an event before the first register
  // access sets its bit in the gates too, while the captured address is still unknown
  assign error_clear = register_write && index == ERROR ? access_data[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  // a write clears the record, and an error in the same cycle is then the first one
  always_ff @(posedge clk) begin
    if (rst) begin
      first_error_held <= 1'b0;
      first_error_fields <= '0;
    end else if (first_error_valid && (!first_error_held || (register_write && index == FIRST_ERROR))) begin
      first_error_held <= 1'b1;
      first_error_fields <= first_error;
    end else if (register_write && index == FIRST_ERROR) begin
      first_error_held <= 1'b0;
      first_error_fields <= '0;
    end
  end

  // dropped flits and rows
  assign drop_events = {1'b0, err_drop} + {1'b0, err_duplicate};
  assign drop_base = register_write && index == DROP_COUNT ? 16'd0 : drop_count;
  assign drop_sum = {1'b0, drop_base} + {15'd0, drop_events};

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // latency
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_held <= 1'b0;
      latency_value <= '0;
    end else if (latency_valid) begin
      latency_held <= 1'b1;
      latency_value <= latency_cycles;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tokens_counted <= '0;
      flits_sent <= '0;
      beats_written <= '0;
      tokens_released <= '0;
    end else begin
      tokens_counted <= tokens_counted + {31'd0, tok_valid};
      flits_sent <= flits_sent + {31'd0, flit_sent};
      beats_written <= beats_written + {31'd0, beat_written};
      tokens_released <= tokens_released + {31'd0, token_released};
    end
  end

endmodule
