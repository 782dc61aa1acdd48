`timescale 1ns/1ps

// the top under test, lazulite_edm unless the derivative is simulated
`ifndef LAZULITE_TOP
`define LAZULITE_TOP lazulite_edm
`endif

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime CFG_PERIOD = 5.0ns;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  wire rtr_ready;
  wire rel_valid;
  wire [31:0] rel_data;
  wire axi_arvalid;
  wire axi_rready;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_wlast;
  wire axi_bready;
  wire link_tx_valid;
  wire link_rx_credit;
  wire cfg_ack;
  wire cfg_err;
  wire [31:0] cfg_rdata;
  wire [47:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [47:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [511:0] axi_wdata;
  wire [63:0] link_tx_hdr;
  wire [511:0] link_tx_data;
  wire [15:0] scan_out;

  `LAZULITE_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .rtr_valid(1'b0),
    .rtr_ready(rtr_ready),
    .rtr_data('0),
    .rel_valid(rel_valid),
    .rel_ready(1'b0),
    .rel_data(rel_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rid('0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awid(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_wdata(axi_wdata),
    .axi_wstrb(),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bresp('0),
    .axi_bid('0),
    .link_tx_valid(link_tx_valid),
    .link_tx_hdr(link_tx_hdr),
    .link_tx_data(link_tx_data),
    .link_tx_credit(1'b0),
    .link_rx_valid(1'b0),
    .link_rx_hdr('0),
    .link_rx_data('0),
    .link_rx_credit(link_rx_credit),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata)
  );

  // control outputs of each domain
  localparam int CORE_CONTROLS = 10;
  localparam int PORT_CONTROLS = 2;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{
    "rtr_ready", "rel_valid", "axi_arvalid", "axi_rready", "axi_awvalid",
    "axi_wvalid", "axi_wlast", "axi_bready", "link_tx_valid", "link_rx_credit"
  };
  localparam string PORT_NAMES [PORT_CONTROLS] = '{"cfg_ack", "cfg_err"};

  wire [CORE_CONTROLS-1:0] core_controls = {
    link_rx_credit, link_tx_valid, axi_bready, axi_wlast, axi_wvalid,
    axi_awvalid, axi_rready, axi_arvalid, rel_valid, rtr_ready
  };
  wire [PORT_CONTROLS-1:0] port_controls = {cfg_err, cfg_ack};

  int check_cycles;
  bit core_checking;
  bit port_checking;
  int core_cycle;
  int port_cycle;
  int core_unknown [CORE_CONTROLS];
  int core_first [CORE_CONTROLS];
  int core_high [CORE_CONTROLS];
  int port_unknown [PORT_CONTROLS];
  int port_first [PORT_CONTROLS];
  int port_high [PORT_CONTROLS];

  // samples at the falling edge, half a period after the outputs change
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycle++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[index])) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = core_cycle;
          end
          core_unknown[index]++;
        end else if (core_controls[index]) begin
          core_high[index]++;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (port_checking) begin
      port_cycle++;
      for (int index = 0; index < PORT_CONTROLS; index++) begin
        if ($isunknown(port_controls[index])) begin
          if (port_unknown[index] == 0) begin
            port_first[index] = port_cycle;
          end
          port_unknown[index]++;
        end else if (port_controls[index]) begin
          port_high[index]++;
        end
      end
    end
  end

  function automatic int unknown_bits(logic [511:0] value);
    int count;
    count = 0;
    foreach (value[bit_index]) begin
      count += $isunknown(value[bit_index]) ? 1 : 0;
    end
    return count;
  endfunction

  // rst_n lasts 64 clk and 4 cfg_clk cycles, cfg_rst_n 8 cfg_clk cycles, each
  // released at a falling edge of its own clock
  initial begin
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 500;
    end
    fork
      begin
        fork
          repeat (RESET_CLK_CYCLES) @(posedge clk);
          repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        port_checking = 1'b1;
      end
    join
  end

  initial begin
    int failed;
    wait (core_cycle >= check_cycles);
    failed = 0;
    $display("%16s %8s %8s %12s", "output", "cycles", "high", "unknown");
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      $display("%16s %8d %8d %12s", CORE_NAMES[index], core_cycle, core_high[index],
               core_unknown[index] ? $sformatf("%0d from %0d", core_unknown[index], core_first[index]) : "0");
      failed += (core_unknown[index] > 0) ? 1 : 0;
    end
    for (int index = 0; index < PORT_CONTROLS; index++) begin
      $display("%16s %8d %8d %12s", PORT_NAMES[index], port_cycle, port_high[index],
               port_unknown[index] ? $sformatf("%0d from %0d", port_unknown[index], port_first[index]) : "0");
      failed += (port_unknown[index] > 0) ? 1 : 0;
    end
    if (port_cycle < 2) begin
      $error("RESET FAIL the register port was checked in %0d cfg_clk cycles", port_cycle);
      failed++;
    end

    // data outputs are only reported: they carry no meaning until their valid
    $display("unknown data bits at the end: rel_data %0d, axi_araddr %0d, axi_awaddr %0d, axi_wdata %0d, link_tx_hdr %0d, link_tx_data %0d, cfg_rdata %0d, scan_out %0d",
             unknown_bits(512'(rel_data)), unknown_bits(512'(axi_araddr)), unknown_bits(512'(axi_awaddr)),
             unknown_bits(axi_wdata), unknown_bits(512'(link_tx_hdr)), unknown_bits(link_tx_data),
             unknown_bits(512'(cfg_rdata)), unknown_bits(512'(scan_out)));

    if (failed > 0) begin
      $error("RESET FAIL %0d control outputs unknown after reset", failed);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
