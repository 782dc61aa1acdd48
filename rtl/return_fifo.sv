module return_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         pop_data,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int COUNT = $clog2(DEPTH) + 1;

  // one-hot pointers: no decoder on the write, an AND-OR tree on the read
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT'(push) - COUNT'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    always_ff @(posedge clk) begin
      if (push && write_select[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  assign empty = (count == '0);

endmodule
