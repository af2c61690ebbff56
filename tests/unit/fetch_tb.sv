`timescale 1ns / 1ps

module fetch_tb;
  import humpback_pkg::*;

  logic                clk;
  logic                rst_n;
  logic [199:0]        error_base;
  logic                fetch_mb_valid;
  logic                fetch_mb_ready;
  fetch_mb_t           fetch_mb;
  logic [SEQ_BITS-1:0] received_count;
  logic [SEQ_BITS-1:0] retire_count;
  logic                quant_done;
  logic                dram_rd_req_valid;
  logic                dram_rd_req_ready;
  logic [31:0]         dram_rd_req_addr;
  logic [4:0]          dram_rd_req_beats;
  logic                dram_rd_rsp_valid;
  logic                dram_rd_rsp_ready;
  logic [63:0]         dram_rd_rsp_data;
  logic                dram_rd_rsp_last;
  logic                dram_wr_req_valid;
  logic                dram_wr_req_ready;
  logic [31:0]         dram_wr_req_addr;
  logic [4:0]          dram_wr_req_beats;
  logic                dram_wr_data_valid;
  logic                dram_wr_data_ready;
  logic [63:0]         dram_wr_data_data;
  logic                dram_wr_data_last;
  logic                dram_wr_ack;
  logic                bank_wr_req;
  logic                bank_wr_grant;
  logic [1:0]          bank_wr_bank;
  logic [7:0]          bank_wr_addr;
  logic [47:0]         bank_wr_data;
  logic                tile_block_valid;
  logic                tile_block_ready;
  tile_block_t         tile_block;
  logic                drain_rd_req;
  logic                drain_rd_grant;
  logic [7:0]          drain_rd_addr;
  logic [47:0]         drain_rd_data;
  logic                copy_wr_req;
  logic                copy_wr_grant;
  logic [7:0]          copy_wr_addr;
  logic [47:0]         copy_wr_data;
  logic                idle;

  fetch u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #4.237 clk = ~clk;
  end

  // stimulus and expectations
  typedef struct {
    bit copy;
    bit intra;
    bit writes_error;
    int macroblock;
    int read_first;
    logic [47:0] error [16];
    logic [31:0] write_addr;
  } block_t;

  typedef struct {
    logic [31:0] addr;
    bit copy;
    int block;
    bit picture_first;
  } read_t;

  typedef struct {
    tile_block_t fields;
    int block;
    logic [31:0] addr [4];
    logic [1:0] bank [4];
  } tile_t;

  fetch_mb_t macroblocks [$];
  block_t    blocks [$];
  read_t     reads_expected [$];
  tile_t     tiles_expected [$];
  int        writes_expected [$];
  int        macroblock_total;
  int        block_total;
  int        bad_data;
  int        errors;
  int        cycle;

  function automatic logic [15:0] dram_lane(logic [31:0] addr, int beat, int lane);
    logic [31:0] h;
    h = addr ^ (beat * 32'h9e3779b1) ^ (lane * 32'h85ebca6b);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    if (h[31:30] == 2'b00) begin
      return h[15:0];
    end
    return 16'($signed(h[10:0]) % 700);
  endfunction

  function automatic logic [63:0] dram_beat(logic [31:0] addr, int beat);
    logic [63:0] word;
    for (int n = 0; n < 4; n++) begin
      word[16 * n +: 16] = dram_lane(addr, beat, n);
    end
    if (bad_data != 0 && addr[7] && beat == 5) begin
      word[3] = ~word[3];
    end
    return word;
  endfunction

  function automatic logic [47:0] saturated(logic [31:0] addr, int beat);
    logic [47:0] word;
    int value;
    for (int n = 0; n < 4; n++) begin
      value = 32'($signed(dram_lane(addr, beat, n)));
      if (value > 511) begin
        value = 511;
      end
      if (value < -512) begin
        value = -512;
      end
      word[12 * n +: 12] = 12'(value);
    end
    return word;
  endfunction

  function automatic logic [31:0] frame_address(int program_id, int frame, int plane, int row, int column);
    int index;
    logic [31:0] base;
    base = {error_base[25 * (4 * program_id + frame) +: 25], 7'd0};
    if (plane == 0) begin
      index = 90 * row + column;
    end else if (plane == 1) begin
      index = 5400 + 45 * row + column;
    end else begin
      index = 6750 + 45 * row + column;
    end
    return base + 32'(index * 128);
  endfunction

  function automatic int random_vector();
    case ($urandom_range(0, 3))
      0: return $urandom_range(0, 4095) - 2048;
      1: return $urandom_range(0, 64) - 32;
      default: return $urandom_range(0, 400) - 200;
    endcase
  endfunction

  task automatic build_stream();
    int seq;
    int picture_first_pending;
    fetch_mb_t m;
    bit picture_writes;
    int program_id;
    int read_frame;
    int write_frame;
    seq = 0;
    picture_writes = 1;
    program_id = 0;
    read_frame = 0;
    write_frame = 1;
    picture_first_pending = 0;
    for (int k = 0; k < macroblock_total; k++) begin
      m = '0;
      if (k % 23 == 0) begin
        m.picture_start = 1'b1;
        picture_writes = $urandom_range(0, 4) != 0;
        program_id = $urandom_range(0, 1);
        read_frame = $urandom_range(0, 3);
        write_frame = $urandom_range(0, 3);
        picture_first_pending = 1;
      end
      m.first_seq = SEQ_BITS'(seq);
      m.program_id = 1'(program_id);
      m.writes_error = picture_writes;
      m.read_frame = 2'(read_frame);
      m.write_frame = 2'(write_frame);
      m.mb_x = 6'($urandom_range(0, 44));
      m.mb_y = 5'($urandom_range(0, 29));
      case ($urandom_range(0, 9))
        0, 1: m.copy = picture_writes;
        2, 3: m.intra = 1'b1;
        default: begin
        end
      endcase
      if (!m.copy && !m.intra) begin
        m.mv_x = 12'(random_vector());
        m.mv_y = 12'(random_vector());
      end else if (m.intra) begin
        m.mv_x = 12'($urandom);
        m.mv_y = 12'($urandom);
      end
      macroblocks.push_back(m);

      for (int b = 0; b < 6; b++) begin
        block_t blk;
        int plane;
        int px;
        int py;
        int vx;
        int vy;
        int x;
        int y;
        int bx;
        int by;
        tile_t t;
        plane = (b < 4) ? 0 : b - 3;
        blk.copy = m.copy;
        blk.intra = m.intra;
        blk.writes_error = m.writes_error;
        blk.macroblock = k;
        blk.read_first = reads_expected.size();
        if (plane == 0) begin
          px = 16 * m.mb_x + 8 * (b % 2);
          py = 16 * m.mb_y + 8 * (b / 2);
          vx = 32'($signed(m.mv_x));
          vy = 32'($signed(m.mv_y));
        end else begin
          px = 8 * m.mb_x;
          py = 8 * m.mb_y;
          vx = 32'($signed(m.mv_x)) / 2;
          vy = 32'($signed(m.mv_y)) / 2;
        end
        blk.write_addr = frame_address(program_id, write_frame, plane, py / 8, px / 8);
        if (m.copy) begin
          read_t r;
          r.addr = frame_address(program_id, read_frame, plane, py / 8, px / 8);
          r.copy = 1;
          r.block = blocks.size();
          r.picture_first = picture_first_pending != 0;
          picture_first_pending = 0;
          reads_expected.push_back(r);
          for (int j = 0; j < 16; j++) begin
            blk.error[j] = saturated(r.addr, j);
          end
        end else if (!m.intra) begin
          x = 2 * px + vx;
          y = 2 * py + vy;
          bx = x >>> 4;
          by = y >>> 4;
          t.fields.slot = 4'(blocks.size());
          t.fields.dx = 4'(x & 15);
          t.fields.dy = 4'(y & 15);
          t.fields.parity_x = 1'(bx & 1);
          t.fields.parity_y = 1'(by & 1);
          t.block = blocks.size();
          for (int r = 0; r < 4; r++) begin
            read_t rd;
            int i;
            int j;
            i = r / 2;
            j = r % 2;
            rd.addr = frame_address(program_id, read_frame, plane, by + i, bx + j);
            rd.copy = 0;
            rd.block = blocks.size();
            rd.picture_first = picture_first_pending != 0;
            picture_first_pending = 0;
            reads_expected.push_back(rd);
            t.addr[r] = rd.addr;
            t.bank[r] = 2'(2 * ((by + i) & 1) + ((bx + j) & 1));
          end
          tiles_expected.push_back(t);
        end
        if (blk.writes_error) begin
          writes_expected.push_back(blocks.size());
        end
        blocks.push_back(blk);
      end
      seq = (seq + 6) % 32;
    end
    block_total = blocks.size();
  endtask

  // macroblock source
  int mb_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_mb_valid <= 1'b0;
      fetch_mb <= '0;
      mb_sent <= 0;
    end else begin
      int next;
      next = mb_sent;
      if (fetch_mb_valid && fetch_mb_ready) begin
        next = mb_sent + 1;
        fetch_mb_valid <= 1'b0;
      end
      if ((!fetch_mb_valid || fetch_mb_ready) && next < macroblock_total && $urandom_range(0, 2) == 0) begin
        fetch_mb_valid <= 1'b1;
        fetch_mb <= macroblocks[next];
      end
      mb_sent <= next;
    end
  end

  // blocks whose levels are all in the hold buffer, and retirement
  int allocated;
  int retired;
  int copy_beats [];
  int write_beats_done [];
  bit quant_given [];
  bit tile_taken [];

  assign received_count = SEQ_BITS'(allocated);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 0;
    end else if (allocated < block_total && $urandom_range(0, 3) != 0) begin
      if (blocks[allocated].copy) begin
        if (allocated - retired <= 10) begin
          allocated <= allocated + 6;
        end
      end else if (allocated - retired < 16) begin
        allocated <= allocated + 1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= 0;
    end else if (retire_count != SEQ_BITS'(retired)) begin
      if (retire_count != SEQ_BITS'(retired + 1)) begin
        $error("retire count jumped from %0d to %0d", retired, retire_count);
        errors++;
      end
      if (retired >= allocated) begin
        $error("block %0d retired before allocation", retired);
        errors++;
      end
      if (blocks[retired].copy && copy_beats[retired] != 16) begin
        $error("copied block %0d retired after %0d copy writes", retired, copy_beats[retired]);
        errors++;
      end
      if (!blocks[retired].copy && !quant_given[retired]) begin
        $error("coded block %0d retired before the requantizer finished it", retired);
        errors++;
      end
      if (blocks[retired].writes_error && write_beats_done[retired] != 16) begin
        $error("block %0d retired after %0d write beats", retired, write_beats_done[retired]);
        errors++;
      end
      retired <= retired + 1;
    end
  end

  // requantizer: finishes coded blocks in order and fills the write-back buffer
  logic [47:0] write_back [256];
  int          quant_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_done <= 1'b0;
      quant_next <= 0;
    end else begin
      int k;
      quant_done <= 1'b0;
      k = quant_next;
      while (k < block_total && blocks[k].copy) begin
        k++;
      end
      if (k < block_total && k < allocated && (blocks[k].intra || tile_taken[k]) &&
          $urandom_range(0, 7) == 0) begin
        if (blocks[k].writes_error) begin
          for (int j = 0; j < 16; j++) begin
            logic [47:0] word;
            word = 48'({$urandom, $urandom});
            blocks[k].error[j] = word;
            write_back[16 * (k % 16) + j] = word;
          end
        end
        quant_given[k] = 1;
        quant_done <= 1'b1;
        k++;
      end
      quant_next <= k;
    end
  end

  // reference banks
  logic [47:0] banks [4][256];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_grant <= 1'b0;
    end else begin
      bank_wr_grant <= $urandom_range(0, 2) != 0;
      if (bank_wr_req && bank_wr_grant) begin
        banks[bank_wr_bank][bank_wr_addr] <= bank_wr_data;
      end
    end
  end

  // tile
  int tile_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_block_ready <= 1'b0;
      tile_next <= 0;
    end else begin
      tile_block_ready <= $urandom_range(0, 3) == 0;
      if (tile_block_valid && tile_block_ready) begin
        tile_t t;
        t = tiles_expected[tile_next];
        if (tile_block != t.fields) begin
          $error("tile block %0d: got %h, expected %h", t.block, tile_block, t.fields);
          errors++;
        end
        for (int r = 0; r < 4; r++) begin
          for (int j = 0; j < 16; j++) begin
            if (banks[t.bank[r]][16 * t.fields.slot + j] !== saturated(t.addr[r], j)) begin
              $error("block %0d read %0d beat %0d: bank %0d holds %h, expected %h", t.block, r, j,
                     t.bank[r], banks[t.bank[r]][16 * t.fields.slot + j], saturated(t.addr[r], j));
              errors++;
            end
          end
        end
        tile_taken[t.block] = 1;
        tile_next <= tile_next + 1;
      end
    end
  end

  // write-back buffer ports
  logic       drain_pending;
  logic [7:0] drain_pending_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rd_grant <= 1'b0;
      copy_wr_grant <= 1'b0;
      drain_pending <= 1'b0;
      drain_pending_addr <= '0;
      drain_rd_data <= '0;
    end else begin
      drain_rd_grant <= $urandom_range(0, 2) != 0;
      copy_wr_grant <= $urandom_range(0, 2) != 0;
      drain_pending <= drain_rd_req && drain_rd_grant;
      drain_pending_addr <= drain_rd_addr;
      drain_rd_data <= drain_pending ? write_back[drain_pending_addr] : 48'({$urandom, $urandom});
      if (copy_wr_req && copy_wr_grant) begin
        int k;
        k = retired + ((32'(copy_wr_addr[7:4]) - retired) & 15);
        write_back[copy_wr_addr] = copy_wr_data;
        if (copy_wr_addr[3:0] != 4'(copy_beats[k])) begin
          $error("copy write to %h out of order", copy_wr_addr);
          errors++;
        end
        if (copy_wr_data !== blocks[k].error[copy_wr_addr[3:0]]) begin
          $error("block %0d copy beat %0d: %h, expected %h", k, copy_wr_addr[3:0], copy_wr_data,
                 blocks[k].error[copy_wr_addr[3:0]]);
          errors++;
        end
        copy_beats[k] = copy_beats[k] + 1;
      end
    end
  end

  // dram reads
  int read_next;
  int read_pending [$];
  int response_beat;
  int writes_requested;
  int writes_acked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_rd_req_ready <= 1'b0;
      dram_rd_rsp_valid <= 1'b0;
      dram_rd_rsp_data <= '0;
      dram_rd_rsp_last <= 1'b0;
      read_next <= 0;
      response_beat <= 0;
    end else begin
      dram_rd_req_ready <= $urandom_range(0, 1) == 0;
      if (dram_rd_req_valid && dram_rd_req_ready) begin
        read_t r;
        r = reads_expected[read_next];
        if (dram_rd_req_addr != r.addr || dram_rd_req_beats != 5'd16) begin
          $error("read %0d (block %0d): address %h, expected %h", read_next, r.block, dram_rd_req_addr, r.addr);
          errors++;
        end
        if (r.picture_first && (retired != r.block || writes_acked != writes_requested)) begin
          $error("picture fence: block %0d read with %0d retired, %0d writes unacknowledged", r.block,
                 retired, writes_requested - writes_acked);
          errors++;
        end
        if (read_pending.size() >= 8) begin
          $error("more than eight reads outstanding");
          errors++;
        end
        read_pending.push_back(read_next);
        read_next <= read_next + 1;
      end

      begin
        int beat;
        bit busy;
        beat = response_beat;
        busy = dram_rd_rsp_valid;
        if (dram_rd_rsp_valid && dram_rd_rsp_ready) begin
          busy = 0;
          if (dram_rd_rsp_last) begin
            void'(read_pending.pop_front());
            beat = 0;
          end else begin
            beat++;
          end
        end
        if (!busy) begin
          dram_rd_rsp_valid <= 1'b0;
          if (read_pending.size() > 0 && $urandom_range(0, 3) != 0) begin
            dram_rd_rsp_valid <= 1'b1;
            dram_rd_rsp_data <= dram_beat(reads_expected[read_pending[0]].addr, beat);
            dram_rd_rsp_last <= beat == 15;
          end
        end
        response_beat <= beat;
      end
    end
  end

  // dram writes
  int write_next;
  int data_block;
  int data_beat;
  int ack_due [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_wr_req_ready <= 1'b0;
      dram_wr_data_ready <= 1'b0;
      dram_wr_ack <= 1'b0;
      write_next <= 0;
      data_block <= 0;
      data_beat <= 0;
      writes_requested <= 0;
      writes_acked <= 0;
    end else begin
      dram_wr_req_ready <= $urandom_range(0, 2) == 0;
      dram_wr_data_ready <= $urandom_range(0, 3) != 0;
      dram_wr_ack <= 1'b0;

      if (dram_wr_req_valid && dram_wr_req_ready) begin
        int k;
        k = writes_expected[write_next];
        if (dram_wr_req_addr != blocks[k].write_addr || dram_wr_req_beats != 5'd16) begin
          $error("write %0d (block %0d): address %h, expected %h", write_next, k, dram_wr_req_addr,
                 blocks[k].write_addr);
          errors++;
        end
        write_next <= write_next + 1;
        writes_requested <= writes_requested + 1;
      end

      if (dram_wr_data_valid && dram_wr_data_ready) begin
        int k;
        logic [63:0] expected;
        k = writes_expected[data_block];
        if (data_block >= write_next) begin
          $error("write data of block %0d before its request", k);
          errors++;
        end
        for (int n = 0; n < 4; n++) begin
          expected[16 * n +: 16] = 16'($signed(blocks[k].error[data_beat][12 * n +: 12]));
        end
        if (dram_wr_data_data !== expected || dram_wr_data_last !== (data_beat == 15)) begin
          $error("block %0d write beat %0d: %h last %b, expected %h", k, data_beat, dram_wr_data_data,
                 dram_wr_data_last, expected);
          errors++;
        end
        write_beats_done[k] = data_beat + 1;
        if (data_beat == 15) begin
          ack_due.push_back(cycle + $urandom_range(1, 40));
          data_block <= data_block + 1;
          data_beat <= 0;
        end else begin
          data_beat <= data_beat + 1;
        end
      end

      if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
        void'(ack_due.pop_front());
        dram_wr_ack <= 1'b1;
        writes_acked <= writes_acked + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    bit seen_busy;
    if (!$value$plusargs("macroblocks=%d", macroblock_total)) begin
      macroblock_total = 300;
    end
    if (!$value$plusargs("bad_data=%d", bad_data)) begin
      bad_data = 0;
    end
    errors = 0;
    cycle = 0;
    for (int e = 0; e < 8; e++) begin
      error_base[25 * e +: 25] = 25'($urandom);
    end
    error_base[25 * 3 +: 25] = 25'h1ffffff;
    build_stream();
    copy_beats = new[block_total];
    write_beats_done = new[block_total];
    quant_given = new[block_total];
    tile_taken = new[block_total];
    $display("fetch_tb: %0d macroblocks, %0d blocks, %0d reads, %0d writes", macroblock_total, block_total,
             reads_expected.size(), writes_expected.size());

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    if (!idle) begin
      $error("not idle after reset");
      errors++;
    end

    seen_busy = 0;
    fork
      begin
        while (retired < block_total || writes_acked < writes_expected.size() || !idle) begin
          @(posedge clk);
          if (!idle) begin
            seen_busy = 1;
          end
        end
      end
      begin
        repeat (400 * block_total + 2000) @(posedge clk);
        $error("timeout: %0d of %0d blocks retired, %0d reads, %0d writes acknowledged", retired, block_total,
               read_next, writes_acked);
        errors++;
      end
    join_any
    disable fork;

    if (read_next != reads_expected.size() || tile_next != tiles_expected.size() ||
        write_next != writes_expected.size() || !seen_busy) begin
      $error("incomplete: reads %0d/%0d, tile blocks %0d/%0d, writes %0d/%0d", read_next,
             reads_expected.size(), tile_next, tiles_expected.size(), write_next, writes_expected.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "fetch_tb: FAIL, %0d errors", errors);
    end
    $display("fetch_tb: PASS, %0d blocks in %0d cycles", block_total, cycle);
    $finish;
  end

endmodule
