package macro_duty_pkg;
  longint transfer_first = -1;
  longint transfer_last = -1;
endpackage

// the transfer runs from the first router beat accepted to the last handshake on any data port
module transfer_window (
  input logic clk,
  input logic rtr_valid,
  input logic rtr_ready,
  input logic axi_arvalid,
  input logic axi_arready,
  input logic axi_rvalid,
  input logic axi_rready,
  input logic axi_awvalid,
  input logic axi_awready,
  input logic axi_wvalid,
  input logic axi_wready,
  input logic axi_bvalid,
  input logic axi_bready,
  input logic link_tx_valid,
  input logic link_rx_valid,
  input logic rel_valid,
  input logic rel_ready
);
  longint cycle = 0;
  logic handshake;

  assign handshake = (rtr_valid && rtr_ready) || (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) ||
                     (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready) ||
                     link_tx_valid || link_rx_valid || (rel_valid && rel_ready);

  always @(posedge clk) begin
    if (rtr_valid && rtr_ready && macro_duty_pkg::transfer_first < 0) macro_duty_pkg::transfer_first = cycle;
    if (handshake && macro_duty_pkg::transfer_first >= 0) macro_duty_pkg::transfer_last = cycle;
    cycle++;
  end

  final $display("TRANSFER %0d %0d %0d", macro_duty_pkg::transfer_first, macro_duty_pkg::transfer_last, cycle);
endmodule

// counts are kept per cycle because the transfer is known only at the end of the run; port 0 is the
// chip enable or the register file's read port, port 1 its write port
module macro_duty #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic [PORTS-1:0] access
);
  int unsigned running[PORTS][$];
  int unsigned total[PORTS];

  initial total = '{default: 0};

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (access[p]) total[p]++;
      running[p].push_back(total[p]);
    end
  end

  final begin
    longint first;
    longint last;
    int unsigned prior;
    int unsigned counted;
    first = macro_duty_pkg::transfer_first;
    last = macro_duty_pkg::transfer_last;
    for (int p = 0; p < PORTS; p++) begin
      if (first < 0 || last < first || last >= running[p].size()) begin
        $display("DUTY %m %0d %0d %0d - -", p, total[p], running[p].size());
      end else begin
        prior = first > 0 ? running[p][first - 1] : 0;
        counted = running[p][last] - prior;
        $display("DUTY %m %0d %0d %0d %0d %0d", p, total[p], running[p].size(), counted, last - first + 1);
      end
    end
  end
endmodule

bind lazulite_edm transfer_window u_transfer_window (.*);
bind sram_256x128 macro_duty #(.PORTS(1)) u_duty (.clk(clk), .access(enable));
bind sram_256x64 macro_duty #(.PORTS(1)) u_duty (.clk(clk), .access(enable));
bind sram_256x32 macro_duty #(.PORTS(1)) u_duty (.clk(clk), .access(enable));
bind regfile_128x64 macro_duty #(.PORTS(2)) u_duty (.clk(clk), .access({write_enable, read_enable}));
