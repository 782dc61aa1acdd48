// macro read data may only be taken in the cycle after an enabled read of that macro

`ifndef READ_DATA_TOP
`define READ_DATA_TOP lazulite_edm_low_power
`endif

// enabled read in the cycle before, kept beside each wrapper on its free clock
module read_data_mark (
  input  logic clk,
  input  logic read,
  output logic fresh
);

  always_ff @(posedge clk) begin
    fresh <= read;
  end

endmodule

// a use of read data: in a cycle with taken high, every macro in needed must be fresh
module read_data_use #(
  parameter int    MACROS = 1,
  parameter string USE = ""
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              taken,
  input  logic [MACROS-1:0] needed,
  input  logic [MACROS-1:0] fresh
);

  int uses = 0;

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && taken === 1'b1) begin
      uses <= uses + 1;
      assert (needed != '0 && (needed & ~fresh) == '0)
      else $error("read data taken without an enabled read in the cycle before: %s, needed %b, read %b",
                  USE, needed, fresh);
    end
  end

  // +read_data_uses counts each use, to show that no check is vacuous
  final begin
    if ($test$plusargs("read_data_uses")) begin
      $display("read data uses: %0d %s", uses, USE);
    end
  end

endmodule

// wrappers
bind sram_256x64 read_data_mark u_read_mark (.clk (clk), .read (enable & ~write), .fresh ());
bind sram_256x32 read_data_mark u_read_mark (.clk (clk), .read (enable & ~write), .fresh ());
bind regfile_128x64 read_data_mark u_read_mark (.clk (clk), .read (read_enable), .fresh ());

// index buffer: the row register loads in the cycle after the read
bind index_buffer read_data_use #(.MACROS (8), .USE ("index buffer row")) u_read_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (read_pending),
  .needed (8'd1 << read_macro),
  .fresh  ({g_macro[7].u_sram.u_read_mark.fresh, g_macro[6].u_sram.u_read_mark.fresh,
            g_macro[5].u_sram.u_read_mark.fresh, g_macro[4].u_sram.u_read_mark.fresh,
            g_macro[3].u_sram.u_read_mark.fresh, g_macro[2].u_sram.u_read_mark.fresh,
            g_macro[1].u_sram.u_read_mark.fresh, g_macro[0].u_sram.u_read_mark.fresh})
);

// lane table: stage D registers the word that stage I updates
bind index_lane read_data_use #(.USE ("lane table in stage D")) u_read_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (d_valid),
  .needed (1'b1),
  .fresh  (u_table.u_read_mark.fresh)
);

// offset tables: the register port's read data
bind slot_scan read_data_use #(.MACROS (2), .USE ("offset table register read")) u_read_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (register_pending),
  .needed (2'd1 << register_parity),
  .fresh  ({g_table[1].u_sram.u_read_mark.fresh, g_table[0].u_sram.u_read_mark.fresh})
);

// scoreboard: the read-modify-write word and the release word
bind scoreboard read_data_use #(.MACROS (4), .USE ("scoreboard check word")) u_check_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (rmw_wait),
  .needed (4'd1 << read_macro),
  .fresh  ({macro[3].u_macro.u_read_mark.fresh, macro[2].u_macro.u_read_mark.fresh,
            macro[1].u_macro.u_read_mark.fresh, macro[0].u_macro.u_read_mark.fresh})
);

bind scoreboard read_data_use #(.MACROS (4), .USE ("scoreboard release word")) u_release_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (release_loaded),
  .needed (4'd1 << read_macro),
  .fresh  ({macro[3].u_macro.u_read_mark.fresh, macro[2].u_macro.u_read_mark.fresh,
            macro[1].u_macro.u_read_mark.fresh, macro[0].u_macro.u_read_mark.fresh})
);

// uses in another unit than the macro's; the revision has eight lanes
bind `READ_DATA_TOP read_data_use #(.MACROS (8), .USE ("lane counts in the scan")) u_scan_count_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_slot_scan.lane_valid),
  .needed (8'hff),
  .fresh  ({u_lane[7].u_index_lane.u_table.u_read_mark.fresh, u_lane[6].u_index_lane.u_table.u_read_mark.fresh,
            u_lane[5].u_index_lane.u_table.u_read_mark.fresh, u_lane[4].u_index_lane.u_table.u_read_mark.fresh,
            u_lane[3].u_index_lane.u_table.u_read_mark.fresh, u_lane[2].u_index_lane.u_table.u_read_mark.fresh,
            u_lane[1].u_index_lane.u_table.u_read_mark.fresh, u_lane[0].u_index_lane.u_table.u_read_mark.fresh})
);

bind `READ_DATA_TOP read_data_use #(.MACROS (2), .USE ("offset table layout read")) u_layout_use (
  .clk    (clk),
  .rst    (rst),
  .taken  (u_layout_tx.capture_valid),
  .needed (2'd1 << u_slot_scan.layout_parity),
  .fresh  ({u_slot_scan.g_table[1].u_sram.u_read_mark.fresh, u_slot_scan.g_table[0].u_sram.u_read_mark.fresh})
);
