`timescale 1ns/1ps
module lazulite_edm_tb #(
  // lane count the design was built with. The bench must not override the design's parameters, so this
  // one is only checked against CONFIGURATION and given to the reference model.
  parameter int NUM_LANES = 8
);
  import lazulite_model_pkg::*;
  import lazulite_bench_pkg::*;
  import lazulite_software_pkg::*;

  lazulite_bench_if bus ();
  lazulite_software software;
  string test = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  longint watchdog_cycles = 1000000;
  logic clk = 0;
  logic cfg_clk = 0;
  wire rst_n = bus.rst_n;
  wire cfg_rst_n = bus.cfg_rst_n;

  // ports of the block
  logic         rtr_valid;
  logic         rtr_ready;
  logic [127:0] rtr_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [31:0]  rel_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic [3:0]   axi_bid;
  logic         link_tx_valid;
  logic [63:0]  link_tx_hdr;
  logic [511:0] link_tx_data;
  logic         link_tx_credit;
  logic         link_rx_valid;
  logic [63:0]  link_rx_hdr;
  logic [511:0] link_rx_data;
  logic         link_rx_credit;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lazulite_edm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rtr_valid      (rtr_valid),
    .rtr_ready      (rtr_ready),
    .rtr_data       (rtr_data),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_bid        (axi_bid),
    .link_tx_valid  (link_tx_valid),
    .link_tx_hdr    (link_tx_hdr),
    .link_tx_data   (link_tx_data),
    .link_tx_credit (link_tx_credit),
    .link_rx_valid  (link_rx_valid),
    .link_rx_hdr    (link_rx_hdr),
    .link_rx_data   (link_rx_data),
    .link_rx_credit (link_rx_credit),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  router_source u_router (
    .clk       (clk),
    .rst_n     (rst_n),
    .rtr_valid (rtr_valid),
    .rtr_ready (rtr_ready),
    .rtr_data  (rtr_data)
  );

  axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_bid     (axi_bid)
  );

  link_controller u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_tx_valid  (link_tx_valid),
    .link_tx_hdr    (link_tx_hdr),
    .link_tx_data   (link_tx_data),
    .link_tx_credit (link_tx_credit),
    .link_rx_valid  (link_rx_valid),
    .link_rx_hdr    (link_rx_hdr),
    .link_rx_data   (link_rx_data),
    .link_rx_credit (link_rx_credit)
  );

  release_sink u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_data  (rel_data)
  );

  register_master u_master (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_err   (cfg_err),
    .cfg_rdata (cfg_rdata)
  );

  // clocks
  assign bus.clk = clk;
  assign bus.cfg_clk = cfg_clk;

  always @(negedge clk) cycle++;

  // handshake outputs are low during rst_n and through the clear pass
  logic [8:0] handshakes;
  assign handshakes = {rtr_ready, rel_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
                       link_tx_valid, link_rx_credit};

  always @(posedge clk) begin
    if (!rst_n || cycle <= reset_release_cycle + CLEAR_CYCLES) begin
      if (handshakes !== '0)
        fail($sformatf("handshake outputs %b (rtr_ready rel_valid arvalid rready awvalid wvalid bready tx_valid rx_credit) %s",
                       handshakes, rst_n ? "during the clear pass" : "during rst_n"));
    end else if ($isunknown(handshakes)) begin
      fail($sformatf("handshake outputs unknown: %b", handshakes));
    end
    if (cycle > watchdog_cycles && software != null) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, cycle));
      software.finish_run();
    end
  end

  // a two-state start (random or all ones) can have the reset synchronizer read released for its first
  // three edges while the state is arbitrary, so the design's assertions wait for four edges; from a
  // four-state start their reset guards alone hold them off
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  // cfg_clk runs at 200 MHz, with its phase to clk set by the seed
  initial begin
    lanes = NUM_LANES;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk_half_ns = period_ns / 2.0;
    fork
      forever #(bus.clk_half_ns) clk = ~clk;
      begin
        #(1.3 + 0.1 * (seed % 7));
        forever #(bus.cfg_half_ns) cfg_clk = ~cfg_clk;
      end
    join_none
    software = new(bus, test, seed, period_ns);
    software.run();
  end

endmodule
