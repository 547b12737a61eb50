`timescale 1ns / 1ps

// Unit testbench of the clock trees, the result clock divider and the resets.
module clk_rst_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real CAR_HALF = 5.0;
  localparam real TCK_HALF = 20.0;

  logic       core_clk = 1'b0;
  logic       car_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] soft_reset = '0;
  logic       mbist_hold = 1'b0;
  logic       clk_core;
  logic       clk_car;
  logic       clk_res;
  logic       clk_tck;
  logic       rst_core_n;
  logic       rst_car_n;
  logic       rst_ingress_n;
  logic [3:0] rst_chan_n;
  logic       rst_engine_n;
  logic       rst_res_n;
  logic       rst_tck_n;
  logic       res_phase;

  clk_rst dut (
    .core_clk(core_clk),
    .car_clk(car_clk),
    .tck(tck),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .soft_reset(soft_reset),
    .mbist_hold(mbist_hold),
    .clk_core(clk_core),
    .clk_car(clk_car),
    .clk_res(clk_res),
    .clk_tck(clk_tck),
    .rst_core_n(rst_core_n),
    .rst_car_n(rst_car_n),
    .rst_ingress_n(rst_ingress_n),
    .rst_chan_n(rst_chan_n),
    .rst_engine_n(rst_engine_n),
    .rst_res_n(rst_res_n),
    .rst_tck_n(rst_tck_n),
    .res_phase(res_phase)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CAR_HALF) car_clk = ~car_clk;
  always #(TCK_HALF) tck = ~tck;

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $realtime, what);
    end
  endtask

  // RESULT CLOCK SHAPE
  // In functional mode every high and low phase of clk_res is one core period.
  real rise_time = 0.0;
  real fall_time = 0.0;
  int  res_rises = 0;
  logic functional;

  assign functional = !test_mode && !scan_en;

  always @(posedge clk_res) begin
    if (functional && fall_time > 0.0) begin
      check($realtime - fall_time > 8.3, "clk_res low phase cut short");
    end
    rise_time = $realtime;
    res_rises++;
  end

  always @(negedge clk_res) begin
    if (functional && rise_time > 0.0) begin
      check($realtime - rise_time > 8.3 && $realtime - rise_time < 8.4, "clk_res high phase not one core period");
    end
    fall_time = $realtime;
  end

  // RES_PHASE
  // res_phase before a core edge says whether clk_res rises on that edge.
  logic phase_before;
  logic res_before;
  int   phase_checks = 0;

  always @(posedge clk_core) begin
    phase_before = res_phase;
    res_before = clk_res;
    #0.5;
    if (functional && rst_core_n === 1'b1) begin
      check(phase_before === (!res_before && clk_res), "res_phase does not mark the clk_res rising edge");
      phase_checks++;
    end
  end

  // EDGE COUNTS
  int core_pad_edges = 0;
  int core_tree_edges = 0;
  int car_pad_edges = 0;
  int car_tree_edges = 0;

  always @(core_clk) core_pad_edges++;
  always @(clk_core) core_tree_edges++;
  always @(car_clk) car_pad_edges++;
  always @(clk_car) car_tree_edges++;

  // TREE SELECTION
  // Outside shift the trees must follow their pads edge for edge, which holds
  // in functional use and in test mode before the first shift.
  task automatic check_trees(input string mode);
    int core_pad_start;
    int core_tree_start;
    int car_pad_start;
    int car_tree_start;

    // step off a clock edge, where the tree may still be a delta behind its pad
    #0.3;
    core_pad_start = core_pad_edges;
    core_tree_start = core_tree_edges;
    car_pad_start = car_pad_edges;
    car_tree_start = car_tree_edges;
    for (int i = 0; i < 400; i++) begin
      #1.013;
      if (test_mode && scan_en) begin
        check(clk_core === tck && clk_car === tck && clk_res === tck, {mode, ": a tree does not carry tck"});
      end else if (test_mode) begin
        check(clk_core === core_clk && clk_car === car_clk && clk_res === core_clk, {mode, ": wrong test-mode trees"});
      end else begin
        check(clk_core === core_clk && clk_car === car_clk, {mode, ": wrong functional trees"});
      end
      check(clk_tck === tck, {mode, ": clk_tck is not tck"});
    end
    if (!scan_en) begin
      check(core_tree_edges - core_tree_start == core_pad_edges - core_pad_start, {mode, ": clk_core missed a core_clk edge"});
      check(car_tree_edges - car_tree_start == car_pad_edges - car_pad_start, {mode, ": clk_car missed a car_clk edge"});
      check(core_pad_edges - core_pad_start > 90 && car_pad_edges - car_pad_start > 75, {mode, ": too few edges counted"});
    end
  endtask

  // CAPTURE PULSES
  // In test mode no high or low phase of clk_core or clk_car may be shorter
  // than half a period of its pad clock. Pulses that rise with scan_en low are
  // counted, must be full width, and must follow each other by one period.
  localparam real SLACK = 0.05;

  int  core_pulses = 0;
  int  car_pulses = 0;
  real core_rise_at = 0.0;
  real core_fall_at = 0.0;
  real car_rise_at = 0.0;
  real car_fall_at = 0.0;
  logic core_counted = 1'b0;
  logic car_counted = 1'b0;

  function automatic logic near(input real value, input real target);
    return value > target - SLACK && value < target + SLACK;
  endfunction

  always @(posedge clk_core) begin
    if (test_mode && core_fall_at > 0.0) begin
      check($realtime - core_fall_at > CORE_HALF - SLACK, "short low phase on clk_core");
    end
    core_counted = test_mode && !scan_en;
    if (core_counted) begin
      if (core_pulses > 0) begin
        check(near($realtime - core_rise_at, 2.0 * CORE_HALF), "clk_core capture pulses not one period apart");
      end
      core_pulses++;
    end
    core_rise_at = $realtime;
  end

  always @(negedge clk_core) begin
    if (test_mode && core_rise_at > 0.0) begin
      check($realtime - core_rise_at > CORE_HALF - SLACK, "short high phase on clk_core");
      if (core_counted) begin
        check(near($realtime - core_rise_at, CORE_HALF), "clk_core capture pulse not full width");
      end
    end
    core_fall_at = $realtime;
  end

  always @(posedge clk_car) begin
    if (test_mode && car_fall_at > 0.0) begin
      check($realtime - car_fall_at > CAR_HALF - SLACK, "short low phase on clk_car");
    end
    car_counted = test_mode && !scan_en;
    if (car_counted) begin
      if (car_pulses > 0) begin
        check(near($realtime - car_rise_at, 2.0 * CAR_HALF), "clk_car capture pulses not one period apart");
      end
      car_pulses++;
    end
    car_rise_at = $realtime;
  end

  always @(negedge clk_car) begin
    if (test_mode && car_rise_at > 0.0) begin
      check($realtime - car_rise_at > CAR_HALF - SLACK, "short high phase on clk_car");
      if (car_counted) begin
        check(near($realtime - car_rise_at, CAR_HALF), "clk_car capture pulse not full width");
      end
    end
    car_fall_at = $realtime;
  end

  // One shift of two tck periods, then scan_en falls at the given point and
  // stays low for the given time. The tester changes scan_en only while tck
  // is low. Alignment 0 counts the offset from the falling edge of tck, 1 from
  // a rising edge of core_clk and 2 from a rising edge of car_clk.
  int windows = 0;
  int falls_core_high = 0;
  int falls_car_high = 0;

  task automatic capture(input int alignment, input real offset, input real low_time);
    repeat (2) @(negedge tck);
    case (alignment)
      1: @(posedge core_clk);
      2: @(posedge car_clk);
      default: ;
    endcase
    #(offset);
    check(tck === 1'b0, "bench: scan_en falls while tck is high");
    falls_core_high += int'(core_clk);
    falls_car_high += int'(car_clk);
    core_pulses = 0;
    car_pulses = 0;
    scan_en = 1'b0;
    #(low_time);
    check(tck === 1'b0, "bench: scan_en rises while tck is high");
    scan_en = 1'b1;
    assert (core_pulses == 2 && car_pulses == 2)
    else begin
      errors++;
      $error("capture window %0d (alignment %0d, offset %0.2f ns): %0d core and %0d carrier pulses",
             windows, alignment, offset, core_pulses, car_pulses);
    end
    windows++;
  endtask

  task automatic check_resets_follow_pad(input string mode);
    check(rst_core_n === rst_n && rst_car_n === rst_n && rst_res_n === rst_n, {mode, ": synchronized resets do not follow rst_n"});
    check(rst_ingress_n === rst_n && rst_chan_n === {4{rst_n}} && rst_engine_n === rst_n, {mode, ": soft resets do not follow rst_n"});
    check(rst_tck_n === 1'b0, {mode, ": TAP reset not held"});
  endtask

  int edges;

  // Offsets of the fall from a rising clock edge, in half periods: just after
  // it, mid high phase, either side of the falling edge, and just before the
  // next rising edge.
  function automatic real edge_offset(input int k);
    case (k)
      0: return 0.01;
      1: return 0.5;
      2: return 0.98;
      3: return 1.02;
      default: return 1.98;
    endcase
  endfunction

  // POWER-UP
  // The capture gates' flops start unknown, and the trees must still follow
  // their pads from the first edge.
  initial begin
    for (int i = 0; i < 20; i++) begin
      #1.013;
      check(clk_core === core_clk && clk_car === car_clk, "a tree does not follow its pad from power-up");
    end
  end

  initial begin
    // RESET RELEASE
    #3.1;
    trst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1;
    check(rst_core_n === 1'b0 && rst_car_n === 1'b0 && rst_res_n === 1'b0, "resets not asserted");
    check(rst_ingress_n === 1'b0 && rst_chan_n === 4'b0 && rst_engine_n === 1'b0, "unit resets not asserted");
    check(clk_res === 1'b0, "clk_res runs during reset");
    check(rst_tck_n === 1'b1, "rst_tck_n does not follow trst_n");
    #1.0;
    rst_n = 1'b1;
    edges = 0;
    while (rst_core_n !== 1'b1) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
    check(edges == 2, "core reset not released on the second core edge");
    @(posedge core_clk);
    #0.1;
    check(rst_ingress_n === 1'b1 && rst_chan_n === 4'hf && rst_engine_n === 1'b1, "unit resets not released one edge after the core reset");
    edges = 0;
    while (rst_car_n !== 1'b1) begin
      @(posedge car_clk);
      #0.1;
      edges++;
    end
    check(edges == 2, "carrier reset not released on the second car_clk edge");
    edges = 0;
    while (rst_res_n !== 1'b1) begin
      @(posedge clk_res);
      #0.1;
      edges++;
    end
    check(edges == 2, "result reset not released on the second clk_res edge");
    check_trees("func");

    // SOFT RESETS
    for (int b = 0; b < 6; b++) begin
      @(posedge core_clk);
      #1.0;
      soft_reset = 6'(1 << b);
      @(posedge core_clk);
      #0.1;
      check({rst_engine_n, rst_chan_n, rst_ingress_n} === ~soft_reset, "soft reset bit not applied alone");
      check(rst_car_n === (b != 0), "carrier reset does not follow the ingress bit");
      check(rst_core_n === 1'b1 && rst_res_n === 1'b1, "soft reset reached the core or result reset");
      @(posedge core_clk);
      #1.0;
      soft_reset = '0;
      @(posedge core_clk);
      #0.1;
      check({rst_engine_n, rst_chan_n, rst_ingress_n} === 6'h3f, "soft reset not released");
    end
    repeat (4) @(posedge car_clk);
    check(rst_car_n === 1'b1, "carrier reset not released after the ingress bit");
    @(posedge core_clk);
    #1.0;
    mbist_hold = 1'b1;
    @(posedge core_clk);
    #0.1;
    check({rst_engine_n, rst_chan_n, rst_ingress_n, rst_car_n} === 7'h0, "mbist_hold does not reset the units");
    check(rst_core_n === 1'b1 && rst_res_n === 1'b1, "mbist_hold reached the core or result reset");
    #1.0;
    mbist_hold = 1'b0;
    repeat (4) @(posedge car_clk);
    check({rst_engine_n, rst_chan_n, rst_ingress_n, rst_car_n} === 7'h7f, "units stay in reset after mbist_hold");

    // RESET IN A HIGH PHASE OF CLK_RES
    @(posedge clk_res);
    #2.0;
    rst_n = 1'b0;
    #0.1;
    check(rst_res_n === 1'b0, "result reset assertion not asynchronous");
    check(rst_core_n === 1'b1 && rst_car_n === 1'b1, "core reset asserted between core_clk edges");
    check(clk_res === 1'b1, "clk_res high phase cut by the reset");
    edges = 0;
    while (rst_core_n !== 1'b0 && edges < 4) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
    check(edges == 2, "core reset not asserted on the second core edge");
    check({rst_engine_n, rst_chan_n, rst_ingress_n, rst_car_n} === 7'h0, "unit resets not asserted with the core reset");
    repeat (4) @(posedge core_clk);
    check(clk_res === 1'b0, "divider not cleared during reset");
    #1.0;
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    check(rst_res_n === 1'b1, "result reset not released after the second reset");

    // TEST MODE BEFORE THE FIRST SHIFT
    @(negedge tck);
    test_mode = 1'b1;
    check_trees("test mode before a shift");

    // SHIFT
    // The first shift starts with both pad clocks low. A rise of scan_en in a
    // high phase would cut that pulse on the tree, which the pulse checks
    // flag, although the chains hold nothing yet at that point.
    @(negedge tck);
    while (core_clk !== 1'b0 || car_clk !== 1'b0) begin
      #0.1;
    end
    scan_en = 1'b1;
    soft_reset = 6'h3f;
    mbist_hold = 1'b1;
    check_trees("shift");
    check_resets_follow_pad("shift");
    rst_n = 1'b0;
    #0.1;
    check_resets_follow_pad("shift, rst_n low");
    rst_n = 1'b1;
    #0.1;
    check_resets_follow_pad("shift, rst_n high");

    // CAPTURE
    // car_clk keeps its phase to tck, so the offsets sweep it over two
    // periods. The core phase moves by 0.8 periods every tck period as well.
    for (int step = 0; step < 40; step++) begin
      capture(0, 0.25 + 0.47 * step, 80.0);
    end
    for (int k = 0; k < 5; k++) begin
      capture(1, edge_offset(k) * CORE_HALF, 80.0);
      capture(2, edge_offset(k) * CAR_HALF, 80.0);
    end
    capture(0, 3.0, 400.0);
    capture(1, 0.05, 400.0);
    $display("capture windows %0d, scan_en fell with core_clk high %0d and car_clk high %0d times",
             windows, falls_core_high, falls_car_high);
    check(falls_core_high >= 10 && falls_car_high >= 10, "too few falls of scan_en in a high phase");
    check(windows - falls_core_high >= 10 && windows - falls_car_high >= 10, "too few falls of scan_en in a low phase");

    @(negedge tck);
    #1.0;
    core_pulses = 0;
    car_pulses = 0;
    scan_en = 1'b0;
    check_resets_follow_pad("capture");
    #100.0;
    check(core_pulses == 2 && car_pulses == 2, "trees do not stay low after the two capture pulses");
    check(res_phase === 1'b1 && dut.divider_q === 1'b0, "divider not held clear in test mode");

    // BACK TO FUNCTIONAL
    test_mode = 1'b0;
    rise_time = 0.0;
    fall_time = 0.0;
    soft_reset = '0;
    mbist_hold = 1'b0;
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    res_rises = 0;
    repeat (40) @(posedge core_clk);
    check(res_rises >= 17 && res_rises <= 19, "clk_res does not run at half the core rate");
    check_trees("func again");

    $display("res_phase checks %0d errors %0d", phase_checks, errors);
    check(phase_checks > 100, "too few res_phase checks");
    if (errors == 0) begin
      $display("PASS clk_rst_tb");
    end else begin
      $display("FAIL clk_rst_tb");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL clk_rst_tb watchdog");
    $finish;
  end

endmodule
