module quant_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic        wr_program,
  input  logic        wr_nonintra,
  input  logic [3:0]  wr_index,
  input  logic [31:0] wr_data,
  input  logic        rd_program,
  input  logic        rd_nonintra,
  input  logic [5:0]  rd_raster,
  output logic [7:0]  rd_weight
);

  // ISO/IEC 13818-2 default intra matrix, raster order
  localparam logic [7:0] INTRA_DEFAULT [64] = '{
    8'd8,  8'd16, 8'd19, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34,
    8'd16, 8'd16, 8'd22, 8'd24, 8'd27, 8'd29, 8'd34, 8'd37,
    8'd19, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34, 8'd34, 8'd38,
    8'd22, 8'd22, 8'd26, 8'd27, 8'd29, 8'd34, 8'd37, 8'd40,
    8'd22, 8'd26, 8'd27, 8'd29, 8'd32, 8'd35, 8'd40, 8'd48,
    8'd26, 8'd27, 8'd29, 8'd32, 8'd35, 8'd40, 8'd48, 8'd58,
    8'd26, 8'd27, 8'd29, 8'd34, 8'd38, 8'd46, 8'd56, 8'd69,
    8'd27, 8'd29, 8'd35, 8'd38, 8'd46, 8'd56, 8'd69, 8'd83
  };

  localparam logic [7:0] NONINTRA_DEFAULT = 8'd16;

  // table {program, nonintra}
  logic [7:0] weight [4][64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        for (int p = 0; p < 64; p++) begin
          weight[t][p] <= t[0] ? NONINTRA_DEFAULT : INTRA_DEFAULT[p];
        end
      end
    end else if (wr_valid) begin
      for (int n = 0; n < 4; n++) begin
        // a zero weight would make a zero step
        weight[{wr_program, wr_nonintra}][{wr_index, 2'(n)}] <= (wr_data[8*n +: 8] == 8'd0) ? 8'd1 : wr_data[8*n +: 8];
      end
    end
  end

  assign rd_weight = weight[{rd_program, rd_nonintra}][rd_raster];

endmodule
