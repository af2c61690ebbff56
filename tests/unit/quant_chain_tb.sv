`timescale 1ns/1ps

module quant_chain_tb;

  import humpback_pkg::*;

  localparam int MACROBLOCKS = 40;
  localparam int BLOCKS = 6 * MACROBLOCKS;
  localparam int DIRECTED_MACROBLOCKS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  // knobs
  int  seed;
  int  corrupt;
  int  late_grant;
  int  fast;
  int  errors = 0;

  // stimulus, per block
  int  level_in [BLOCKS][64];
  int  pred_in [BLOCKS][64];
  int  mb_intra [MACROBLOCKS];
  int  mb_alternate [MACROBLOCKS];
  int  mb_precision [MACROBLOCKS];
  int  mb_scale_old [MACROBLOCKS];
  int  mb_scale_new [MACROBLOCKS];
  int  mb_program [MACROBLOCKS];
  int  mb_writes_error [MACROBLOCKS];
  int  directed_offset [BLOCKS];
  int  weight_model [4][64];

  // expectations and results
  int  expect_level [BLOCKS][64];
  int  expect_error [BLOCKS][64];
  int  got_level [BLOCKS][64];
  int  got_error [BLOCKS][64];
  int  expect_ready [BLOCKS];

  int  zigzag [64] = '{
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};
  int  alternate [64] = '{
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63};
  int  intra_default [64] = '{
    8, 16, 19, 22, 26, 27, 29, 34, 16, 16, 22, 24, 27, 29, 34, 37,
    19, 22, 26, 27, 29, 34, 34, 38, 22, 22, 26, 27, 29, 34, 37, 40,
    22, 26, 27, 29, 32, 35, 40, 48, 26, 27, 29, 32, 35, 40, 48, 58,
    26, 27, 29, 34, 38, 46, 56, 69, 27, 29, 35, 38, 46, 56, 69, 83};

  // device under test
  logic               quant_mb_valid;
  logic               quant_mb_ready;
  quant_mb_t          quant_mb;
  logic [4:0]         received_count;
  logic               hold_wr_valid;
  logic               hold_wr_ready;
  logic [7:0]         hold_wr_addr;
  logic [47:0]        hold_wr_data;
  logic               hold_men;
  logic               hold_wen;
  logic               hold_ren;
  logic [7:0]         hold_addr;
  logic [47:0]        hold_din;
  logic [47:0]        hold_dout;
  logic               table_wr_valid;
  logic               table_wr_program;
  logic               table_wr_nonintra;
  logic [3:0]         table_wr_index;
  logic [31:0]        table_wr_data;
  logic               table_rd_program;
  logic               table_rd_nonintra;
  logic [5:0]         table_rd_raster;
  logic [7:0]         table_rd_weight;
  logic               coef_valid;
  logic               coef_ready;
  coefficient_t       coef;
  logic               dequant_idle;
  logic [3:0]         intra_offset;
  logic [3:0]         inter_offset;
  logic               pred_rd_req;
  logic               pred_rd_grant;
  logic [7:0]         pred_rd_addr;
  logic [63:0]        pred_rd_data;
  logic               pred_ready;
  logic [7:0]         pred_written;
  logic               pred_release;
  logic               level_valid;
  logic               level_ready;
  logic [11:0]        level;
  logic               error_wr_valid;
  logic [7:0]         error_wr_addr;
  logic [1:0]         error_wr_lane;
  logic [11:0]        error_wr_data;
  logic               done;
  logic [4:0]         done_count;
  logic [15:0]        block_count;
  logic               requant_idle;

  quant_tables u_quant_tables (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (table_wr_valid),
    .wr_program   (table_wr_program),
    .wr_nonintra  (table_wr_nonintra),
    .wr_index     (table_wr_index),
    .wr_data      (table_wr_data),
    .rd_program   (table_rd_program),
    .rd_nonintra  (table_rd_nonintra),
    .rd_raster    (table_rd_raster),
    .rd_weight    (table_rd_weight)
  );

  sram_sp_256x48 u_coef_hold (
    .clk   (clk),
    .men   (hold_men),
    .wen   (hold_wen),
    .ren   (hold_ren),
    .addr  (hold_addr),
    .din   (hold_din),
    .mask  ({48{1'b1}}),
    .dout  (hold_dout)
  );

  dequant u_dequant (
    .clk             (clk),
    .rst_n           (rst_n),
    .quant_mb_valid  (quant_mb_valid),
    .quant_mb_ready  (quant_mb_ready),
    .quant_mb        (quant_mb),
    .received_count  (received_count),
    .hold_wr_valid   (hold_wr_valid),
    .hold_wr_ready   (hold_wr_ready),
    .hold_wr_addr    (hold_wr_addr),
    .hold_wr_data    (hold_wr_data),
    .hold_men        (hold_men),
    .hold_wen        (hold_wen),
    .hold_ren        (hold_ren),
    .hold_addr       (hold_addr),
    .hold_din        (hold_din),
    .hold_dout       (hold_dout),
    .table_program   (table_rd_program),
    .table_nonintra  (table_rd_nonintra),
    .table_raster    (table_rd_raster),
    .table_weight    (table_rd_weight),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef            (coef),
    .idle            (dequant_idle)
  );

  requant u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .intra_offset     (intra_offset),
    .inter_offset     (inter_offset),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef             (coef),
    .pred_rd_req      (pred_rd_req),
    .pred_rd_grant    (pred_rd_grant),
    .pred_rd_addr     (pred_rd_addr),
    .pred_rd_data     (pred_rd_data),
    .pred_ready       (pred_ready),
    .pred_written     (pred_written),
    .pred_release     (pred_release),
    .level_valid      (level_valid),
    .level_ready      (level_ready),
    .level            (level),
    .error_wr_valid   (error_wr_valid),
    .error_wr_addr    (error_wr_addr),
    .error_wr_lane    (error_wr_lane),
    .error_wr_data    (error_wr_data),
    .done             (done),
    .done_count       (done_count),
    .block_count      (block_count),
    .idle             (requant_idle)
  );

  // reference arithmetic
  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic int sign_of(input int value);
    return (value > 0) - (value < 0);
  endfunction

  function automatic int scan_raster(input int alternate_scan, input int index);
    return alternate_scan ? alternate[index] : zigzag[index];
  endfunction

  function automatic int weight_of(input int mb, input int raster);
    return weight_model[2 * mb_program[mb] + (mb_intra[mb] ? 0 : 1)][raster];
  endfunction

  function automatic void reconstruct(input int mb, input int levels [64], input int scale, output int values [64]);
    int total;
    int any;
    int raster;
    int value;
    total = 0;
    any = 0;
    for (int index = 0; index < 64; index++) begin
      raster = scan_raster(mb_alternate[mb], index);
      if (mb_intra[mb] && index == 0) begin
        value = levels[index] * (8 >> mb_precision[mb]);
      end else if (mb_intra[mb]) begin
        value = (2 * levels[index] * weight_of(mb, raster) * scale) / 32;
      end else begin
        value = ((2 * levels[index] + sign_of(levels[index])) * weight_of(mb, raster) * scale) / 32;
      end
      value = saturate(value, 12);
      values[raster] = value;
      total += value;
      any |= (levels[index] != 0);
    end
    if ((total % 2) == 0 && (mb_intra[mb] || any)) begin
      values[63] = values[63] ^ 1;
    end
  endfunction

  function automatic void reference_block(input int block, input int offset);
    int mb;
    int levels [64];
    int values [64];
    int values_new [64];
    int levels_new [64];
    int g [64];
    int raster;
    int divisor;
    int numerator;
    int magnitude;
    int rounding;
    mb = block / 6;
    for (int index = 0; index < 64; index++) begin
      levels[index] = level_in[block][index];
    end
    reconstruct(mb, levels, mb_scale_old[mb], values);
    rounding = mb_intra[mb] ? offset : offset - 8;
    for (int index = 0; index < 64; index++) begin
      raster = scan_raster(mb_alternate[mb], index);
      g[raster] = saturate(values[raster] + (mb_intra[mb] ? 0 : (pred_in[block][raster] + 1) >>> 1), 13);
      divisor = weight_of(mb, raster) * mb_scale_new[mb];
      if (mb_intra[mb] && index == 0) begin
        levels_new[index] = levels[index];
      end else begin
        numerator = 256 * (g[raster] < 0 ? -g[raster] : g[raster]) + rounding * divisor;
        magnitude = (numerator < 0) ? 0 : numerator / (16 * divisor);
        magnitude = (magnitude > 2047) ? 2047 : magnitude;
        levels_new[index] = (g[raster] < 0) ? -magnitude : magnitude;
      end
    end
    reconstruct(mb, levels_new, mb_scale_new[mb], values_new);
    for (int index = 0; index < 64; index++) begin
      expect_level[block][index] = levels_new[index];
    end
    for (int position = 0; position < 64; position++) begin
      expect_error[block][position] = saturate(g[position] - values_new[position], 10);
    end
    if (corrupt != 0 && block == 3) begin
      expect_level[block][5] = expect_level[block][5] + 1;
    end
    expect_ready[block] = 1;
  endfunction

  // stimulus
  function automatic int random_level(input int range);
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) begin
      return 0;
    end
    if (pick < 90) begin
      return $urandom_range(16) - 8;
    end
    return $urandom_range(2 * range - 1) - range;
  endfunction

  task automatic make_stimulus();
    for (int table_id = 0; table_id < 4; table_id++) begin
      for (int raster = 0; raster < 64; raster++) begin
        weight_model[table_id][raster] = table_id[0] ? 16 : intra_default[raster];
      end
    end

    // program 1 tables are rewritten at the start, with one zero weight
    for (int table_id = 2; table_id < 4; table_id++) begin
      for (int raster = 0; raster < 64; raster++) begin
        weight_model[table_id][raster] = $urandom_range(255, 1);
      end
    end
    weight_model[3][17] = 0;

    for (int mb = 0; mb < MACROBLOCKS; mb++) begin
      mb_intra[mb] = $urandom_range(1);
      mb_alternate[mb] = $urandom_range(1);
      mb_precision[mb] = $urandom_range(3);
      mb_scale_old[mb] = $urandom_range(112, 1);
      mb_scale_new[mb] = $urandom_range(112, 1);
      mb_program[mb] = $urandom_range(1);
      mb_writes_error[mb] = $urandom_range(1);
      for (int block = 6 * mb; block < 6 * mb + 6; block++) begin
        for (int index = 0; index < 64; index++) begin
          level_in[block][index] = random_level(2048);
        end
        if (mb_intra[mb]) begin
          level_in[block][0] = $urandom_range((256 << mb_precision[mb]) - 1);
        end
        for (int raster = 0; raster < 64; raster++) begin
          pred_in[block][raster] = ($urandom_range(9) == 0) ? $urandom_range(65535) - 32768 : $urandom_range(4000) - 2000;
        end
        directed_offset[block] = -1;
      end
    end

    // intra, scale 8 to 16, default matrix
    mb_intra[0] = 1;
    mb_alternate[0] = 0;
    mb_precision[0] = 0;
    mb_scale_old[0] = 8;
    mb_scale_new[0] = 16;
    mb_program[0] = 0;
    mb_writes_error[0] = 1;
    for (int index = 0; index < 64; index++) begin
      level_in[0][index] = 0;
    end
    level_in[0][0] = 10;
    level_in[0][1] = 3;
    directed_offset[0] = 8;

    // non-intra +1 and -1, offsets 15, 0 and 8, then an all-zero block
    mb_intra[1] = 0;
    mb_alternate[1] = 0;
    mb_scale_old[1] = 2;
    mb_scale_new[1] = 4;
    mb_program[1] = 0;
    mb_writes_error[1] = 1;
    for (int block = 6; block < 12; block++) begin
      for (int index = 0; index < 64; index++) begin
        level_in[block][index] = 0;
      end
      for (int raster = 0; raster < 64; raster++) begin
        pred_in[block][raster] = 0;
      end
    end
    level_in[6][0] = 1;
    level_in[6][1] = -1;
    directed_offset[6] = 15;
    level_in[7][0] = 1;
    level_in[7][1] = -1;
    directed_offset[7] = 0;
    pred_in[8][5] = 41;
    directed_offset[8] = 8;
    directed_offset[9] = 8;

    // limit of the divider, new step 16
    mb_intra[2] = 0;
    mb_alternate[2] = 0;
    mb_scale_old[2] = 1;
    mb_scale_new[2] = 1;
    mb_program[2] = 0;
    mb_writes_error[2] = 1;
    for (int index = 0; index < 64; index++) begin
      level_in[12][index] = 0;
    end
    for (int raster = 0; raster < 64; raster++) begin
      pred_in[12][raster] = 0;
    end
    pred_in[12][1] = 4093;
    pred_in[12][8] = 4095;
    pred_in[12][16] = 4097;
    pred_in[12][9] = 8189;
    pred_in[12][2] = 32767;
    pred_in[12][3] = -32768;
    pred_in[12][10] = 4091;
    directed_offset[12] = 8;
  endtask

  // hand-computed results of the directed blocks
  task automatic check_directed();
    int want_level [12][3];
    int want_error [13][3];
    want_level = '{
      '{0, 0, 10}, '{0, 1, 2}, '{0, 63, 0},
      '{6, 0, 1}, '{6, 1, -1}, '{7, 0, 0},
      '{8, 15, 5}, '{12, 1, 2047}, '{12, 2, 2047}, '{12, 5, 2047},
      '{12, 6, -2047}, '{12, 7, 2046}};
    want_error = '{
      '{0, 1, -8}, '{0, 63, 0}, '{6, 0, -3}, '{6, 1, 3}, '{6, 63, 0},
      '{7, 0, 3}, '{7, 1, -3}, '{7, 63, 1}, '{8, 5, -1}, '{8, 63, -1},
      '{12, 8, 1}, '{12, 9, 511}, '{12, 3, -512}};
    for (int n = 0; n < 12; n++) begin
      if (got_level[want_level[n][0]][want_level[n][1]] != want_level[n][2]) begin
        $display("FAIL directed block %0d index %0d level %0d, hand value %0d", want_level[n][0], want_level[n][1],
                 got_level[want_level[n][0]][want_level[n][1]], want_level[n][2]);
        errors++;
      end
    end
    for (int n = 0; n < 13; n++) begin
      if (got_error[want_error[n][0]][want_error[n][1]] != want_error[n][2]) begin
        $display("FAIL directed block %0d raster %0d error %0d, hand value %0d", want_error[n][0], want_error[n][1],
                 got_error[want_error[n][0]][want_error[n][1]], want_error[n][2]);
        errors++;
      end
    end
  endtask

  // table writes, then the stream
  int mb_sent = 0;
  logic started = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("late_grant=%d", late_grant)) begin
      late_grant = 0;
    end
    if (!$value$plusargs("fast=%d", fast)) begin
      fast = 0;
    end
    void'($urandom(seed));
    make_stimulus();
    table_wr_valid = 1'b0;
    table_wr_program = 1'b0;
    table_wr_nonintra = 1'b0;
    table_wr_index = 4'd0;
    table_wr_data = 32'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int table_id = 2; table_id < 4; table_id++) begin
      for (int index = 0; index < 16; index++) begin
        @(negedge clk);
        table_wr_valid = 1'b1;
        table_wr_program = 1'b1;
        table_wr_nonintra = table_id[0];
        table_wr_index = 4'(index);
        for (int n = 0; n < 4; n++) begin
          table_wr_data[8 * n +: 8] = 8'(weight_model[table_id][4 * index + n]);
        end
      end
    end
    @(negedge clk);
    table_wr_valid = 1'b0;
    weight_model[3][17] = 1;
    started = 1'b1;
  end


  // macroblocks to the dequantizer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_mb_valid <= 1'b0;
      quant_mb <= '0;
    end else if (!quant_mb_valid || quant_mb_ready) begin
      quant_mb_valid <= 1'b0;
      if (started && mb_sent < MACROBLOCKS && (fast != 0 || $urandom_range(3) != 0)) begin
        quant_mb_valid <= 1'b1;
        quant_mb.first_seq <= 5'(6 * mb_sent);
        quant_mb.program_id <= mb_program[mb_sent][0];
        quant_mb.intra <= mb_intra[mb_sent][0];
        quant_mb.alternate_scan <= mb_alternate[mb_sent][0];
        quant_mb.dc_precision <= 2'(mb_precision[mb_sent]);
        quant_mb.scale_old <= 7'(mb_scale_old[mb_sent]);
        quant_mb.scale_new <= 7'(mb_scale_new[mb_sent]);
        quant_mb.writes_error <= mb_writes_error[mb_sent][0];
        mb_sent <= mb_sent + 1;
      end
    end
  end

  // levels into the hold buffer, slots freed as blocks are requantized
  int write_block = 0;
  int write_beat = 0;
  int done_total = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wr_valid <= 1'b0;
      hold_wr_addr <= 8'h00;
      hold_wr_data <= '0;
      received_count <= 5'd0;
      write_block = 0;
      write_beat = 0;
    end else begin
      if (hold_wr_valid && hold_wr_ready) begin
        if (write_beat == 15) begin
          received_count <= received_count + 5'd1;
          write_block = write_block + 1;
          write_beat = 0;
        end else begin
          write_beat = write_beat + 1;
        end
        hold_wr_valid <= 1'b0;
      end
      if (!hold_wr_valid || hold_wr_ready) begin
        if (started && write_block < BLOCKS && write_block - done_total < 16 && (fast != 0 || $urandom_range(3) != 0)) begin
          hold_wr_valid <= 1'b1;
          hold_wr_addr <= {4'(write_block % 16), 4'(write_beat)};
          for (int n = 0; n < 4; n++) begin
            hold_wr_data[12 * n +: 12] <= 12'(level_in[write_block][4 * write_beat + n]);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (done) begin
      done_total <= done_total + 1;
    end
  end

  // predicted-error store and the tile's flags
  logic [63:0] store [256];
  logic [7:0]  read_address;
  logic        read_pending;
  logic [63:0] read_word;
  int          tile_block = 0;
  int          tile_inter = 0;
  int          tile_wait = 0;
  int          tile_state = 0;
  int          release_total = 0;
  int          grant_hold = 0;

  assign pred_rd_data = read_word;

  always @(posedge clk) begin
    if (pred_rd_req && pred_rd_grant) begin
      read_address <= pred_rd_addr;
    end
    read_pending <= pred_rd_req & pred_rd_grant;
    if (read_pending) begin
      read_word <= store[read_address];
    end else begin
      read_word <= 64'hxxxx_xxxx_xxxx_xxxx;
    end
    if (pred_release) begin
      release_total <= release_total + 1;
    end
  end

  // the vertical pass takes the port at random, but never in the horizontal pass after its last read
  int grant_free = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_rd_grant <= 1'b0;
    end else if (late_grant != 0 && pred_ready) begin
      grant_hold <= 2;
      pred_rd_grant <= 1'b0;
    end else if (grant_hold > 0) begin
      pred_rd_grant <= 1'b0;
      grant_hold <= grant_hold - 1;
    end else if (pred_ready || grant_free > 0) begin
      pred_rd_grant <= 1'b1;
      grant_free <= pred_ready ? 64 : grant_free - 1;
    end else begin
      pred_rd_grant <= (fast != 0 || mb_sent < DIRECTED_MACROBLOCKS + 2) ? 1'b1 : ($urandom_range(4) != 0);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_ready <= 1'b0;
      pred_written <= 8'h00;
      tile_state <= 0;
    end else begin
      pred_ready <= 1'b0;
      case (tile_state)
        0: begin
          // next inter block, once its buffer has been released
          if (tile_block < BLOCKS && mb_intra[tile_block / 6]) begin
            tile_block <= tile_block + 1;
          end else if (tile_block < BLOCKS && release_total >= tile_inter - 1 && started) begin
            for (int raster = 0; raster < 64; raster++) begin
              store[128 + 16 * (tile_inter % 2) + 2 * (raster / 8) + (raster % 8) / 4][16 * (raster % 4) +: 16] =
                16'(pred_in[tile_block][raster]);
            end
            pred_written[4 * (tile_inter % 2) +: 4] <= 4'h0;
            tile_wait <= (tile_block < 6 * DIRECTED_MACROBLOCKS) ? 150 : (fast != 0) ? 0 : $urandom_range(120);
            tile_state <= 1;
          end
        end
        1: begin
          if (tile_wait == 0) begin
            pred_written[4 * (tile_inter % 2) +: 3] <= 3'h7;
            pred_ready <= 1'b1;
            tile_wait <= 10;
            tile_state <= 2;
          end else begin
            tile_wait <= tile_wait - 1;
          end
        end
        default: begin
          if (tile_wait == 0) begin
            pred_written[4 * (tile_inter % 2) + 3] <= 1'b1;
            tile_inter <= tile_inter + 1;
            tile_block <= tile_block + 1;
            tile_state <= 0;
          end else begin
            tile_wait <= tile_wait - 1;
          end
        end
      endcase
    end
  end

  // offsets, sampled by the requantizer at a block's first coefficient
  int coef_block = 0;
  int latency_checks = 0;
  int rate_start = 0;
  int rate_end = 0;
  int cycle = 0;

  // coefficient rate over the random blocks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (coef_valid && coef_ready && coef.index == 6'd0 && coef_block == 6 * DIRECTED_MACROBLOCKS) begin
      rate_start <= cycle;
    end
    if (coef_valid && coef_ready && coef.index == 6'd63 && coef_block == BLOCKS - 1) begin
      rate_end <= cycle;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intra_offset <= 4'd8;
      inter_offset <= 4'd8;
    end else begin
      if (coef_valid && coef_ready && coef.index == 6'd0) begin
        reference_block(coef_block, coef.intra ? int'(intra_offset) : int'(inter_offset));
      end
      if (coef_valid && coef_ready && coef.index == 6'd63) begin
        coef_block <= coef_block + 1;
        if (coef_block + 1 < BLOCKS && directed_offset[coef_block + 1] >= 0) begin
          intra_offset <= 4'(directed_offset[coef_block + 1]);
          inter_offset <= 4'(directed_offset[coef_block + 1]);
        end
      end else if (coef_block >= 6 * DIRECTED_MACROBLOCKS) begin
        intra_offset <= 4'($urandom_range(15));
        inter_offset <= 4'($urandom_range(15));
      end
      if (pred_ready && u_requant.pred_credit == 2'd0 && u_requant.reserved == 5'd0 && coef_valid && !coef.intra && coef.index == 6'd0) begin
        latency_checks <= latency_checks + 1;
      end
    end
  end

  // level stream
  int level_block = 0;
  int level_index = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_ready <= 1'b0;
    end else begin
      level_ready <= (fast != 0 || mb_sent < DIRECTED_MACROBLOCKS + 2) ? 1'b1 : ($urandom_range(5) != 0);
      if (level_valid && level_ready) begin
        if (level_block >= BLOCKS) begin
          $display("FAIL level beyond the last block");
          errors++;
        end else begin
          got_level[level_block][level_index] = int'($signed(level));
          if (!expect_ready[level_block] || int'($signed(level)) != expect_level[level_block][level_index]) begin
            if (errors < 20) begin
              $display("FAIL block %0d index %0d level %0d expected %0d", level_block, level_index,
                       $signed(level), expect_level[level_block][level_index]);
            end
            errors++;
          end
          if (level_index == 63) begin
            level_block <= level_block + 1;
            level_index <= 0;
          end else begin
            level_index <= level_index + 1;
          end
        end
      end
    end
  end

  // error writes, in scan order of the blocks that write errors
  int error_block = 0;
  int error_index = 0;

  always @(posedge clk) begin
    int raster;
    int want_address;
    if (rst_n && error_wr_valid) begin
      while (error_block < BLOCKS && !mb_writes_error[error_block / 6]) begin
        error_block = error_block + 1;
      end
      if (error_block >= BLOCKS) begin
        $display("FAIL error write beyond the last block");
        errors++;
      end else begin
        raster = scan_raster(mb_alternate[error_block / 6], error_index);
        want_address = 16 * (error_block % 16) + 2 * (raster % 8) + (raster / 8) / 4;
        got_error[error_block][raster] = int'($signed(error_wr_data));
        if (int'(error_wr_addr) != want_address || int'(error_wr_lane) != (raster / 8) % 4
            || int'($signed(error_wr_data)) != expect_error[error_block][raster]) begin
          if (errors < 20) begin
            $display("FAIL block %0d raster %0d error write %0d lane %0d data %0d, expected %0d lane %0d data %0d",
                     error_block, raster, error_wr_addr, error_wr_lane, $signed(error_wr_data),
                     want_address, (raster / 8) % 4, expect_error[error_block][raster]);
          end
          errors++;
        end
        if (error_index == 63) begin
          error_block = error_block + 1;
          error_index = 0;
        end else begin
          error_index = error_index + 1;
        end
      end
    end
  end

  // end of test
  initial begin
    int cycles;
    cycles = 0;
    while (!(done_total == BLOCKS && dequant_idle && requant_idle) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    while (error_block < BLOCKS && !mb_writes_error[error_block / 6]) begin
      error_block = error_block + 1;
    end
    if (cycles >= 200000) begin
      $display("FAIL timeout, %0d blocks done", done_total);
      errors++;
    end
    if (level_block != BLOCKS || error_block != BLOCKS) begin
      $display("FAIL %0d blocks of levels and %0d of errors, expected %0d", level_block, error_block, BLOCKS);
      errors++;
    end
    if (int'(block_count) != BLOCKS || int'(done_count) != BLOCKS % 32) begin
      $display("FAIL block count %0d, done count %0d", block_count, done_count);
      errors++;
    end
    if (latency_checks == 0) begin
      $display("FAIL the latency assertion was never armed");
      errors++;
    end
    check_directed();
    $display("blocks %0d, cycles %0d, latency checks %0d, %0d cycles for %0d random blocks", BLOCKS, cycles,
             latency_checks, rate_end - rate_start + 1, BLOCKS - 6 * DIRECTED_MACROBLOCKS);
    if (fast != 0 && rate_end - rate_start + 1 > 66 * (BLOCKS - 6 * DIRECTED_MACROBLOCKS)) begin
      $display("FAIL fewer than one coefficient a cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $error("quant_chain_tb failed");
    end
    $finish;
  end

endmodule
