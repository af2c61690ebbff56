module vlc_out
  import humpback_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_item_valid,
  output logic        out_item_ready,
  input  logic [63:0] out_item,

  input  logic        level_valid,
  output logic        level_ready,
  input  logic [11:0] level,

  output logic        vlc_valid,
  input  logic        vlc_ready,
  output logic [63:0] vlc_data,

  output logic        idle
);

  localparam int ITEM_DEPTH = 4;

  // item queue
  logic [63:0]                     item_entry [ITEM_DEPTH];
  logic [$clog2(ITEM_DEPTH)-1:0]   item_write_ptr;
  logic [$clog2(ITEM_DEPTH)-1:0]   item_read_ptr;
  logic [$clog2(ITEM_DEPTH):0]     item_count;
  logic                            item_push;
  logic                            item_pop;
  logic [63:0]                     item;
  logic                            item_valid;

  assign out_item_ready = (item_count != ($clog2(ITEM_DEPTH)+1)'(ITEM_DEPTH));
  assign item_push = out_item_valid & out_item_ready;
  assign item = item_entry[item_read_ptr];
  assign item_valid = (item_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ITEM_DEPTH; e++) begin
        item_entry[e] <= 64'd0;
      end
      item_write_ptr <= '0;
      item_read_ptr <= '0;
      item_count <= '0;
    end else begin
      if (item_push) begin
        item_entry[item_write_ptr] <= out_item;
        item_write_ptr <= item_write_ptr + 1'b1;
      end
      if (item_pop) begin
        item_read_ptr <= item_read_ptr + 1'b1;
      end
      item_count <= item_count + ($clog2(ITEM_DEPTH)+1)'(item_push) - ($clog2(ITEM_DEPTH)+1)'(item_pop);
    end
  end

  // level beats still owed to the last header
  logic [6:0]  beats_left;
  logic [1:0]  packed_count;
  logic [35:0] packed_levels;
  logic        out_free;
  logic        take_level;
  logic        beat_done;
  logic        coded_header;

  assign out_free = ~vlc_valid | vlc_ready;
  assign coded_header = (item[63:62] == KIND_HEADER) & ~item[53];
  assign item_pop = item_valid & (beats_left == 7'd0) & out_free;
  assign level_ready = (beats_left != 7'd0) & ((packed_count != 2'd3) | out_free);
  assign take_level = level_valid & level_ready;
  assign beat_done = take_level & (packed_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 7'd0;
      packed_count <= 2'd0;
      packed_levels <= 36'd0;
    end else begin
      if (item_pop & coded_header) begin
        beats_left <= 7'd96;
      end else if (beat_done) begin
        beats_left <= beats_left - 7'd1;
      end
      if (take_level) begin
        packed_count <= packed_count + 2'd1;
        packed_levels <= {level, packed_levels[35:12]};
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlc_valid <= 1'b0;
      vlc_data <= 64'd0;
    end else if (out_free) begin
      vlc_valid <= item_pop | beat_done;
      if (item_pop) begin
        vlc_data <= item;
      end else if (beat_done) begin
        vlc_data <= {16'd0, level, packed_levels};
      end
    end
  end

  // a macroblock's levels still to come are not in flight
  assign idle = ~item_valid & (packed_count == 2'd0) & ~vlc_valid;

endmodule
