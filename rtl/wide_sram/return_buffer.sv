module return_buffer (
  input  logic                  clk,
  input  logic                  rst,

  // link side
  input  logic [511:0]          flit_data,
  input  logic                  ring_write_valid,
  input  logic [8:0]            ring_write_index,

  // writeback side
  input  logic                  ring_read_valid,
  input  logic [8:0]            ring_read_index,
  output logic                  ring_read_taken,
  output logic [511:0]          ring_read_data
);

  // east to west data pipeline in three hops: the east and middle stages are placed
  // at a third and two thirds of the way across, the write stage at the macro pins
  logic [511:0] east_data;
  logic [511:0] middle_data;
  logic [511:0] write_data;
  logic         middle_valid;
  logic         write_valid;
  logic [8:0]   middle_index;
  logic [8:0]   write_index;

  always_ff @(posedge clk) begin
    east_data <= flit_data;
    middle_data <= east_data;
    write_data <= middle_data;
    middle_index <= ring_write_index;
    write_index <= middle_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      middle_valid <= ring_write_valid;
      write_valid <= middle_valid;
    end
  end

  // a link write takes its bank, a read of the same bank waits a cycle
  logic read_bank;
  logic write_bank;
  logic collision;

  assign read_bank = ring_read_index[0];
  assign write_bank = write_index[0];
  assign collision = write_valid && (write_bank == read_bank);
  assign ring_read_taken = ring_read_valid && !collision;

  // banks of two halves, half h holding bits 256*h to 256*h+255 of the beat
  logic [1:0][511:0] bank_data;

  for (genvar m = 0; m < 2; m++) begin : bank
    logic       bank_write;
    logic       bank_read;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_write = write_valid && (write_bank == 1'(m));
    assign bank_read = ring_read_taken && (read_bank == 1'(m));
    assign bank_enable = bank_write || bank_read;
    assign bank_address = bank_write ? write_index[8:1] : ring_read_index[8:1];

    for (genvar h = 0; h < 2; h++) begin : half
      sram_256x256 u_macro (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data[256*h +: 256]),
        .read_data  (bank_data[m][256*h +: 256])
      );
    end
  end

  // read data two cycles after the read is taken; each slice has its own copy of the
  // bank select, beside its macros
  logic [3:0] read_bank_held;

  always_ff @(posedge clk) begin
    read_bank_held <= {4{read_bank}};
  end

  for (genvar s = 0; s < 4; s++) begin : slice_read
    always_ff @(posedge clk) begin
      ring_read_data[128*s +: 128] <= bank_data[read_bank_held[s]][128*s +: 128];
    end
  end

endmodule
