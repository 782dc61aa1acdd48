`timescale 1ns/1ps
module release_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [31:0] rel_data
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  prng random;
  int release_batch = 0;
  int release_token = 0;
  bit presented = 0;
  logic [31:0] presented_data = '0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 17 + 4);
  end


  function automatic void clear();
    release_batch = 0;
    release_token = 0;
    presented = 0;
  endfunction

  function automatic void present();
    edm_batch batch;
    int token;
    logic [31:0] expected;
    bit error;
    if (release_batch >= batches.size()) begin
      fail($sformatf("release %08h with no batch in flight", rel_data));
      return;
    end
    batch = batches[release_batch];
    token = release_token;
    error = rel_data[12];
    expected = release_data(batch.number, batch.parity, token, error, token == batch.tokens - 1);
    if (rel_data !== expected)
      fail($sformatf("release %08h, expected %08h (batch %0d token %0d)", rel_data, expected, batch.number, token));
    if (batch.token_done_cycle[token] < 0 || batch.token_done_cycle[token] >= cycle)
      fail($sformatf("batch %0d token %0d released before all its rows were written (%0d of 8)",
                     batch.number, token, batch.rows_done[token]));
    // the error bit follows the batch's first write error or broken row
    if (error && (batch.error_cycle < 0 || batch.error_cycle >= cycle))
      fail($sformatf("batch %0d token %0d released with the error bit before any error", batch.number, token));
    if (!error && batch.error_token >= 0 && batch.error_token <= token)
      fail($sformatf("batch %0d token %0d released without the error bit after an error on token %0d",
                     batch.number, token, batch.error_token));
    if (!error && batch.released_error)
      fail($sformatf("batch %0d token %0d released without the error bit after an earlier token had it",
                     batch.number, token));
  endfunction

  function automatic void accept();
    edm_batch batch;
    batch = batches[release_batch];
    if (rel_data[12]) batch.released_error = 1;
    batch.released++;
    tokens_released++;
    release_token++;
    if (release_token == batch.tokens) begin
      batch.released_cycle = cycle;
      release_token = 0;
      release_batch++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      rel_ready <= !rel_hold;
    end else begin
      if (rel_valid === 1'b1) begin
        if (!presented) begin
          present();
          presented = 1;
          presented_data = rel_data;
        end else if (rel_data !== presented_data) begin
          fail($sformatf("rel_data changed from %08h to %08h while waiting", presented_data, rel_data));
          presented_data = rel_data;
        end
        if (rel_ready && release_batch < batches.size()) begin
          accept();
          presented = 0;
        end
      end else begin
        if (presented) fail("rel_valid fell before the token was accepted");
        if (rel_valid !== 1'b0) fail("rel_valid is unknown");
        presented = 0;
      end
      rel_ready <= !rel_hold && !random.percent(rel_stall_percent);
    end
  end

endmodule
