`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int LOCKUP_CHAIN = 7;

  // shift mode runs clk and hclk from one source at 40 ns
  logic        shift_clock = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        vld_ready;
  logic        vlc_valid;
  logic [63:0] vlc_data;
  logic        dram_rd_req_valid;
  logic [31:0] dram_rd_req_addr;
  logic [4:0]  dram_rd_req_beats;
  logic        dram_rd_rsp_ready;
  logic        dram_wr_req_valid;
  logic [31:0] dram_wr_req_addr;
  logic [4:0]  dram_wr_req_beats;
  logic        dram_wr_data_valid;
  logic [63:0] dram_wr_data_data;
  logic        dram_wr_data_last;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  always #20 shift_clock = ~shift_clock;

  humpback_tr dut (
    .clk                (shift_clock),
    .rst_n              (1'b1),
    .hclk               (shift_clock),
    .hresetn            (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .vld_valid          (1'b0),
    .vld_ready          (vld_ready),
    .vld_data           (64'h0),
    .vlc_valid          (vlc_valid),
    .vlc_ready          (1'b1),
    .vlc_data           (vlc_data),
    .dram_rd_req_valid  (dram_rd_req_valid),
    .dram_rd_req_ready  (1'b1),
    .dram_rd_req_addr   (dram_rd_req_addr),
    .dram_rd_req_beats  (dram_rd_req_beats),
    .dram_rd_rsp_valid  (1'b0),
    .dram_rd_rsp_ready  (dram_rd_rsp_ready),
    .dram_rd_rsp_data   (64'h0),
    .dram_rd_rsp_last   (1'b0),
    .dram_wr_req_valid  (dram_wr_req_valid),
    .dram_wr_req_ready  (1'b1),
    .dram_wr_req_addr   (dram_wr_req_addr),
    .dram_wr_req_beats  (dram_wr_req_beats),
    .dram_wr_data_valid (dram_wr_data_valid),
    .dram_wr_data_ready (1'b1),
    .dram_wr_data_data  (dram_wr_data_data),
    .dram_wr_data_last  (dram_wr_data_last),
    .dram_wr_ack        (1'b0),
    .ahb_sel            (1'b0),
    .ahb_addr           (13'h0),
    .ahb_trans          (2'b00),
    .ahb_write          (1'b0),
    .ahb_size           (3'b010),
    .ahb_wdata          (32'h0),
    .ahb_ready          (1'b1),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp)
  );

  int length [CHAINS];
  logic pattern [CHAINS][PATTERN];
  logic observed [CHAINS][MAX_LENGTH + PATTERN];
  int errors = 0;
  int lockup_errors = 0;
  int cycles;

  // a run of eight ones, eight zeros, the chain number in three bits, then an LFSR sequence
  // seeded per chain, so that a shifted or swapped chain cannot match
  function automatic void make_pattern(int chain);
    automatic logic [15:0] lfsr = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (bit_index < 8) pattern[chain][bit_index] = 1'b1;
      else if (bit_index < 16) pattern[chain][bit_index] = 1'b0;
      else if (bit_index < 19) pattern[chain][bit_index] = chain[bit_index - 16];
      else begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end
  endfunction

  // the offset at which the whole pattern came out, or -1
  function automatic int found_length(int chain);
    for (int offset = 0; offset + PATTERN <= cycles; offset++) begin
      automatic bit matched = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN && matched; bit_index++)
        matched = observed[chain][offset + bit_index] === pattern[chain][bit_index];
      if (matched) return offset;
    end
    return -1;
  endfunction

  // lockup latch: open while hclk is low, closed while it is high
  logic lockup_before_rise;
  initial begin
    wait (cycles > 0);
    forever begin
      @(negedge shift_clock);
      #10;
      if (dut.scan_lockup_latch.Q !== dut.scan_lockup_latch.D) begin
        if (lockup_errors < 5)
          $display("SCAN FAIL lockup latch does not follow D while hclk is low at %0t", $time);
        lockup_errors++;
      end
      lockup_before_rise = dut.scan_lockup_latch.Q;
      @(posedge shift_clock);
      #10;
      if (dut.scan_lockup_latch.Q !== lockup_before_rise) begin
        if (lockup_errors < 5)
          $display("SCAN FAIL lockup latch changed while hclk is high at %0t", $time);
        lockup_errors++;
      end
    end
  end

  initial begin
    automatic int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL no usable +length%0d (chain length from the chain report)", chain);
        $finish;
      end
      make_pattern(chain);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN;

    // drive on the falling edge, sample before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      #15;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        if (observed[chain][length[chain] + bit_index] !== pattern[chain][bit_index]) mismatches++;
      if (mismatches == 0) begin
        $display("chain %0d: %0d flip-flops, pattern of %0d bits came out intact", chain, length[chain], PATTERN);
      end else begin
        automatic int offset = found_length(chain);
        if (offset < 0)
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, and the pattern is seen at no other length",
                   chain, mismatches, PATTERN, length[chain]);
        else
          $display("SCAN FAIL chain %0d: the pattern came out after %0d shifts, not %0d",
                   chain, offset, length[chain]);
        errors++;
      end
    end

    if (lockup_errors > 0) begin
      $display("SCAN FAIL lockup latch on chain %0d: %0d wrong half cycles", LOCKUP_CHAIN, lockup_errors);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
