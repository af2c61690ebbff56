`timescale 1ns/1ps

module err_writeback_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  int seed;
  int corrupt;
  int errors = 0;

  logic        error_wr_valid;
  logic [7:0]  error_wr_addr;
  logic [1:0]  error_wr_lane;
  logic [11:0] error_wr_data;
  logic        drain_rd_req;
  logic        drain_rd_grant;
  logic [7:0]  drain_rd_addr;
  logic [47:0] drain_rd_data;
  logic        copy_wr_req;
  logic        copy_wr_grant;
  logic [7:0]  copy_wr_addr;
  logic [47:0] copy_wr_data;

  err_writeback u_err_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .error_wr_valid  (error_wr_valid),
    .error_wr_addr   (error_wr_addr),
    .error_wr_lane   (error_wr_lane),
    .error_wr_data   (error_wr_data),
    .drain_rd_req    (drain_rd_req),
    .drain_rd_grant  (drain_rd_grant),
    .drain_rd_addr   (drain_rd_addr),
    .drain_rd_data   (drain_rd_data),
    .copy_wr_req     (copy_wr_req),
    .copy_wr_grant   (copy_wr_grant),
    .copy_wr_addr    (copy_wr_addr),
    .copy_wr_data    (copy_wr_data)
  );

  // the buffer as it must be, and reads in flight
  logic [47:0] model [256];
  logic [47:0] read_expect [2];
  logic [1:0]  read_pending;
  int          reads = 0;
  int          lane_writes = 0;
  int          copies = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      if (read_pending[1]) begin
        if (drain_rd_data != read_expect[1]) begin
          if (errors < 20) begin
            $display("FAIL drain read %h, expected %h", drain_rd_data, read_expect[1]);
          end
          errors++;
        end
        reads++;
      end
      read_pending <= {read_pending[0], drain_rd_grant};
      read_expect[1] <= read_expect[0];
      if (drain_rd_grant) begin
        read_expect[0] <= model[drain_rd_addr] ^ ((corrupt != 0 && reads >= 100) ? 48'd1 : 48'd0);
      end
      if (drain_rd_grant && (error_wr_valid || !drain_rd_req)) begin
        $display("FAIL drain granted against a requantizer write or without a request");
        errors++;
      end
      if (copy_wr_grant && (error_wr_valid || drain_rd_req || !copy_wr_req)) begin
        $display("FAIL copy granted out of turn");
        errors++;
      end
      if (error_wr_valid) begin
        model[error_wr_addr][12 * error_wr_lane +: 12] <= error_wr_data;
        lane_writes++;
      end else if (copy_wr_grant) begin
        model[copy_wr_addr] <= copy_wr_data;
        copies++;
      end
    end
  end

  // requests; a waiting request holds its address and data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_wr_valid <= 1'b0;
      drain_rd_req <= 1'b0;
      copy_wr_req <= 1'b0;
    end else begin
      error_wr_valid <= ($urandom_range(2) == 0);
      error_wr_addr <= 8'($urandom_range(255));
      error_wr_lane <= 2'($urandom_range(3));
      error_wr_data <= 12'($urandom());
      if (!drain_rd_req || drain_rd_grant) begin
        drain_rd_req <= ($urandom_range(2) == 0);
        drain_rd_addr <= 8'($urandom_range(255));
      end
      if (!copy_wr_req || copy_wr_grant) begin
        copy_wr_req <= ($urandom_range(2) == 0);
        copy_wr_addr <= 8'($urandom_range(255));
        copy_wr_data <= {$urandom(), $urandom()};
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    void'($urandom(seed));
    // fill every word by copy writes alone, so the model starts known
    error_wr_valid = 1'b0;
    drain_rd_req = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      force error_wr_valid = 1'b0;
      force drain_rd_req = 1'b0;
      force copy_wr_req = 1'b1;
      force copy_wr_addr = 8'(address);
      force copy_wr_data = 48'(address);
      @(posedge clk);
    end
    @(negedge clk);
    release error_wr_valid;
    release drain_rd_req;
    release copy_wr_req;
    release copy_wr_addr;
    release copy_wr_data;
    repeat (20000) @(posedge clk);
    if (reads < 1000 || lane_writes < 1000 || copies < 1000) begin
      $display("FAIL too few accesses: %0d reads, %0d lane writes, %0d copies", reads, lane_writes, copies);
      errors++;
    end
    $display("reads %0d, lane writes %0d, copies %0d", reads, lane_writes, copies);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $error("err_writeback_tb failed");
    end
    $finish;
  end

endmodule
