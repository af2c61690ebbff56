module requant
  import humpback_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          intra_offset,
  input  logic [3:0]          inter_offset,

  input  logic                coef_valid,
  output logic                coef_ready,
  input  coefficient_t        coef,

  output logic                pred_rd_req,
  input  logic                pred_rd_grant,
  output logic [7:0]          pred_rd_addr,
  input  logic [63:0]         pred_rd_data,
  input  logic                pred_ready,
  input  logic [7:0]          pred_written,
  output logic                pred_release,

  output logic                level_valid,
  input  logic                level_ready,
  output logic [11:0]         level,

  output logic                error_wr_valid,
  output logic [7:0]          error_wr_addr,
  output logic [1:0]          error_wr_lane,
  output logic [11:0]         error_wr_data,

  output logic                done,
  output logic [SEQ_BITS-1:0] done_count,
  output logic [15:0]         block_count,
  output logic                idle
);

  localparam int LEVEL_DEPTH = 16;

  // predicted-error buffers the tile has filled and this unit has not started
  logic [1:0] pred_credit;
  logic       pred_parity;
  logic       inter;
  logic       block_first;
  logic       block_last;
  logic [1:0] subtile;
  logic       pred_open;
  logic       written;
  logic [4:0] reserved;
  logic       room;
  logic       issue;
  logic       pred_start;
  logic       level_pop;

  assign inter = ~coef.intra;
  assign block_first = (coef.index == 6'd0);
  assign block_last = (coef.index == 6'd63);
  assign subtile = {coef.raster[5], coef.raster[2]};
  assign pred_open = ~block_first | (pred_credit != 2'd0);
  assign written = pred_written[{pred_parity, subtile}];
  assign room = ~reserved[4];

  // inter coefficients move only with a granted read of their predicted error
  assign pred_rd_req = coef_valid & inter & pred_open & written & room;
  assign pred_rd_addr = {1'b1, 2'b00, pred_parity, coef.raster[5:3], coef.raster[2]};
  assign issue = coef_valid & room & (coef.intra | (pred_rd_req & pred_rd_grant));
  assign coef_ready = issue;
  assign pred_start = issue & inter & block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_credit <= 2'd0;
      pred_parity <= 1'b0;
      pred_release <= 1'b0;
      reserved <= 5'd0;
    end else begin
      pred_credit <= pred_credit + 2'(pred_ready) - 2'(pred_start);
      if (issue & inter & block_last) begin
        pred_parity <= ~pred_parity;
      end
      pred_release <= issue & inter & block_last;
      reserved <= reserved + 5'(issue) - 5'(level_pop);
    end
  end

  // offsets hold for a whole block
  logic [3:0] offset_block;
  logic [3:0] offset;

  assign offset = block_first ? (coef.intra ? intra_offset : inter_offset) : offset_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_block <= 4'd0;
    end else if (issue & block_first) begin
      offset_block <= offset;
    end
  end

  // what every stage carries
  typedef struct packed {
    logic [5:0] raster;
    logic       first;
    logic       last;
    logic [3:0] slot;
    logic       intra;
    logic       writes_error;
  } tag_t;

  tag_t issue_tag;

  assign issue_tag.raster = coef.raster;
  assign issue_tag.first = block_first;
  assign issue_tag.last = block_last;
  assign issue_tag.slot = coef.slot;
  assign issue_tag.intra = coef.intra;
  assign issue_tag.writes_error = coef.writes_error;

  // stage 1: store read, offset times step
  logic               s1_valid;
  tag_t               s1_tag;
  logic signed [11:0] s1_value;
  logic signed [11:0] s1_level;
  logic [14:0]        s1_step;
  logic [3:0]         s1_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_value <= 12'sd0;
      s1_level <= 12'sd0;
      s1_step <= 15'd0;
      s1_offset <= 4'd0;
    end else begin
      s1_valid <= issue;
      if (issue) begin
        s1_tag <= issue_tag;
        s1_value <= coef.value;
        s1_level <= coef.level;
        s1_step <= coef.step_new;
        s1_offset <= offset;
      end
    end
  end

  // stage 2: predicted error arrives, G, rounding term
  logic               s2_valid;
  tag_t               s2_tag;
  logic signed [11:0] s2_value;
  logic signed [11:0] s2_level;
  logic [14:0]        s2_step;
  logic [18:0]        s2_offset_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag <= '0;
      s2_value <= 12'sd0;
      s2_level <= 12'sd0;
      s2_step <= 15'd0;
      s2_offset_step <= 19'd0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_tag <= s1_tag;
        s2_value <= s1_value;
        s2_level <= s1_level;
        s2_step <= s1_step;
        s2_offset_step <= s1_offset * s1_step;
      end
    end
  end

  logic signed [15:0] s2_pred;
  logic signed [17:0] s2_sum;
  logic signed [16:0] s2_half_sum;
  logic signed [12:0] s2_g;
  logic signed [20:0] s2_bias;

  always_comb begin
    case (s2_tag.raster[1:0])
      2'd0: s2_pred = pred_rd_data[15:0];
      2'd1: s2_pred = pred_rd_data[31:16];
      2'd2: s2_pred = pred_rd_data[47:32];
      default: s2_pred = pred_rd_data[63:48];
    endcase
  end

  // F + ((P + 1) >>> 1) as (2F + 1 + P) >>> 1 in one adder
  assign s2_sum = 18'($signed({s2_value, 1'b1})) + (s2_tag.intra ? 18'sd0 : 18'(s2_pred));
  assign s2_half_sum = 17'(s2_sum >>> 1);

  always_comb begin
    if (s2_half_sum > 17'sd4095) begin
      s2_g = 13'sd4095;
    end else if (s2_half_sum < -17'sd4096) begin
      s2_g = -13'sd4096;
    end else begin
      s2_g = s2_half_sum[12:0];
    end
  end

  // non-intra blocks round with offset - 8
  assign s2_bias = $signed({2'b00, s2_offset_step}) - (s2_tag.intra ? 21'sd0 : $signed({3'b000, s2_step, 3'b000}));

  // stage 3: numerator
  logic               s3_valid;
  tag_t               s3_tag;
  logic signed [11:0] s3_level;
  logic [14:0]        s3_step;
  logic signed [20:0] s3_bias;
  logic signed [12:0] s3_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_tag <= '0;
      s3_level <= 12'sd0;
      s3_step <= 15'd0;
      s3_bias <= 21'sd0;
      s3_g <= 13'sd0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_tag <= s2_tag;
        s3_level <= s2_level;
        s3_step <= s2_step;
        s3_bias <= s2_bias;
        s3_g <= s2_g;
      end
    end
  end

  logic               s3_negative;
  logic [12:0]        s3_g_ones;
  logic signed [21:0] s3_numerator;

  // 256 |G| as 256 (~G) + 256 for negative G, folded into one sum
  assign s3_negative = s3_g[12];
  assign s3_g_ones = s3_negative ? ~s3_g : s3_g;
  assign s3_numerator = $signed({1'b0, s3_g_ones, 8'd0}) + 22'(s3_bias) + $signed({13'd0, s3_negative, 8'd0});

  // stages 4 to 7: restoring divide by 16 D, the limit and two steps, then three steps a stage
  logic               s4_valid;
  tag_t               s4_tag;
  logic signed [11:0] s4_level;
  logic [14:0]        s4_step;
  logic signed [12:0] s4_g;
  logic signed [21:0] s4_numerator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_tag <= '0;
      s4_level <= 12'sd0;
      s4_step <= 15'd0;
      s4_g <= 13'sd0;
      s4_numerator <= 22'sd0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_tag <= s3_tag;
        s4_level <= s3_level;
        s4_step <= s3_step;
        s4_g <= s3_g;
        s4_numerator <= s3_numerator;
      end
    end
  end

  // the remainder stays below the divisor unless the limit applies
  function automatic logic [19:0] divide_step(input logic [18:0] remainder, input logic next_bit, input logic [14:0] step);
    logic [19:0] shifted;
    logic [19:0] difference;
    shifted = {remainder, next_bit};
    difference = shifted - {1'b0, step, 4'd0};
    if (difference[19]) begin
      return {1'b0, shifted[18:0]};
    end
    return {1'b1, difference[18:0]};
  endfunction

  logic        s4_zero;
  logic        s4_limit;
  logic [18:0] s4_remainder;
  logic [1:0]  s4_quotient;

  assign s4_zero = s4_numerator[21];
  assign s4_limit = ({9'd0, s4_numerator[20:0]} >= {s4_step, 15'd0});

  always_comb begin
    logic [19:0] step;
    step = divide_step({9'd0, s4_numerator[20:11]}, s4_numerator[10], s4_step);
    s4_quotient[1] = step[19];
    step = divide_step(step[18:0], s4_numerator[9], s4_step);
    s4_quotient[0] = step[19];
    s4_remainder = step[18:0];
  end

  logic               s5_valid;
  tag_t               s5_tag;
  logic signed [11:0] s5_level;
  logic [14:0]        s5_step;
  logic signed [12:0] s5_g;
  logic               s5_zero;
  logic               s5_limit;
  logic [8:0]         s5_numerator;
  logic [18:0]        s5_remainder;
  logic [10:0]        s5_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_tag <= '0;
      s5_level <= 12'sd0;
      s5_step <= 15'd0;
      s5_g <= 13'sd0;
      s5_zero <= 1'b0;
      s5_limit <= 1'b0;
      s5_numerator <= 9'd0;
      s5_remainder <= 19'd0;
      s5_quotient <= 11'd0;
    end else begin
      s5_valid <= s4_valid;
      if (s4_valid) begin
        s5_tag <= s4_tag;
        s5_level <= s4_level;
        s5_step <= s4_step;
        s5_g <= s4_g;
        s5_zero <= s4_zero;
        s5_limit <= s4_limit;
        s5_numerator <= s4_numerator[8:0];
        s5_remainder <= s4_remainder;
        s5_quotient <= {s4_quotient, 9'd0};
      end
    end
  end

  logic [18:0] s5_remainder_next;
  logic [10:0] s5_quotient_next;

  always_comb begin
    logic [19:0] step;
    s5_remainder_next = s5_remainder;
    s5_quotient_next = s5_quotient;
    for (int k = 8; k >= 6; k--) begin
      step = divide_step(s5_remainder_next, s5_numerator[k], s5_step);
      s5_quotient_next[k] = step[19];
      s5_remainder_next = step[18:0];
    end
  end

  logic               s6_valid;
  tag_t               s6_tag;
  logic signed [11:0] s6_level;
  logic [14:0]        s6_step;
  logic signed [12:0] s6_g;
  logic               s6_zero;
  logic               s6_limit;
  logic [5:0]         s6_numerator;
  logic [18:0]        s6_remainder;
  logic [10:0]        s6_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_tag <= '0;
      s6_level <= 12'sd0;
      s6_step <= 15'd0;
      s6_g <= 13'sd0;
      s6_zero <= 1'b0;
      s6_limit <= 1'b0;
      s6_numerator <= 6'd0;
      s6_remainder <= 19'd0;
      s6_quotient <= 11'd0;
    end else begin
      s6_valid <= s5_valid;
      if (s5_valid) begin
        s6_tag <= s5_tag;
        s6_level <= s5_level;
        s6_step <= s5_step;
        s6_g <= s5_g;
        s6_zero <= s5_zero;
        s6_limit <= s5_limit;
        s6_numerator <= s5_numerator[5:0];
        s6_remainder <= s5_remainder_next;
        s6_quotient <= s5_quotient_next;
      end
    end
  end

  logic [18:0] s6_remainder_next;
  logic [10:0] s6_quotient_next;

  always_comb begin
    logic [19:0] step;
    s6_remainder_next = s6_remainder;
    s6_quotient_next = s6_quotient;
    for (int k = 5; k >= 3; k--) begin
      step = divide_step(s6_remainder_next, s6_numerator[k], s6_step);
      s6_quotient_next[k] = step[19];
      s6_remainder_next = step[18:0];
    end
  end

  logic               s7_valid;
  tag_t               s7_tag;
  logic signed [11:0] s7_level;
  logic [14:0]        s7_step;
  logic signed [12:0] s7_g;
  logic               s7_zero;
  logic               s7_limit;
  logic [2:0]         s7_numerator;
  logic [18:0]        s7_remainder;
  logic [10:0]        s7_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_tag <= '0;
      s7_level <= 12'sd0;
      s7_step <= 15'd0;
      s7_g <= 13'sd0;
      s7_zero <= 1'b0;
      s7_limit <= 1'b0;
      s7_numerator <= 3'd0;
      s7_remainder <= 19'd0;
      s7_quotient <= 11'd0;
    end else begin
      s7_valid <= s6_valid;
      if (s6_valid) begin
        s7_tag <= s6_tag;
        s7_level <= s6_level;
        s7_step <= s6_step;
        s7_g <= s6_g;
        s7_zero <= s6_zero;
        s7_limit <= s6_limit;
        s7_numerator <= s6_numerator[2:0];
        s7_remainder <= s6_remainder_next;
        s7_quotient <= s6_quotient_next;
      end
    end
  end

  logic [10:0] s7_quotient_next;

  always_comb begin
    logic [19:0] step;
    logic [18:0] remainder;
    remainder = s7_remainder;
    s7_quotient_next = s7_quotient;
    for (int k = 2; k >= 0; k--) begin
      step = divide_step(remainder, s7_numerator[k], s7_step);
      s7_quotient_next[k] = step[19];
      remainder = step[18:0];
    end
  end

  // stage 8: level with sign and limit
  logic               s8_valid;
  tag_t               s8_tag;
  logic signed [11:0] s8_input_level;
  logic [14:0]        s8_step;
  logic signed [12:0] s8_g;
  logic               s8_zero;
  logic               s8_limit;
  logic [10:0]        s8_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_tag <= '0;
      s8_input_level <= 12'sd0;
      s8_step <= 15'd0;
      s8_g <= 13'sd0;
      s8_zero <= 1'b0;
      s8_limit <= 1'b0;
      s8_quotient <= 11'd0;
    end else begin
      s8_valid <= s7_valid;
      if (s7_valid) begin
        s8_tag <= s7_tag;
        s8_input_level <= s7_level;
        s8_step <= s7_step;
        s8_g <= s7_g;
        s8_zero <= s7_zero;
        s8_limit <= s7_limit;
        s8_quotient <= s7_quotient_next;
      end
    end
  end

  logic               s8_dc;
  logic [10:0]        s8_magnitude;
  logic signed [11:0] s8_level;

  assign s8_dc = s8_tag.intra & s8_tag.first;

  always_comb begin
    if (s8_zero) begin
      s8_magnitude = 11'd0;
    end else if (s8_limit) begin
      s8_magnitude = 11'd2047;
    end else begin
      s8_magnitude = s8_quotient;
    end
  end

  assign s8_level = s8_dc ? s8_input_level : (s8_g[12] ? -$signed({1'b0, s8_magnitude}) : $signed({1'b0, s8_magnitude}));

  // level queue
  logic [11:0]                      level_entry [LEVEL_DEPTH];
  logic [$clog2(LEVEL_DEPTH)-1:0]   level_write_ptr;
  logic [$clog2(LEVEL_DEPTH)-1:0]   level_read_ptr;
  logic [$clog2(LEVEL_DEPTH):0]     level_count;

  assign level_valid = (level_count != '0);
  assign level = level_entry[level_read_ptr];
  assign level_pop = level_valid & level_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < LEVEL_DEPTH; e++) begin
        level_entry[e] <= 12'd0;
      end
      level_write_ptr <= '0;
      level_read_ptr <= '0;
      level_count <= '0;
    end else begin
      if (s8_valid) begin
        level_entry[level_write_ptr] <= s8_level;
        level_write_ptr <= level_write_ptr + 1'b1;
      end
      if (level_pop) begin
        level_read_ptr <= level_read_ptr + 1'b1;
      end
      level_count <= level_count + ($clog2(LEVEL_DEPTH)+1)'(s8_valid) - ($clog2(LEVEL_DEPTH)+1)'(level_pop);
    end
  end

  // stage 9: reconstruction multiply in two halves of the step
  logic               s9_valid;
  tag_t               s9_tag;
  logic [14:0]        s9_step;
  logic signed [12:0] s9_g;
  logic               s9_negative;
  logic               s9_nonzero;
  logic [11:0]        s9_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
      s9_tag <= '0;
      s9_step <= 15'd0;
      s9_g <= 13'sd0;
      s9_negative <= 1'b0;
      s9_nonzero <= 1'b0;
      s9_factor <= 12'd0;
    end else begin
      s9_valid <= s8_valid;
      if (s8_valid) begin
        s9_tag <= s8_tag;
        s9_step <= s8_step;
        s9_g <= s8_g;
        s9_negative <= s8_level[11];
        s9_nonzero <= (s8_level != 12'sd0);
        s9_factor <= {s8_magnitude, ~s8_tag.intra & (s8_magnitude != 11'd0)};
      end
    end
  end

  // stage 10: sum of the halves
  logic               s10_valid;
  tag_t               s10_tag;
  logic signed [12:0] s10_g;
  logic               s10_negative;
  logic               s10_nonzero;
  logic [19:0]        s10_product_low;
  logic [18:0]        s10_product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
      s10_tag <= '0;
      s10_g <= 13'sd0;
      s10_negative <= 1'b0;
      s10_nonzero <= 1'b0;
      s10_product_low <= 20'd0;
      s10_product_high <= 19'd0;
    end else begin
      s10_valid <= s9_valid;
      if (s9_valid) begin
        s10_tag <= s9_tag;
        s10_g <= s9_g;
        s10_negative <= s9_negative;
        s10_nonzero <= s9_nonzero;
        s10_product_low <= s9_factor * s9_step[7:0];
        s10_product_high <= s9_factor * s9_step[14:8];
      end
    end
  end

  // stage 11: new reconstruction, saturation, mismatch control
  logic               s11_valid;
  tag_t               s11_tag;
  logic signed [12:0] s11_g;
  logic               s11_negative;
  logic               s11_nonzero;
  logic [21:0]        s11_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
      s11_tag <= '0;
      s11_g <= 13'sd0;
      s11_negative <= 1'b0;
      s11_nonzero <= 1'b0;
      s11_scaled <= 22'd0;
    end else begin
      s11_valid <= s10_valid;
      if (s10_valid) begin
        s11_tag <= s10_tag;
        s11_g <= s10_g;
        s11_negative <= s10_negative;
        s11_nonzero <= s10_nonzero;
        s11_scaled <= 22'(({7'd0, s10_product_low} + {s10_product_high, 8'd0}) >> 5);
      end
    end
  end

  logic signed [11:0] s11_saturated;
  logic               parity;
  logic               any_level;
  logic               parity_total;
  logic               any_level_total;
  logic signed [11:0] s11_value;

  // an intra dc level passes unchanged, and with no prediction its G is the input value
  always_comb begin
    if (s11_tag.intra & s11_tag.first) begin
      s11_saturated = s11_g[11:0];
    end else if (s11_negative) begin
      s11_saturated = (s11_scaled > 22'd2048) ? -12'sd2048 : 12'(-s11_scaled);
    end else begin
      s11_saturated = (s11_scaled > 22'd2047) ? 12'sd2047 : 12'(s11_scaled);
    end
  end

  assign parity_total = (s11_tag.first ? 1'b0 : parity) ^ s11_saturated[0];
  assign any_level_total = (s11_tag.first ? 1'b0 : any_level) | s11_nonzero;

  always_comb begin
    s11_value = s11_saturated;
    if (s11_tag.last & ~parity_total & (s11_tag.intra | any_level_total)) begin
      s11_value[0] = ~s11_saturated[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      any_level <= 1'b0;
    end else if (s11_valid) begin
      parity <= parity_total;
      any_level <= any_level_total;
    end
  end

  // stage 12: error
  logic               s12_valid;
  logic [5:0]         s12_raster;
  logic [3:0]         s12_slot;
  logic               s12_last;
  logic               s12_writes_error;
  logic signed [12:0] s12_g;
  logic signed [11:0] s12_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s12_valid <= 1'b0;
      s12_raster <= 6'd0;
      s12_slot <= 4'd0;
      s12_last <= 1'b0;
      s12_writes_error <= 1'b0;
      s12_g <= 13'sd0;
      s12_value <= 12'sd0;
    end else begin
      s12_valid <= s11_valid;
      if (s11_valid) begin
        s12_raster <= s11_tag.raster;
        s12_slot <= s11_tag.slot;
        s12_last <= s11_tag.last;
        s12_writes_error <= s11_tag.writes_error;
        s12_g <= s11_g;
        s12_value <= s11_value;
      end
    end
  end

  logic signed [13:0] s12_difference;
  logic signed [9:0]  s12_error;

  assign s12_difference = 14'(s12_g) - 14'(s12_value);

  always_comb begin
    if (s12_difference > 14'sd511) begin
      s12_error = 10'sd511;
    end else if (s12_difference < -14'sd512) begin
      s12_error = -10'sd512;
    end else begin
      s12_error = s12_difference[9:0];
    end
  end

  // write-back word 2u + (v >> 2) of the slot, lane v mod 4
  logic error_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_wr_valid <= 1'b0;
      error_wr_addr <= 8'h00;
      error_wr_lane <= 2'd0;
      error_wr_data <= 12'd0;
      error_last <= 1'b0;
    end else begin
      error_wr_valid <= s12_valid & s12_writes_error;
      error_last <= s12_valid & s12_last;
      if (s12_valid) begin
        error_wr_addr <= {s12_slot, s12_raster[2:0], s12_raster[5]};
        error_wr_lane <= s12_raster[4:3];
        error_wr_data <= 12'(s12_error);
      end
    end
  end

  // block completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_count <= '0;
      block_count <= 16'd0;
    end else begin
      done <= error_last;
      if (error_last) begin
        done_count <= done_count + 1'b1;
        block_count <= block_count + 16'd1;
      end
    end
  end

  assign idle = (reserved == 5'd0) & ~s9_valid & ~s10_valid & ~s11_valid & ~s12_valid & ~error_last & ~done;

  // with nothing older queued, the first level of an inter block leaves ten cycles after pred_ready
  property pred_to_level;
    @(posedge clk) disable iff (!rst_n)
      $past(pred_ready & (pred_credit == 2'd0) & (reserved == 5'd0) & coef_valid & inter & block_first, 10) |-> level_valid;
  endproperty

  assert property (pred_to_level)
    else $error("first level of an inter block later than ten cycles after pred_ready");

endmodule
