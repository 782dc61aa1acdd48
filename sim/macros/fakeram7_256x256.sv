// behavioural model with the pins of the kit's view: read data 218 ps after the
// rising edge in the timing view, one cycle here. A write gives unknown read data in
// place of the kit's old word, and a write replaces the word where the kit's view ORs
// it into the old one. An edge with ce_in low leaves read data unknown, as in the kit's
// view, so that a use of read data after a cycle without access shows as X.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
