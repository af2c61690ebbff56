module tile #(
  parameter int MULTIPLIERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] bank_word,
  input  logic [63:0] inter_word,
  input  logic [63:0] coef_word,
  input  logic        operand_load,
  input  logic        operand_vertical,
  input  logic        product_valid,
  input  logic        product_vertical,
  input  logic        accumulate_clear,
  input  logic        accumulate_valid,
  input  logic        hold_load,
  input  logic        hold_vertical,
  input  logic [1:0]  hold_select,
  output logic [63:0] hold_word
);

  // only the 4 x 4 outer product is built
  if (MULTIPLIERS != 16) begin : bad_count
    $fatal(1, "tile: MULTIPLIERS must be 16, got %0d", MULTIPLIERS);
  end

  logic signed [15:0] data [4];
  logic signed [15:0] coef [4];
  logic signed [21:0] product [4][4];
  logic signed [21:0] acc [4][4];
  logic signed [15:0] hold [4][4];

  // operand registers
  for (genvar a = 0; a < 4; a++) begin : g_operand
    logic signed [15:0] bank_value;
    logic signed [15:0] inter_value;
    logic signed [15:0] data_next;

    assign bank_value = 16'($signed(bank_word[12*a +: 12]));
    assign inter_value = inter_word[16*a +: 16];
    assign data_next = operand_vertical ? inter_value : bank_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data[a] <= '0;
        coef[a] <= '0;
      end else if (operand_load) begin
        data[a] <= data_next;
        coef[a] <= coef_word[16*a +: 16];
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar b = 0; b < 4; b++) begin : g_column
      logic signed [31:0] full_product;
      logic signed [21:0] product_next;
      logic signed [21:0] sum;
      logic signed [22:0] rounded;
      logic signed [16:0] scaled;
      logic signed [15:0] hold_next;

      // multiplier, floor shift by pass
      assign full_product = data[a] * coef[b];
      assign product_next = product_vertical ? 22'(full_product >>> 10) : 22'(full_product >>> 5);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product[a][b] <= '0;
        end else if (product_valid) begin
          product[a][b] <= product_next;
        end
      end

      // accumulator, wraps in 22 bits
      assign sum = acc[a][b] + product[a][b];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          acc[a][b] <= '0;
        end else if (accumulate_valid) begin
          acc[a][b] <= accumulate_clear ? product[a][b] : sum;
        end
      end

      // round and saturate into the holding register
      assign rounded = 23'(acc[a][b]) + 23'sd32;
      assign scaled = 17'(rounded >>> 6);

      always_comb begin
        if (scaled > 17'sd32767) begin
          hold_next = 16'sh7fff;
        end else if (scaled < -17'sd32768) begin
          hold_next = 16'sh8000;
        end else begin
          hold_next = scaled[15:0];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold[a][b] <= '0;
        end else if (hold_load) begin
          hold[a][b] <= hold_next;
        end
      end
    end
  end

  // store word: a row of T, or a column of the accumulators for P
  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign hold_word[16*n +: 16] = hold_vertical ? hold[n][hold_select] : hold[hold_select][n];
  end

endmodule
