// the gated single-port wrapper against its ungated form, watching one word
module sram_proof #(
  parameter int WIDTH = `WIDTH
) (
  (* gclk *) input logic   step,
  input  logic             next_enable,
  input  logic             next_write,
  input  logic [7:0]       next_address,
  input  logic [WIDTH-1:0] next_write_data
);

  // the inputs are free in every step, and the watched word is any word, held
  // clk toggles on every step, and the inputs change with its falling edge, as a
  // register's output reaches the gate while the latch is closed
  logic             clk = 1'b0;
  logic [7:0]       watched;
  logic             started = 1'b0;
  logic             enable;
  logic             write;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;

  always_ff @(posedge step) begin
    clk <= !clk;
    watched <= watched;
    started <= 1'b1;
    if (clk) begin
      enable <= next_enable;
      write <= next_write;
      address <= next_address;
      write_data <= next_write_data;
    end
  end

  logic [WIDTH-1:0] ungated_data;
  logic [WIDTH-1:0] gated_data;

  `UNGATED u_ungated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (ungated_data)
  );

  `GATED u_gated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_data)
  );

  logic watched_read = 1'b0;

  always_ff @(posedge clk) begin
    watched_read <= enable & ~write & (address == watched);
  end

  always_comb begin
    if (!started) begin
      assume (u_ungated.u_macro.mem[watched] == u_gated.u_macro.mem[watched]);
    end
    assert (u_ungated.u_macro.mem[watched] == u_gated.u_macro.mem[watched]);
    if (watched_read) begin
      assert (ungated_data == gated_data);
    end
  end

endmodule
