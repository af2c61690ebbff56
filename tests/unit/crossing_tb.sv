`timescale 1ns / 1ps

module crossing_tb;

  localparam real CLK_HALF = 4.237;
  localparam real HCLK_HALF = 6.667;
  localparam real RESET_MIN = 136.0;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         core_rst_n;
  logic         ahb_sel;
  logic [12:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         req_toggle;
  logic [12:2]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         hclk_alive;
  logic         clk_alive;
  logic         run;
  logic         engine_idle;
  logic [15:0]  block_count;
  logic [3:0]   intra_offset;
  logic [3:0]   inter_offset;
  logic [199:0] error_base;
  logic         matrix_req;
  logic         matrix_write;
  logic [9:0]   matrix_addr;
  logic [31:0]  matrix_wdata;
  logic         matrix_rvalid;
  logic [31:0]  matrix_rdata;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .hclk_alive   (hclk_alive),
    .clk_alive    (clk_alive)
  );

  regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .hclk_alive    (hclk_alive),
    .clk_alive     (clk_alive),
    .run           (run),
    .engine_idle   (engine_idle),
    .block_count   (block_count),
    .intra_offset  (intra_offset),
    .inter_offset  (inter_offset),
    .error_base    (error_base),
    .matrix_req    (matrix_req),
    .matrix_write  (matrix_write),
    .matrix_addr   (matrix_addr),
    .matrix_wdata  (matrix_wdata),
    .matrix_rvalid (matrix_rvalid),
    .matrix_rdata  (matrix_rdata)
  );

  int errors;

  // clocks, hclk with a random phase
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #($urandom_range(0, 13000) / 1000.0);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // shift-matrix store, read data two cycles after the request
  logic [31:0] matrix [1024];
  logic [1:0]  matrix_read;
  logic [9:0]  matrix_read_addr [2];

  always @(posedge clk) begin
    matrix_read <= {matrix_read[0], matrix_req && !matrix_write};
    matrix_read_addr[0] <= matrix_addr;
    matrix_read_addr[1] <= matrix_read_addr[0];
    if (matrix_req) begin
      if (run || !engine_idle) begin
        $error("matrix store accessed while the engine runs");
        errors++;
      end
      if (matrix_write) begin
        matrix[matrix_addr] <= matrix_wdata;
      end
    end
  end

  assign matrix_rvalid = matrix_read[1];
  assign matrix_rdata = matrix_rvalid ? matrix[matrix_read_addr[1]] : 32'hdead_beef;

  // accesses performed in the clk domain
  int performs;

  always @(posedge clk) begin
    if (u_regs.request) begin
      performs++;
    end
  end

  // A request is open from the hclk edge that changes its toggle until it is performed, or until
  // the clk half's copy of hclk_alive falls. The drop to 0 that hresetn or a core in reset forces
  // is no request, so the values before the edge decide.
  logic open_request;

  always @(posedge hclk) begin
    logic toggle_before;
    logic alive_before;
    logic reset_high;
    toggle_before = req_toggle;
    alive_before = u_ahb_slave.core_alive;
    reset_high = hresetn;
    #0.01;
    if (reset_high && alive_before && req_toggle !== toggle_before) begin
      open_request = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n || !u_regs.host_alive) begin
      open_request = 1'b0;
    end
    if (u_regs.request) begin
      if (!open_request) begin
        $error("request performed that was never issued or that hclk_alive had dropped");
        errors++;
      end
      open_request = 1'b0;
    end
  end

  // bus protocol
  logic error_first;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_first <= 1'b0;
    end else begin
      if (error_first && !(ahb_readyout && ahb_resp)) begin
        $error("ERROR response not completed in its second cycle");
        errors++;
      end
      error_first <= !ahb_readyout && ahb_resp;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn && !ahb_readyout) begin
      $error("readyout low during hresetn");
      errors++;
    end
  end

  // bus master
  typedef struct {
    logic [12:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          resp;
    logic [31:0] rdata;
    int          waits;
    bit          done;
  } transfer_t;

  task automatic bus_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = '0;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
  endtask

  task automatic bus_address(transfer_t t);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = t.addr;
    ahb_write = t.write;
    ahb_size = t.size;
  endtask

  // moves to just after an hclk edge
  task automatic edge_after();
    @(posedge hclk);
    #1;
  endtask

  // runs the list back to back, the next address in the current data phase
  transfer_t list[$];
  bit        bus_abort;

  task automatic run_transfers();
    int address;
    int data;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    address = 0;
    data = -1;
    if (list.size() > 0) begin
      bus_address(list[0]);
    end
    while (data >= 0 || address < list.size()) begin
      @(negedge hclk);
      if (bus_abort) begin
        break;
      end
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      edge_after();
      if (bus_abort) begin
        break;
      end
      if (ready) begin
        if (data >= 0) begin
          list[data].resp = resp;
          list[data].rdata = rdata;
          list[data].done = 1;
        end
        data = -1;
        if (address < list.size()) begin
          data = address;
          address++;
          ahb_wdata = list[data].wdata;
        end
        if (address < list.size()) begin
          bus_address(list[address]);
        end else begin
          bus_idle();
        end
      end else if (data >= 0) begin
        list[data].waits++;
      end
    end
    ahb_wdata = $urandom;
  endtask

  task automatic access(input logic [12:0] addr, input bit write, input logic [31:0] wdata,
                        output bit resp, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    transfer_t t;
    t = '{addr: addr, write: write, size: size, wdata: wdata, resp: 0, rdata: 0, waits: 0, done: 0};
    list.delete();
    list.push_back(t);
    run_transfers();
    resp = list[0].resp;
    rdata = list[0].rdata;
  endtask

  task automatic expect_read(input logic [12:0] addr, input logic [31:0] value, input string what);
    bit resp;
    logic [31:0] rdata;
    access(addr, 0, 0, resp, rdata);
    if (resp || rdata !== value) begin
      $error("%s: read %h gave resp %0d data %h, expected OKAY %h", what, addr, resp, rdata, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [12:0] addr, input logic [31:0] value, input bit error,
                              input string what, input logic [2:0] size = 3'd2);
    bit resp;
    logic [31:0] rdata;
    int performed_before;
    performed_before = performs;
    access(addr, 1, value, resp, rdata, size);
    if (resp != error) begin
      $error("%s: write %h gave resp %0d, expected %0d", what, addr, resp, error);
      errors++;
    end
    if (!resp && performs != performed_before + 1) begin
      $error("%s: OKAY after %0d performs", what, performs - performed_before);
      errors++;
    end
  endtask

  function automatic logic [31:0] random_base();
    return {25'($urandom), 7'd0};
  endfunction

  // register image as software sees it
  logic [31:0] image [12];

  function automatic logic [31:0] expected_word(int word);
    case (word)
      1: return {31'd0, engine_idle};
      3: return {16'd0, block_count};
      default: return image[word];
    endcase
  endfunction

  task automatic check_image(input string what);
    for (int w = 0; w < 12; w++) begin
      expect_read(13'(4 * w), expected_word(w), what);
    end
    if (run !== image[0][0] || intra_offset !== image[2][3:0] || inter_offset !== image[2][11:8]) begin
      $error("%s: control outputs differ from the registers", what);
      errors++;
    end
    for (int e = 0; e < 8; e++) begin
      if ({error_base[25 * e +: 25], 7'd0} !== image[4 + e]) begin
        $error("%s: error_base entry %0d is %h, expected %h", what, e, error_base[25 * e +: 25], image[4 + e]);
        errors++;
      end
    end
  endtask

  task automatic reset_image();
    for (int w = 0; w < 12; w++) begin
      image[w] = 0;
    end
    image[2] = 32'h0000_0808;
  endtask

  task automatic write_register(input int word, input logic [31:0] value);
    expect_write(13'(4 * word), value, 0, "register write");
    case (word)
      0: image[0] = {31'd0, value[0]};
      2: image[2] = value & 32'h0000_0f0f;
      1, 3: begin
      end
      default: image[word] = value & 32'hffff_ff80;
    endcase
  endtask

  // resets
  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic settle_after_core_reset();
    repeat (10) edge_after();
    reset_image();
  endtask

  // scenarios
  task automatic test_registers();
    reset_image();
    check_image("reset values");
    write_register(0, 32'hffff_ffff);
    write_register(2, 32'hffff_ffff);
    for (int w = 4; w < 12; w++) begin
      write_register(w, random_base() | 32'h7f);
    end
    check_image("after writes");
    write_register(0, 32'h0000_0000);
    write_register(2, 32'h1234_5a3c);
    write_register(1, 32'hffff_ffff);
    write_register(3, 32'hffff_ffff);
    engine_idle = 1'b0;
    block_count = 16'h8a5c;
    check_image("status and block count");
    engine_idle = 1'b1;
    check_image("status idle");
  endtask

  task automatic test_errors();
    expect_write(13'h000, 32'h1, 1, "byte write", 3'd0);
    expect_write(13'h000, 32'h1, 1, "halfword write", 3'd1);
    expect_write(13'h008, 32'h1, 1, "doubleword write", 3'd3);
    expect_write(13'h00a, 32'h1, 1, "misaligned write");
    expect_write(13'h011, 32'h1, 1, "misaligned write");
    expect_write(13'h030, 32'hffff_ffff, 1, "write past ERRBASE");
    expect_write(13'h03c, 32'hffff_ffff, 1, "write to a hole");
    expect_write(13'h0ffc, 32'hffff_ffff, 1, "write below MATRIX");
    expect_write(13'h0800, 32'hffff_ffff, 1, "write to a hole");
    begin
      bit resp;
      logic [31:0] rdata;
      access(13'h040, 0, 0, resp, rdata);
      if (!resp) begin
        $error("read of a hole gave OKAY");
        errors++;
      end
      access(13'h004, 0, 0, resp, rdata, 3'd1);
      if (!resp) begin
        $error("halfword read gave OKAY");
        errors++;
      end
    end
    check_image("after refused writes");
  endtask

  task automatic test_matrix();
    logic [31:0] values [16];
    logic [12:0] addr [16];
    logic [31:0] kept;
    for (int i = 0; i < 16; i++) begin
      addr[i] = 13'h1000 + 13'(4 * $urandom_range(0, 1023));
      values[i] = $urandom;
    end
    addr[0] = 13'h1000;
    addr[1] = 13'h1ffc;
    engine_idle = 1'b1;
    write_register(0, 0);
    for (int i = 0; i < 16; i++) begin
      expect_write(addr[i], values[i], 0, "matrix write");
      if (matrix[addr[i][11:2]] !== values[i]) begin
        $error("matrix write %h landed elsewhere", addr[i]);
        errors++;
      end
    end
    for (int i = 15; i >= 0; i--) begin
      expect_read(addr[i], matrix[addr[i][11:2]], "matrix read");
    end
    kept = matrix[addr[0][11:2]];

    write_register(0, 1);
    expect_write(addr[0], ~kept, 1, "matrix write while running");
    begin
      bit resp;
      logic [31:0] rdata;
      access(addr[0], 0, 0, resp, rdata);
      if (!resp) begin
        $error("matrix read while running gave OKAY");
        errors++;
      end
    end
    write_register(0, 0);
    engine_idle = 1'b0;
    expect_write(addr[0], ~kept, 1, "matrix write while busy");
    engine_idle = 1'b1;
    expect_read(addr[0], kept, "matrix after refused writes");
  endtask

  task automatic test_idle_transfers();
    int performed_before;
    performed_before = performs;
    edge_after();
    for (int i = 0; i < 6; i++) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'(i % 2);
      ahb_addr = 13'h000;
      ahb_write = 1'b1;
      edge_after();
      if (!ahb_readyout || ahb_resp) begin
        $error("idle or busy transfer not answered OKAY at once");
        errors++;
      end
    end
    bus_idle();
    repeat (8) edge_after();
    if (performs != performed_before) begin
      $error("idle or busy transfer reached the registers");
      errors++;
    end
  endtask

  task automatic test_back_to_back();
    transfer_t t;
    logic [31:0] value;
    value = random_base();
    t = '{addr: 13'h014, write: 1, size: 3'd2, wdata: value, resp: 0, rdata: 0, waits: 0, done: 0};
    list.delete();
    list.push_back(t);
    t.write = 0;
    list.push_back(t);
    t.addr = 13'h00a;
    list.push_back(t);
    t.addr = 13'h008;
    list.push_back(t);
    t.addr = 13'h014;
    t.write = 1;
    t.wdata = ~value;
    list.push_back(t);
    t.write = 0;
    list.push_back(t);
    run_transfers();
    if (list[0].resp || list[1].resp || list[1].rdata !== value || !list[2].resp || list[3].resp ||
        list[3].rdata !== image[2] || list[4].resp || list[5].resp || list[5].rdata !== (~value & 32'hffff_ff80)) begin
      $error("back-to-back transfers answered wrongly");
      errors++;
    end
    image[5] = ~value & 32'hffff_ff80;
  endtask

  // rst_n alone, starting at a given time into a transfer
  int reset_errors;
  int reset_completions;

  task automatic test_core_reset_during(input bit write, input real offset);
    transfer_t t;
    int performed_before;
    logic [31:0] held;
    held = image[7];
    t = '{addr: 13'h01c, write: write, size: 3'd2, wdata: random_base(), resp: 0, rdata: 0, waits: 0,
          done: 0};
    list.delete();
    list.push_back(t);
    performed_before = performs;
    fork
      begin
        if (offset < 0.0) begin
          #(-offset);
        end
        run_transfers();
      end
      begin
        if (offset > 0.0) begin
          #(offset);
        end
        core_reset(RESET_MIN);
      end
    join
    if (list[0].resp) begin
      reset_errors++;
    end else begin
      reset_completions++;
      if (performs != performed_before + 1) begin
        $error("rst_n at %0.1f ns: OKAY for an access that was not performed", offset);
        errors++;
      end
      if (!write && list[0].rdata !== held) begin
        $error("rst_n at %0.1f ns: read gave %h, expected %h", offset, list[0].rdata, held);
        errors++;
      end
    end
    settle_after_core_reset();
    if (performs > performed_before + 1) begin
      $error("rst_n at %0.1f ns: access performed twice", offset);
      errors++;
    end
    performed_before = performs;
    check_image($sformatf("after rst_n at %0.1f ns", offset));
    if (performs != performed_before + 12) begin
      $error("rst_n at %0.1f ns: stale request performed", offset);
      errors++;
    end

    // vary the toggle's parity at the next reset
    write_register(7, random_base());
    if ($urandom_range(0, 1) == 0) begin
      expect_read(13'h01c, image[7], "register read");
    end
  endtask

  // hresetn alone, the master abandons its transfer with it
  task automatic test_bus_reset_during(input bit write, input int cycles);
    transfer_t t;
    int performed_before;
    logic [31:0] value;
    logic [31:0] old_value;
    old_value = image[9];
    value = random_base();
    t = '{addr: 13'h024, write: write, size: 3'd2, wdata: value, resp: 0, rdata: 0, waits: 0, done: 0};
    list.delete();
    list.push_back(t);
    performed_before = performs;
    fork
      run_transfers();
      begin
        repeat (cycles) @(posedge hclk);
        #3;
        bus_abort = 1;
        hresetn = 1'b0;
      end
    join
    bus_idle();
    bus_abort = 0;
    bus_reset(8);

    // a transfer in the first cycle after the release completes
    begin
      logic [31:0] next;
      next = random_base();
      t.addr = 13'h028;
      t.write = 1;
      t.wdata = next;
      list.delete();
      list.push_back(t);
      run_transfers();
      if (list[0].resp || list[0].waits < 3) begin
        $error("hresetn after %0d cycles: first transfer gave resp %0d after %0d waits", cycles, list[0].resp,
               list[0].waits);
        errors++;
      end
      image[10] = next;
    end
    if (performs > performed_before + 2 || performs < performed_before + 1) begin
      $error("hresetn after %0d cycles: %0d performs", cycles, performs - performed_before);
      errors++;
    end
    if (write && performs == performed_before + 2) begin
      image[9] = value;
    end
    if (write && {error_base[25 * 5 +: 25], 7'd0} !== image[9]) begin
      $error("hresetn after %0d cycles: register holds %h, neither %h nor %h", cycles,
             {error_base[25 * 5 +: 25], 7'd0}, old_value, value);
      errors++;
    end
    check_image($sformatf("after hresetn at cycle %0d", cycles));
  endtask

  // both resets at their minimum lengths
  task automatic test_both_resets(input real skew);
    transfer_t t;
    int performed_before;
    t = '{addr: 13'h02c, write: 1, size: 3'd2, wdata: random_base(), resp: 0, rdata: 0, waits: 0, done: 0};
    list.delete();
    list.push_back(t);
    performed_before = performs;
    fork
      run_transfers();
      begin
        repeat (2) @(posedge hclk);
        #3;
        bus_abort = 1;
        fork
          core_reset(RESET_MIN);
          begin
            #(skew);
            bus_reset(8);
          end
        join
      end
    join
    bus_idle();
    bus_abort = 0;
    repeat (8) edge_after();
    reset_image();
    performed_before = performs;
    check_image($sformatf("after both resets, skew %0.1f ns", skew));
    if (performs != performed_before + 12) begin
      $error("both resets: stale request performed");
      errors++;
    end
  endtask

  // hresetn after a completed transfer that left the request toggle at 1, at a random phase to
  // clk. The toggle's drop reaches the clk half with or after hclk_alive's, so the old request
  // must not be performed again.
  task automatic test_bus_reset_after_transfer(input int number);
    int performed_before;
    if (req_toggle !== 1'b1) begin
      expect_read(13'h01c, image[7], "register read");
    end
    performed_before = performs;
    #($urandom_range(0, 13332) / 1000.0);
    bus_reset(8);
    repeat (8) edge_after();
    if (performs != performed_before) begin
      $error("hresetn after transfer %0d: %0d requests performed again", number, performs - performed_before);
      errors++;
    end
    write_register(7, random_base());
  endtask

  // a transfer in the first cycle after rst_n ends is refused
  task automatic test_after_core_reset();
    transfer_t t;
    int performed_before;
    t = '{addr: 13'h018, write: 1, size: 3'd2, wdata: 32'hffff_ff80, resp: 0, rdata: 0, waits: 0, done: 0};
    list.delete();
    list.push_back(t);
    edge_after();
    core_reset(RESET_MIN);
    @(posedge hclk);
    #1;
    performed_before = performs;
    run_transfers();
    if (!list[0].resp || performs != performed_before) begin
      $error("transfer just after rst_n: resp %0d, %0d performs", list[0].resp, performs - performed_before);
      errors++;
    end
    repeat (7) edge_after();
    reset_image();
    check_image("after the refused transfer");
  endtask

  initial begin
    errors = 0;
    performs = 0;
    open_request = 1'b0;
    reset_errors = 0;
    reset_completions = 0;
    engine_idle = 1'b1;
    block_count = 16'h0000;
    matrix_read = '0;
    ahb_wdata = '0;
    bus_abort = 0;
    bus_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    hresetn = 1'b1;
    #37;
    rst_n = 1'b1;
    repeat (10) edge_after();

    test_registers();
    test_errors();
    test_matrix();
    test_idle_transfers();
    test_back_to_back();
    check_image("after the basic tests");

    for (int i = 0; i < 140; i++) begin
      test_core_reset_during(1'(i % 2), -20.0 + 1.0 * i + $urandom_range(0, 1000) / 1000.0);
    end
    for (int c = 0; c < 20; c++) begin
      test_bus_reset_during(1'(c % 2), c);
    end
    for (int i = 0; i < 6; i++) begin
      test_both_resets(8.0 * i);
    end
    for (int i = 0; i < 40; i++) begin
      test_bus_reset_after_transfer(i);
    end
    test_after_core_reset();
    test_registers();

    if (errors != 0) begin
      $fatal(1, "crossing_tb: FAIL, %0d errors", errors);
    end
    $display("crossing_tb: PASS, %0d accesses performed, transfers under rst_n: %0d ERROR, %0d OKAY", performs,
             reset_errors, reset_completions);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "crossing_tb: FAIL, timeout");
  end

endmodule
