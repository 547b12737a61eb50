`timescale 1ns / 1ps

// Unit testbench of the two memory wrappers and their BIST_EN guard.
module sram_wrap_tb;

  logic        clk = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] wmask = '1;
  logic [31:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        rd_req = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        wr_req = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        bist_b_en = 1'b0;
  logic        bist_b_men = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [31:0] bist_b_dout;

  // INPUT FLOPS
  // Every input reaches the wrappers on a rising clk edge, as from a
  // requester's flops, because the wrappers reject a functional pin that
  // moves between edges.
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] wmask_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic        test_mode_q;
  logic        scan_en_q;
  logic        rd_req_q;
  logic [7:0]  rd_addr_q;
  logic        wr_req_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        bist_b_en_q;
  logic        bist_b_men_q;
  logic        bist_b_ren_q;

  always @(posedge clk) begin
    req_q <= req;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
    bist_en_q <= bist_en;
    bist_men_q <= bist_men;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
    test_mode_q <= test_mode;
    scan_en_q <= scan_en;
    rd_req_q <= rd_req;
    rd_addr_q <= rd_addr;
    wr_req_q <= wr_req;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    bist_b_en_q <= bist_b_en;
    bist_b_men_q <= bist_b_men;
    bist_b_ren_q <= bist_b_ren;
  end

  sram_sp512x32 u_sp (
    .clk(clk),
    .rst_n(1'b1),
    .req(req_q),
    .we(we_q),
    .addr(addr_q),
    .wdata(wdata_q),
    .wmask(wmask_q),
    .rdata(rdata),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din(bist_din_q),
    .test_mode(test_mode_q),
    .scan_en(scan_en_q)
  );

  sram_tp256x32 u_tp (
    .clk(clk),
    .rst_n(1'b1),
    .rd_req(rd_req_q),
    .rd_addr(rd_addr_q),
    .rd_data(rd_data),
    .wr_req(wr_req_q),
    .wr_addr(wr_addr_q),
    .wr_data(wr_data_q),
    .bist_a_en(1'b0),
    .bist_a_men(1'b0),
    .bist_a_wen(1'b0),
    .bist_a_ren(1'b0),
    .bist_a_addr('0),
    .bist_a_din('0),
    .bist_b_en(bist_b_en_q),
    .bist_b_men(bist_b_men_q),
    .bist_b_wen(1'b0),
    .bist_b_ren(bist_b_ren_q),
    .bist_b_addr(8'd5),
    .bist_b_din('0),
    .bist_b_dout(bist_b_dout),
    .test_mode(test_mode_q),
    .scan_en(scan_en_q)
  );

  always #4.1665 clk = ~clk;

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $realtime, what);
    end
  endtask

  // The next input values are set just after an edge and reach the wrappers
  // on the edge after, so every check waits one step more.
  task automatic step;
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    // functional write, then read with two cycles of latency
    step();
    req = 1'b1;
    we = 1'b1;
    addr = 9'd300;
    wdata = 32'hcafe_0123;
    wr_req = 1'b1;
    wr_addr = 8'd5;
    wr_data = 32'h1234_5678;
    step();
    we = 1'b0;
    wmask = 32'h0000_ffff;
    wr_req = 1'b0;
    rd_req = 1'b1;
    rd_addr = 8'd5;
    step();
    req = 1'b0;
    rd_req = 1'b0;
    step();
    step();
    check(rdata === 32'hcafe_0123, "single-port read data not valid two cycles after the request");
    check(rd_data === 32'h1234_5678, "two-port read data not valid two cycles after the request");

    // masked write
    req = 1'b1;
    we = 1'b1;
    wdata = 32'h5555_aaaa;
    step();
    we = 1'b0;
    step();
    req = 1'b0;
    step();
    step();
    check(rdata === 32'hcafe_aaaa, "write mask not applied");

    // scan shift blocks every access
    scan_en = 1'b1;
    req = 1'b1;
    we = 1'b1;
    wmask = '1;
    wdata = 32'h0;
    step();
    req = 1'b0;
    we = 1'b0;
    scan_en = 1'b0;
    step();
    req = 1'b1;
    step();
    req = 1'b0;
    step();
    step();
    check(rdata === 32'hcafe_aaaa, "a write went through during scan shift");

    // BIST access with a guard cycle on both sides of BIST_EN
    step();
    bist_en = 1'b1;
    bist_b_en = 1'b1;
    step();
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = 9'd300;
    bist_b_men = 1'b1;
    bist_b_ren = 1'b1;
    step();
    bist_men = 1'b0;
    bist_b_men = 1'b0;
    step();
    step();
    check(rdata === 32'hcafe_aaaa, "BIST read data not on rdata");
    check(bist_b_dout === 32'h1234_5678, "BIST read data not on bist_b_dout");
    step();
    bist_en = 1'b0;
    bist_b_en = 1'b0;
    step();

    // an access on the first edge that samples a new BIST_EN breaks the guard
    if ($test$plusargs("break_guard")) begin
      bist_en = 1'b1;
      bist_men = 1'b1;
      step();
      bist_men = 1'b0;
    end
    step();
    step();

    // a functional pin that moves between edges, with clk low or high
    if ($test$plusargs("break_pins_low")) begin
      @(negedge clk);
      #1.0;
      addr_q = 9'd7;
    end
    if ($test$plusargs("break_pins_high")) begin
      @(posedge clk);
      #1.0;
      addr_q = 9'd7;
    end
    step();

    if (errors == 0) begin
      $display("BENCH PASS sram_wrap_tb");
    end else begin
      $display("BENCH FAIL sram_wrap_tb");
    end
    $finish;
  end

endmodule
