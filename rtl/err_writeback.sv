module err_writeback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        error_wr_valid,
  input  logic [7:0]  error_wr_addr,
  input  logic [1:0]  error_wr_lane,
  input  logic [11:0] error_wr_data,

  input  logic        drain_rd_req,
  output logic        drain_rd_grant,
  input  logic [7:0]  drain_rd_addr,
  output logic [47:0] drain_rd_data,

  input  logic        copy_wr_req,
  output logic        copy_wr_grant,
  input  logic [7:0]  copy_wr_addr,
  input  logic [47:0] copy_wr_data
);

  // requantizer writes first, then drain reads, then copy writes
  assign drain_rd_grant = drain_rd_req & ~error_wr_valid;
  assign copy_wr_grant = copy_wr_req & ~error_wr_valid & ~drain_rd_req;

  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [47:0] din;
  logic [47:0] mask;
  logic [47:0] dout;

  assign men = error_wr_valid | drain_rd_req | copy_wr_req;
  assign wen = error_wr_valid | copy_wr_grant;
  assign ren = drain_rd_grant;

  always_comb begin
    if (error_wr_valid) begin
      addr = error_wr_addr;
      din = {4{error_wr_data}};
      mask = 48'hfff << (12 * error_wr_lane);
    end else if (drain_rd_req) begin
      addr = drain_rd_addr;
      din = copy_wr_data;
      mask = {48{1'b1}};
    end else begin
      addr = copy_wr_addr;
      din = copy_wr_data;
      mask = {48{1'b1}};
    end
  end

  sram_sp_256x48 u_err_wb (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .mask (mask),
    .dout (dout)
  );

  // read data capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rd_data <= '0;
    end else begin
      drain_rd_data <= dout;
    end
  end

endmodule
