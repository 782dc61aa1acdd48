`timescale 1ns/1ps
module register_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req = 1'b0,
  output logic        cfg_we = 1'b0,
  output logic [11:0] cfg_addr = '0,
  output logic [31:0] cfg_wdata = '0,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;

  localparam int TIMEOUT = 4000;

  bit active = 0;
  real request_time = 0.0;
  real reset_fall_time = 0.0;

  // a request that reaches the port while it must see the core in reset is refused
  function automatic bit inside_core_reset(real time_ns);
    foreach (core_reset_fall[i]) begin
      real rise;
      rise = i < core_reset_rise.size() ? core_reset_rise[i] : 1.0e30;
      if (time_ns >= core_reset_fall[i] + 3.0 * cfg_period_ns && time_ns <= rise - cfg_period_ns) return 1;
    end
    return 0;
  endfunction

  task automatic serve(register_request request);
    int waited;
    request.completed = 0;
    request.error = 0;
    request.read_data = 'x;
    while (!cfg_rst_n) @(posedge cfg_clk);
    cfg_req <= 1;
    cfg_we <= request.write;
    cfg_addr <= request.address;
    cfg_wdata <= request.data;
    active = 1;
    register_accesses++;
    request_time = $realtime;
    request.request_cycle = cycle;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n && waited < TIMEOUT);
    if (!cfg_rst_n) begin
      cfg_req <= 0;
      active = 0;
      return;
    end
    if (waited >= TIMEOUT) begin
      fail($sformatf("no cfg_ack for the %s of %03h", request.write ? "write" : "read", request.address));
      cfg_req <= 0;
      active = 0;
      return;
    end
    request.error = cfg_err;
    request.read_data = cfg_rdata;
    request.acknowledge_cycle = cycle;
    if (cfg_err !== 1'b0 && cfg_err !== 1'b1) fail($sformatf("cfg_err unknown for %03h", request.address));
    if (request.write && cfg_rdata !== '0)
      fail($sformatf("cfg_rdata %08h on the write of %03h", cfg_rdata, request.address));
    if (inside_core_reset(request_time) && !request.error)
      fail($sformatf("%s of %03h during core reset was not refused", request.write ? "write" : "read", request.address));
    for (int i = 0; i < request.linger && cfg_rst_n; i++) @(posedge cfg_clk);
    cfg_req <= 0;

    // the answer stays on the pins for as long as cfg_ack is high
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1 && cfg_rst_n && (cfg_err !== request.error || cfg_rdata !== request.read_data))
        fail($sformatf("cfg_err %b cfg_rdata %08h changed to %b %08h while cfg_ack was high after %03h",
                       request.error, request.read_data, cfg_err, cfg_rdata, request.address));
    end while (cfg_ack !== 1'b0 && cfg_rst_n && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail($sformatf("cfg_ack stuck high after %03h", request.address));
    active = 0;
    request.completed = cfg_rst_n;
  endtask

  // The request rises at its own time, in or out of cfg_rst_n, and falls at drop_time, which lies on a
  // falling edge of cfg_clk. An acknowledge is only recorded here and judged by the test.
  task automatic serve_timed(register_request request);
    request.completed = 0;
    request.error = 0;
    request.read_data = 'x;
    if (request.raise_time > $realtime) #(request.raise_time - $realtime);
    cfg_req = 1;
    cfg_we = request.write;
    cfg_addr = request.address;
    cfg_wdata = request.data;
    active = 1;
    register_accesses++;
    request.request_cycle = cycle;
    while ($realtime + cfg_period_ns / 2.0 < request.drop_time) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1 && !request.completed) begin
        request.completed = 1;
        request.error = cfg_err;
        request.acknowledge_cycle = cycle;
      end
    end
    #(request.drop_time - $realtime);
    cfg_req = 0;
    active = 0;
    for (int i = 0; i < 16 && cfg_ack !== 1'b0; i++) @(posedge cfg_clk);
  endtask

  initial forever begin
    @(posedge cfg_clk);
    if (register_requests.size() > 0) begin
      register_request request;
      request = register_requests.pop_front();
      if (request.raise_time > 0.0) serve_timed(request);
      else serve(request);
      request.done = 1;
    end
  end

  always @(posedge cfg_clk)
    if (cfg_reset_strict && !cfg_rst_n && (cfg_ack !== 1'b0 || cfg_err !== 1'b0))
      fail($sformatf("cfg_ack %b cfg_err %b at a cfg_clk edge inside cfg_rst_n", cfg_ack, cfg_err));

  // protocol of the port itself
  always @(posedge cfg_clk) begin
    if ($realtime > reset_fall_time + 3.0 * cfg_period_ns) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is unknown");
      else if (cfg_ack && (!active || !cfg_rst_n)) fail("cfg_ack high with no request");
    end
  end

  always @(negedge cfg_rst_n) reset_fall_time = $realtime;

endmodule
