module descriptor_queue (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [10:0]           write_token,
  input  logic                  write_last,
  input  logic [7:0][31:0]      write_dest,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [10:0]           head_token,
  output logic                  head_last,
  output logic [7:0][31:0]      head_dest,
  output logic [2:0]            occupancy
);

  typedef struct packed {
    logic [10:0]      token;
    logic             last;
    logic [7:0][31:0] dest;
  } entry_t;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  entry_t [3:0]     entries;
  entry_t           head;

  // entries, one clock gate each
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.token <= write_token;
      entry.last <= write_last;
      entry.dest <= write_dest;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + 3'(write_valid) - 3'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign head_valid = (occupancy != 3'd0);
  assign head_token = head.token;
  assign head_last = head.last;
  assign head_dest = head.dest;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && occupancy == 3'd4 && !pop));
      assert (!(pop && occupancy == 3'd0));
    end
  end

endmodule
