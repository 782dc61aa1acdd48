// the gated register file wrapper against its ungated form, watching one word
module regfile_proof (
  (* gclk *) input logic step,
  input  logic        next_read_enable,
  input  logic [6:0]  next_read_address,
  input  logic        next_write_enable,
  input  logic [6:0]  next_write_address,
  input  logic [63:0] next_write_data,
  input  logic [63:0] next_write_mask
);

  // the inputs are free in every step, and the watched word is any word, held
  // clk toggles on every step, and the inputs change with its falling edge
  logic        clk = 1'b0;
  logic [6:0]  watched;
  logic        started = 1'b0;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_ff @(posedge step) begin
    clk <= !clk;
    watched <= watched;
    started <= 1'b1;
    if (clk) begin
      read_enable <= next_read_enable;
      read_address <= next_read_address;
      write_enable <= next_write_enable;
      write_address <= next_write_address;
      write_data <= next_write_data;
      write_mask <= next_write_mask;
    end
  end

  logic [63:0] ungated_data;
  logic [63:0] gated_data;

  regfile_128x64_ungated u_ungated (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ungated_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  `GATED u_gated (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // a read of the word written in the same cycle is unknown in both models
  logic watched_read = 1'b0;

  always_ff @(posedge clk) begin
    watched_read <= read_enable & (read_address == watched) & ~(write_enable & (write_address == watched));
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
