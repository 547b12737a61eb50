`timescale 1ns / 1ps

module jtag_tap_tb;

  localparam real TCK_NS = 40.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1504_D001;

  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_extest;
  logic        bsr_serial;
  logic [1:0]  mbist_req;
  logic [31:0] mbist_status;

  // pad inputs and core outputs, driven by the testbench
  logic        car_clk;
  logic        car_valid;
  logic        car_sym;
  logic [1:0]  car_chan;
  logic [11:0] car_re;
  logic [11:0] car_im;
  logic        core_clk;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  logic        core_res_clk;
  logic        core_res_valid;
  logic [1:0]  core_res_chan;
  logic [1:0]  core_res_kind;
  logic [15:0] core_res_data;
  logic        core_spi_miso;
  logic        res_clk;
  logic        res_valid;
  logic [1:0]  res_chan;
  logic [1:0]  res_kind;
  logic [15:0] res_data;
  logic        spi_miso;

  jtag_tap dut_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .bsr_extest(bsr_extest),
    .bsr_serial(bsr_serial),
    .mbist_req(mbist_req),
    .mbist_status(mbist_status)
  );

  bsr dut_bsr (
    .tck(tck),
    .trst_n(trst_n),
    .tdi(tdi),
    .capture(bsr_capture),
    .shift(bsr_shift),
    .update(bsr_update),
    .extest(bsr_extest),
    .serial_out(bsr_serial),
    .car_clk(car_clk),
    .car_valid(car_valid),
    .car_sym(car_sym),
    .car_chan(car_chan),
    .car_re(car_re),
    .car_im(car_im),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .core_res_clk(core_res_clk),
    .core_res_valid(core_res_valid),
    .core_res_chan(core_res_chan),
    .core_res_kind(core_res_kind),
    .core_res_data(core_res_data),
    .core_spi_miso(core_spi_miso),
    .res_clk(res_clk),
    .res_valid(res_valid),
    .res_chan(res_chan),
    .res_kind(res_kind),
    .res_data(res_data),
    .spi_miso(spi_miso)
  );

  initial tck = 1'b0;
  always #(TCK_NS / 2.0) tck = ~tck;

  int errors;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s at %0t", what, $time);
      errors++;
    end
  endtask

  // TDO TIMING
  // tdo may change only while tck is low, that is on the falling edge.
  always @(tdo) begin
    if ((tck !== 1'b0) && ($time > 0)) begin
      $display("ERROR tdo changed while tck high at %0t", $time);
      errors++;
    end
  end

  // MBIST REQUEST PULSES
  int start_pulses;
  int clear_pulses;
  int pulse_length;
  int long_pulses;

  always @(posedge tck) begin
    if (mbist_req != 2'b00) begin
      pulse_length++;
      if (pulse_length > 1) begin
        long_pulses++;
      end
      if (mbist_req[0]) begin
        start_pulses++;
      end
      if (mbist_req[1]) begin
        clear_pulses++;
      end
    end else begin
      pulse_length = 0;
    end
  end

  // TAP DRIVER
  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic reset_by_tms;
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle, shift length bits LSB first, update, and return to Run-Test/Idle.
  task automatic shift(input logic ir_scan, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    step(1'b1, 1'b0);
    if (ir_scan) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, {60'd0, code}, out);
    captured = out[3:0];
  endtask

  // BSR EXPECTED CONTENTS
  // Cell 0 is next to tdo.
  function automatic logic [56:0] pad_vector;
    logic [56:0] v;
    v[15:0] = core_res_data;
    v[17:16] = core_res_kind;
    v[19:18] = core_res_chan;
    v[20] = core_res_valid;
    v[21] = core_res_clk;
    v[33:22] = car_im;
    v[45:34] = car_re;
    v[47:46] = car_chan;
    v[48] = car_sym;
    v[49] = car_valid;
    v[50] = car_clk;
    v[51] = core_clk;
    v[52] = rst_n;
    v[53] = spi_sck;
    v[54] = spi_csn;
    v[55] = spi_mosi;
    v[56] = core_spi_miso;
    return v;
  endfunction

  function automatic logic [22:0] pads_out;
    return {spi_miso, res_clk, res_valid, res_chan, res_kind, res_data};
  endfunction

  function automatic logic [22:0] core_out;
    return {core_spi_miso, core_res_clk, core_res_valid, core_res_chan, core_res_kind, core_res_data};
  endfunction

  function automatic logic [22:0] output_cells(input logic [56:0] v);
    return {v[56], v[21:0]};
  endfunction

  task automatic set_pads(input logic [56:0] v);
    core_res_data = v[15:0];
    core_res_kind = v[17:16];
    core_res_chan = v[19:18];
    core_res_valid = v[20];
    core_res_clk = v[21];
    car_im = v[33:22];
    car_re = v[45:34];
    car_chan = v[47:46];
    car_sym = v[48];
    car_valid = v[49];
    car_clk = v[50];
    core_clk = v[51];
    rst_n = v[52];
    spi_sck = v[53];
    spi_csn = v[54];
    spi_mosi = v[55];
    core_spi_miso = v[56];
  endtask

  // SEQUENCE
  logic [63:0] out;
  logic [3:0]  ir_out;
  logic [56:0] pattern_a;
  logic [56:0] pattern_b;
  logic [56:0] pattern_c;
  logic [56:0] preload;
  logic [56:0] second;
  logic [22:0] update_seen;
  logic [63:0] bypass_in;

  initial begin
    errors = 0;
    start_pulses = 0;
    clear_pulses = 0;
    pulse_length = 0;
    long_pulses = 0;
    tms = 1'b1;
    tdi = 1'b0;
    mbist_status = 32'h0;
    pattern_a = 57'h0A5_F00D_1234_5678;
    pattern_b = 57'h1C3_0FF0_AAAA_5555;
    pattern_c = 57'h1FF_FFFF_0000_FFFF;
    preload = 57'h155_5555_5555_5555;
    second = 57'h0AA_AAAA_AAAA_AAAA;
    bypass_in = 64'h0000_00E7_F0A5_5A3C;
    set_pads(pattern_a);
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #3;
    trst_n = 1'b1;
    step(1'b0, 1'b0);

    // idcode after trst_n
    shift(1'b0, 32, 64'h0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n %h", out[31:0]));
    check(tdo == 1'b0, "tdo low outside shift");

    // instruction capture
    load_ir(4'b1111, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));

    // bypass, one-bit delay with a captured zero
    shift(1'b0, 40, bypass_in, out);
    check(out[0] == 1'b0, "BYPASS captures 0");
    check(out[39:1] == bypass_in[38:0], $sformatf("BYPASS delay %h", out[39:0]));

    // an unlisted code selects bypass
    load_ir(4'b0101, ir_out);
    shift(1'b0, 8, 64'h96, out);
    check(out[7:0] == 8'h2C, $sformatf("unlisted code as BYPASS %h", out[7:0]));

    // tms reset restores idcode
    reset_by_tms();
    shift(1'b0, 32, 64'h0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after tms reset %h", out[31:0]));

    // sample and preload
    load_ir(4'b0001, ir_out);
    check(ir_out == 4'b0001, "IR capture before SAMPLE");
    shift(1'b0, 57, {7'd0, preload}, out);
    check(out[56:0] == pattern_a, $sformatf("SAMPLE captured %h, expected %h", out[56:0], pattern_a));
    check(pads_out() == core_out(), "outputs follow the core in SAMPLE");
    set_pads(pattern_b);
    #1;
    check(pads_out() == core_out(), "outputs follow the core after a change");
    shift(1'b0, 57, {7'd0, preload}, out);
    check(out[56:0] == pattern_b, $sformatf("SAMPLE captured %h, expected %h", out[56:0], pattern_b));

    // extest drives the preloaded values from the falling edge of Update-IR
    load_ir(4'b0000, ir_out);
    check(bsr_extest == 1'b1, "EXTEST select");
    check(pads_out() == output_cells(preload), $sformatf("EXTEST outputs %h, expected %h", pads_out(), output_cells(preload)));
    set_pads(pattern_c);
    #1;
    check(pads_out() == output_cells(preload), "EXTEST outputs ignore the core");

    // in EXTEST the output cells capture the core side and the input cells the pads
    shift(1'b0, 57, {7'd0, second}, out);
    check(out[56:0] == pattern_c, $sformatf("EXTEST captured %h, expected %h", out[56:0], pattern_c));
    check(pads_out() == output_cells(second), $sformatf("EXTEST update %h, expected %h", pads_out(), output_cells(second)));

    // the update takes effect on the falling edge in Update-DR
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 57; i++) begin
      step(i == 56, preload[i]);
    end
    step(1'b1, 1'b0);
    update_seen = pads_out();
    check(update_seen == output_cells(second), "outputs changed before Update-DR");
    @(negedge tck);
    #1;
    check(pads_out() == output_cells(preload), "outputs not updated on the falling edge of Update-DR");
    tms = 1'b0;
    @(posedge tck);

    // leaving extest returns the pads to the core
    load_ir(4'b1111, ir_out);
    check(bsr_extest == 1'b0, "EXTEST select after BYPASS");
    check(pads_out() == core_out(), "outputs follow the core after EXTEST");

    // trst_n in extest returns the pads to the core
    load_ir(4'b0000, ir_out);
    check(pads_out() == output_cells(preload), "EXTEST outputs before trst_n");
    #5;
    trst_n = 1'b0;
    #5;
    check(pads_out() == core_out(), "outputs follow the core during trst_n");
    check(tdo == 1'b0, "tdo low during trst_n");
    @(posedge tck);
    #3;
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    shift(1'b0, 32, 64'h0, out);
    check(out[31:0] == IDCODE_VALUE, "IDCODE after trst_n in EXTEST");

    // mbist control pulses
    load_ir(4'b1000, ir_out);
    check(start_pulses == 0 && clear_pulses == 0, "no request before MBIST_CTRL update");
    shift(1'b0, 2, 64'h1, out);
    check(out[1:0] == 2'b00, "MBIST_CTRL captures zero");
    repeat (4) step(1'b0, 1'b0);
    check(start_pulses == 1 && clear_pulses == 0, $sformatf("start pulses %0d clear pulses %0d", start_pulses, clear_pulses));
    shift(1'b0, 2, 64'h2, out);
    repeat (4) step(1'b0, 1'b0);
    check(start_pulses == 1 && clear_pulses == 1, $sformatf("start pulses %0d clear pulses %0d", start_pulses, clear_pulses));
    shift(1'b0, 2, 64'h0, out);
    repeat (4) step(1'b0, 1'b0);
    check(start_pulses == 1 && clear_pulses == 1, "a zero write requests nothing");
    check(long_pulses == 0, "request longer than one tck period");

    // mbist status, captured through the synchronizer
    mbist_status = 32'h5003_4009;
    repeat (3) step(1'b0, 1'b0);
    load_ir(4'b1001, ir_out);
    shift(1'b0, 32, 64'h0, out);
    check(out[31:0] == 32'h5003_4009, $sformatf("MBIST_STAT %h", out[31:0]));
    mbist_status = 32'hFFFC_0002;
    repeat (3) step(1'b0, 1'b0);
    shift(1'b0, 32, 64'h0, out);
    check(out[31:0] == 32'hFFFC_0002, $sformatf("MBIST_STAT %h", out[31:0]));

    // pause in shift keeps the register
    load_ir(4'b0010, ir_out);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 16; i++) begin
      step(i == 15, 1'b0);
      out[i] = tdo;
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    check(tdo == 1'b0, "tdo low in Pause-DR");
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 16; i < 32; i++) begin
      step(i == 31, 1'b0);
      out[i] = tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE across Pause-DR %h", out[31:0]));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
