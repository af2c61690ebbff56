`timescale 1ns/1ps

module tile_unit_tb;
  import humpback_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = !clk;

  // units under test, connected as in the top level
  logic        tile_clk;
  logic        tile_clock_enable;
  logic        tile_block_valid = 1'b0;
  logic        tile_block_ready;
  tile_block_t tile_block = '0;
  logic        bank_rd_en;
  logic [1:0]  bank_rd_bank;
  logic [7:0]  bank_rd_addr;
  logic [47:0] bank_word;
  logic        coef_rd_en;
  logic [8:0]  coef_rd_addr;
  logic [63:0] coef_word;
  logic        inter_rd_en;
  logic [7:0]  inter_rd_addr;
  logic [63:0] inter_word;
  logic        inter_wr_en;
  logic [7:0]  inter_wr_addr;
  logic [63:0] inter_wr_data;
  logic        operand_load;
  logic        operand_vertical;
  logic        product_valid;
  logic        product_vertical;
  logic        accumulate_clear;
  logic        accumulate_valid;
  logic        hold_load;
  logic        hold_vertical;
  logic [1:0]  hold_select;
  logic        pred_ready;
  logic [7:0]  pred_written;
  logic        pred_release = 1'b0;
  logic        tile_idle;
  logic        pred_rd_req = 1'b0;
  logic        pred_rd_grant;
  logic [7:0]  pred_rd_addr = '0;
  logic        bank_wr_req = 1'b0;
  logic        bank_wr_grant;
  logic [1:0]  bank_wr_bank = '0;
  logic [7:0]  bank_wr_addr = '0;
  logic [47:0] bank_wr_data = '0;
  logic        matrix_req = 1'b0;
  logic        matrix_write = 1'b0;
  logic [9:0]  matrix_addr = '0;
  logic [31:0] matrix_wdata = '0;
  logic        matrix_rvalid;
  logic [31:0] matrix_rdata;

  tile_seq u_tile_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_block_valid   (tile_block_valid),
    .tile_block_ready   (tile_block_ready),
    .tile_block         (tile_block),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_bank       (bank_rd_bank),
    .bank_rd_addr       (bank_rd_addr),
    .coef_rd_en         (coef_rd_en),
    .coef_rd_addr       (coef_rd_addr),
    .inter_rd_en        (inter_rd_en),
    .inter_rd_addr      (inter_rd_addr),
    .inter_wr_en        (inter_wr_en),
    .inter_wr_addr      (inter_wr_addr),
    .operand_load       (operand_load),
    .operand_vertical   (operand_vertical),
    .product_valid      (product_valid),
    .product_vertical   (product_vertical),
    .accumulate_clear   (accumulate_clear),
    .accumulate_valid   (accumulate_valid),
    .hold_load          (hold_load),
    .hold_vertical      (hold_vertical),
    .hold_select        (hold_select),
    .tile_clock_enable  (tile_clock_enable),
    .pred_ready         (pred_ready),
    .pred_written       (pred_written),
    .pred_release       (pred_release),
    .idle               (tile_idle)
  );

  clock_gate u_tile_clock_gate (
    .clk          (clk),
    .enable       (tile_clock_enable),
    .test_enable  (1'b0),
    .gated_clk    (tile_clk)
  );

  tile #(
    .MULTIPLIERS (16)
  ) u_tile (
    .clk               (tile_clk),
    .rst_n             (rst_n),
    .bank_word         (bank_word),
    .inter_word        (inter_word),
    .coef_word         (coef_word),
    .operand_load      (operand_load),
    .operand_vertical  (operand_vertical),
    .product_valid     (product_valid),
    .product_vertical  (product_vertical),
    .accumulate_clear  (accumulate_clear),
    .accumulate_valid  (accumulate_valid),
    .hold_load         (hold_load),
    .hold_vertical     (hold_vertical),
    .hold_select       (hold_select),
    .hold_word         (inter_wr_data)
  );

  ref_banks u_ref_banks (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_en     (bank_rd_en),
    .rd_bank   (bank_rd_bank),
    .rd_addr   (bank_rd_addr),
    .word      (bank_word),
    .wr_req    (bank_wr_req),
    .wr_grant  (bank_wr_grant),
    .wr_bank   (bank_wr_bank),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data)
  );

  matrix_store u_matrix_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (coef_rd_en),
    .rd_addr      (coef_rd_addr),
    .word         (coef_word),
    .host_req     (matrix_req),
    .host_write   (matrix_write),
    .host_addr    (matrix_addr),
    .host_wdata   (matrix_wdata),
    .host_rvalid  (matrix_rvalid),
    .host_rdata   (matrix_rdata)
  );

  inter_store u_inter_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_en          (inter_wr_en),
    .wr_addr        (inter_wr_addr),
    .wr_data        (inter_wr_data),
    .tile_rd_en     (inter_rd_en),
    .tile_rd_addr   (inter_rd_addr),
    .pred_rd_req    (pred_rd_req),
    .pred_rd_grant  (pred_rd_grant),
    .pred_rd_addr   (pred_rd_addr),
    .word           (inter_word)
  );

  // stimulus and expected writes from tile_unit_gen.py
  logic [63:0] matrices [512];
  localparam int MAX_BLOCKS = 64;

  logic [15:0] blocks [MAX_BLOCKS];
  logic [47:0] banks [64 * MAX_BLOCKS];
  logic [71:0] writes [48 * MAX_BLOCKS];
  logic [31:0] sizes [2];
  int block_total;
  int steady_first;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // store writes against the expected sequence, and their timing
  int write_count = 0;
  int issue_count = 0;
  int write_starts [$];
  int group_start;

  always @(posedge clk) begin
    if (rst_n && (bank_rd_en || inter_rd_en)) begin
      if (issue_count % 16 == 15) begin
        write_starts.push_back(cycle + 7);
      end
      issue_count <= issue_count + 1;
    end

    if (rst_n && inter_wr_en) begin
      if (write_count >= 48 * block_total) begin
        fail("store write beyond the expected sequence");
      end else begin
        checks++;
        if ({inter_wr_addr, inter_wr_data} != writes[write_count]) begin
          fail($sformatf("write %0d (block %0d): got %02x %016x, expected %02x %016x", write_count,
            write_count / 48, inter_wr_addr, inter_wr_data, writes[write_count][71:64],
            writes[write_count][63:0]));
        end
      end
      if (write_count % 4 == 0) begin
        if (write_starts.size() == 0) begin
          fail("store write without a finished sub-tile");
        end else begin
          group_start = write_starts.pop_front();
          if (group_start != cycle) begin
            fail($sformatf("sub-tile writes start at cycle %0d, expected %0d", cycle, group_start));
          end
        end
      end
      write_count <= write_count + 1;
    end
  end

  // port rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (bank_wr_grant != (bank_wr_req && !(bank_rd_en && bank_rd_bank == bank_wr_bank))) begin
        fail("bank write grant breaks the port rule");
      end
      if (pred_rd_grant != (pred_rd_req && !inter_rd_en)) begin
        fail("store read grant breaks the port rule");
      end
      if (coef_rd_en != (bank_rd_en || inter_rd_en)) begin
        fail("matrix read without a data read");
      end
      if (tile_idle && tile_clock_enable) begin
        fail("tile clock enabled while idle");
      end
    end
  end

  int tile_edges = 0;

  always @(posedge tile_clk) tile_edges <= tile_edges + 1;

  // fills of the reference banks, at most four blocks ahead of the tile
  int accepted = 0;
  int filled = 0;
  logic [15:0] ready_blocks [$];

  always @(posedge clk) begin
    if (tile_block_valid && tile_block_ready) begin
      accepted <= accepted + 1;
    end
  end

  // drivers act #1 after a rising edge, and sample #1 later
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fill_banks(input int n, input bit steady);
    logic [3:0] slot;
    bit granted;

    slot = blocks[n][13:10];
    for (int word = 0; word < 64; word++) begin
      bank_wr_req = 1'b1;
      bank_wr_bank = 2'(word / 16);
      bank_wr_addr = {slot, 4'(word % 16)};
      bank_wr_data = banks[64 * n + word];
      do begin
        #1;
        granted = bank_wr_grant;
        tick();
      end while (!granted);
      bank_wr_req = 1'b0;
      if (!steady && $urandom_range(3) == 0) begin
        repeat ($urandom_range(4)) tick();
      end
    end
  endtask

  task automatic fetch_driver();
    for (int n = 0; n < block_total; n++) begin
      while (n - accepted >= 4) begin
        tick();
      end
      fill_banks(n, n >= steady_first);
      ready_blocks.push_back(blocks[n]);
      filled++;
    end
  endtask

  task automatic block_driver();
    bit taken;

    for (int n = 0; n < block_total; n++) begin
      while (ready_blocks.size() == 0) begin
        tick();
      end
      if (n < steady_first && $urandom_range(2) == 0) begin
        repeat ($urandom_range(400)) tick();
      end
      tile_block_valid = 1'b1;
      tile_block = ready_blocks.pop_front();
      do begin
        #1;
        taken = tile_block_ready;
        tick();
      end while (!taken);
      tile_block_valid = 1'b0;
    end
  endtask

  // the requantizer's side: flags, reads of P, releases
  int ready_cycles [$];
  int ready_total = 0;
  int steady_gaps = 0;
  int previous_ready = 0;

  int flag_cycle = -100;
  int flag_buffer = 0;

  always @(posedge clk) begin
    if (rst_n && pred_ready) begin
      ready_cycles.push_back(cycle);
      flag_cycle <= cycle;
      flag_buffer <= ready_total % 2;
      if (pred_written[4 * (ready_total % 2) +: 4] != 4'b0111) begin
        fail($sformatf("block %0d: written flags %b at pred_ready", ready_total,
          pred_written[4 * (ready_total % 2) +: 4]));
      end
      if (ready_total >= steady_first + 2) begin
        steady_gaps++;
        if (cycle - previous_ready != 192) begin
          fail($sformatf("blocks %0d cycles apart at full rate", cycle - previous_ready));
        end
      end
      previous_ready <= cycle;
      ready_total <= ready_total + 1;
    end

    // the last sub-tile's flag follows its fourth write
    if (rst_n && cycle == flag_cycle + 10 && pred_written[4 * flag_buffer + 3]) begin
      fail("last written flag set early");
    end
    if (rst_n && cycle == flag_cycle + 11 && pred_written[4 * flag_buffer +: 4] != 4'b1111) begin
      fail($sformatf("written flags %b eleven cycles after pred_ready", pred_written[4 * flag_buffer +: 4]));
    end
  end

  int reads_checked = 0;

  task automatic read_prediction(input int n);
    int q;
    int expected_cycle [$];
    logic [63:0] expected_word [$];
    int word;

    q = n % 2;
    word = 0;
    while (word < 16 || expected_cycle.size() != 0) begin
      if (expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
        checks++;
        reads_checked++;
        if (inter_word != expected_word[0]) begin
          fail($sformatf("block %0d: store read %016x, expected %016x", n, inter_word, expected_word[0]));
        end
        void'(expected_cycle.pop_front());
        void'(expected_word.pop_front());
      end
      pred_rd_req = word < 16 && (n >= steady_first || $urandom_range(1) == 0);
      pred_rd_addr = 8'(128 + 16 * q + word);
      #1;
      if (pred_rd_req && pred_rd_grant) begin
        expected_cycle.push_back(cycle + 2);
        expected_word.push_back(writes[48 * n + 32 + 8 * (word / 8) + 4 * (word % 2) + (word / 2) % 4][63:0]);
        word++;
      end
      tick();
    end
    pred_rd_req = 1'b0;
  endtask

  task automatic requant_driver();
    int ready_cycle;

    for (int n = 0; n < block_total; n++) begin
      while (ready_cycles.size() == 0) begin
        tick();
      end
      ready_cycle = ready_cycles.pop_front();
      while (cycle < ready_cycle + 11) begin
        tick();
      end
      read_prediction(n);
      if (n < steady_first) begin
        repeat ($urandom_range(500)) tick();
      end
      pred_release = 1'b1;
      tick();
      pred_release = 1'b0;
    end
  endtask

  // shift matrices through the host port, then a read-back
  task automatic load_matrices();
    int word;
    int half;
    logic [31:0] expected;

    for (int index = 0; index < 1024; index++) begin
      matrix_req = 1'b1;
      matrix_write = 1'b1;
      matrix_addr = 10'(index);
      matrix_wdata = index % 2 == 0 ? matrices[index / 2][31:0] : matrices[index / 2][63:32];
      tick();
      matrix_req = 1'b0;
      repeat ($urandom_range(2)) tick();
    end

    for (int read = 0; read < 64; read++) begin
      word = $urandom_range(511);
      half = $urandom_range(1);
      expected = half == 0 ? matrices[word][31:0] : matrices[word][63:32];
      matrix_req = 1'b1;
      matrix_write = 1'b0;
      matrix_addr = {9'(word), 1'(half)};
      tick();
      matrix_req = 1'b0;
      if (matrix_rvalid) begin
        fail("matrix read data one cycle after the request");
      end
      tick();
      checks++;
      if (!matrix_rvalid || matrix_rdata != expected) begin
        fail($sformatf("matrix read %0d.%0d: valid %b data %08x, expected %08x", word, half,
          matrix_rvalid, matrix_rdata, expected));
      end
    end
  endtask

  string folder;
  int idle_edges;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "tile_unit_tb: +data=FOLDER is missing");
    end
    $readmemh({folder, "/sizes.hex"}, sizes);
    block_total = sizes[0];
    steady_first = block_total - sizes[1];
    if (block_total <= 0 || block_total > MAX_BLOCKS) begin
      $fatal(1, "tile_unit_tb: %0d blocks in %s", block_total, folder);
    end
    $readmemh({folder, "/matrices.hex"}, matrices);
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/banks.hex"}, banks);
    $readmemh({folder, "/writes.hex"}, writes);
    if ($isunknown(matrices[511]) || $isunknown(banks[64 * block_total - 1])
        || $isunknown(writes[48 * block_total - 1])) begin
      $fatal(1, "tile_unit_tb: incomplete data in %s", folder);
    end

    repeat (20) tick();
    rst_n = 1'b1;
    repeat (5) tick();
    if (!tile_idle) begin
      fail("tile not idle after reset");
    end

    load_matrices();

    fork
      fetch_driver();
      block_driver();
      requant_driver();
    join

    repeat (20) tick();
    if (!tile_idle) begin
      fail("tile not idle at the end");
    end
    idle_edges = tile_edges;
    repeat (100) tick();
    if (tile_edges != idle_edges) begin
      fail("tile clock runs while idle");
    end

    if (write_count != 48 * block_total || reads_checked != 16 * block_total || steady_gaps == 0) begin
      fail($sformatf("incomplete run: %0d writes, %0d reads, %0d full-rate gaps", write_count,
        reads_checked, steady_gaps));
    end
    $display("tile_unit_tb: %0d blocks, %0d store writes, %0d reads, %0d full-rate gaps of 192, %0d tile clock edges in %0d cycles",
      block_total, write_count, reads_checked, steady_gaps, tile_edges, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL tile_unit_tb (%0d errors)", errors);
    end
    $display("PASS tile_unit_tb (%0d checks)", checks);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tile_unit_tb: timeout at cycle %0d", cycle);
  end

endmodule
