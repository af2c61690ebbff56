module vld_in
  import humpback_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,

  input  logic                vld_valid,
  output logic                vld_ready,
  input  logic [63:0]         vld_data,

  output logic                hold_wr_valid,
  input  logic                hold_wr_ready,
  output logic [7:0]          hold_wr_addr,
  output logic [47:0]         hold_wr_data,

  output logic [SEQ_BITS-1:0] alloc_count,
  output logic [SEQ_BITS-1:0] received_count,
  input  logic [SEQ_BITS-1:0] retire_count,
  input  logic [SEQ_BITS-1:0] quant_done_count,

  output logic                fetch_mb_valid,
  input  logic                fetch_mb_ready,
  output fetch_mb_t           fetch_mb,

  output logic                quant_mb_valid,
  input  logic                quant_mb_ready,
  output quant_mb_t           quant_mb,

  output logic                out_item_valid,
  input  logic                out_item_ready,
  output logic [63:0]         out_item,

  output logic                table_wr_valid,
  output logic                table_wr_program,
  output logic                table_wr_nonintra,
  output logic [3:0]          table_wr_index,
  output logic [31:0]         table_wr_data,

  output logic                idle
);

  // input skid buffer
  logic [63:0] in_beat [2];
  logic        in_write_ptr;
  logic        in_read_ptr;
  logic [1:0]  in_count;
  logic        in_push;
  logic        in_pop;
  logic [63:0] head;
  logic        head_valid;

  assign vld_ready = run & (in_count != 2'd2);
  assign in_push = vld_valid & vld_ready;
  assign head = in_beat[in_read_ptr];
  assign head_valid = (in_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat[0] <= '0;
      in_beat[1] <= '0;
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_count <= 2'd0;
    end else begin
      if (in_push) begin
        in_beat[in_write_ptr] <= vld_data;
        in_write_ptr <= ~in_write_ptr;
      end
      if (in_pop) begin
        in_read_ptr <= ~in_read_ptr;
      end
      in_count <= in_count + 2'(in_push) - 2'(in_pop);
    end
  end

  // macroblock position
  logic [6:0] levels_left;
  logic [3:0] block_beat;
  logic [3:0] write_slot;
  logic       in_macroblock;

  assign in_macroblock = (levels_left != 7'd0);

  // header fields
  logic [1:0] picture_type;
  logic       reference_picture;
  logic       skipped;
  logic       coded;
  logic       copied;
  logic       pushes_fetch;
  logic [6:0] scale_old;
  logic [6:0] scale_new;

  assign picture_type = head[60:59];
  assign reference_picture = (picture_type == PICTURE_I) | (picture_type == PICTURE_P);
  assign skipped = head[53];
  assign coded = ~skipped;
  assign copied = skipped & reference_picture;
  assign pushes_fetch = coded | copied;
  assign scale_old = (head[52:46] == 7'd0) ? 7'd1 : head[52:46];
  assign scale_new = (head[45:39] == 7'd0) ? 7'd1 : head[45:39];

  // slot room
  logic [SEQ_BITS-1:0] in_flight;
  logic                slot_free;
  logic                copy_room;

  assign in_flight = alloc_count - retire_count;
  assign slot_free = ~in_flight[4];
  assign copy_room = (in_flight <= 5'd10);

  // output registers with room
  logic hold_free;
  logic out_free;
  logic fetch_free;
  logic quant_free;

  assign hold_free = ~hold_wr_valid | hold_wr_ready;
  assign out_free = ~out_item_valid | out_item_ready;
  assign fetch_free = ~fetch_mb_valid | fetch_mb_ready;
  assign quant_free = ~quant_mb_valid | quant_mb_ready;

  // coded blocks whose levels are all in the hold buffer
  logic [SEQ_BITS-1:0] coded_received;
  logic                block_written;

  assign block_written = hold_wr_valid & hold_wr_ready & (hold_wr_addr[3:0] == 4'd15);

  // beat decisions
  logic take_level;
  logic take_header;
  logic take_matrix;
  logic take_other;
  logic new_block;

  assign new_block = (block_beat == 4'd0);
  assign take_level = head_valid & in_macroblock & hold_free & (~new_block | slot_free);
  assign take_header = head_valid & ~in_macroblock & (head[63:62] == KIND_HEADER) & out_free
                     & (~pushes_fetch | fetch_free) & (~coded | quant_free)
                     & (~copied | (copy_room & ~hold_wr_valid));
  // a matrix beat waits for every coded block before it to be requantized
  assign take_matrix = head_valid & ~in_macroblock & (head[63:62] == KIND_MATRIX) & out_free
                     & ~hold_wr_valid & (quant_done_count == coded_received);
  // a level beat outside a macroblock is passed on as an other beat
  assign take_other = head_valid & ~in_macroblock & ((head[63:62] == KIND_OTHER) | (head[63:62] == KIND_LEVELS)) & out_free;
  assign in_pop = take_level | take_header | take_matrix | take_other;

  // picture start of a macroblock that pushes nothing
  logic start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels_left <= 7'd0;
      block_beat <= 4'd0;
      write_slot <= 4'd0;
      start_pending <= 1'b0;
    end else begin
      if (take_header) begin
        levels_left <= coded ? 7'd96 : 7'd0;
        block_beat <= 4'd0;
        if (pushes_fetch) begin
          start_pending <= 1'b0;
        end else if (head[58]) begin
          start_pending <= 1'b1;
        end
      end
      if (take_level) begin
        levels_left <= levels_left - 7'd1;
        block_beat <= block_beat + 4'd1;
        if (new_block) begin
          write_slot <= alloc_count[3:0];
        end
      end
    end
  end

  // sequence counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_count <= '0;
      received_count <= '0;
      coded_received <= '0;
    end else begin
      if (take_level & new_block) begin
        alloc_count <= alloc_count + 5'd1;
      end else if (take_header & copied) begin
        alloc_count <= alloc_count + 5'd6;
      end
      if (block_written) begin
        received_count <= received_count + 5'd1;
        coded_received <= coded_received + 5'd1;
      end else if (take_header & copied) begin
        received_count <= received_count + 5'd6;
      end
    end
  end

  // hold buffer write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wr_valid <= 1'b0;
      hold_wr_addr <= 8'h00;
      hold_wr_data <= '0;
    end else if (hold_free) begin
      hold_wr_valid <= take_level;
      if (take_level) begin
        hold_wr_addr <= {(new_block ? alloc_count[3:0] : write_slot), block_beat};
        hold_wr_data <= head[47:0];
      end
    end
  end

  // output item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_item_valid <= 1'b0;
      out_item <= '0;
    end else if (out_free) begin
      out_item_valid <= take_header | take_matrix | take_other;
      if (take_header) begin
        out_item <= {head[63:53], scale_new, head[45:0]};
      end else if (take_matrix | take_other) begin
        out_item <= head;
      end
    end
  end

  // macroblock for the fetch scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_mb_valid <= 1'b0;
      fetch_mb <= '0;
    end else if (fetch_free) begin
      fetch_mb_valid <= take_header & pushes_fetch;
      if (take_header & pushes_fetch) begin
        fetch_mb.first_seq <= alloc_count;
        fetch_mb.copy <= copied;
        fetch_mb.intra <= head[54];
        fetch_mb.program_id <= head[61];
        fetch_mb.picture_start <= head[58] | start_pending;
        fetch_mb.writes_error <= reference_picture;
        fetch_mb.mb_x <= head[38:33];
        fetch_mb.mb_y <= head[32:28];
        fetch_mb.mv_x <= head[23:12];
        fetch_mb.mv_y <= head[11:0];
        fetch_mb.read_frame <= head[27:26];
        fetch_mb.write_frame <= head[25:24];
      end
    end
  end

  // macroblock for the dequantizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_mb_valid <= 1'b0;
      quant_mb <= '0;
    end else if (quant_free) begin
      quant_mb_valid <= take_header & coded;
      if (take_header & coded) begin
        quant_mb.first_seq <= alloc_count;
        quant_mb.program_id <= head[61];
        quant_mb.intra <= head[54];
        quant_mb.alternate_scan <= head[57];
        quant_mb.dc_precision <= head[56:55];
        quant_mb.scale_old <= scale_old;
        quant_mb.scale_new <= scale_new;
        quant_mb.writes_error <= reference_picture;
      end
    end
  end

  // weighting table write
  assign table_wr_valid = take_matrix;
  assign table_wr_program = head[61];
  assign table_wr_nonintra = head[60];
  assign table_wr_index = head[59:56];
  assign table_wr_data = head[31:0];

  // inside a macroblock, the beats still to come are not in flight
  assign idle = (in_count == 2'd0) & ~hold_wr_valid & ~out_item_valid & ~fetch_mb_valid & ~quant_mb_valid;

endmodule
