`timescale 1ns/1ps
package lazulite_model_pkg;

  localparam int MAX_TOKENS = 2048;
  localparam int SLOTS = 8;
  localparam int EXPERTS = 256;
  localparam int LINK_TX_DEPTH = 64;
  localparam int RX_CREDIT_LIMIT = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY_BOUND = 280;

  typedef logic [511:0] beat_t;
  typedef logic [47:0] address_t;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIGURATION  = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_ARM            = 12'h00C;
  localparam logic [11:0] REG_ROW_BEATS      = 12'h010;
  localparam logic [11:0] REG_EXPERT_SHIFT   = 12'h014;
  localparam logic [11:0] REG_ERROR          = 12'h018;
  localparam logic [11:0] REG_FIRST_ERROR    = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h020;
  localparam logic [11:0] REG_LATENCY        = 12'h024;
  localparam logic [11:0] REG_BATCH_SIZE     = 12'h028;
  localparam logic [11:0] REG_TOKENS_COUNTED = 12'h030;
  localparam logic [11:0] REG_FLITS_SENT     = 12'h034;
  localparam logic [11:0] REG_BEATS_WRITTEN  = 12'h038;
  localparam logic [11:0] REG_TOKENS_RELEASED = 12'h03C;
  localparam logic [11:0] REG_SRC_BASE_LO    = 12'h040;
  localparam logic [11:0] REG_EXPERT_MAP     = 12'h400;
  localparam logic [11:0] REG_OFFSET_TABLE   = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_0102;

  // error register bits
  localparam int ERROR_INDEX = 0;
  localparam int ERROR_READ = 1;
  localparam int ERROR_WRITE = 2;
  localparam int ERROR_DROP = 3;
  localparam int ERROR_BROKEN = 4;
  localparam int ERROR_DUPLICATE = 5;
  localparam int ERROR_EXCESS_CREDIT = 6;

  // flit kinds
  localparam logic [1:0] KIND_DATA = 2'b01;
  localparam logic [1:0] KIND_LAYOUT = 2'b10;
  localparam logic [1:0] KIND_RESULT = 2'b11;

  function automatic logic [11:0] base_register(bit parity, bit result, bit high);
    return REG_SRC_BASE_LO + 12'(parity) * 12'h10 + 12'(result) * 12'h8 + 12'(high) * 12'h4;
  endfunction

  // transmit credit count over one cycle; a credit that would lift it above the depth is ignored and
  // reported as excess, while a credit in the cycle of a take is not
  function automatic int tx_credits_next(int count, bit take, bit credit, output bit excess);
    excess = credit && !take && count >= LINK_TX_DEPTH;
    return count - int'(take) + int'(credit && !excess);
  endfunction

  // deterministic data

  function automatic beat_t mix_beat(logic [63:0] key);
    beat_t beat;
    logic [63:0] x;
    x = key ^ 64'h243F_6A88_85A3_08D3;
    for (int i = 0; i < 8; i++) begin
      x = x * 64'h9E37_79B9_7F4A_7C15 + 64'(2 * i + 1);
      beat[64*i +: 64] = x ^ (x >> 29);
    end
    return beat;
  endfunction

  function automatic beat_t source_beat(address_t address);
    return mix_beat({16'h5A17, address[47:6], 6'd0});
  endfunction

  function automatic beat_t result_beat(int batch, bit parity, int token, int slot, int beat);
    return mix_beat({8'hC3, 16'(batch), 1'b0, parity, 11'(token), 3'(slot), 8'(beat), 16'h0});
  endfunction

  // axi bursts: a burst never crosses a 4 KB boundary and has at most 64 beats
  function automatic int burst_beats(address_t address, int remaining);
    int room;
    room = 64 - int'(address[11:6]);
    return remaining < room ? remaining : room;
  endfunction

  function automatic bit crosses_4k(address_t address, int beats);
    address_t last;
    last = address + 48'(beats - 1) * 48'd64;
    return last[47:12] != address[47:12];
  endfunction

  function automatic logic [63:0] result_header(bit parity, int token, int slot, int beat);
    logic [63:0] header;
    header = '0;
    header[63:62] = KIND_RESULT;
    header[60] = parity;
    header[27:17] = 11'(token);
    header[16:14] = 3'(slot);
    header[13:6] = 8'(beat);
    return header;
  endfunction

  function automatic logic [31:0] release_data(int batch, bit parity, int token, bit error, bit last);
    return {16'(batch), 2'b00, last, error, parity, 11'(token)};
  endfunction

  class edm_batch;

    // as scheduled
    int number;
    bit parity;
    int tokens;
    logic [63:0] logical[];
    logic [10:0] index_field[];
    bit last_flag;

    // configuration at the count pass
    int lanes;
    logic [7:0] expert_map[EXPERTS];
    int expert_shift;
    int row_beats;
    address_t src_base;
    address_t result_base;

    // derived
    logic [7:0] physical[];
    int lane_count[SLOTS][EXPERTS];
    int count[EXPERTS];
    int offset[EXPERTS];
    int row[];

    // bench records, cycles of clk
    longint arm_cycle;
    longint first_accept_cycle;
    longint last_accept_cycle;
    longint first_data_cycle;
    longint last_flit_cycle;
    longint released_cycle;
    int accepted;
    int released;
    bit dispatched;
    longint accept_cycle[];
    longint read_done_cycle[];
    longint token_sent_cycle[];
    bit poison[];
    int read_error_beat[];
    int read_error_kind[];
    int write_error_kind[];
    int rows_done[];
    longint row_done_cycle[];
    bit row_accepted[];
    int row_good_beats[];
    longint token_done_cycle[];
    longint error_cycle;
    int error_token;
    bit released_error;

    function new(int tokens);
      this.tokens = tokens;
      logical = new[tokens];
      index_field = new[tokens];
      physical = new[tokens * SLOTS];
      row = new[tokens * SLOTS];
      accept_cycle = new[tokens];
      read_done_cycle = new[tokens];
      token_sent_cycle = new[tokens];
      poison = new[tokens];
      read_error_beat = new[tokens];
      read_error_kind = new[tokens];
      write_error_kind = new[tokens * SLOTS];
      rows_done = new[tokens];
      row_done_cycle = new[tokens * SLOTS];
      row_accepted = new[tokens * SLOTS];
      row_good_beats = new[tokens * SLOTS];
      token_done_cycle = new[tokens];
      for (int t = 0; t < tokens; t++) begin
        index_field[t] = 11'(t);
        read_error_beat[t] = -1;
      end
      last_flag = 1;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      first_data_cycle = -1;
      last_flit_cycle = -1;
      released_cycle = -1;
      arm_cycle = -1;
      error_cycle = -1;
      error_token = -1;
      for (int i = 0; i < tokens * SLOTS; i++) row_done_cycle[i] = -1;
      for (int t = 0; t < tokens; t++) begin
        token_done_cycle[t] = -1;
        accept_cycle[t] = -1;
        read_done_cycle[t] = -1;
        token_sent_cycle[t] = -1;
      end
    endfunction

    function int rank_of(int expert);
      return expert >> expert_shift;
    endfunction

    // counts, offsets and destination rows
    function void compute();
      int cursor[SLOTS][EXPERTS];
      int running;
      for (int l = 0; l < SLOTS; l++)
        for (int p = 0; p < EXPERTS; p++)
          lane_count[l][p] = 0;
      for (int t = 0; t < tokens; t++)
        for (int k = 0; k < SLOTS; k++) begin
          physical[t * SLOTS + k] = expert_map[logical[t][8*k +: 8]];
          lane_count[k % lanes][physical[t * SLOTS + k]]++;
        end
      running = 0;
      for (int p = 0; p < EXPERTS; p++) begin
        if (p > 0 && rank_of(p) != rank_of(p - 1)) running = 0;
        offset[p] = running;
        count[p] = 0;
        for (int l = 0; l < lanes; l++) begin
          cursor[l][p] = running + count[p];
          count[p] += lane_count[l][p];
        end
        running += count[p];
      end
      for (int t = 0; t < tokens; t++)
        for (int k = 0; k < SLOTS; k++) begin
          int p;
          p = physical[t * SLOTS + k];
          row[t * SLOTS + k] = cursor[k % lanes][p];
          cursor[k % lanes][p]++;
        end
    endfunction

    function int row_bytes();
      return row_beats * 64;
    endfunction

    function address_t source_address(int token, int beat);
      return src_base + 48'(token) * 48'(row_bytes()) + 48'(beat) * 48'd64;
    endfunction

    function address_t result_address(int token, int slot, int beat);
      return result_base + (48'(token) * 48'(SLOTS) + 48'(slot)) * 48'(row_bytes()) + 48'(beat) * 48'd64;
    endfunction

    // layout flits
    function int experts_per_rank();
      return 1 << expert_shift;
    endfunction

    function int entries_per_flit();
      return experts_per_rank() < 16 ? experts_per_rank() : 16;
    endfunction

    function int layout_flits();
      return EXPERTS / entries_per_flit();
    endfunction

    function logic [63:0] layout_header(int index);
      logic [63:0] header;
      int per_rank;
      int first;
      per_rank = experts_per_rank() / entries_per_flit();
      first = index * entries_per_flit();
      header = '0;
      header[63:62] = KIND_LAYOUT;
      header[60] = parity;
      header[59:52] = 8'(rank_of(first));
      header[51:44] = 8'(first);
      header[43:39] = 5'(entries_per_flit());
      header[38] = (index % per_rank) == per_rank - 1;
      header[37] = index == layout_flits() - 1;
      return header;
    endfunction

    function beat_t layout_data(int index);
      beat_t data;
      int first;
      first = index * entries_per_flit();
      data = '0;
      for (int i = 0; i < entries_per_flit(); i++)
        data[32*i +: 32] = {16'(offset[first + i]), 16'(count[first + i])};
      return data;
    endfunction

    function logic [63:0] data_header(int token, int slot, int beat);
      logic [63:0] header;
      int p;
      p = physical[token * SLOTS + slot];
      header = '0;
      header[63:62] = KIND_DATA;
      header[61] = poison[token];
      header[60] = parity;
      header[59:52] = 8'(rank_of(p));
      header[51:44] = 8'(p);
      header[43:28] = 16'(row[token * SLOTS + slot]);
      header[27:17] = 11'(token);
      header[16:14] = 3'(slot);
      header[13:6] = 8'(beat);
      header[5] = beat == row_beats - 1;
      return header;
    endfunction

    function logic [127:0] router_beat(int token);
      logic [127:0] data;
      data = '0;
      data[63:0] = logical[token];
      data[74:64] = index_field[token];
      data[127] = last_flag && token == tokens - 1;
      return data;
    endfunction

    function logic [31:0] offset_entry(int expert);
      return {16'(offset[expert]), 16'(count[expert])};
    endfunction

    function int data_flits();
      return tokens * SLOTS * row_beats;
    endfunction

  endclass

endpackage
