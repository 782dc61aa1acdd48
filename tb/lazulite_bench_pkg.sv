`timescale 1ns/1ps
package lazulite_bench_pkg;
  import lazulite_model_pkg::*;

  // clk cycles, advanced on the falling edge so every rising-edge process reads one value
  longint cycle = 0;
  int failures = 0;
  int lanes = 8;

  // batches in count order since the last core reset; the index is the batch number
  edm_batch batches[$];

  // core resets, in ns, for the register port windows
  real core_reset_fall[$];
  real core_reset_rise[$];
  real cfg_period_ns = 5.0;
  longint reset_release_cycle = 0;

  // rows the writeback must write, in link order
  typedef struct {
    int batch;
    int token;
    int slot;
    int good_beats;
  } write_row_t;
  write_row_t expected_writes[$];

  // register accesses, served in order by the register master
  class register_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit completed;
    bit done;
    longint request_cycle;
    longint acknowledge_cycle;

    // a request raised at raise_time whatever cfg_rst_n is, and dropped at drop_time unless acknowledged
    real raise_time = 0.0;
    real drop_time = 0.0;

    // cfg_clk cycles that cfg_req stays high after cfg_ack
    int linger = 0;
  endclass
  register_request register_requests[$];

  // sticky state expected in the registers
  logic [6:0] expected_error = '0;
  int expected_drops = 0;
  bit first_error_valid = 0;
  bit first_error_broken = 0;
  logic [1:0] first_error_response = '0;
  bit first_error_parity = 0;
  int first_error_token = 0;
  int first_error_slot = 0;

  // port counts since the last core reset
  longint tokens_counted = 0;
  longint flits_sent = 0;
  longint data_flits_sent = 0;
  longint beats_written = 0;
  longint tokens_released = 0;
  longint first_data_flit_cycle = 0;
  longint last_data_flit_cycle = 0;
  longint first_write_cycle = 0;
  longint last_write_cycle = 0;
  longint last_flit_cycle = 0;

  // the block's transmit credit count as rebuilt from the pins, the flits the link controller holds, and
  // the credits it returned with no flit behind them that the count ignored or that met a take
  int tx_credits = LINK_TX_DEPTH;
  int tx_outstanding = 0;
  int excess_credits = 0;
  int credits_meeting_takes = 0;

  // router beats waiting to be offered, in order
  typedef struct {
    int batch;
    int token;
  } beat_ref_t;
  beat_ref_t router_queue[$];

  // idle cycles the router source leaves after each accepted beat, taken in order before the random gaps
  int router_gaps[$];

  // result rows and injected faults of the link controller
  typedef struct {
    int batch;
    int token;
    int slot;
  } row_ref_t;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_ACCEPT_ROW,
    OUTCOME_DUPLICATE_ROW,
    OUTCOME_DROP_FLIT,
    OUTCOME_BREAK_DROP,
    OUTCOME_BREAK_NEW_ROW
  } outcome_t;

  typedef struct {
    logic [63:0] header;
    beat_t data;
    outcome_t outcome;
    row_ref_t row;
    int good_beats;
  } result_flit_t;

  typedef enum int {
    BREAK_SKIP,
    BREAK_REPEAT,
    BREAK_NEW_ROW,
    BREAK_OTHER_TOKEN,
    BREAK_OTHER_SLOT,
    BREAK_OTHER_PARITY
  } break_mode_t;

  typedef struct {
    int at;
    break_mode_t mode;
  } break_t;

  break_t link_breaks[$];
  result_flit_t link_extra[$];
  row_ref_t link_again[$];
  int link_duplicate_next = 0;
  int link_flood = 0;
  int link_hold_batch = -1;
  int link_hold_token = -1;
  int link_unbacked_credits = 0;
  bit link_unbacked_stream = 0;
  bit link_idle = 0;
  bit memory_idle = 0;
  int register_accesses = 0;

  // partner behaviour
  int rtr_gap_percent = 0;
  int ar_stall_percent = 0;
  int r_stall_percent = 0;
  int aw_stall_percent = 0;
  int w_stall_percent = 0;
  int b_stall_percent = 0;
  int read_latency_min = 8;
  int read_latency_max = 8;
  int write_latency_min = 4;
  int write_latency_max = 4;
  int tx_drain_stall_percent = 0;
  int tx_credit_latency = 2;
  int rx_gap_percent = 0;
  int rel_stall_percent = 0;
  bit tx_hold = 0;
  bit ar_hold = 0;
  bit rel_hold = 0;
  bit rx_hold = 0;
  bit random_ignored_bits = 0;

  // results of a batch sent from its first layout flit on, and cfg_ack and cfg_err checked at every
  // cfg_clk edge inside cfg_rst_n
  bit link_early_results = 0;
  bit cfg_reset_strict = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $time, message);
    if (failures == 200) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // xorshift generator, one per partner so that the processes do not disturb each other's draws
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 64'd100) < chance;
    endfunction
  endclass

  function automatic void router_push(edm_batch batch);
    for (int t = 0; t < batch.tokens; t++) router_queue.push_back('{batch.number, t});
  endfunction

  // beats of batches lost to a core reset never reach the block
  function automatic void router_flush();
    router_queue.delete();
    router_gaps.delete();
  endfunction

  function automatic void link_send_flit(logic [63:0] header, beat_t data);
    result_flit_t flit;
    flit.header = header;
    flit.data = data;
    flit.outcome = OUTCOME_DROP_FLIT;
    flit.row = '{0, 0, 0};
    flit.good_beats = 0;
    link_extra.push_back(flit);
  endfunction

  function automatic void link_send_row_again(int batch, int token, int slot);
    link_again.push_back('{batch, token, slot});
  endfunction

  function automatic void reset_expectations();
    batches.delete();
    expected_writes.delete();
    expected_error = '0;
    expected_drops = 0;
    first_error_valid = 0;
    first_error_broken = 0;
    first_error_response = '0;
    first_error_parity = 0;
    first_error_token = 0;
    first_error_slot = 0;
    tokens_counted = 0;
    flits_sent = 0;
    data_flits_sent = 0;
    beats_written = 0;
    tokens_released = 0;
    first_data_flit_cycle = -1;
    last_data_flit_cycle = -1;
    first_write_cycle = -1;
    last_write_cycle = -1;
    last_flit_cycle = -1;
    excess_credits = 0;
    credits_meeting_takes = 0;
  endfunction

  function automatic void record_first_error(bit broken, logic [1:0] response, bit parity, int token, int slot);
    if (first_error_valid) return;
    first_error_valid = 1;
    first_error_broken = broken;
    first_error_response = response;
    first_error_parity = parity;
    first_error_token = token;
    first_error_slot = slot;
  endfunction

  // a write error or a broken row marks its batch for the error bit in rel_data
  function automatic void mark_batch_error(edm_batch batch, int token);
    if (batch.error_cycle < 0) batch.error_cycle = cycle;
    if (batch.error_token < 0 || token < batch.error_token) batch.error_token = token;
  endfunction

  function automatic bit parity_in_flight(bit parity);
    foreach (batches[i])
      if (batches[i].parity == parity && batches[i].dispatched && batches[i].released < batches[i].tokens)
        return 1;
    return 0;
  endfunction

  function automatic bit all_released();
    foreach (batches[i])
      if (batches[i].released < batches[i].tokens) return 0;
    return 1;
  endfunction

  // results that come back early can release a batch before its last flit has left
  function automatic bit all_sent();
    foreach (batches[i])
      if (batches[i].last_flit_cycle < 0) return 0;
    return 1;
  endfunction

endpackage
