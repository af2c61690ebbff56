`timescale 1ns/1ps

module stream_tb;

  import humpback_pkg::*;

  localparam int MAX_BEATS = 20000;
  localparam int MAX_ITEMS = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  int seed;
  int corrupt;
  int errors = 0;

  // input stream and what must come out of it
  logic [63:0] in_beats [MAX_BEATS];
  int          in_total = 0;
  logic [63:0] out_beats [MAX_BEATS];
  int          out_total = 0;
  fetch_mb_t   fetch_expect [MAX_ITEMS];
  int          fetch_total = 0;
  quant_mb_t   quant_expect [MAX_ITEMS];
  int          quant_total = 0;
  int          matrix_coded_before [MAX_ITEMS];
  logic [63:0] matrix_beat [MAX_ITEMS];
  int          matrix_total = 0;

  function automatic logic [63:0] random_header(input int picture_type, input int start);
    logic [63:0] beat;
    beat = {$urandom(), $urandom()};
    beat[63:62] = KIND_HEADER;
    beat[60:59] = 2'(picture_type);
    beat[58] = start[0];
    beat[53] = ($urandom_range(3) == 0);
    if ($urandom_range(9) == 0) begin
      beat[52:46] = 7'd0;
    end
    if ($urandom_range(9) == 0) begin
      beat[45:39] = 7'd0;
    end
    return beat;
  endfunction

  task automatic make_stream();
    int alloc;
    int coded_blocks;
    int start_pending;
    int picture_type;
    int start;
    logic [63:0] beat;
    logic [6:0] scale_old;
    logic [6:0] scale_new;
    logic reference;
    logic skipped;
    alloc = 0;
    coded_blocks = 0;
    start_pending = 0;
    picture_type = 1;
    while (in_total < MAX_BEATS - 200 && fetch_total < MAX_ITEMS - 2 && matrix_total < MAX_ITEMS - 2) begin
      case ($urandom_range(19))
        0: begin
          beat = {$urandom(), $urandom()};
          beat[63:62] = KIND_MATRIX;
          in_beats[in_total] = beat;
          in_total++;
          out_beats[out_total] = beat;
          out_total++;
          matrix_beat[matrix_total] = beat;
          matrix_coded_before[matrix_total] = coded_blocks;
          matrix_total++;
        end
        1: begin
          beat = {$urandom(), $urandom()};
          beat[63:62] = ($urandom_range(1) == 0) ? KIND_OTHER : KIND_LEVELS;
          in_beats[in_total] = beat;
          in_total++;
          out_beats[out_total] = beat;
          out_total++;
        end
        default: begin
          start = 0;
          if ($urandom_range(15) == 0) begin
            picture_type = $urandom_range(3);
            start = 1;
          end
          beat = random_header(picture_type, start);
          reference = (picture_type == 1) || (picture_type == 2);
          skipped = beat[53];
          scale_old = (beat[52:46] == 7'd0) ? 7'd1 : beat[52:46];
          scale_new = (beat[45:39] == 7'd0) ? 7'd1 : beat[45:39];
          in_beats[in_total] = beat;
          in_total++;
          out_beats[out_total] = {beat[63:53], scale_new, beat[45:0]};
          out_total++;
          if (!beat[53] || reference) begin
            fetch_expect[fetch_total] = '{
              first_seq: 5'(alloc), copy: beat[53], intra: beat[54], program_id: beat[61],
              picture_start: beat[58] | start_pending[0], writes_error: reference,
              mb_x: beat[38:33], mb_y: beat[32:28], mv_x: beat[23:12], mv_y: beat[11:0],
              read_frame: beat[27:26], write_frame: beat[25:24]};
            fetch_total++;
            start_pending = 0;
          end else if (beat[58]) begin
            start_pending = 1;
          end
          if (!beat[53]) begin
            quant_expect[quant_total] = '{
              first_seq: 5'(alloc), program_id: beat[61], intra: beat[54], alternate_scan: beat[57],
              dc_precision: beat[56:55], scale_old: scale_old, scale_new: scale_new, writes_error: reference};
            quant_total++;
            for (int n = 0; n < 96; n++) begin
              beat = {$urandom(), $urandom()};
              in_beats[in_total] = beat;
              in_total++;
              out_beats[out_total] = {16'd0, beat[47:0]};
              out_total++;
            end
            coded_blocks += 6;
          end
          if (!skipped || reference) begin
            alloc += 6;
          end
        end
      endcase
    end
  endtask

  // device under test
  logic                run;
  logic                vld_valid;
  logic                vld_ready;
  logic [63:0]         vld_data;
  logic                hold_wr_valid;
  logic                hold_wr_ready;
  logic [7:0]          hold_wr_addr;
  logic [47:0]         hold_wr_data;
  logic [4:0]          alloc_count;
  logic [4:0]          received_count;
  logic [4:0]          retire_count;
  logic [4:0]          quant_done_count;
  logic                fetch_mb_valid;
  logic                fetch_mb_ready;
  fetch_mb_t           fetch_mb;
  logic                quant_mb_valid;
  logic                quant_mb_ready;
  quant_mb_t           quant_mb;
  logic                out_item_valid;
  logic                out_item_ready;
  logic [63:0]         out_item;
  logic                table_wr_valid;
  logic                table_wr_program;
  logic                table_wr_nonintra;
  logic [3:0]          table_wr_index;
  logic [31:0]         table_wr_data;
  logic                vld_idle;
  logic                level_valid;
  logic                level_ready;
  logic [11:0]         level;
  logic                vlc_valid;
  logic                vlc_ready;
  logic [63:0]         vlc_data;
  logic                vlc_idle;

  vld_in u_vld_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (run),
    .vld_valid         (vld_valid),
    .vld_ready         (vld_ready),
    .vld_data          (vld_data),
    .hold_wr_valid     (hold_wr_valid),
    .hold_wr_ready     (hold_wr_ready),
    .hold_wr_addr      (hold_wr_addr),
    .hold_wr_data      (hold_wr_data),
    .alloc_count       (alloc_count),
    .received_count    (received_count),
    .retire_count      (retire_count),
    .quant_done_count  (quant_done_count),
    .fetch_mb_valid    (fetch_mb_valid),
    .fetch_mb_ready    (fetch_mb_ready),
    .fetch_mb          (fetch_mb),
    .quant_mb_valid    (quant_mb_valid),
    .quant_mb_ready    (quant_mb_ready),
    .quant_mb          (quant_mb),
    .out_item_valid    (out_item_valid),
    .out_item_ready    (out_item_ready),
    .out_item          (out_item),
    .table_wr_valid    (table_wr_valid),
    .table_wr_program  (table_wr_program),
    .table_wr_nonintra (table_wr_nonintra),
    .table_wr_index    (table_wr_index),
    .table_wr_data     (table_wr_data),
    .idle              (vld_idle)
  );

  vlc_out u_vlc_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .out_item_valid  (out_item_valid),
    .out_item_ready  (out_item_ready),
    .out_item        (out_item),
    .level_valid     (level_valid),
    .level_ready     (level_ready),
    .level           (level),
    .vlc_valid       (vlc_valid),
    .vlc_ready       (vlc_ready),
    .vlc_data        (vlc_data),
    .idle            (vlc_idle)
  );

  // input driver with pauses and run cleared now and then
  int in_next = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vld_valid <= 1'b0;
      vld_data <= 64'd0;
      run <= 1'b0;
    end else begin
      run <= ($urandom_range(40) != 0);
      if (vld_valid && vld_ready) begin
        in_next = in_next + 1;
        vld_valid <= 1'b0;
      end
      if ((!vld_valid || vld_ready) && in_next < in_total && $urandom_range(4) != 0) begin
        vld_valid <= 1'b1;
        vld_data <= in_beats[in_next];
      end
    end
  end

  // hold buffer port, taken by the dequantizer's reads at random
  logic [47:0] hold_model [256];
  int          written_beats [32];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wr_ready <= 1'b0;
    end else begin
      hold_wr_ready <= ($urandom_range(3) != 0);
      if (hold_wr_valid && hold_wr_ready) begin
        hold_model[hold_wr_addr] = hold_wr_data;
      end
    end
  end

  // the sequence of each slot, for the fake dequantizer
  logic [4:0] slot_seq [16];

  always @(posedge clk) begin
    if (rst_n && u_vld_in.take_level && u_vld_in.new_block) begin
      slot_seq[alloc_count[3:0]] <= alloc_count;
    end
  end

  // fetch and the retire counter
  int fetch_seen = 0;
  int block_kind [32];
  int block_finished [32];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_mb_ready <= 1'b0;
      retire_count <= 5'd0;
      for (int s = 0; s < 32; s++) begin
        block_finished[s] = 0;
      end
    end else begin
      fetch_mb_ready <= ($urandom_range(2) != 0);
      if (fetch_mb_valid && fetch_mb_ready) begin
        if (fetch_seen >= fetch_total || fetch_mb != fetch_expect[fetch_seen]) begin
          $display("FAIL fetch macroblock %0d is %h, expected %h", fetch_seen, fetch_mb, fetch_expect[fetch_seen]);
          errors++;
        end
        for (int n = 0; n < 6; n++) begin
          if (fetch_mb.copy) begin
            block_finished[(int'(fetch_mb.first_seq) + n) % 32] = 1;
          end
        end
        fetch_seen = fetch_seen + 1;
      end
      if (block_finished[retire_count] != 0 && alloc_count != retire_count && $urandom_range(3) == 0) begin
        block_finished[retire_count] = 0;
        retire_count <= retire_count + 5'd1;
      end
      if (5'(alloc_count - retire_count) > 5'd16) begin
        $display("FAIL %0d blocks in flight", 5'(alloc_count - retire_count));
        errors++;
      end
    end
  end

  // a dequantizer and requantizer that pass the levels unchanged
  quant_mb_t   mb_queue [MAX_ITEMS];
  int          mb_in = 0;
  int          mb_out = 0;
  int          mb_block = 0;
  int          level_index = 0;
  int          levels_done = 0;
  logic [4:0]  level_seq;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_mb_ready <= 1'b0;
      level_valid <= 1'b0;
      level <= 12'd0;
      quant_done_count <= 5'd0;
    end else begin
      quant_mb_ready <= ($urandom_range(2) != 0);
      if (quant_mb_valid && quant_mb_ready) begin
        if (mb_in >= quant_total || quant_mb != quant_expect[mb_in]) begin
          $display("FAIL quant macroblock %0d is %h, expected %h", mb_in, quant_mb, quant_expect[mb_in]);
          errors++;
        end
        mb_queue[mb_in] = quant_mb;
        mb_in = mb_in + 1;
      end
      if (level_valid && level_ready) begin
        level_valid <= 1'b0;
        if (level_index == 63) begin
          block_finished[level_seq] = 1;
          quant_done_count <= quant_done_count + 5'd1;
          level_index = 0;
          if (mb_block == 5) begin
            mb_block = 0;
            mb_out = mb_out + 1;
          end else begin
            mb_block = mb_block + 1;
          end
        end else begin
          level_index = level_index + 1;
        end
      end
      if ((!level_valid || level_ready) && mb_out < mb_in) begin
        level_seq = 5'(mb_queue[mb_out].first_seq + 5'(mb_block));
        if (5'(received_count - level_seq) != 5'd0 && 5'(received_count - level_seq) <= 5'd16
            && $urandom_range(3) != 0) begin
          if (slot_seq[level_seq[3:0]] != level_seq) begin
            $display("FAIL slot %0d holds sequence %0d, expected %0d", level_seq[3:0], slot_seq[level_seq[3:0]], level_seq);
            errors++;
          end
          level_valid <= 1'b1;
          level <= hold_model[{level_seq[3:0], 4'(level_index / 4)}][12 * (level_index % 4) +: 12];
        end
      end
    end
  end

  // matrix beats wait for every coded block before them
  int matrix_seen = 0;

  always @(posedge clk) begin
    if (rst_n && table_wr_valid) begin
      if (matrix_seen >= matrix_total
          || table_wr_program != matrix_beat[matrix_seen][61]
          || table_wr_nonintra != matrix_beat[matrix_seen][60]
          || table_wr_index != matrix_beat[matrix_seen][59:56]
          || table_wr_data != matrix_beat[matrix_seen][31:0]) begin
        $display("FAIL table write %0d", matrix_seen);
        errors++;
      end
      if (6 * mb_out + mb_block != matrix_coded_before[matrix_seen]) begin
        $display("FAIL table write %0d after %0d requantized blocks, expected %0d", matrix_seen,
                 6 * mb_out + mb_block, matrix_coded_before[matrix_seen]);
        errors++;
      end
      matrix_seen = matrix_seen + 1;
    end
  end

  // output stream
  int out_seen = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlc_ready <= 1'b0;
    end else begin
      vlc_ready <= ($urandom_range(4) != 0);
      if (vlc_valid && vlc_ready) begin
        if (out_seen >= out_total || vlc_data != out_beats[out_seen] ^ ((corrupt != 0 && out_seen == 500) ? 64'd1 : 64'd0)) begin
          if (errors < 20) begin
            $display("FAIL output beat %0d is %h, expected %h", out_seen, vlc_data, out_beats[out_seen]);
          end
          errors++;
        end
        out_seen = out_seen + 1;
      end
    end
  end

  initial begin
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    void'($urandom(seed));
    make_stream();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!(out_seen == out_total && vld_idle && vlc_idle) && cycles < 20 * MAX_BEATS) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 20 * MAX_BEATS) begin
      $display("FAIL timeout after %0d of %0d output beats", out_seen, out_total);
      errors++;
    end
    if (fetch_seen != fetch_total || mb_in != quant_total || matrix_seen != matrix_total) begin
      $display("FAIL %0d fetch, %0d quant, %0d matrix items, expected %0d, %0d, %0d", fetch_seen, mb_in,
               matrix_seen, fetch_total, quant_total, matrix_total);
      errors++;
    end
    $display("input beats %0d, output beats %0d, macroblocks %0d, matrix beats %0d, cycles %0d",
             in_total, out_total, fetch_total, matrix_total, cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $error("stream_tb failed");
    end
    $finish;
  end

endmodule
