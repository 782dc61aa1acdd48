`timescale 1ns/1ps

// the top under test, lazulite_edm unless the derivative is simulated
`ifndef LAZULITE_TOP
`define LAZULITE_TOP lazulite_edm
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 128;
  localparam int MAX_CYCLES = 8192;
  localparam realtime PERIOD = 10.0ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `LAZULITE_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rtr_valid(1'b0),
    .rtr_ready(),
    .rtr_data('0),
    .rel_valid(),
    .rel_ready(1'b0),
    .rel_data(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rid('0),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awid(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bresp('0),
    .axi_bid('0),
    .link_tx_valid(),
    .link_tx_hdr(),
    .link_tx_data(),
    .link_tx_credit(1'b0),
    .link_rx_valid(1'b0),
    .link_rx_hdr('0),
    .link_rx_data('0),
    .link_rx_credit(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_err(),
    .cfg_rdata()
  );

  int length [CHAINS];
  logic shifted [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

  // maximal-length LFSR (x^32 + x^22 + x^2 + x + 1) a chain, seeded by its number;
  // with an even count of taps no complement of a stretch of its stream is another
  // stretch, so an extra inversion never passes for a different length
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // the delay and inversion that explain the last PATTERN samples, or -1
  function automatic int fitting_length(int chain, output logic inverted);
    for (int delay = 1; delay <= cycles - PATTERN + 1; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit fits = 1;
        for (int cycle = cycles - PATTERN + 1; cycle <= cycles && fits; cycle++) begin
          if (observed[chain][cycle] !== (shifted[chain][cycle - delay + 1] ^ 1'(flip))) begin
            fits = 0;
          end
        end
        if (fits) begin
          inverted = 1'(flip);
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;

    // chain lengths from the chain list
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL no +chain_length_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] + PATTERN >= MAX_CYCLES) begin
        $fatal(1, "SCAN FAIL chain %0d has %0d flops", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) << 8);
    end
    failed = 0;

    // shift, with scan_in set and scan_out sampled at the falling edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][cycle] = lfsr[chain][31];
        lfsr[chain] = advance(lfsr[chain]);
        scan_in[chain] = shifted[chain][cycle];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // after edge k, scan_out of a chain of L flops holds scan_in of edge k - L + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first_wrong;
      logic inverted;
      int fitted;
      wrong = 0;
      unknown = 0;
      first_wrong = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        logic expected;
        expected = shifted[chain][cycle - length[chain] + 1] ^ 1'(length[chain] % 2);
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end
        if (observed[chain][cycle] !== expected) begin
          if (wrong == 0) begin
            first_wrong = cycle;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %2d  %4d flops  %s  pass", chain, length[chain],
                 (length[chain] % 2) ? "inverted" : "as shifted in");
        continue;
      end
      failed++;
      fitted = fitting_length(chain, inverted);
      if (fitted > 0) begin
        $error("SCAN FAIL chain %0d: %0d of %0d samples wrong from cycle %0d, %0d unknown; scan_out behaves as a chain of %0d flops%s, the list gives %0d",
               chain, wrong, cycles - length[chain] + 1, first_wrong, unknown, fitted,
               (inverted != 1'(fitted % 2)) ? " with an extra inversion" : "", length[chain]);
      end else begin
        $error("SCAN FAIL chain %0d: %0d of %0d samples wrong from cycle %0d, %0d unknown; scan_out follows no delay of its scan_in",
               chain, wrong, cycles - length[chain] + 1, first_wrong, unknown);
      end
    end

    $display("shifted %0d cycles of %0.1f ns into %0d chains", cycles, PERIOD, CHAINS);
    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
