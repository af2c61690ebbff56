module matrix_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] word,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_rvalid,
  output logic [31:0] host_rdata
);

  // host access, one half word through the bit mask
  logic        host_half;
  logic [8:0]  addr;
  logic [63:0] mask;
  logic [63:0] dout;

  assign host_half = host_addr[0];
  assign addr = rd_en ? rd_addr : host_addr[9:1];
  assign mask = host_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  sram_sp_512x64 u_matrix (
    .clk   (clk),
    .men   (rd_en || host_req),
    .wen   (host_req && host_write),
    .ren   (rd_en || (host_req && !host_write)),
    .addr  (addr),
    .din   ({host_wdata, host_wdata}),
    .mask  (mask),
    .dout  (dout)
  );

  // capture register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= dout;
    end
  end

  // host read data two cycles after the request
  logic       host_read;
  logic       host_read_half;
  logic       host_capture_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      host_rvalid <= 1'b0;
      host_read_half <= 1'b0;
      host_capture_half <= 1'b0;
    end else begin
      host_read <= host_req && !host_write;
      host_rvalid <= host_read;
      host_read_half <= host_half;
      host_capture_half <= host_read_half;
    end
  end

  assign host_rdata = host_capture_half ? word[63:32] : word[31:0];

  // checks start at the first reset, because a random start state breaks them before it
  logic reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // the host port is served only while the engine is stopped
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(host_req && rd_en))
        else $error("matrix_store: host access during a tile read");
    end
  end

endmodule
