// a bank of two gated 256x256 wrappers against a bank of four gated 256x128
// wrappers on the same access, watching one 512-bit word
module bank_proof (
  (* gclk *) input logic step,
  input  logic         next_enable,
  input  logic         next_write,
  input  logic [7:0]   next_address,
  input  logic [511:0] next_write_data
);

  // the watched address is free at the start and then held, so a proof covers every
  // address; clk toggles on every step, and the inputs change with its falling edge
  logic         clk = 1'b0;
  logic [7:0]   watched;
  logic         started = 1'b0;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [511:0] write_data;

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

  // wide bank, half h holding bits 256h to 256h + 255
  logic [511:0] wide_data;
  logic [511:0] wide_word;

  for (genvar h = 0; h < 2; h++) begin : g_half
`ifdef SWAPPED_HALVES
    localparam int WRITTEN = 1 - h;
`else
    localparam int WRITTEN = h;
`endif

    `WIDE u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[256*WRITTEN +: 256]),
      .read_data  (wide_data[256*h +: 256])
    );

    assign wide_word[256*h +: 256] = u_sram.u_macro.mem[watched];
  end

  // narrow bank, slice s holding bits 128s to 128s + 127
  logic [511:0] narrow_data;
  logic [511:0] narrow_word;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[128*s +: 128]),
      .read_data  (narrow_data[128*s +: 128])
    );

    assign narrow_word[128*s +: 128] = u_sram.u_macro.mem[watched];
  end

  logic watched_read = 1'b0;

  always_ff @(posedge clk) begin
    watched_read <= enable & ~write & (address == watched);
  end

  always_comb begin
    if (!started) begin
      assume (wide_word == narrow_word);
    end
    assert (wide_word == narrow_word);
    if (watched_read) begin
      assert (wide_data == narrow_data);
    end
  end

endmodule
