module fetch
  import humpback_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [199:0]        error_base,
  input  logic                fetch_mb_valid,
  output logic                fetch_mb_ready,
  input  fetch_mb_t           fetch_mb,
  input  logic [SEQ_BITS-1:0] received_count,
  output logic [SEQ_BITS-1:0] retire_count,
  input  logic                quant_done,
  output logic                dram_rd_req_valid,
  input  logic                dram_rd_req_ready,
  output logic [31:0]         dram_rd_req_addr,
  output logic [4:0]          dram_rd_req_beats,
  input  logic                dram_rd_rsp_valid,
  output logic                dram_rd_rsp_ready,
  input  logic [63:0]         dram_rd_rsp_data,
  input  logic                dram_rd_rsp_last,
  output logic                dram_wr_req_valid,
  input  logic                dram_wr_req_ready,
  output logic [31:0]         dram_wr_req_addr,
  output logic [4:0]          dram_wr_req_beats,
  output logic                dram_wr_data_valid,
  input  logic                dram_wr_data_ready,
  output logic [63:0]         dram_wr_data_data,
  output logic                dram_wr_data_last,
  input  logic                dram_wr_ack,
  output logic                bank_wr_req,
  input  logic                bank_wr_grant,
  output logic [1:0]          bank_wr_bank,
  output logic [7:0]          bank_wr_addr,
  output logic [47:0]         bank_wr_data,
  output logic                tile_block_valid,
  input  logic                tile_block_ready,
  output tile_block_t         tile_block,
  output logic                drain_rd_req,
  input  logic                drain_rd_grant,
  output logic [7:0]          drain_rd_addr,
  input  logic [47:0]         drain_rd_data,
  output logic                copy_wr_req,
  input  logic                copy_wr_grant,
  output logic [7:0]          copy_wr_addr,
  output logic [47:0]         copy_wr_data,
  output logic                idle
);

  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // what the drain keeps of a macroblock
  typedef struct packed {
    logic [SEQ_BITS-1:0] first_seq;
    logic copy;
    logic program_id;
    logic writes_error;
    logic [5:0] mb_x;
    logic [4:0] mb_y;
    logic [1:0] write_frame;
  } drain_mb_t;

  // one outstanding read request
  typedef struct packed {
    logic copy;
    logic [3:0] slot;
    logic [1:0] bank;
    logic block_end;
  } read_t;

  // one saturated response beat
  typedef struct packed {
    logic copy;
    logic [1:0] bank;
    logic [7:0] addr;
    logic [47:0] data;
    logic block_end;
  } fill_t;

  typedef enum logic [2:0] {
    WALK_START,
    WALK_BLOCK,
    WALK_INDEX,
    WALK_ADDRESS,
    WALK_REQUEST
  } walk_state_t;

  typedef enum logic [2:0] {
    DRAIN_WAIT,
    DRAIN_INDEX,
    DRAIN_ADDRESS,
    DRAIN_REQUEST,
    DRAIN_DATA
  } drain_state_t;

  function automatic logic [1:0] plane_of(input logic chroma, input logic odd);
    if (!chroma) begin
      return PLANE_Y;
    end
    return odd ? PLANE_CR : PLANE_CB;
  endfunction

  // block index in an error frame, 90 row + column for luma and
  // 45 row + column past the luma or Cb blocks for chroma
  function automatic logic signed [17:0] block_index(
    input logic [1:0]        plane,
    input logic signed [9:0] row,
    input logic signed [9:0] column
  );
    logic signed [17:0] r;
    logic signed [17:0] multiple;
    logic signed [17:0] offset;
    r = 18'(row);
    if (plane == PLANE_Y) begin
      multiple = (r <<< 6) + (r <<< 4) + (r <<< 3) + (r <<< 1);
    end else begin
      multiple = (r <<< 5) + (r <<< 3) + (r <<< 2) + r;
    end
    case (plane)
      PLANE_CB: offset = 18'sd5400;
      PLANE_CR: offset = 18'sd6750;
      default: offset = 18'sd0;
    endcase
    return multiple + offset + 18'(column);
  endfunction

  function automatic logic [24:0] frame_base(input logic program_id, input logic [1:0] frame);
    return error_base[25 * {program_id, frame} +: 25];
  endfunction

  function automatic logic [11:0] saturate(input logic [15:0] value);
    if (!value[15] && (value[14:9] != 6'b000000)) begin
      return 12'h1ff;
    end
    if (value[15] && (value[14:9] != 6'b111111)) begin
      return 12'he00;
    end
    return value[11:0];
  endfunction

  // chroma vectors are halved toward zero
  function automatic logic signed [11:0] halve(input logic signed [11:0] vector);
    return (vector + $signed({11'd0, vector[11]})) >>> 1;
  endfunction

  logic [4:0] writes_outstanding;

  assign dram_rd_req_beats = 5'd16;
  assign dram_wr_req_beats = 5'd16;

  // macroblock queue
  fetch_mb_t  mb_entries [2];
  logic       mb_read_ptr;
  logic       mb_write_ptr;
  logic [1:0] mb_count;
  logic       mb_push;
  logic       mb_pop;
  fetch_mb_t  mb;

  assign fetch_mb_ready = mb_count != 2'd2;
  assign mb_push = fetch_mb_valid && fetch_mb_ready;
  assign mb = mb_entries[mb_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        mb_entries[i] <= '0;
      end
      mb_read_ptr <= 1'b0;
      mb_write_ptr <= 1'b0;
      mb_count <= 2'd0;
    end else begin
      if (mb_push) begin
        mb_entries[mb_write_ptr] <= fetch_mb;
        mb_write_ptr <= ~mb_write_ptr;
      end
      if (mb_pop) begin
        mb_read_ptr <= ~mb_read_ptr;
      end
      mb_count <= mb_count + 2'(mb_push) - 2'(mb_pop);
    end
  end

  // drain queue
  drain_mb_t  drain_entries [4];
  logic [1:0] drain_read_ptr;
  logic [1:0] drain_write_ptr;
  logic [2:0] drain_count;
  logic       drain_push;
  logic       drain_pop;
  drain_mb_t  drain_mb;
  drain_mb_t  drain_new;

  assign drain_mb = drain_entries[drain_read_ptr];
  assign drain_new.first_seq = mb.first_seq;
  assign drain_new.copy = mb.copy;
  assign drain_new.program_id = mb.program_id;
  assign drain_new.writes_error = mb.writes_error;
  assign drain_new.mb_x = mb.mb_x;
  assign drain_new.mb_y = mb.mb_y;
  assign drain_new.write_frame = mb.write_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        drain_entries[i] <= '0;
      end
      drain_read_ptr <= 2'd0;
      drain_write_ptr <= 2'd0;
      drain_count <= 3'd0;
    end else begin
      if (drain_push) begin
        drain_entries[drain_write_ptr] <= drain_new;
        drain_write_ptr <= drain_write_ptr + 2'd1;
      end
      if (drain_pop) begin
        drain_read_ptr <= drain_read_ptr + 2'd1;
      end
      drain_count <= drain_count + 3'(drain_push) - 3'(drain_pop);
    end
  end

  // tile block queue, filled counts the head blocks whose banks are written
  tile_block_t tile_entries [4];
  logic [1:0]  tile_read_ptr;
  logic [1:0]  tile_write_ptr;
  logic [2:0]  tile_count;
  logic [2:0]  tile_filled;
  logic        tile_push;
  logic        tile_pop;
  logic        tile_fill_done;
  tile_block_t tile_new;

  assign tile_block_valid = tile_filled != 3'd0;
  assign tile_block = tile_entries[tile_read_ptr];
  assign tile_pop = tile_block_valid && tile_block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        tile_entries[i] <= '0;
      end
      tile_read_ptr <= 2'd0;
      tile_write_ptr <= 2'd0;
      tile_count <= 3'd0;
      tile_filled <= 3'd0;
    end else begin
      if (tile_push) begin
        tile_entries[tile_write_ptr] <= tile_new;
        tile_write_ptr <= tile_write_ptr + 2'd1;
      end
      if (tile_pop) begin
        tile_read_ptr <= tile_read_ptr + 2'd1;
      end
      tile_count <= tile_count + 3'(tile_push) - 3'(tile_pop);
      tile_filled <= tile_filled + 3'(tile_fill_done) - 3'(tile_pop);
    end
  end

  // read walker
  walk_state_t        walk_state;
  logic [2:0]         walk_block;
  logic [1:0]         walk_request;
  logic               fence_armed;
  logic signed [13:0] window_x;
  logic signed [13:0] window_y;
  logic signed [17:0] walk_index;
  logic [24:0]        walk_base;
  logic [SEQ_BITS-1:0] walk_seq;
  logic [SEQ_BITS-1:0] received_ahead;
  logic               received;
  logic [1:0]         walk_plane;
  logic               walk_chroma;
  logic [9:0]         pixel_x;
  logic [8:0]         pixel_y;
  logic signed [11:0] vector_x;
  logic signed [11:0] vector_y;
  logic               fence_clear;
  logic               walk_block_end;
  logic [3:0]         read_count;
  logic               read_push;
  logic signed [17:0] index_step;

  assign walk_seq = mb.first_seq + SEQ_BITS'(walk_block);
  assign received_ahead = received_count - walk_seq - SEQ_BITS'(1);
  assign received = !received_ahead[SEQ_BITS-1];
  assign walk_plane = plane_of(walk_block[2], walk_block[0]);
  assign walk_chroma = walk_block[2];

  assign pixel_x = walk_chroma ? {1'b0, mb.mb_x, 3'd0} : {mb.mb_x, walk_block[0], 3'd0};
  assign pixel_y = walk_chroma ? {1'b0, mb.mb_y, 3'd0} : {mb.mb_y, walk_block[1], 3'd0};

  always_comb begin
    if (mb.copy) begin
      vector_x = '0;
      vector_y = '0;
    end else if (walk_chroma) begin
      vector_x = halve(mb.mv_x);
      vector_y = halve(mb.mv_y);
    end else begin
      vector_x = mb.mv_x;
      vector_y = mb.mv_y;
    end
  end

  assign fence_clear = !fence_armed || ((retire_count == walk_seq) && (writes_outstanding == 5'd0));
  assign walk_block_end = mb.copy || (walk_request == 2'd3);
  assign read_push = dram_rd_req_valid && dram_rd_req_ready;

  // next request of the block: one block right, or down a row and back one
  always_comb begin
    if (!walk_request[0]) begin
      index_step = 18'sd1;
    end else if (walk_plane == PLANE_Y) begin
      index_step = 18'sd89;
    end else begin
      index_step = 18'sd44;
    end
  end

  assign tile_new.slot = walk_seq[3:0];
  assign tile_new.dx = window_x[3:0];
  assign tile_new.dy = window_y[3:0];
  assign tile_new.parity_x = window_x[4];
  assign tile_new.parity_y = window_y[4];

  assign drain_push = (walk_state == WALK_START) && (mb_count != 2'd0) && (drain_count != 3'd4);
  assign tile_push = (walk_state == WALK_INDEX) && fence_clear && !mb.copy && (tile_count != 3'd4);

  always_comb begin
    mb_pop = 1'b0;
    if (drain_push && mb.intra && !mb.copy) begin
      mb_pop = 1'b1;
    end
    if ((walk_state == WALK_REQUEST) && read_push && walk_block_end && (walk_block == 3'd5)) begin
      mb_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_START;
      walk_block <= 3'd0;
      walk_request <= 2'd0;
      fence_armed <= 1'b0;
      window_x <= '0;
      window_y <= '0;
      walk_index <= '0;
      walk_base <= '0;
      dram_rd_req_valid <= 1'b0;
      dram_rd_req_addr <= '0;
    end else begin
      case (walk_state)
        WALK_START: begin
          if (drain_push) begin
            walk_block <= 3'd0;
            if (mb.picture_start) begin
              fence_armed <= 1'b1;
            end
            if (mb.copy || !mb.intra) begin
              walk_state <= WALK_BLOCK;
            end
          end
        end

        // window start in half-pels, once the block's levels are all in the hold buffer
        WALK_BLOCK: begin
          if (received) begin
            window_x <= 14'(signed'({1'b0, pixel_x, 1'b0})) + 14'(vector_x);
            window_y <= 14'(signed'({1'b0, pixel_y, 1'b0})) + 14'(vector_y);
            walk_state <= WALK_INDEX;
          end
        end

        // the first read of a picture waits for every earlier block and write
        WALK_INDEX: begin
          if (fence_clear && (mb.copy || (tile_count != 3'd4))) begin
            walk_index <= block_index(walk_plane, window_y[13:4], window_x[13:4]);
            walk_base <= frame_base(mb.program_id, mb.read_frame);
            fence_armed <= 1'b0;
            walk_request <= 2'd0;
            walk_state <= WALK_ADDRESS;
          end
        end

        WALK_ADDRESS: begin
          if (read_count != 4'd8) begin
            dram_rd_req_addr <= {walk_base + 25'(walk_index), 7'd0};
            dram_rd_req_valid <= 1'b1;
            walk_state <= WALK_REQUEST;
          end
        end

        WALK_REQUEST: begin
          if (dram_rd_req_ready) begin
            dram_rd_req_valid <= 1'b0;
            if (!walk_block_end) begin
              walk_request <= walk_request + 2'd1;
              walk_index <= walk_index + index_step;
              walk_state <= WALK_ADDRESS;
            end else if (walk_block == 3'd5) begin
              walk_state <= WALK_START;
            end else begin
              walk_block <= walk_block + 3'd1;
              walk_state <= WALK_BLOCK;
            end
          end
        end

        default: begin
          walk_state <= WALK_START;
        end
      endcase
    end
  end

  // outstanding reads, in request order
  read_t      read_entries [8];
  logic [2:0] read_read_ptr;
  logic [2:0] read_write_ptr;
  logic       read_pop;
  read_t      read_new;
  read_t      read_head;

  assign read_new.copy = mb.copy;
  assign read_new.slot = walk_seq[3:0];
  assign read_new.bank = {window_y[4] ^ walk_request[1], window_x[4] ^ walk_request[0]};
  assign read_new.block_end = walk_block_end;
  assign read_head = read_entries[read_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        read_entries[i] <= '0;
      end
      read_read_ptr <= 3'd0;
      read_write_ptr <= 3'd0;
      read_count <= 4'd0;
    end else begin
      if (read_push) begin
        read_entries[read_write_ptr] <= read_new;
        read_write_ptr <= read_write_ptr + 3'd1;
      end
      if (read_pop) begin
        read_read_ptr <= read_read_ptr + 3'd1;
      end
      read_count <= read_count + 4'(read_push) - 4'(read_pop);
    end
  end

  // response beats, saturated on entry
  fill_t      fill_entries [2];
  logic       fill_read_ptr;
  logic       fill_write_ptr;
  logic [1:0] fill_count;
  logic [3:0] beat;
  logic       fill_push;
  logic       fill_pop;
  fill_t      fill_new;
  fill_t      fill_head;

  // read data is refused until the first cycle after reset
  logic rsp_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_open <= 1'b0;
    end else begin
      rsp_open <= 1'b1;
    end
  end

  assign dram_rd_rsp_ready = rsp_open && (fill_count != 2'd2);
  assign fill_push = dram_rd_rsp_valid && dram_rd_rsp_ready;
  assign read_pop = fill_push && dram_rd_rsp_last;

  assign fill_new.copy = read_head.copy;
  assign fill_new.bank = read_head.bank;
  assign fill_new.addr = {read_head.slot, beat};
  assign fill_new.block_end = read_head.block_end && dram_rd_rsp_last;
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fill_new.data[12 * n +: 12] = saturate(dram_rd_rsp_data[16 * n +: 16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        fill_entries[i] <= '0;
      end
      fill_read_ptr <= 1'b0;
      fill_write_ptr <= 1'b0;
      fill_count <= 2'd0;
      beat <= 4'd0;
    end else begin
      if (fill_push) begin
        fill_entries[fill_write_ptr] <= fill_new;
        fill_write_ptr <= ~fill_write_ptr;
        beat <= dram_rd_rsp_last ? 4'd0 : beat + 4'd1;
      end
      if (fill_pop) begin
        fill_read_ptr <= ~fill_read_ptr;
      end
      fill_count <= fill_count + 2'(fill_push) - 2'(fill_pop);
    end
  end

  // bank and copy writes
  assign fill_head = fill_entries[fill_read_ptr];
  assign bank_wr_req = (fill_count != 2'd0) && !fill_head.copy;
  assign bank_wr_bank = fill_head.bank;
  assign bank_wr_addr = fill_head.addr;
  assign bank_wr_data = fill_head.data;
  assign copy_wr_req = (fill_count != 2'd0) && fill_head.copy;
  assign copy_wr_addr = fill_head.addr;
  assign copy_wr_data = fill_head.data;
  assign fill_pop = (bank_wr_req && bank_wr_grant) || (copy_wr_req && copy_wr_grant);
  assign tile_fill_done = fill_pop && fill_head.block_end && !fill_head.copy;

  // blocks ready to drain
  logic [4:0] coded_ready;
  logic [4:0] copied_ready;
  logic       coded_take;
  logic       copied_take;
  logic       copy_done;

  assign copy_done = fill_pop && fill_head.block_end && fill_head.copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_ready <= 5'd0;
      copied_ready <= 5'd0;
    end else begin
      coded_ready <= coded_ready + 5'(quant_done) - 5'(coded_take);
      copied_ready <= copied_ready + 5'(copy_done) - 5'(copied_take);
    end
  end

  // drain
  drain_state_t       drain_state;
  logic [2:0]         drain_block;
  logic [3:0]         drain_slot;
  logic [1:0]         drain_plane;
  logic [9:0]         drain_row;
  logic [9:0]         drain_column;
  logic signed [17:0] drain_index;
  logic [24:0]        drain_base;
  logic               drain_ready;
  logic               retire;
  logic [4:0]         drain_read;
  logic [3:0]         drain_sent;
  logic [1:0]         read_pipe;
  logic               drain_read_take;
  logic               write_push;

  assign drain_slot = drain_mb.first_seq[3:0] + 4'(drain_block);
  assign drain_plane = plane_of(drain_block[2], drain_block[0]);
  assign drain_row = drain_block[2] ? {5'd0, drain_mb.mb_y} : {4'd0, drain_mb.mb_y, drain_block[1]};
  assign drain_column = drain_block[2] ? {4'd0, drain_mb.mb_x} : {3'd0, drain_mb.mb_x, drain_block[0]};
  assign drain_ready = (drain_count != 3'd0) && (drain_mb.copy ? (copied_ready != 5'd0) : (coded_ready != 5'd0));
  assign coded_take = (drain_state == DRAIN_WAIT) && drain_ready && !drain_mb.copy;
  assign copied_take = (drain_state == DRAIN_WAIT) && drain_ready && drain_mb.copy;
  assign write_push = dram_wr_req_valid && dram_wr_req_ready;

  // write data through a two-entry queue, reads issued only with room
  logic [47:0] out_entries [2];
  logic        out_read_ptr;
  logic        out_write_ptr;
  logic [1:0]  out_count;
  logic        out_push;
  logic        out_pop;
  logic [47:0] out_head;

  assign drain_rd_req = (drain_state == DRAIN_DATA) && !drain_read[4] &&
                        ((3'(out_count) + 3'(read_pipe[0]) + 3'(read_pipe[1])) < 3'd2);
  assign drain_rd_addr = {drain_slot, drain_read[3:0]};
  assign drain_read_take = drain_rd_req && drain_rd_grant;
  assign out_push = read_pipe[1];
  assign out_head = out_entries[out_read_ptr];
  assign dram_wr_data_valid = out_count != 2'd0;
  assign out_pop = dram_wr_data_valid && dram_wr_data_ready;
  assign dram_wr_data_last = drain_sent == 4'd15;
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      dram_wr_data_data[16 * n +: 16] = {{4{out_head[12 * n + 11]}}, out_head[12 * n +: 12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        out_entries[i] <= '0;
      end
      out_read_ptr <= 1'b0;
      out_write_ptr <= 1'b0;
      out_count <= 2'd0;
      read_pipe <= 2'd0;
    end else begin
      read_pipe <= {read_pipe[0], drain_read_take};
      if (out_push) begin
        out_entries[out_write_ptr] <= drain_rd_data;
        out_write_ptr <= ~out_write_ptr;
      end
      if (out_pop) begin
        out_read_ptr <= ~out_read_ptr;
      end
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
    end
  end

  assign retire = ((drain_state == DRAIN_WAIT) && drain_ready && !drain_mb.writes_error) ||
                  ((drain_state == DRAIN_DATA) && out_pop && dram_wr_data_last);
  assign drain_pop = retire && (drain_block == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_WAIT;
      drain_block <= 3'd0;
      drain_index <= '0;
      drain_base <= '0;
      drain_read <= 5'd0;
      drain_sent <= 4'd0;
      dram_wr_req_valid <= 1'b0;
      dram_wr_req_addr <= '0;
      retire_count <= '0;
    end else begin
      if (retire) begin
        retire_count <= retire_count + SEQ_BITS'(1);
        drain_block <= (drain_block == 3'd5) ? 3'd0 : drain_block + 3'd1;
      end

      case (drain_state)
        DRAIN_WAIT: begin
          if (drain_ready && drain_mb.writes_error) begin
            drain_state <= DRAIN_INDEX;
          end
        end

        DRAIN_INDEX: begin
          drain_index <= block_index(drain_plane, drain_row, drain_column);
          drain_base <= frame_base(drain_mb.program_id, drain_mb.write_frame);
          drain_state <= DRAIN_ADDRESS;
        end

        // the acknowledge count saturates, so hold the request at its top
        DRAIN_ADDRESS: begin
          if (writes_outstanding != 5'd31) begin
            dram_wr_req_addr <= {drain_base + 25'(drain_index), 7'd0};
            dram_wr_req_valid <= 1'b1;
            drain_state <= DRAIN_REQUEST;
          end
        end

        DRAIN_REQUEST: begin
          if (dram_wr_req_ready) begin
            dram_wr_req_valid <= 1'b0;
            drain_read <= 5'd0;
            drain_sent <= 4'd0;
            drain_state <= DRAIN_DATA;
          end
        end

        DRAIN_DATA: begin
          if (drain_read_take) begin
            drain_read <= drain_read + 5'd1;
          end
          if (out_pop) begin
            drain_sent <= drain_sent + 4'd1;
            if (dram_wr_data_last) begin
              drain_state <= DRAIN_WAIT;
            end
          end
        end

        default: begin
          drain_state <= DRAIN_WAIT;
        end
      endcase
    end
  end

  // writes awaiting their acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_outstanding <= 5'd0;
    end else begin
      writes_outstanding <= writes_outstanding + 5'(write_push) - 5'(dram_wr_ack);
    end
  end

  // a macroblock whose next block has not arrived does not keep the unit busy
  logic walk_waiting;
  logic walk_quiet;
  logic drain_quiet;

  assign walk_waiting = (walk_state == WALK_BLOCK) && !received;
  assign walk_quiet = walk_waiting || ((walk_state == WALK_START) && (mb_count == 2'd0));
  assign drain_quiet = (drain_state == DRAIN_WAIT) && !drain_ready && (coded_ready == 5'd0) && (copied_ready == 5'd0);

  assign idle = walk_quiet && drain_quiet && (read_count == 4'd0) && (fill_count == 2'd0) &&
                (tile_count == 3'd0) && (out_count == 2'd0) && (writes_outstanding == 5'd0);

endmodule
