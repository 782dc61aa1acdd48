module expert_map #(
  parameter int NUM_LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            map_wr_valid,
  input  logic [5:0]                      map_wr_word,
  input  logic [31:0]                     map_wr_data,
  input  logic [5:0]                      map_rd_word,
  output logic [31:0]                     map_rd_data,

  input  logic                            logical_valid,
  input  logic [10:0]                     logical_token,
  input  logic [1:0]                      logical_phase,
  input  logic                            logical_end,
  input  logic [NUM_LANES-1:0][7:0]       logical_expert,

  output logic                            physical_valid,
  output logic [10:0]                     physical_token,
  output logic [1:0]                      physical_phase,
  output logic                            physical_end,
  output logic [NUM_LANES-1:0][7:0]       physical_expert
);

  logic [63:0][31:0] word;

  // map words, one clock gate each
  for (genvar w = 0; w < 64; w++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] entries;

    assign word_enable = rst | (map_wr_valid & (map_wr_word == 6'(w)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        entries <= {8'(4 * w + 3), 8'(4 * w + 2), 8'(4 * w + 1), 8'(4 * w)};
      end else begin
        entries <= map_wr_data;
      end
    end

    assign word[w] = entries;
  end

  // register read, the word index is registered beside the map first
  logic [5:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= map_rd_word;
    map_rd_data <= word[read_word];
  end

  // lane reads: the word index is decoded into two one-hot halves beside the map,
  // then the word and the entry are selected
  logic                            lookup_valid;
  logic [10:0]                     lookup_token;
  logic [1:0]                      lookup_phase;
  logic                            lookup_end;
  logic [NUM_LANES-1:0][7:0]       lookup_group;
  logic [NUM_LANES-1:0][7:0]       lookup_member;
  logic [NUM_LANES-1:0][1:0]       lookup_entry;
  logic [NUM_LANES-1:0][31:0]      lookup_word;
  logic                            lookup_clk;
  logic                            select_valid;
  logic [10:0]                     select_token;
  logic [1:0]                      select_phase;
  logic                            select_end;
  logic [NUM_LANES-1:0][31:0]      select_word;
  logic [NUM_LANES-1:0][1:0]       select_entry;
  logic                            select_clk;
  logic                            physical_clk;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (logical_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_physical_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (physical_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      select_valid <= 1'b0;
      physical_valid <= 1'b0;
    end else begin
      lookup_valid <= logical_valid;
      select_valid <= lookup_valid;
      physical_valid <= select_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_token <= logical_token;
    lookup_phase <= logical_phase;
    lookup_end <= logical_end;
    for (int k = 0; k < NUM_LANES; k++) begin
      lookup_group[k] <= 8'd1 << logical_expert[k][7:5];
      lookup_member[k] <= 8'd1 << logical_expert[k][4:2];
      lookup_entry[k] <= logical_expert[k][1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lookup_word[k] = '0;
      for (int w = 0; w < 64; w++) begin
        if (lookup_group[k][w / 8] && lookup_member[k][w % 8]) begin
          lookup_word[k] = lookup_word[k] | word[w];
        end
      end
    end
  end

  always_ff @(posedge select_clk) begin
    select_token <= lookup_token;
    select_phase <= lookup_phase;
    select_end <= lookup_end;
    select_word <= lookup_word;
    select_entry <= lookup_entry;
  end

  always_ff @(posedge physical_clk) begin
    physical_token <= select_token;
    physical_phase <= select_phase;
    physical_end <= select_end;
    for (int k = 0; k < NUM_LANES; k++) begin
      physical_expert[k] <= select_word[k][8 * select_entry[k] +: 8];
    end
  end

endmodule
