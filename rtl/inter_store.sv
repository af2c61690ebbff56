module inter_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        tile_rd_en,
  input  logic [7:0]  tile_rd_addr,
  input  logic        pred_rd_req,
  output logic        pred_rd_grant,
  input  logic [7:0]  pred_rd_addr,
  output logic [63:0] word
);

  // the vertical pass reads first
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] dout;

  assign pred_rd_grant = pred_rd_req && !tile_rd_en;
  assign rd_en = tile_rd_en || pred_rd_req;
  assign rd_addr = tile_rd_en ? tile_rd_addr : pred_rd_addr;

  sram_tp_256x32 u_inter0 (
    .clk      (clk),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data[31:0]),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (dout[31:0])
  );

  sram_tp_256x32 u_inter1 (
    .clk      (clk),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data[63:32]),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (dout[63:32])
  );

  // capture register at the pins, holds between reads as the macro does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= dout;
    end
  end

endmodule
