module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [12:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        req_toggle,
  output logic [12:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  output logic        hclk_alive,
  input  logic        clk_alive
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       core_alive;
  logic       ack_seen;
  logic       accept;
  logic       word_access;

  // crossing synchronizers
  sync_bits #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_clk_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (clk_alive),
    .q     (core_alive)
  );

  sync_bits #(
    .WIDTH       (1),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_alive <= 1'b0;
    end else begin
      hclk_alive <= 1'b1;
    end
  end

  // address phase
  assign accept = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word_access = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'b00);

  // request fields have no reset, so that hresetn cannot change them under
  // an access that the clk half is sampling
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      req_addr <= ahb_addr[12:2];
      req_write <= ahb_write;
    end
    if (state == DATA) begin
      req_wdata <= ahb_wdata;
    end
  end

  // transfer control
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      settle <= 2'd3;
      req_toggle <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            ahb_readyout <= 1'b0;
            if (word_access) begin
              ahb_resp <= 1'b0;
              state <= DATA;
            end else begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end
          end else begin
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end

        // wait for the synchronizers to refill after hresetn
        DATA: begin
          if (settle == 2'd0) begin
            if (!core_alive) begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end else begin
              req_toggle <= ~req_toggle;
              state <= WAIT;
            end
          end
        end

        // ack_rdata and ack_error are stable once the toggle is seen
        WAIT: begin
          if (!core_alive) begin
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (ack_seen == req_toggle) begin
            if (ack_error) begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_readyout <= 1'b1;
              ahb_rdata <= ack_rdata;
              state <= IDLE;
            end
          end
        end

        ERROR: begin
          ahb_readyout <= 1'b1;
          state <= IDLE;
        end
      endcase

      // core in reset: drop the request
      if (!core_alive) begin
        req_toggle <= 1'b0;
      end
    end
  end

endmodule
