module humpback_tr
  import humpback_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        vld_valid,
  output logic        vld_ready,
  input  logic [63:0] vld_data,

  output logic        vlc_valid,
  input  logic        vlc_ready,
  output logic [63:0] vlc_data,

  output logic        dram_rd_req_valid,
  input  logic        dram_rd_req_ready,
  output logic [31:0] dram_rd_req_addr,
  output logic [4:0]  dram_rd_req_beats,
  input  logic        dram_rd_rsp_valid,
  output logic        dram_rd_rsp_ready,
  input  logic [63:0] dram_rd_rsp_data,
  input  logic        dram_rd_rsp_last,

  output logic        dram_wr_req_valid,
  input  logic        dram_wr_req_ready,
  output logic [31:0] dram_wr_req_addr,
  output logic [4:0]  dram_wr_req_beats,
  output logic        dram_wr_data_valid,
  input  logic        dram_wr_data_ready,
  output logic [63:0] dram_wr_data_data,
  output logic        dram_wr_data_last,
  input  logic        dram_wr_ack,

  input  logic        ahb_sel,
  input  logic [12:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp
);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register crossing
  logic        cross_req_toggle;
  logic [12:2] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack_toggle;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        hclk_alive;
  logic        clk_alive;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .req_toggle    (cross_req_toggle),
    .req_addr      (cross_addr),
    .req_write     (cross_write),
    .req_wdata     (cross_wdata),
    .ack_toggle    (cross_ack_toggle),
    .ack_rdata     (cross_rdata),
    .ack_error     (cross_error),
    .hclk_alive    (hclk_alive),
    .clk_alive     (clk_alive)
  );

  // control and status
  logic         run;
  logic         engine_idle;
  logic [3:0]   intra_offset;
  logic [3:0]   inter_offset;
  logic [199:0] error_base;
  logic         matrix_req;
  logic         matrix_write;
  logic [9:0]   matrix_addr;
  logic [31:0]  matrix_wdata;
  logic         matrix_rvalid;
  logic [31:0]  matrix_rdata;
  logic         vld_idle;
  logic         fetch_idle;
  logic         tile_idle;
  logic         quant_idle;
  logic         vlc_idle;
  logic [15:0]  block_count;

  assign engine_idle = vld_idle & fetch_idle & tile_idle & quant_idle & vlc_idle;

  regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_toggle     (cross_req_toggle),
    .req_addr       (cross_addr),
    .req_write      (cross_write),
    .req_wdata      (cross_wdata),
    .ack_toggle     (cross_ack_toggle),
    .ack_rdata      (cross_rdata),
    .ack_error      (cross_error),
    .hclk_alive     (hclk_alive),
    .clk_alive      (clk_alive),
    .run            (run),
    .engine_idle    (engine_idle),
    .block_count    (block_count),
    .intra_offset   (intra_offset),
    .inter_offset   (inter_offset),
    .error_base     (error_base),
    .matrix_req     (matrix_req),
    .matrix_write   (matrix_write),
    .matrix_addr    (matrix_addr),
    .matrix_wdata   (matrix_wdata),
    .matrix_rvalid  (matrix_rvalid),
    .matrix_rdata   (matrix_rdata)
  );

  // input stream
  logic               hold_wr_valid;
  logic               hold_wr_ready;
  logic [7:0]         hold_wr_addr;
  logic [47:0]        hold_wr_data;
  logic [SEQ_BITS-1:0] alloc_count;
  logic [SEQ_BITS-1:0] received_count;
  logic [SEQ_BITS-1:0] retire_count;
  logic [SEQ_BITS-1:0] quant_done_count;
  logic               fetch_mb_valid;
  logic               fetch_mb_ready;
  fetch_mb_t          fetch_mb;
  logic               quant_mb_valid;
  logic               quant_mb_ready;
  quant_mb_t          quant_mb;
  logic               out_item_valid;
  logic               out_item_ready;
  logic [63:0]        out_item;
  logic               table_wr_valid;
  logic               table_wr_program;
  logic               table_wr_nonintra;
  logic [3:0]         table_wr_index;
  logic [31:0]        table_wr_data;

  vld_in u_vld_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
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

  // quantiser weighting tables
  logic       table_rd_program;
  logic       table_rd_nonintra;
  logic [5:0] table_rd_raster;
  logic [7:0] table_rd_weight;

  quant_tables u_quant_tables (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // coefficient hold buffer
  logic        hold_men;
  logic        hold_wen;
  logic        hold_ren;
  logic [7:0]  hold_addr;
  logic [47:0] hold_din;
  logic [47:0] hold_dout;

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

  // dequantizer
  logic         coef_valid;
  logic         coef_ready;
  coefficient_t coef;
  logic         dequant_idle;

  dequant u_dequant (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  // requantizer and its predicted-error reads
  logic        pred_rd_req;
  logic        pred_rd_grant;
  logic [7:0]  pred_rd_addr;
  logic [63:0] pred_rd_data;
  logic        pred_ready;
  logic [7:0]  pred_written;
  logic        pred_release;
  logic        level_valid;
  logic        level_ready;
  logic [11:0] level;
  logic        error_wr_valid;
  logic [7:0]  error_wr_addr;
  logic [1:0]  error_wr_lane;
  logic [11:0] error_wr_data;
  logic        quant_done;
  logic        requant_idle;

  requant u_requant (
    .clk              (clk),
    .rst_n            (core_rst_n),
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
    .done             (quant_done),
    .done_count       (quant_done_count),
    .block_count      (block_count),
    .idle             (requant_idle)
  );

  assign quant_idle = dequant_idle & requant_idle;

  // error write-back buffer
  logic        drain_rd_req;
  logic        drain_rd_grant;
  logic [7:0]  drain_rd_addr;
  logic [47:0] drain_rd_data;
  logic        copy_wr_req;
  logic        copy_wr_grant;
  logic [7:0]  copy_wr_addr;
  logic [47:0] copy_wr_data;

  err_writeback u_err_writeback (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .error_wr_valid  (error_wr_valid),
    .error_wr_addr   (error_wr_addr),
    .error_wr_lane   (error_wr_lane),
    .error_wr_data   (error_wr_data),
    .drain_rd_req    (drain_rd_req),
    .drain_rd_grant  (drain_rd_grant),
    .drain_rd_addr   (drain_rd_addr),
    .drain_rd_data   (drain_rd_data),
    .copy_wr_req     (copy_wr_req),
    .copy_wr_grant   (copy_wr_grant),
    .copy_wr_addr    (copy_wr_addr),
    .copy_wr_data    (copy_wr_data)
  );

  // fetch scheduler
  logic              bank_wr_req;
  logic              bank_wr_grant;
  logic [1:0]        bank_wr_bank;
  logic [7:0]        bank_wr_addr;
  logic [47:0]       bank_wr_data;
  logic              tile_block_valid;
  logic              tile_block_ready;
  tile_block_t       tile_block;

  fetch u_fetch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .error_base         (error_base),
    .fetch_mb_valid     (fetch_mb_valid),
    .fetch_mb_ready     (fetch_mb_ready),
    .fetch_mb           (fetch_mb),
    .received_count     (received_count),
    .retire_count       (retire_count),
    .quant_done         (quant_done),
    .dram_rd_req_valid  (dram_rd_req_valid),
    .dram_rd_req_ready  (dram_rd_req_ready),
    .dram_rd_req_addr   (dram_rd_req_addr),
    .dram_rd_req_beats  (dram_rd_req_beats),
    .dram_rd_rsp_valid  (dram_rd_rsp_valid),
    .dram_rd_rsp_ready  (dram_rd_rsp_ready),
    .dram_rd_rsp_data   (dram_rd_rsp_data),
    .dram_rd_rsp_last   (dram_rd_rsp_last),
    .dram_wr_req_valid  (dram_wr_req_valid),
    .dram_wr_req_ready  (dram_wr_req_ready),
    .dram_wr_req_addr   (dram_wr_req_addr),
    .dram_wr_req_beats  (dram_wr_req_beats),
    .dram_wr_data_valid (dram_wr_data_valid),
    .dram_wr_data_ready (dram_wr_data_ready),
    .dram_wr_data_data  (dram_wr_data_data),
    .dram_wr_data_last  (dram_wr_data_last),
    .dram_wr_ack        (dram_wr_ack),
    .bank_wr_req        (bank_wr_req),
    .bank_wr_grant      (bank_wr_grant),
    .bank_wr_bank       (bank_wr_bank),
    .bank_wr_addr       (bank_wr_addr),
    .bank_wr_data       (bank_wr_data),
    .tile_block_valid   (tile_block_valid),
    .tile_block_ready   (tile_block_ready),
    .tile_block         (tile_block),
    .drain_rd_req       (drain_rd_req),
    .drain_rd_grant     (drain_rd_grant),
    .drain_rd_addr      (drain_rd_addr),
    .drain_rd_data      (drain_rd_data),
    .copy_wr_req        (copy_wr_req),
    .copy_wr_grant      (copy_wr_grant),
    .copy_wr_addr       (copy_wr_addr),
    .copy_wr_data       (copy_wr_data),
    .idle               (fetch_idle)
  );

  // predicted-error tile and its memories
  logic              tile_clk;
  logic              tile_clock_enable;
  logic              bank_rd_en;
  logic [1:0]        bank_rd_bank;
  logic [7:0]        bank_rd_addr;
  logic [47:0]       bank_word;
  logic              coef_rd_en;
  logic [8:0]        coef_rd_addr;
  logic [63:0]       coef_word;
  logic              inter_rd_en;
  logic [7:0]        inter_rd_addr;
  logic [63:0]       inter_word;
  logic              inter_wr_en;
  logic [7:0]        inter_wr_addr;
  logic [63:0]       inter_wr_data;
  logic              operand_load;
  logic              operand_vertical;
  logic              product_valid;
  logic              product_vertical;
  logic              accumulate_clear;
  logic              accumulate_valid;
  logic              hold_load;
  logic              hold_vertical;
  logic [1:0]        hold_select;

  tile_seq u_tile_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .test_enable  (scan_en),
    .gated_clk    (tile_clk)
  );

  tile #(
    .MULTIPLIERS (16)
  ) u_tile (
    .clk               (tile_clk),
    .rst_n             (core_rst_n),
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
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_en          (bank_rd_en),
    .rd_bank        (bank_rd_bank),
    .rd_addr        (bank_rd_addr),
    .word           (bank_word),
    .wr_req         (bank_wr_req),
    .wr_grant       (bank_wr_grant),
    .wr_bank        (bank_wr_bank),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data)
  );

  matrix_store u_matrix_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_en          (coef_rd_en),
    .rd_addr        (coef_rd_addr),
    .word           (coef_word),
    .host_req       (matrix_req),
    .host_write     (matrix_write),
    .host_addr      (matrix_addr),
    .host_wdata     (matrix_wdata),
    .host_rvalid    (matrix_rvalid),
    .host_rdata     (matrix_rdata)
  );

  inter_store u_inter_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_en           (inter_wr_en),
    .wr_addr         (inter_wr_addr),
    .wr_data         (inter_wr_data),
    .tile_rd_en      (inter_rd_en),
    .tile_rd_addr    (inter_rd_addr),
    .pred_rd_req     (pred_rd_req),
    .pred_rd_grant   (pred_rd_grant),
    .pred_rd_addr    (pred_rd_addr),
    .word            (inter_word)
  );

  assign pred_rd_data = inter_word;

  // output stream
  vlc_out u_vlc_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

endmodule
