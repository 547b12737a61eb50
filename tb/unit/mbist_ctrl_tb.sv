`timescale 1ns / 1ps

module mbist_ctrl_tb;

  localparam real CLK_NS = 8.333;
  localparam real TCK_NS = 40.0;
  localparam int EXPECTED_CYCLES = 20491;
  localparam int OPS_PER_BACKGROUND = 5120;

  logic         clk;
  logic         tck;
  logic         rst_n;
  logic [1:0]   tap_req;
  logic         mbist_hold;
  logic         done;
  logic         fail;
  logic [11:0]  fail_map;
  logic [17:0]  cycles;
  logic         bist_sp_en;
  logic         bist_sp_men;
  logic         bist_sp_wen;
  logic         bist_sp_ren;
  logic [8:0]   bist_sp_addr;
  logic [31:0]  bist_sp_din;
  logic [255:0] bist_sp_dout;
  logic         bist_tp_a_en;
  logic         bist_tp_a_men;
  logic         bist_tp_a_wen;
  logic         bist_tp_a_ren;
  logic [7:0]   bist_tp_a_addr;
  logic [31:0]  bist_tp_a_din;
  logic [127:0] bist_tp_a_dout;
  logic         bist_tp_b_en;
  logic         bist_tp_b_men;
  logic         bist_tp_b_wen;
  logic         bist_tp_b_ren;
  logic [7:0]   bist_tp_b_addr;
  logic [31:0]  bist_tp_b_din;
  logic [127:0] bist_tp_b_dout;

  mbist_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .tap_req(tap_req),
    .mbist_hold(mbist_hold),
    .done(done),
    .fail(fail),
    .fail_map(fail_map),
    .cycles(cycles),
    .bist_sp_en(bist_sp_en),
    .bist_sp_men(bist_sp_men),
    .bist_sp_wen(bist_sp_wen),
    .bist_sp_ren(bist_sp_ren),
    .bist_sp_addr(bist_sp_addr),
    .bist_sp_din(bist_sp_din),
    .bist_sp_dout(bist_sp_dout),
    .bist_tp_a_en(bist_tp_a_en),
    .bist_tp_a_men(bist_tp_a_men),
    .bist_tp_a_wen(bist_tp_a_wen),
    .bist_tp_a_ren(bist_tp_a_ren),
    .bist_tp_a_addr(bist_tp_a_addr),
    .bist_tp_a_din(bist_tp_a_din),
    .bist_tp_a_dout(bist_tp_a_dout),
    .bist_tp_b_en(bist_tp_b_en),
    .bist_tp_b_men(bist_tp_b_men),
    .bist_tp_b_wen(bist_tp_b_wen),
    .bist_tp_b_ren(bist_tp_b_ren),
    .bist_tp_b_addr(bist_tp_b_addr),
    .bist_tp_b_din(bist_tp_b_din),
    .bist_tp_b_dout(bist_tp_b_dout)
  );

  initial clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  initial tck = 1'b0;
  always #(TCK_NS / 2.0) tck = ~tck;

  // MEMORY MODELS
  // Each macro registers its read data, and the wrapper registers it again.
  logic [31:0] sp_array [0:7][0:511];
  logic [31:0] tp_array [0:3][0:255];
  logic [31:0] sp_macro_out [0:7];
  logic [31:0] tp_a_macro_out [0:3];
  logic [31:0] tp_b_macro_out [0:3];

  // fault 1: stuck-at-0 cell in u_cp_mem[2], stuck-at-1 cell in u_tb_mem[1][1], stuck port B read bit of u_tb_mem[0][1]
  int fault;
  int errors;

  function automatic logic [31:0] stored(input int kind, input int index, input int addr, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    if ((fault == 1) && (kind == 0) && (index == 2) && (addr == 300)) begin
      value[7] = 1'b0;
    end
    if ((fault == 1) && (kind == 1) && (index == 3) && (addr == 200)) begin
      value[30] = 1'b1;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (bist_sp_en && bist_sp_men) begin
        if (bist_sp_wen) begin
          sp_array[m][bist_sp_addr] <= stored(0, m, bist_sp_addr, bist_sp_din);
        end else if (bist_sp_ren) begin
          sp_macro_out[m] <= sp_array[m][bist_sp_addr];
        end
      end
      bist_sp_dout[32*m +: 32] <= sp_macro_out[m];
    end
    for (int m = 0; m < 4; m++) begin
      if (bist_tp_a_en && bist_tp_a_men) begin
        if (bist_tp_a_wen) begin
          tp_array[m][bist_tp_a_addr] <= stored(1, m, bist_tp_a_addr, bist_tp_a_din);
        end else if (bist_tp_a_ren) begin
          tp_a_macro_out[m] <= tp_array[m][bist_tp_a_addr];
        end
      end
      if (bist_tp_b_en && bist_tp_b_men) begin
        if (bist_tp_b_wen) begin
          tp_array[m][bist_tp_b_addr] <= stored(1, m, bist_tp_b_addr, bist_tp_b_din);
        end else if (bist_tp_b_ren) begin
          tp_b_macro_out[m] <= tp_array[m][bist_tp_b_addr];
        end
      end
      bist_tp_a_dout[32*m +: 32] <= tp_a_macro_out[m];
      bist_tp_b_dout[32*m +: 32] <= tp_b_macro_out[m];
      if ((fault == 1) && (m == 1)) begin
        bist_tp_b_dout[32*m + 12] <= 1'b0;
      end
    end
  end

  // EXPECTED OPERATION
  // Position k of the N-word march gives the element, the address and read or write.
  function automatic logic [42:0] expected_op(input int k, input int words, input int background);
    int element;
    int offset;
    int index;
    logic write;
    logic invert;
    logic [31:0] pattern;
    logic [9:0] addr;
    if (k < words) begin
      element = 0;
      offset = k;
    end else if (k < 9 * words) begin
      element = 1 + (k - words) / (2 * words);
      offset = (k - words) % (2 * words);
    end else begin
      element = 5;
      offset = k - 9 * words;
    end
    if ((element == 0) || (element == 5)) begin
      index = offset;
      write = (element == 0);
    end else begin
      index = offset / 2;
      write = (offset % 2) == 1;
    end
    if ((element == 3) || (element == 4)) begin
      addr = words - 1 - index;
    end else begin
      addr = index;
    end
    if (write) begin
      invert = (element == 1) || (element == 3);
    end else begin
      invert = (element == 2) || (element == 4);
    end
    case (background)
      0: pattern = 32'h0000_0000;
      1: pattern = 32'h5555_5555;
      2: pattern = 32'h3333_3333;
      default: pattern = 32'h0F0F_0F0F;
    endcase
    return {write, addr, pattern ^ {32{invert}}};
  endfunction

  // OPERATION CHECK
  int sp_ops;
  int tp_ops;
  int tp_b_ops;
  logic [42:0] want;

  always @(posedge clk) begin
    if (rst_n && bist_sp_men) begin
      want = expected_op(sp_ops % OPS_PER_BACKGROUND, 512, (sp_ops / OPS_PER_BACKGROUND) % 4);
      if ((bist_sp_wen != want[42]) || (bist_sp_ren == want[42]) || (bist_sp_addr != want[40:32])) begin
        $display("ERROR sp op %0d: wen %b ren %b addr %0d, expected write %b addr %0d", sp_ops, bist_sp_wen, bist_sp_ren, bist_sp_addr, want[42], want[40:32]);
        errors++;
      end else if (bist_sp_din != want[31:0]) begin
        $display("ERROR sp op %0d: data %h, expected %h", sp_ops, bist_sp_din, want[31:0]);
        errors++;
      end
      sp_ops++;
    end
    if (rst_n && (bist_tp_a_men || bist_tp_b_men)) begin
      want = expected_op(tp_ops % 2560, 256, (tp_ops / 5120) % 4);
      if (bist_tp_a_men && bist_tp_b_men) begin
        $display("ERROR tp op %0d: both ports at once", tp_ops);
        errors++;
      end
      if (bist_tp_b_men != (((tp_ops / 2560) % 2) == 1)) begin
        $display("ERROR tp op %0d: port B %b out of turn", tp_ops, bist_tp_b_men);
        errors++;
      end
      if ((bist_tp_a_wen != want[42]) || (bist_tp_a_ren == want[42]) || (bist_tp_a_addr != want[39:32]) || (bist_tp_a_din != want[31:0])) begin
        $display("ERROR tp op %0d: wen %b addr %0d data %h, expected write %b addr %0d data %h", tp_ops, bist_tp_a_wen, bist_tp_a_addr, bist_tp_a_din, want[42], want[39:32], want[31:0]);
        errors++;
      end
      if ((bist_tp_b_wen != bist_tp_a_wen) || (bist_tp_b_ren != bist_tp_a_ren) || (bist_tp_b_addr != bist_tp_a_addr) || (bist_tp_b_din != bist_tp_a_din)) begin
        $display("ERROR tp op %0d: port B bus differs from port A", tp_ops);
        errors++;
      end
      if (bist_tp_b_men) begin
        tp_b_ops++;
      end
      tp_ops++;
    end
  end

  // BIST_EN GUARD AND HOLD CHECKS
  logic bist_en_seen;
  logic access_seen;
  logic access_before;
  int   hold_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((bist_sp_en != bist_tp_a_en) || (bist_sp_en != bist_tp_b_en)) begin
        $display("ERROR bist enables differ");
        errors++;
      end
      if ((bist_sp_en != bist_en_seen) && (access_seen || access_before)) begin
        $display("ERROR access next to a BIST_EN change at %0t", $time);
        errors++;
      end
      if (!bist_sp_en && (bist_sp_men || bist_tp_a_men || bist_tp_b_men)) begin
        $display("ERROR access with BIST_EN low at %0t", $time);
        errors++;
      end
      if (bist_sp_en && !bist_en_seen && (hold_cycles < 2)) begin
        $display("ERROR BIST_EN rose %0d cycles after mbist_hold", hold_cycles);
        errors++;
      end
      if (!mbist_hold && (bist_sp_en || bist_en_seen)) begin
        $display("ERROR mbist_hold released within a cycle of BIST_EN");
        errors++;
      end
    end
    bist_en_seen <= bist_sp_en;
    access_before <= access_seen;
    access_seen <= bist_sp_men || bist_tp_a_men || bist_tp_b_men;
    hold_cycles <= mbist_hold ? hold_cycles + 1 : 0;
  end

  // RESULT STABILITY
  // Done must rise after the results settle and fall before they change.
  logic        done_seen;
  logic [30:0] results_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (done && done_seen && ({fail, fail_map, cycles} != results_seen)) begin
        $display("ERROR results changed while done at %0t", $time);
        errors++;
      end
      if (done && !done_seen && ({fail, fail_map, cycles} != results_seen)) begin
        $display("ERROR results changed in the cycle done rose at %0t", $time);
        errors++;
      end
      if (fail != (|fail_map)) begin
        $display("ERROR fail %b against map %h", fail, fail_map);
        errors++;
      end
    end
    done_seen <= done;
    results_seen <= {fail, fail_map, cycles};
  end

  // TAP REQUESTS
  // A request is one tck period long and launched on the falling edge of tck, as the TAP sends it.
  task automatic request(input logic [1:0] bits);
    @(negedge tck);
    tap_req <= bits;
    @(negedge tck);
    tap_req <= 2'b00;
  endtask

  task automatic wait_done(input int limit);
    int count;
    count = 0;
    while (!done && (count < limit)) begin
      @(posedge clk);
      count++;
    end
    if (!done) begin
      $display("ERROR no done within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic run_case(input int fault_case, input logic [11:0] map_expected);
    int start_sp;
    int start_tp_b;
    fault = fault_case;
    start_sp = sp_ops;
    start_tp_b = tp_b_ops;
    request(2'b01);
    repeat (20) @(posedge clk);
    if (done || !mbist_hold) begin
      $display("ERROR run did not start: done %b hold %b", done, mbist_hold);
      errors++;
    end
    wait_done(30000);
    @(posedge clk);
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("case %0d: fail %b map %03h cycles %0d", fault_case, fail, fail_map, cycles);
    if (cycles != EXPECTED_CYCLES) begin
      $display("ERROR cycles %0d, expected %0d", cycles, EXPECTED_CYCLES);
      errors++;
    end
    if ((fail_map != map_expected) || (fail != (map_expected != 0))) begin
      $display("ERROR fail %b map %03h, expected map %03h", fail, fail_map, map_expected);
      errors++;
    end
    if (mbist_hold || bist_sp_en) begin
      $display("ERROR hold or BIST_EN still high after done");
      errors++;
    end
    if ((sp_ops - start_sp) != 4 * OPS_PER_BACKGROUND) begin
      $display("ERROR %0d operations on the 512-word group", sp_ops - start_sp);
      errors++;
    end
    if ((tp_b_ops - start_tp_b) != 4 * 2560) begin
      $display("ERROR %0d operations on port B", tp_b_ops - start_tp_b);
      errors++;
    end
  endtask

  task automatic check_final_contents;
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (sp_array[m][a] != 32'h0F0F_0F0F) begin
          $display("ERROR sp memory %0d word %0d is %h", m, a, sp_array[m][a]);
          errors++;
          return;
        end
      end
    end
  endtask


  // SKEWED START AND CLEAR
  // A write of 0b11 raises both lines on one falling tck edge, and each line
  // passes its own synchronizer, so one of them can resolve a core edge before
  // the other. The leading line rises 1 ns before a core edge and the other
  // 1 ns after it. Both stay high for one tck period.
  task automatic skewed_request(input logic [1:0] leading);
    logic [1:0] lagging;
    lagging = 2'b11 & ~leading;
    @(negedge tck);
    @(posedge clk);
    #(CLK_NS - 1.0);
    tap_req = leading;
    #2.0;
    tap_req = 2'b11;
    #(TCK_NS - 2.0);
    tap_req = lagging;
    #2.0;
    tap_req = 2'b00;
  endtask

  task automatic skew_case(input string name, input logic [1:0] leading);
    int start_sp;
    int start_tp_b;
    int edges;
    start_sp = sp_ops;
    start_tp_b = tp_b_ops;
    fork
      skewed_request(leading);
    join_none
    wait (tap_req != 2'b00);
    edges = 0;
    repeat (12) begin
      @(posedge clk);
      edges++;
    end
    if (done || !mbist_hold) begin
      $display("ERROR %s: no run 12 core edges after the write of 0b11, done %b hold %b", name, done, mbist_hold);
      errors++;
    end
    while (!done && (edges < 30000)) begin
      @(posedge clk);
      edges++;
    end
    @(posedge clk);
    $display("%s: done %b after %0d core edges, fail %b map %03h cycles %0d", name, done, edges, fail, fail_map,
             cycles);
    if (!done) begin
      $display("ERROR %s: no done within 30000 core edges of the write of 0b11", name);
      errors++;
    end else begin
      if (cycles != EXPECTED_CYCLES) begin
        $display("ERROR %s: cycles %0d, expected %0d", name, cycles, EXPECTED_CYCLES);
        errors++;
      end
      if (fail || (fail_map != 0)) begin
        $display("ERROR %s: fail %b map %03h on fault-free memories", name, fail, fail_map);
        errors++;
      end
      if ((sp_ops - start_sp) != 4 * OPS_PER_BACKGROUND) begin
        $display("ERROR %s: %0d operations on the 512-word group", name, sp_ops - start_sp);
        errors++;
      end
      if ((tp_b_ops - start_tp_b) != 4 * 2560) begin
        $display("ERROR %s: %0d operations on port B", name, tp_b_ops - start_tp_b);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    fault = 0;
    errors = 0;
    sp_ops = 0;
    tp_ops = 0;
    tp_b_ops = 0;
    tap_req = 2'b00;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (done || fail || mbist_hold || bist_sp_en || (cycles != 0)) begin
      $display("ERROR outputs not idle after reset");
      errors++;
    end

    // +request_skew: three writes of 0b11, the later two with done set by the run before
    if ($test$plusargs("request_skew")) begin
      fault = 0;
      skew_case("in step", 2'b11);
      skew_case("clear ahead", 2'b10);
      skew_case("start ahead", 2'b01);
      if (errors == 0) begin
        $display("BENCH PASS mbist_ctrl_tb");
      end else begin
        $display("BENCH FAIL mbist_ctrl_tb, %0d errors", errors);
      end
      $finish;
    end

    // clean run, with a start and a clear that must be ignored mid-run
    fault = 0;
    request(2'b01);
    repeat (1000) @(posedge clk);
    request(2'b01);
    request(2'b10);
    wait_done(30000);
    @(posedge clk);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (fail || (cycles != EXPECTED_CYCLES)) begin
      $display("ERROR clean run: fail %b cycles %0d, expected %0d", fail, cycles, EXPECTED_CYCLES);
      errors++;
    end
    check_final_contents();

    // clear
    request(2'b10);
    repeat (20) @(posedge clk);
    if (done || fail || (fail_map != 0) || (cycles != 0)) begin
      $display("ERROR clear left done %b fail %b map %h cycles %0d", done, fail, fail_map, cycles);
      errors++;
    end

    // a new start clears the last result
    fault = 0;
    request(2'b01);
    repeat (20) @(posedge clk);
    if (done || fail) begin
      $display("ERROR start kept the last result");
      errors++;
    end

    // reset in mid-run, then a run with injected faults
    repeat (3000) @(posedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (mbist_hold || bist_sp_en || bist_sp_men || done) begin
      $display("ERROR reset did not stop the run");
      errors++;
    end
    #1;
    rst_n = 1'b1;
    sp_ops = 0;
    tp_ops = 0;
    tp_b_ops = 0;
    run_case(1, 12'hA04);

    if (errors == 0) begin
      $display("BENCH PASS mbist_ctrl_tb");
    end else begin
      $display("BENCH FAIL mbist_ctrl_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
