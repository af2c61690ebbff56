`timescale 1ns/1ps

module humpback_xcheck_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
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
  int          errors = 0;

  always #4.237 clk = ~clk;
  always #6.6665 hclk = ~hclk;

  humpback_tr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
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

  // control outputs, from the third cycle of reset on
  task automatic check(string when);
    logic [9:0] controls;
    controls = {vld_ready, vlc_valid, dram_rd_req_valid, dram_rd_rsp_ready, dram_wr_req_valid,
                dram_wr_data_valid, dram_wr_data_last, ahb_readyout, ahb_resp, 1'b0};
    if ($isunknown(controls)) begin
      $display("XCHECK FAIL %s: control outputs %b at %0t", when, controls, $time);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge hclk);
    repeat (20) begin
      @(negedge clk);
      check("in reset");
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check("after reset");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
