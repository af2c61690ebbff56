module tile_seq
  import humpback_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_block_valid,
  output logic        tile_block_ready,
  input  tile_block_t tile_block,
  output logic        bank_rd_en,
  output logic [1:0]  bank_rd_bank,
  output logic [7:0]  bank_rd_addr,
  output logic        coef_rd_en,
  output logic [8:0]  coef_rd_addr,
  output logic        inter_rd_en,
  output logic [7:0]  inter_rd_addr,
  output logic        inter_wr_en,
  output logic [7:0]  inter_wr_addr,
  output logic        operand_load,
  output logic        operand_vertical,
  output logic        product_valid,
  output logic        product_vertical,
  output logic        accumulate_clear,
  output logic        accumulate_valid,
  output logic        hold_load,
  output logic        hold_vertical,
  output logic [1:0]  hold_select,
  output logic        tile_clock_enable,
  output logic        pred_ready,
  output logic [7:0]  pred_written,
  input  logic        pred_release,
  output logic        idle
);

  // issue state
  // horizontal step: i, sub-tile row, sub-tile column, part, k
  // vertical step: sub-tile row, sub-tile column, i, k
  tile_block_t block;
  logic        held;
  logic        issue_valid;
  logic        vertical;
  logic [6:0]  step;
  logic        buffer;
  logic [1:0]  free_buffers;

  logic last_horizontal;
  logic last_vertical;
  logic waiting;
  logic buffer_free;
  logic start_vertical;
  logic accept;

  assign last_horizontal = issue_valid && !vertical && step == 7'd127;
  assign last_vertical = issue_valid && vertical && step[5:0] == 6'd63;
  assign waiting = held && !issue_valid;
  assign buffer_free = free_buffers != 2'd0 || pred_release;
  assign start_vertical = (last_horizontal || waiting) && buffer_free;

  assign tile_block_ready = !held || last_vertical;
  assign accept = tile_block_valid && tile_block_ready;

  // buffer resets to 1 so that the first block after reset takes buffer 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      buffer <= 1'b1;
      held <= 1'b0;
      issue_valid <= 1'b0;
      vertical <= 1'b0;
      step <= '0;
    end else if (accept) begin
      block <= tile_block;
      buffer <= !buffer;
      held <= 1'b1;
      issue_valid <= 1'b1;
      vertical <= 1'b0;
      step <= '0;
    end else if (last_vertical) begin
      held <= 1'b0;
      issue_valid <= 1'b0;
      vertical <= 1'b0;
      step <= '0;
    end else if (start_vertical) begin
      issue_valid <= 1'b1;
      vertical <= 1'b1;
      step <= '0;
    end else if (last_horizontal) begin
      issue_valid <= 1'b0;
    end else if (issue_valid) begin
      step <= step + 7'd1;
    end
  end

  // predicted-error buffers not yet released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_buffers <= 2'd2;
    end else if (start_vertical && !pred_release) begin
      free_buffers <= free_buffers - 2'd1;
    end else if (pred_release && !start_vertical) begin
      free_buffers <= free_buffers + 2'd1;
    end
  end

  // memory addresses
  assign bank_rd_en = issue_valid && !vertical;
  assign bank_rd_bank = {block.parity_y ^ step[6], block.parity_x ^ step[3]};
  assign bank_rd_addr = {block.slot, step[2:0], step[5]};
  assign coef_rd_en = issue_valid;
  assign coef_rd_addr = {vertical ? block.dy : block.dx, step[3], step[2:0], vertical ? step[5] : step[4]};
  assign inter_rd_en = issue_valid && vertical;
  assign inter_rd_addr = {1'b0, buffer, 1'b0, step[3], step[2:0], step[4]};
  assign pred_ready = last_vertical;

  // pipeline stages behind the issue
  logic       issue_first;
  logic       issue_last;
  logic [5:1] stage_valid;
  logic [3:1] stage_vertical;
  logic [4:1] stage_first;
  logic [6:1] stage_last;

  assign issue_first = issue_valid && step[3:0] == 4'd0;
  assign issue_last = issue_valid && step[3:0] == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_vertical <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_valid};
      stage_vertical <= {stage_vertical[2:1], vertical};
      stage_first <= {stage_first[3:1], issue_first};
      stage_last <= {stage_last[5:1], issue_last};
    end
  end

  assign operand_load = stage_valid[2];
  assign operand_vertical = stage_vertical[2];
  assign product_valid = stage_valid[3];
  assign product_vertical = stage_vertical[3];
  assign accumulate_valid = stage_valid[4];
  assign accumulate_clear = stage_first[4];
  assign hold_load = stage_last[5];

  // enable for the next rising edge of the tile clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_clock_enable <= 1'b0;
    end else begin
      tile_clock_enable <= stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_last[4];
    end
  end

  // sub-tile of the holding register, taken at its last issue
  logic       write_vertical;
  logic       write_buffer;
  logic       write_part;
  logic       write_row;
  logic       write_column;
  logic       write_active;
  logic [1:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_vertical <= 1'b0;
      write_buffer <= 1'b0;
      write_part <= 1'b0;
      write_row <= 1'b0;
      write_column <= 1'b0;
    end else if (issue_last) begin
      write_vertical <= vertical;
      write_buffer <= buffer;
      write_part <= step[6];
      write_row <= step[5];
      write_column <= step[4];
    end
  end

  // four store writes from the holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index <= '0;
    end else if (stage_last[6]) begin
      write_active <= 1'b1;
      write_index <= '0;
    end else if (write_active) begin
      write_active <= write_index != 2'd3;
      write_index <= write_index + 2'd1;
    end
  end

  assign inter_wr_en = write_active;
  assign hold_vertical = write_vertical;
  assign hold_select = write_index;

  always_comb begin
    if (write_vertical) begin
      inter_wr_addr = {3'b100, write_buffer, write_row, write_index, write_column};
    end else begin
      inter_wr_addr = {1'b0, write_buffer, 1'b0, write_part, write_row, write_index, write_column};
    end
  end

  // written flags of the predicted-error sub-tiles
  logic write_done;

  assign write_done = write_active && write_index == 2'd3;

  for (genvar n = 0; n < 8; n++) begin : g_written
    localparam logic [2:0] FLAG = 3'(n);

    logic set;
    logic clear;

    assign set = write_done && write_vertical && {write_buffer, write_row, write_column} == FLAG;
    assign clear = start_vertical && buffer == FLAG[2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pred_written[n] <= 1'b0;
      end else if (set) begin
        pred_written[n] <= 1'b1;
      end else if (clear) begin
        pred_written[n] <= 1'b0;
      end
    end
  end

  assign idle = !held && stage_valid == '0 && !stage_last[6] && !write_active;

  // checks
  logic [7:0] intermediate_written;
  logic [7:0] product_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intermediate_written <= '0;
    end else if (accept) begin
      intermediate_written <= '0;
    end else if (write_done && !write_vertical) begin
      intermediate_written[{write_part, write_row, write_column}] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
    end else if (accumulate_valid) begin
      product_count <= product_count == 8'd191 ? 8'd0 : product_count + 8'd1;
    end
  end

  // checks start at the first reset, because a random start state breaks them before it
  logic reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!inter_rd_en || intermediate_written[{step[3], step[2], step[4]}])
        else $error("tile_seq: vertical pass reads an intermediate sub-tile not yet written");
      assert ((accumulate_valid && product_count == 8'd191) == $past(pred_ready, 4))
        else $error("tile_seq: last product of a block not 4 cycles after pred_ready");
      assert (!(pred_release && free_buffers == 2'd2))
        else $error("tile_seq: predicted-error buffer released twice");
    end
  end

endmodule
