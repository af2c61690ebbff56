module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A first stage that samples a bit changed since the last edge may settle either way, so
  // such a bit is taken one edge late at random. Each instance draws from its own generator,
  // seeded from +sync_seed and its instance name.
  logic [WIDTH-1:0] stages [STAGES];
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] late;
  int unsigned      state;

  initial begin
    int unsigned seed;
    string name;
    seed = 1;
    void'($value$plusargs("sync_seed=%d", seed));
    name = $sformatf("%m");
    state = (seed + 1) * 32'h9E37_79B9;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 32'(name.getc(i))) * 32'h0100_0193;
    if (state == 0)
      state = 1;
  end

  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        stages[i] <= RESET_VALUE;
      previous <= d;
      late <= '0;
    end else begin
      for (int b = 0; b < WIDTH; b++) begin
        if (d[b] != previous[b] && !late[b] && draw()) begin
          late[b] <= 1'b1;
        end else begin
          stages[0][b] <= d[b];
          late[b] <= 1'b0;
        end
      end
      for (int i = 1; i < STAGES; i++)
        stages[i] <= stages[i-1];
      previous <= d;
    end
  end

  assign q = stages[STAGES-1];

endmodule
