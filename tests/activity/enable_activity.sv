// cycles in which each gated register's gate opens, counted over the power window
module enable_activity #(
  parameter int WIDTH = 8,
  parameter int GATES = 1
) (
  input logic clk,
  input logic rst_n,
  input logic enable
);

  real    from_ns = 200000.0;
  real    to_ns = 1300000.0;
  longint cycles = 0;
  longint opened = 0;

  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles <= cycles + 1;
      if (enable === 1'b1 && rst_n === 1'b1) begin
        opened <= opened + 1;
      end
    end
  end

  final begin
    $display("ENABLE %m %0d %0d %0d %0d", WIDTH, GATES, opened, cycles);
  end

endmodule

bind gated_reg enable_activity #(.WIDTH(WIDTH), .GATES(GROUPS)) u_activity (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (enable)
);
