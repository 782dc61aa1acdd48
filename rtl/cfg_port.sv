module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic        xreq,
  output logic        xwe,
  output logic [11:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic        xerr,
  input  logic [31:0] xrdata
);

  logic request;
  logic acknowledge;
  logic core_running;
  logic core_in_reset;
  logic start;
  logic finish;
  logic completed;

  // crossings from the core
  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (xack),
    .q   (acknowledge)
  );

  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk (cfg_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // a new access waits until the core has dropped its last acknowledge, which also
  // covers an access that was still open in the core when this port was reset
  assign start = !xreq && !cfg_ack && request && !acknowledge;
  assign completed = xreq && acknowledge;
  assign finish = (start && core_in_reset) || (xreq && core_in_reset) || completed;

  // input pins
  always_ff @(posedge cfg_clk) begin
    request <= cfg_req;
  end

  // these pin flops also hold the request for the core, so they load only when it starts
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      xwe <= cfg_we;
      xaddr <= cfg_addr;
      xwdata <= cfg_wdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      xreq <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (finish) begin
      xreq <= 1'b0;
      cfg_ack <= 1'b1;
    end else if (start) begin
      xreq <= 1'b1;
    end else if (cfg_ack && !request) begin
      cfg_ack <= 1'b0;
    end
  end

  // an acknowledge seen before the core reset completes normally
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_err <= 1'b0;
    end else if (finish) begin
      cfg_err <= !completed || xerr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (finish) begin
      cfg_rdata <= completed ? xrdata : 32'd0;
    end
  end

endmodule
