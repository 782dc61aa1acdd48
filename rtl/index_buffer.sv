module index_buffer #(
  parameter int NUM_LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            physical_valid,
  input  logic [10:0]                     physical_token,
  input  logic [1:0]                      physical_phase,
  input  logic [NUM_LANES-1:0][7:0]       physical_expert,

  input  logic                            index_read_valid,
  input  logic [10:0]                     index_read_token,
  output logic                            index_row_valid,
  output logic [63:0]                     index_row
);

  localparam int SLOTS_PER_LANE = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam logic [1:0] LAST_PHASE = 2'(SLOTS_PER_LANE - 1);
  localparam int LAST_PHASE_LANES = 8 - NUM_LANES * (SLOTS_PER_LANE - 1);

  logic              write;
  logic [63:0]       write_row;
  logic [7:0]        address;
  logic [7:0][63:0]  read_data;
  logic              read_pending;
  logic [2:0]        read_macro;
  logic [63:0]       read_row;

  assign write = physical_valid & (physical_phase == LAST_PHASE);
  assign address = write ? physical_token[7:0] : index_read_token[7:0];

  // row assembly; earlier phases wait in a staging register
  if (SLOTS_PER_LANE == 1) begin : g_direct
    assign write_row = physical_expert;
  end else begin : g_staged
    logic [8 * NUM_LANES * (SLOTS_PER_LANE - 1) - 1:0] staged;

    always_ff @(posedge clk) begin
      for (int j = 0; j < SLOTS_PER_LANE - 1; j++) begin
        if (physical_valid && physical_phase == 2'(j)) begin
          staged[8 * NUM_LANES * j +: 8 * NUM_LANES] <= physical_expert;
        end
      end
    end

    assign write_row = {physical_expert[LAST_PHASE_LANES-1:0], staged};
  end

  // token t in macro t[10:8], row t[7:0]
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic enable;

    assign enable = write ? (physical_token[10:8] == 3'(m)) : (index_read_valid & (index_read_token[10:8] == 3'(m)));

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_row),
      .read_data  (read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      index_row_valid <= 1'b0;
    end else begin
      read_pending <= index_read_valid & ~write;
      index_row_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (index_read_valid) begin
      read_macro <= index_read_token[10:8];
    end
  end

  assign read_row = read_data[read_macro];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      index_row <= read_row;
    end
  end

  // the count pass and the assign pass never overlap
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && index_read_valid));
    end
  end

endmodule
