module ref_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [1:0]  rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [47:0] word,
  input  logic        wr_req,
  output logic        wr_grant,
  input  logic [1:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data
);

  // tile reads first, a fill waits only for its own bank
  assign wr_grant = wr_req && !(rd_en && rd_bank == wr_bank);

  logic [3:0]  read;
  logic [3:0]  write;
  logic [7:0]  addr [4];
  logic [47:0] dout [4];
  logic [47:0] capture [4];

  for (genvar n = 0; n < 4; n++) begin : g_bank
    assign read[n] = rd_en && rd_bank == 2'(n);
    assign write[n] = wr_grant && wr_bank == 2'(n);
    assign addr[n] = read[n] ? rd_addr : wr_addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[n] <= '0;
      end else begin
        capture[n] <= dout[n];
      end
    end
  end

  sram_sp_256x48 u_ref_bank0 (
    .clk   (clk),
    .men   (read[0] || write[0]),
    .wen   (write[0]),
    .ren   (read[0]),
    .addr  (addr[0]),
    .din   (wr_data),
    .mask  ({48{1'b1}}),
    .dout  (dout[0])
  );

  sram_sp_256x48 u_ref_bank1 (
    .clk   (clk),
    .men   (read[1] || write[1]),
    .wen   (write[1]),
    .ren   (read[1]),
    .addr  (addr[1]),
    .din   (wr_data),
    .mask  ({48{1'b1}}),
    .dout  (dout[1])
  );

  sram_sp_256x48 u_ref_bank2 (
    .clk   (clk),
    .men   (read[2] || write[2]),
    .wen   (write[2]),
    .ren   (read[2]),
    .addr  (addr[2]),
    .din   (wr_data),
    .mask  ({48{1'b1}}),
    .dout  (dout[2])
  );

  sram_sp_256x48 u_ref_bank3 (
    .clk   (clk),
    .men   (read[3] || write[3]),
    .wen   (write[3]),
    .ren   (read[3]),
    .addr  (addr[3]),
    .din   (wr_data),
    .mask  ({48{1'b1}}),
    .dout  (dout[3])
  );

  // bank select follows the read by two cycles
  logic [1:0] read_bank;
  logic [1:0] capture_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= '0;
      capture_bank <= '0;
    end else begin
      read_bank <= rd_bank;
      capture_bank <= read_bank;
    end
  end

  assign word = capture[capture_bank];

endmodule
