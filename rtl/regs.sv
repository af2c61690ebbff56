module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_toggle,
  input  logic [12:2]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  input  logic         hclk_alive,
  output logic         clk_alive,
  output logic         run,
  input  logic         engine_idle,
  input  logic [15:0]  block_count,
  output logic [3:0]   intra_offset,
  output logic [3:0]   inter_offset,
  output logic [199:0] error_base,
  output logic         matrix_req,
  output logic         matrix_write,
  output logic [9:0]   matrix_addr,
  output logic [31:0]  matrix_wdata,
  input  logic         matrix_rvalid,
  input  logic [31:0]  matrix_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    MATRIX,
    ACK
  } state_t;

  state_t      state;
  logic        host_alive;
  logic        req_seen;
  logic        request;
  logic        matrix_window;
  logic        matrix_open;
  logic [3:0]  word;
  logic [2:0]  entry;
  logic        register_hit;
  logic [31:0] read_value;
  logic [9:0]  write_strobe;

  // crossing synchronizers
  sync_bits #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_hclk_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_alive),
    .q     (host_alive)
  );

  sync_bits #(
    .WIDTH       (1),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else begin
      clk_alive <= 1'b1;
    end
  end

  // address decode
  assign request = host_alive && (state == IDLE) && (req_seen != ack_toggle);
  assign matrix_window = req_addr[12];
  assign matrix_open = !run && engine_idle;
  assign word = req_addr[5:2];
  assign entry = {word[3], word[1:0]};
  assign register_hit = !req_addr[12] && (req_addr[11:6] == 6'd0) && (word <= 4'd11);

  always_comb begin
    case (word)
      4'd0: read_value = {31'd0, run};
      4'd1: read_value = {31'd0, engine_idle};
      4'd2: read_value = {20'd0, inter_offset, 4'd0, intra_offset};
      4'd3: read_value = {16'd0, block_count};
      default: read_value = {error_base[25 * entry +: 25], 7'd0};
    endcase
  end

  // registers, written the cycle after the request from a registered strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= '0;
    end else begin
      write_strobe <= '0;
      if (request && register_hit && req_write) begin
        write_strobe[0] <= word == 4'd0;
        write_strobe[1] <= word == 4'd2;
        for (int e = 0; e < 8; e++) begin
          write_strobe[2 + e] <= (word >= 4'd4) && (entry == 3'(e));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      intra_offset <= 4'd8;
      inter_offset <= 4'd8;
      error_base <= '0;
    end else begin
      if (write_strobe[0]) begin
        run <= req_wdata[0];
      end
      if (write_strobe[1]) begin
        intra_offset <= req_wdata[3:0];
        inter_offset <= req_wdata[11:8];
      end
      for (int e = 0; e < 8; e++) begin
        if (write_strobe[2 + e]) begin
          error_base[25 * e +: 25] <= req_wdata[31:7];
        end
      end
    end
  end

  // acknowledge data has no reset, so that rst_n cannot change it while the
  // hclk half reads it behind an acknowledge already in its synchronizer
  always_ff @(posedge clk) begin
    if (request) begin
      ack_error <= matrix_window ? !matrix_open : !register_hit;
      if (matrix_window || req_write || !register_hit) begin
        ack_rdata <= '0;
      end else begin
        ack_rdata <= read_value;
      end
    end else if (state == MATRIX && matrix_rvalid) begin
      ack_rdata <= matrix_rdata;
    end
  end

  // matrix store port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_req <= 1'b0;
      matrix_write <= 1'b0;
      matrix_addr <= '0;
      matrix_wdata <= '0;
    end else begin
      matrix_req <= request && matrix_window && matrix_open;
      if (request) begin
        matrix_write <= req_write;
        matrix_addr <= req_addr[11:2];
        matrix_wdata <= req_wdata;
      end
    end
  end

  // request sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            if (matrix_window && matrix_open && !req_write) begin
              state <= MATRIX;
            end else begin
              state <= ACK;
            end
          end
        end

        MATRIX: begin
          if (matrix_rvalid) begin
            state <= ACK;
          end
        end

        ACK: begin
          ack_toggle <= req_seen;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // host in reset: hold the acknowledge and drop the request
      if (!host_alive) begin
        ack_toggle <= 1'b0;
      end
    end
  end

endmodule
