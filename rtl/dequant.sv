module dequant
  import humpback_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                quant_mb_valid,
  output logic                quant_mb_ready,
  input  quant_mb_t           quant_mb,
  input  logic [SEQ_BITS-1:0] received_count,

  input  logic                hold_wr_valid,
  output logic                hold_wr_ready,
  input  logic [7:0]          hold_wr_addr,
  input  logic [47:0]         hold_wr_data,

  output logic                hold_men,
  output logic                hold_wen,
  output logic                hold_ren,
  output logic [7:0]          hold_addr,
  output logic [47:0]         hold_din,
  input  logic [47:0]         hold_dout,

  output logic                table_program,
  output logic                table_nonintra,
  output logic [5:0]          table_raster,
  input  logic [7:0]          table_weight,

  output logic                coef_valid,
  input  logic                coef_ready,
  output coefficient_t        coef,

  output logic                idle
);

  // raster index by scan index, ISO/IEC 13818-2
  localparam logic [5:0] ZIGZAG [64] = '{
    6'd0,  6'd1,  6'd8,  6'd16, 6'd9,  6'd2,  6'd3,  6'd10,
    6'd17, 6'd24, 6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd5,
    6'd12, 6'd19, 6'd26, 6'd33, 6'd40, 6'd48, 6'd41, 6'd34,
    6'd27, 6'd20, 6'd13, 6'd6,  6'd7,  6'd14, 6'd21, 6'd28,
    6'd35, 6'd42, 6'd49, 6'd56, 6'd57, 6'd50, 6'd43, 6'd36,
    6'd29, 6'd22, 6'd15, 6'd23, 6'd30, 6'd37, 6'd44, 6'd51,
    6'd58, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd39, 6'd46,
    6'd53, 6'd60, 6'd61, 6'd54, 6'd47, 6'd55, 6'd62, 6'd63
  };

  localparam logic [5:0] ALTERNATE [64] = '{
    6'd0,  6'd8,  6'd16, 6'd24, 6'd1,  6'd9,  6'd2,  6'd10,
    6'd17, 6'd25, 6'd32, 6'd40, 6'd48, 6'd56, 6'd57, 6'd49,
    6'd41, 6'd33, 6'd26, 6'd18, 6'd3,  6'd11, 6'd4,  6'd12,
    6'd19, 6'd27, 6'd34, 6'd42, 6'd50, 6'd58, 6'd35, 6'd43,
    6'd51, 6'd59, 6'd20, 6'd28, 6'd5,  6'd13, 6'd6,  6'd14,
    6'd21, 6'd29, 6'd36, 6'd44, 6'd52, 6'd60, 6'd37, 6'd45,
    6'd53, 6'd61, 6'd22, 6'd30, 6'd7,  6'd15, 6'd23, 6'd31,
    6'd38, 6'd46, 6'd54, 6'd62, 6'd39, 6'd47, 6'd55, 6'd63
  };

  localparam int OUT_DEPTH = 8;

  // macroblock queue
  quant_mb_t  mb_entry [2];
  logic       mb_write_ptr;
  logic       mb_read_ptr;
  logic [1:0] mb_count;
  logic       mb_push;
  logic       mb_pop;
  quant_mb_t  mb;

  assign quant_mb_ready = (mb_count != 2'd2);
  assign mb_push = quant_mb_valid & quant_mb_ready;
  assign mb = mb_entry[mb_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_entry[0] <= '0;
      mb_entry[1] <= '0;
      mb_write_ptr <= 1'b0;
      mb_read_ptr <= 1'b0;
      mb_count <= 2'd0;
    end else begin
      if (mb_push) begin
        mb_entry[mb_write_ptr] <= quant_mb;
        mb_write_ptr <= ~mb_write_ptr;
      end
      if (mb_pop) begin
        mb_read_ptr <= ~mb_read_ptr;
      end
      mb_count <= mb_count + 2'(mb_push) - 2'(mb_pop);
    end
  end

  // issue, one coefficient a cycle while the output queue has room
  logic [2:0]          block;
  logic [5:0]          index;
  logic [SEQ_BITS-1:0] seq;
  logic [SEQ_BITS-1:0] seq_lead;
  logic                block_received;
  logic [3:0]          reserved;
  logic                issue;
  logic                read_now;
  logic                out_pop;

  assign seq = mb.first_seq + SEQ_BITS'(block);
  assign seq_lead = received_count - seq;
  assign block_received = (seq_lead != 5'd0) & (seq_lead <= 5'd16);
  assign issue = (mb_count != 2'd0) & block_received & (reserved < 4'(OUT_DEPTH));
  assign read_now = issue & (index[1:0] == 2'd0);
  assign mb_pop = issue & (index == 6'd63) & (block == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 3'd0;
      index <= 6'd0;
      reserved <= 4'd0;
    end else begin
      if (issue) begin
        index <= index + 6'd1;
        if (index == 6'd63) begin
          block <= (block == 3'd5) ? 3'd0 : block + 3'd1;
        end
      end
      reserved <= reserved + 4'(issue) - 4'(out_pop);
    end
  end

  // hold buffer port, reads first
  assign hold_wr_ready = ~read_now;
  assign hold_men = read_now | hold_wr_valid;
  assign hold_wen = ~read_now & hold_wr_valid;
  assign hold_ren = read_now;
  assign hold_addr = read_now ? {seq[3:0], index[5:2]} : hold_wr_addr;
  assign hold_din = hold_wr_data;

  // stage 1: weight lookup
  logic       s1_valid;
  logic [5:0] s1_index;
  logic [5:0] s1_raster;
  logic [3:0] s1_slot;
  logic       s1_intra;
  logic       s1_program;
  logic [1:0] s1_dc_precision;
  logic [6:0] s1_scale_old;
  logic [6:0] s1_scale_new;
  logic       s1_writes_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_index <= 6'd0;
      s1_raster <= 6'd0;
      s1_slot <= 4'd0;
      s1_intra <= 1'b0;
      s1_program <= 1'b0;
      s1_dc_precision <= 2'd0;
      s1_scale_old <= 7'd0;
      s1_scale_new <= 7'd0;
      s1_writes_error <= 1'b0;
    end else begin
      s1_valid <= issue;
      if (issue) begin
        s1_index <= index;
        s1_raster <= mb.alternate_scan ? ALTERNATE[index] : ZIGZAG[index];
        s1_slot <= seq[3:0];
        s1_intra <= mb.intra;
        s1_program <= mb.program_id;
        s1_dc_precision <= mb.dc_precision;
        s1_scale_old <= mb.scale_old;
        s1_scale_new <= mb.scale_new;
        s1_writes_error <= mb.writes_error;
      end
    end
  end

  assign table_program = s1_program;
  assign table_nonintra = ~s1_intra;
  assign table_raster = s1_raster;

  // stage 2: level from the read word, operands
  logic        s2_valid;
  logic [5:0]  s2_index;
  logic [5:0]  s2_raster;
  logic [3:0]  s2_slot;
  logic        s2_intra;
  logic [1:0]  s2_dc_precision;
  logic [6:0]  s2_scale_old;
  logic [6:0]  s2_scale_new;
  logic        s2_writes_error;
  logic [7:0]  s2_weight;
  logic [47:0] word_capture;
  logic [35:0] word_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_index <= 6'd0;
      s2_raster <= 6'd0;
      s2_slot <= 4'd0;
      s2_intra <= 1'b0;
      s2_dc_precision <= 2'd0;
      s2_scale_old <= 7'd0;
      s2_scale_new <= 7'd0;
      s2_writes_error <= 1'b0;
      s2_weight <= 8'd0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_index <= s1_index;
        s2_raster <= s1_raster;
        s2_slot <= s1_slot;
        s2_intra <= s1_intra;
        s2_dc_precision <= s1_dc_precision;
        s2_scale_old <= s1_scale_old;
        s2_scale_new <= s1_scale_new;
        s2_writes_error <= s1_writes_error;
        s2_weight <= table_weight;
      end
    end
  end

  // the capture register holds the word only in the cycle of its lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_capture <= '0;
      word_rest <= '0;
    end else begin
      word_capture <= hold_dout;
      if (s2_valid & (s2_index[1:0] == 2'd0)) begin
        word_rest <= word_capture[47:12];
      end
    end
  end

  logic signed [11:0] s2_level;
  logic        [11:0] s2_magnitude;
  logic               s2_dc;
  logic        [12:0] s2_factor;
  logic        [14:0] s2_step_old;
  logic        [14:0] s2_step_new;

  always_comb begin
    case (s2_index[1:0])
      2'd0: s2_level = word_capture[11:0];
      2'd1: s2_level = word_rest[11:0];
      2'd2: s2_level = word_rest[23:12];
      default: s2_level = word_rest[35:24];
    endcase
  end

  assign s2_magnitude = s2_level[11] ? 12'(-s2_level) : s2_level;
  assign s2_dc = s2_intra & (s2_index == 6'd0);
  assign s2_step_new = s2_weight * s2_scale_new;

  // intra dc uses (8 >> precision) as 256 >> precision over the common divide by 32
  always_comb begin
    if (s2_dc) begin
      s2_factor = {1'b0, s2_magnitude};
      s2_step_old = 15'(9'd256 >> s2_dc_precision);
    end else begin
      s2_factor = {s2_magnitude, ~s2_intra & (s2_level != 12'd0)};
      s2_step_old = s2_weight * s2_scale_old;
    end
  end

  // stage 3: multiply in two halves of the step
  logic               s3_valid;
  logic [5:0]         s3_index;
  logic [5:0]         s3_raster;
  logic [3:0]         s3_slot;
  logic               s3_intra;
  logic               s3_writes_error;
  logic signed [11:0] s3_level;
  logic [12:0]        s3_factor;
  logic [14:0]        s3_step_old;
  logic [14:0]        s3_step_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_index <= 6'd0;
      s3_raster <= 6'd0;
      s3_slot <= 4'd0;
      s3_intra <= 1'b0;
      s3_writes_error <= 1'b0;
      s3_level <= 12'sd0;
      s3_factor <= 13'd0;
      s3_step_old <= 15'd0;
      s3_step_new <= 15'd0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_index <= s2_index;
        s3_raster <= s2_raster;
        s3_slot <= s2_slot;
        s3_intra <= s2_intra;
        s3_writes_error <= s2_writes_error;
        s3_level <= s2_level;
        s3_factor <= s2_factor;
        s3_step_old <= s2_step_old;
        s3_step_new <= s2_step_new;
      end
    end
  end

  // stage 4: sum of the halves
  logic               s4_valid;
  logic [5:0]         s4_index;
  logic [5:0]         s4_raster;
  logic [3:0]         s4_slot;
  logic               s4_intra;
  logic               s4_writes_error;
  logic signed [11:0] s4_level;
  logic [14:0]        s4_step_new;
  logic [20:0]        s4_product_low;
  logic [19:0]        s4_product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_index <= 6'd0;
      s4_raster <= 6'd0;
      s4_slot <= 4'd0;
      s4_intra <= 1'b0;
      s4_writes_error <= 1'b0;
      s4_level <= 12'sd0;
      s4_step_new <= 15'd0;
      s4_product_low <= 21'd0;
      s4_product_high <= 20'd0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_index <= s3_index;
        s4_raster <= s3_raster;
        s4_slot <= s3_slot;
        s4_intra <= s3_intra;
        s4_writes_error <= s3_writes_error;
        s4_level <= s3_level;
        s4_step_new <= s3_step_new;
        s4_product_low <= s3_factor * s3_step_old[7:0];
        s4_product_high <= s3_factor * s3_step_old[14:8];
      end
    end
  end

  // stage 5: scale, saturate, mismatch control
  logic               s5_valid;
  logic [5:0]         s5_index;
  logic [5:0]         s5_raster;
  logic [3:0]         s5_slot;
  logic               s5_intra;
  logic               s5_writes_error;
  logic signed [11:0] s5_level;
  logic [14:0]        s5_step_new;
  logic [22:0]        s5_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_index <= 6'd0;
      s5_raster <= 6'd0;
      s5_slot <= 4'd0;
      s5_intra <= 1'b0;
      s5_writes_error <= 1'b0;
      s5_level <= 12'sd0;
      s5_step_new <= 15'd0;
      s5_scaled <= 23'd0;
    end else begin
      s5_valid <= s4_valid;
      if (s4_valid) begin
        s5_index <= s4_index;
        s5_raster <= s4_raster;
        s5_slot <= s4_slot;
        s5_intra <= s4_intra;
        s5_writes_error <= s4_writes_error;
        s5_level <= s4_level;
        s5_step_new <= s4_step_new;
        s5_scaled <= 23'(({7'd0, s4_product_low} + {s4_product_high, 8'd0}) >> 5);
      end
    end
  end

  logic               s5_negative;
  logic signed [11:0] s5_saturated;
  logic               s5_first;
  logic               s5_last;
  logic               parity;
  logic               any_level;
  logic               parity_total;
  logic               any_level_total;
  logic signed [11:0] s5_value;

  assign s5_negative = s5_level[11];

  always_comb begin
    if (s5_negative) begin
      s5_saturated = (s5_scaled > 23'd2048) ? -12'sd2048 : 12'(-s5_scaled);
    end else begin
      s5_saturated = (s5_scaled > 23'd2047) ? 12'sd2047 : 12'(s5_scaled);
    end
  end

  assign s5_first = (s5_index == 6'd0);
  assign s5_last = (s5_index == 6'd63);
  assign parity_total = (s5_first ? 1'b0 : parity) ^ s5_saturated[0];
  assign any_level_total = (s5_first ? 1'b0 : any_level) | (s5_level != 12'sd0);

  // an all-zero non-intra block keeps F[7][7] at zero
  always_comb begin
    s5_value = s5_saturated;
    if (s5_last & ~parity_total & (s5_intra | any_level_total)) begin
      s5_value[0] = ~s5_saturated[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      any_level <= 1'b0;
    end else if (s5_valid) begin
      parity <= parity_total;
      any_level <= any_level_total;
    end
  end

  // output queue
  coefficient_t                   out_entry [OUT_DEPTH];
  logic [$clog2(OUT_DEPTH)-1:0]   out_write_ptr;
  logic [$clog2(OUT_DEPTH)-1:0]   out_read_ptr;
  logic [$clog2(OUT_DEPTH):0]     out_count;
  coefficient_t                   s5_coef;

  assign s5_coef.value = s5_value;
  assign s5_coef.level = s5_level;
  assign s5_coef.raster = s5_raster;
  assign s5_coef.index = s5_index;
  assign s5_coef.step_new = s5_step_new;
  assign s5_coef.slot = s5_slot;
  assign s5_coef.intra = s5_intra;
  assign s5_coef.writes_error = s5_writes_error;

  assign coef_valid = (out_count != '0);
  assign coef = out_entry[out_read_ptr];
  assign out_pop = coef_valid & coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < OUT_DEPTH; e++) begin
        out_entry[e] <= '0;
      end
      out_write_ptr <= '0;
      out_read_ptr <= '0;
      out_count <= '0;
    end else begin
      if (s5_valid) begin
        out_entry[out_write_ptr] <= s5_coef;
        out_write_ptr <= out_write_ptr + 1'b1;
      end
      if (out_pop) begin
        out_read_ptr <= out_read_ptr + 1'b1;
      end
      out_count <= out_count + ($clog2(OUT_DEPTH)+1)'(s5_valid) - ($clog2(OUT_DEPTH)+1)'(out_pop);
    end
  end

  // a macroblock waiting for its next block's levels leaves the unit idle
  assign idle = (reserved == 4'd0) & ((mb_count == 2'd0) | ~block_received);

endmodule
