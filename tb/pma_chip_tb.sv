// Self-checking top-level testbench of pma_chip, driven by generated run files.
`timescale 1ns/1ps

module pma_chip_tb;

  // PINS
  logic        car_clk;
  logic        car_valid;
  logic        car_sym;
  logic [1:0]  car_chan;
  logic [11:0] car_re;
  logic [11:0] car_im;
  wire         res_clk;
  wire         res_valid;
  wire  [1:0]  res_chan;
  wire  [1:0]  res_kind;
  wire  [15:0] res_data;
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  wire         spi_miso;
  logic        tck;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        trst_n;

  pma_chip dut (
    .car_clk   (car_clk),
    .car_valid (car_valid),
    .car_sym   (car_sym),
    .car_chan  (car_chan),
    .car_re    (car_re),
    .car_im    (car_im),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_chan  (res_chan),
    .res_kind  (res_kind),
    .res_data  (res_data),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n)
  );

  // RUN FILE FORMATS
  // Script op: {op[7:0], arg0[23:0], arg1[31:0], arg2[31:0], arg3[31:0]}.
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_MARK_WAIT = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_CHIP_RESET = 6;
  localparam int OP_DRAIN = 7;
  localparam int OP_READ_RANGE = 8;
  localparam int OP_TAP_RESET = 9;
  localparam int OP_SPI_CUT = 10;
  localparam int OP_MBIST = 11;
  localparam int OP_QUIET = 12;
  localparam int OP_IDCODE = 13;
  localparam int OP_READ_SRANGE = 14;
  localparam int OP_WATCHDOG = 15;
  localparam int OP_WRITE_AT = 16;
  localparam int OP_KEPT = 17;
  localparam int OP_RESET_AT = 18;

  // Carrier entry: {flags[3:0] (valid, sym, last, mark), chan[1:0], 2'b0, wait[11:0], re[11:0], im[11:0]}.
  // Expected word: {flags[3:0] (bit 0: data not modelled, bit 1: a reset may drop it), sym[11:0], chan[1:0],
  // kind[1:0], data[15:0]}.
  localparam int SCRIPT_DEPTH = 4096;
  localparam int CARRIER_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 8192;
  localparam int MAX_SYMBOLS = 1024;

  // Every entry starts as a pattern that no generated file holds, so a missing
  // or short file shows up as a missing end marker.
  localparam logic [43:0] CARRIER_UNSET = 44'hEEE_EEEE_EEEE;
  localparam logic [35:0] EXPECT_UNSET = 36'hE_EEEE_EEEE;

  logic [127:0] script_mem [SCRIPT_DEPTH];
  logic [43:0]  carrier_mem [CARRIER_DEPTH];
  logic [35:0]  expect_mem [EXPECT_DEPTH];

  // RUN STATE
  string test_name;
  string case_dir;
  real   period_ns = 8.333;
  real   car_period_ns = 10.0;
  real   tck_period_ns = 40.0;
  real   watchdog_us;
  int    error_count;
  bit    clocks_running;
  bit    verbose;
  bit    free_clocks;                   // car_clk and tck never stop
  bit    car_clk_hold;
  bit    car_clk_early;                 // car_clk runs again before a timed release
  bit    tck_hold;
  bit    core_clk_hold;                 // core_clk stays low from its next fall

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clocks_running && !(core_clk_hold && !core_clk)) begin
        core_clk = ~core_clk;
      end
    end
  end

  // car_clk and tck stop low while held and start again on their own grid, so
  // every edge they give falls where a free-running clock's would. Most of the
  // simulation time goes to clock edges, whether or not any logic moves.
  initial begin
    longint edge_count;
    car_clk = 1'b0;
    edge_count = 0;
    forever begin
      edge_count++;
      #(3.1 + edge_count * car_period_ns / 2.0 - $realtime);
      if (clocks_running) begin
        car_clk = ~car_clk;
      end
      if (car_clk_hold && !car_clk) begin
        wait (!car_clk_hold);
        while (3.1 + (edge_count + 1) * car_period_ns / 2.0 < $realtime) begin
          edge_count += 2;
        end
      end
    end
  end

  initial begin
    longint edge_count;
    tck = 1'b0;
    edge_count = 0;
    forever begin
      edge_count++;
      #(7.0 + edge_count * tck_period_ns / 2.0 - $realtime);
      tck = ~tck;
      if (tck_hold && !tck) begin
        wait (!tck_hold);
        while (7.0 + (edge_count + 1) * tck_period_ns / 2.0 < $realtime) begin
          edge_count += 2;
        end
      end
    end
  end

  // ERROR REPORTING
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int cycles_of(input realtime span);
    int whole;
    whole = int'(span / period_ns);
    if (real'(whole) * period_ns < span - 0.001) begin
      whole++;
    end
    return whole;
  endfunction

  // CORE CYCLE COUNTER
  longint core_cycle;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SPI MASTER
  // Mode 0 at core_clk / 16, most significant bit first, 56-bit frame.
  task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                           input int bit_count, output logic [31:0] read_data);
    logic [55:0] frame;
    real half;
    half = 8.0 * period_ns;
    frame = {read, address, 8'h00, write_data};
    read_data = '0;
    spi_csn = 1'b0;
    spi_mosi = frame[55];
    #(half);
    /*verilator unroll_disable*/
    for (int index = 55; index >= 56 - bit_count; index--) begin
      spi_sck = 1'b1;
      if (index < 32) begin
        read_data[index] = spi_miso;
        if (!read && spi_miso !== 1'b0) begin
          fail($sformatf("spi_miso is %b during the data bits of a write", spi_miso));
        end
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b outside the data bits of a read", spi_miso));
      end
      #(half);
      spi_sck = 1'b0;
      if (index > 0) begin
        spi_mosi = frame[index - 1];
      end
      #(half);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(6.0 * period_ns);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, address, data, 56, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, 56, data);
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling edge of TCK, TDO is sampled on the rising edge.
  longint tck_fall_cycle;               // core_clk edges before the last falling tck edge

  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tck_fall_cycle = core_cycle;
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int steps);
    bit unused;
    /*verilator unroll_disable*/
    repeat (steps) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of length bits back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    /*verilator unroll_disable*/
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out_bit);
      data_out[index] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Every pause state of both columns: the instruction register is loaded with
  // IDCODE through Pause-IR, then IDCODE is read in two halves around Pause-DR.
  task automatic tap_pause_walk();
    bit out_bit;
    logic [3:0]  captured_ir;
    logic [31:0] captured_dr;
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b1, 1'b0, out_bit);      // Capture-IR to Exit1-IR
    tap_step(1'b0, 1'b0, out_bit);      // Pause-IR
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b1, 1'b0, out_bit);      // Exit2-IR
    tap_step(1'b0, 1'b0, out_bit);      // Shift-IR
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, 1'(4'b0010 >> index), out_bit);
      captured_ir[index] = out_bit;
    end
    tap_step(1'b0, 1'b0, out_bit);      // Pause-IR
    tap_step(1'b1, 1'b0, out_bit);      // Exit2-IR
    tap_step(1'b1, 1'b0, out_bit);      // Update-IR
    tap_step(1'b0, 1'b0, out_bit);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured_ir));
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b1, 1'b0, out_bit);      // Capture-DR to Exit1-DR
    tap_step(1'b1, 1'b0, out_bit);      // Update-DR
    tap_step(1'b1, 1'b0, out_bit);      // Select-DR-Scan
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);      // Shift-DR
    /*verilator unroll_disable*/
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 15 || index == 31, 1'b0, out_bit);
      captured_dr[index] = out_bit;
      if (index == 15) begin
        tap_step(1'b0, 1'b0, out_bit);  // Pause-DR
        tap_step(1'b0, 1'b0, out_bit);
        tap_step(1'b1, 1'b0, out_bit);  // Exit2-DR
        tap_step(1'b0, 1'b0, out_bit);  // Shift-DR
      end
    end
    tap_step(1'b0, 1'b0, out_bit);      // Pause-DR
    tap_step(1'b1, 1'b0, out_bit);      // Exit2-DR
    tap_step(1'b1, 1'b0, out_bit);      // Update-DR
    tap_step(1'b0, 1'b0, out_bit);
    if (captured_dr !== 32'h1504_D001) begin
      fail($sformatf("IDCODE reads %h through Pause-DR, expected 1504d001", captured_dr));
    end
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_check_idcode(input string context_name);
    logic [63:0] captured;
    tap_scan(1'b0, 32, 64'h0, captured);
    if (captured[31:0] !== 32'h1504_D001) begin
      fail($sformatf("%s: IDCODE reads %h, expected 1504d001", context_name, captured[31:0]));
    end
  endtask

  // CARRIER DRIVER
  // A carrier is put on the bus by nonblocking assignments at the car_clk edge
  // before the one that samples it, which saves a time step per carrier. Idle
  // data still changes 3.0 ns after an edge. Both are inside the 4.0 ns input
  // delay.
  int      carrier_index;
  int      marker_parked;
  bit      marker_release;
  bit      carriers_done;
  bit      stream_ended;
  int      symbol_count [4];
  realtime last_sample_time [4][MAX_SYMBOLS];
  realtime symbol_start_time [4];

  // Waits for rising car_clk edges. A long wait lets car_clk stop after the
  // last carrier has had 16 edges to reach the core, and start 8 edges before
  // the end, so a reset released meanwhile is through its synchronizer.
  task automatic car_edges(input int count);
    if (free_clocks || count < 40) begin
      repeat (count) @(posedge car_clk);
      return;
    end
    repeat (16) @(posedge car_clk);
    car_clk_hold = 1'b1;
    #((count - 23) * car_period_ns - 1.0);
    car_clk_hold = 1'b0;
    repeat (8) @(posedge car_clk);
  endtask

  // A parked stream lets car_clk stop 16 edges after it parks. A soft reset
  // of the ingress may be released meanwhile, so the next carrier then
  // comes at least four edges after the restart. Before a release timed to a
  // core edge the script starts car_clk itself, and the next carrier keeps
  // its own wait.
  int restart_edges;

  task automatic park_stop();
    int edges;
    edges = 0;
    while (!marker_release && edges < 16) begin
      @(posedge car_clk or posedge marker_release);
      edges++;
    end
    if (!marker_release && !free_clocks) begin
      car_clk_hold = 1'b1;
      wait (marker_release || car_clk_early);
      car_clk_hold = 1'b0;
      if (marker_release) begin
        restart_edges = 4;
      end else begin
        wait (marker_release);
      end
    end else begin
      wait (marker_release);
    end
  endtask

  task automatic drive_idle();
    car_valid = 1'b0;
    car_sym = 1'b0;
    car_chan = 2'($urandom);
    car_re = 12'($urandom);
    car_im = 12'($urandom);
  endtask

  // The driver runs from an always block, because the nonblocking assignments
  // of an initial block become blocking ones in this simulator and would race
  // the ingress flops.
  bit      carriers_start;

  always begin
    wait (carriers_start);
    carriers_start = 1'b0;
    carrier_driver();
  end

  task automatic carrier_driver();
    logic [43:0] entry;
    int wait_cycles;
    int channel;
    carrier_index = 0;
    carriers_done = 1'b0;
    stream_ended = 1'b0;
    restart_edges = 0;
    forever begin
      entry = carrier_mem[carrier_index];
      if (entry === 44'hFFF_FFFF_FFFF || entry === CARRIER_UNSET || $isunknown(entry)) begin
        break;
      end
      carrier_index++;
      wait_cycles = int'(entry[35:24]);

      // after a stop, edges for the ingress reset synchronizer before the next carrier
      if (restart_edges > wait_cycles) begin
        repeat (restart_edges - wait_cycles) @(posedge car_clk);
      end
      restart_edges = 0;

      // Idle data changes once per gap, which keeps long gaps cheap to simulate.
      if (wait_cycles > 0) begin
        @(posedge car_clk);
        #3.0;
        drive_idle();
        car_edges(wait_cycles - 1);
      end
      if (entry[40]) begin
        @(posedge car_clk);
        #3.0;
        drive_idle();
        marker_parked = int'(entry[23:0]);
        park_stop();
        marker_release = 1'b0;
        marker_parked = -1;
      end else if (entry[43]) begin
        channel = int'(entry[39:38]);
        @(posedge car_clk);
        car_valid <= 1'b1;
        car_sym <= entry[42];
        car_chan <= entry[39:38];
        car_re <= entry[23:12];
        car_im <= entry[11:0];
        if (entry[42]) begin
          symbol_count[channel]++;
          if (symbol_start_time[channel] > 0.0
              && $realtime - symbol_start_time[channel] < 13440.0 * period_ns) begin
            fail($sformatf("channel %0d starts a symbol %0d core cycles after its last, below 13440", channel,
                           cycles_of($realtime - symbol_start_time[channel]) - 1));
          end
          symbol_start_time[channel] = $realtime;
        end
        if (entry[41] && symbol_count[channel] > 0) begin
          fork
            begin
              automatic int symbol = symbol_count[channel] - 1;
              automatic int chan_copy = channel;
              @(posedge car_clk);
              last_sample_time[chan_copy][symbol % MAX_SYMBOLS] = $realtime;
            end
          join_none
        end
      end
    end
    @(posedge car_clk);
    #3.0;
    drive_idle();
    carriers_done = 1'b1;
    stream_ended = 1'b1;
    if (!free_clocks) begin
      repeat (16) @(posedge car_clk);
      car_clk_hold = 1'b1;
    end
  endtask

  // RESULT MONITOR
  // One list per channel and kind, index channel * 3 + kind. Verilator 5.046
  // mixes up the members of an unpacked array of queues, so these are plain
  // arrays with head and tail counters.
  localparam int LIST_DEPTH = 2048;
  logic [35:0] expected_list [12][LIST_DEPTH];
  int      expected_head [12];
  int      expected_tail [12];
  int      words_received;
  int      words_required;              // words that matched an expected word no reset may drop
  int      words_kept;                  // timing words that a reset might have dropped
  int      words_unmodelled;
  int      agc_worst;
  int      agc_measured;
  int      profile_worst;
  int      profile_measured;
  int      busy_edges [$];
  int      res_edge_count;
  int      last_busy_edge;
  int      gain_symbol_seen [4][MAX_SYMBOLS];
  bit      timing_pending [4];
  bit      quiet_window;

  // Outputs are judged once rst_n has been seen low at a core_clk edge. The
  // gate-level runs start from random flop states, and at time 0 a res_clk
  // edge can sample res_valid before the reset has reached the result flops.
  bit      reset_acted;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0) begin
      reset_acted <= 1'b1;
    end
  end

  always @(posedge res_clk) begin
    res_edge_count <= res_edge_count + 1;
    if (!clocks_running || !reset_acted) begin
      // not judged: before the reset, or boundary-scan outputs in the TAP run
    end else if (res_valid === 1'b1) begin
      check_word(res_chan, res_kind, res_data);
      last_busy_edge <= res_edge_count;
    end else if (res_valid !== 1'b0 && rst_n === 1'b1) begin
      fail($sformatf("res_valid is %b", res_valid));
    end
  end

  function automatic void check_word(input logic [1:0] channel, input logic [1:0] kind, input logic [15:0] data);
    logic [35:0] expected;
    int symbol;
    int latency;
    words_received++;
    if ($isunknown({channel, kind, data})) begin
      fail($sformatf("result word with unknown bits: chan %b kind %b data %h", channel, kind, data));
      return;
    end
    if (quiet_window) begin
      fail($sformatf("result word chan %0d kind %0d data %h while no word may leave", channel, kind, data));
      return;
    end
    if (kind == 2'd3) begin
      fail($sformatf("result word of kind 3 on channel %0d", channel));
      return;
    end
    skip_dropped(3 * channel + kind, symbol_count[channel] - 1);
    if (expected_head[3 * channel + kind] == expected_tail[3 * channel + kind]) begin
      fail($sformatf("unexpected result word chan %0d kind %0d data %h", channel, kind, data));
      return;
    end
    expected = expected_list[3 * channel + kind][expected_head[3 * channel + kind]];
    expected_head[3 * channel + kind]++;
    symbol = int'(expected[31:20]);
    if (!expected[33]) begin
      words_required++;
    end else if (kind == 2'd1) begin
      words_kept++;
    end
    if (expected[32]) begin
      words_unmodelled++;
    end else if (expected[15:0] !== data) begin
      fail($sformatf("chan %0d kind %0d symbol %0d: data %h, model %h", channel, kind, symbol, data, expected[15:0]));
    end
    latency = cycles_of($realtime - last_sample_time[channel][symbol % MAX_SYMBOLS]);
    if (verbose) begin
      $display("word %0.1f ns: chan %0d kind %0d symbol %0d data %h, %0d core cycles after the last carrier",
               $realtime, channel, kind, symbol, data, latency);
    end
    case (kind)
      2'd0: begin
        gain_symbol_seen[channel][symbol % MAX_SYMBOLS] = 1;
        if (res_edge_count - last_busy_edge > 10) begin
          agc_measured++;
          if (latency > agc_worst) begin
            agc_worst = latency;
          end
          if (latency > 18) begin
            fail($sformatf("chan %0d symbol %0d: gain word %0d core cycles after the last carrier, idle bus", channel, symbol, latency));
          end
        end
      end
      2'd1: begin
        if (gain_symbol_seen[channel][symbol % MAX_SYMBOLS] == 0) begin
          fail($sformatf("chan %0d symbol %0d: timing word before its gain word", channel, symbol));
        end
        if (timing_pending[channel]) begin
          fail($sformatf("chan %0d symbol %0d: two timing words without a depth word", channel, symbol));
        end
        timing_pending[channel] = 1'b1;
        profile_measured++;
        if (latency > profile_worst) begin
          profile_worst = latency;
        end
      end
      default: begin
        if (!timing_pending[channel]) begin
          fail($sformatf("chan %0d symbol %0d: depth word without a timing word before it", channel, symbol));
        end
        timing_pending[channel] = 1'b0;
      end
    endcase
  endfunction

  // DROPPED WORDS
  // A word whose profile may meet a reset is expected with flag bit 1. It
  // leaves before the channel's next car_sym, so a word of the channel's
  // latest symbol passes over such words of earlier symbols that never came.
  function automatic void skip_dropped(input int list, input int latest);
    logic [35:0] head;
    while (expected_head[list] < expected_tail[list]) begin
      head = expected_list[list][expected_head[list]];
      if (!head[33] || int'(head[31:20]) >= (latest & 12'hFFF)) begin
        break;
      end
      expected_head[list]++;
    end
  endfunction

  function automatic int words_outstanding();
    int count;
    count = 0;
    for (int list = 0; list < 12; list++) begin
      for (int index = expected_head[list]; index < expected_tail[list]; index++) begin
        if (!expected_list[list][index][33]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // RESET AND CLOCK CHECKS AT THE PINS
  // res_valid must be low while rst_n is low; a res_clk phase never ends early.
  realtime res_rise_time;
  realtime res_fall_time;
  bit      test_window;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0 && res_valid !== 1'b0 && core_cycle > 2) begin
      fail($sformatf("res_valid is %b while rst_n is low", res_valid));
    end
  end

  always @(posedge res_clk) begin
    if (clocks_running && !test_window && res_fall_time > 0.0 && $realtime - res_fall_time < 0.95 * period_ns) begin
      fail($sformatf("res_clk low phase of %0.3f ns", $realtime - res_fall_time));
    end
    res_rise_time = $realtime;
  end

  always @(negedge res_clk) begin
    if (clocks_running && !test_window && res_rise_time > 0.0 && $realtime - res_rise_time < 0.95 * period_ns) begin
      fail($sformatf("res_clk high phase of %0.3f ns", $realtime - res_rise_time));
    end
    res_fall_time = $realtime;
  end

  // CHIP RESET
  // rst_n is released between core_clk edges. The first access is made on the
  // third core_clk edge after the release: two for the reset synchronizer and one
  // for the first flop behind it.
  task automatic chip_reset(input int low_cycles);
    @(negedge core_clk);
    #1.3;
    rst_n = 1'b0;
    wait_core(low_cycles);
    @(negedge core_clk);
    #1.3;
    rst_n = 1'b1;
    foreach (timing_pending[channel]) begin
      timing_pending[channel] = 1'b0;
    end
    wait_core(3);
  endtask

  // RESET JUST BEFORE A CORE EDGE
  // rst_n falls lead_ps before the core_clk edge that follows the given number
  // of core edges after the car_clk edge that samples carrier entry `entry`.
  // The entry must have no wait, so the driver puts it on the bus at the first
  // car_clk edge after taking it. rst_n rises as in chip_reset.
  task automatic reset_before_edge(input int entry, input int edges, input int low_cycles, input int lead_ps);
    wait (carrier_index > entry || carriers_done);
    if (carrier_index != entry + 1) begin
      fail($sformatf("the stream is past carrier entry %0d before the reset that follows it", entry));
      return;
    end
    @(posedge car_clk);
    @(posedge car_clk);
    wait_core(edges);
    #(period_ns - real'(lead_ps) / 1000.0);
    rst_n = 1'b0;
    wait_core(low_cycles);
    @(negedge core_clk);
    #1.3;
    rst_n = 1'b1;
    foreach (timing_pending[channel]) begin
      timing_pending[channel] = 1'b0;
    end
    wait_core(3);
  endtask

  // MEMORY SELF-TEST THROUGH THE TAP
  realtime mbist_start_time;            // falling tck edge in Update-DR of the start
  longint  mbist_start_cycle;           // core_clk edges before that tck edge

  // The interface counts the events of a run from the falling tck edge in
  // Update-DR of the start. done rises on core_clk edge 20,496 after it, with
  // the request through its synchronizer in two edges. A window access that
  // waited is made in the cycle that ends there, and the ingress, the
  // channels and the engines leave reset on that edge.
  localparam int MBIST_END_EDGE = 20496;

  // Releases the stream, parked at a marker while the test runs, on the core
  // edge at which the run ends, and closes the window in which no word may
  // leave. The next carrier, with a wait of w cycles, is then sampled on
  // car_clk edge w + 2 after that core edge. car_clk starts 48 core cycles
  // earlier.
  task automatic mbist_end_release();
    longint end_cycle;
    end_cycle = mbist_start_cycle + MBIST_END_EDGE;
    @(negedge core_clk);
    if (mbist_start_time == 0.0 || core_cycle > end_cycle - 48) begin
      fail($sformatf("the stream is armed for the end of the self-test %0d core cycles before it, under 48",
                     end_cycle - core_cycle));
      return;
    end
    wait_core(int'(end_cycle - 48 - core_cycle));
    car_clk_early = 1'b1;
    wait_core(48);
    quiet_window = 1'b0;
    marker_release = 1'b1;
    car_clk_early = 1'b0;
  endtask

  // While the test runs MBIST_STAT reads 0 apart from the cycle count. The word
  // is the one at the first rising tck edge of the scan, two edges before the
  // capture. Its count trails the core edges since the start by 5.4 to 6.6
  // cycles in the RTL (request synchronizer, start state, edge phases), and a
  // window of 2 to 9 cycles still shows an error of 8 or more. The word is
  // exact only without delays, where every status bit crosses on one tck edge.
  task automatic check_running_status(input logic [31:0] status, input realtime sampled);
    real elapsed;
    int low;
    int high;
    elapsed = (sampled - mbist_start_time) / period_ns;
    low = int'($floor(elapsed)) - 9;
    high = int'($ceil(elapsed)) - 2;
    if (status[13:0] !== 14'h0) begin
      fail($sformatf("MBIST_STAT reads %h while the test runs, expected 0 below the cycle count", status));
    end
    if (int'(status[31:14]) < low || int'(status[31:14]) > high) begin
      fail($sformatf("MBIST_STAT cycle count %0d while the test runs, expected %0d to %0d", status[31:14],
                     low, high));
    end
  endtask

  // test_mode rises between core edges 3 and 4 after the start, once the
  // request is through its synchronizer and before the hold reaches the units
  // on edge 5, and falls 30 edges after the run has ended. The TAP is held in
  // reset meanwhile, and the result bus has no load slot.
  task automatic mbist_in_test_mode();
    while (core_cycle < mbist_start_cycle + 3) begin
      @(negedge core_clk);
    end
    if (core_cycle != mbist_start_cycle + 3) begin
      fail($sformatf("test_mode rises %0d core edges after the self-test start, not between 3 and 4",
                     core_cycle - mbist_start_cycle));
    end
    test_window = 1'b1;
    quiet_window = 1'b1;
    test_mode = 1'b1;
    while (core_cycle < mbist_start_cycle + MBIST_END_EDGE + 30) begin
      @(negedge core_clk);
    end
    test_mode = 1'b0;
    quiet_window = 1'b0;
    wait_core(4);
    test_window = 1'b0;
    tap_idle(1);
  endtask

  // Phase 1 starts the test, phase 2 polls MBIST_STAT until done; 3 does both.
  // Adding 8 runs the test in test mode, where every wrapper holds BIST_EN
  // low, so no macro takes the march and every one of them fails it.
  // The script's MBIST step with bit 2 set runs mbist_end_release instead.
  task automatic run_mbist(input logic [3:0] phase);
    logic [63:0] status;
    logic [63:0] unused;
    realtime sampled;
    int polls;
    if (phase[0]) begin
      tap_instruction(4'b1000);
      tap_scan(1'b0, 2, 64'h2, unused);
      tap_scan(1'b0, 2, 64'h1, unused);
      mbist_start_time = $realtime - tck_period_ns / 2.0;
      mbist_start_cycle = tck_fall_cycle;
      if (phase[3]) begin
        mbist_in_test_mode();
      end
    end
    if (!phase[1]) begin
      return;
    end
    tap_instruction(4'b1001);
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 400) begin
      tap_idle(50);
      sampled = $realtime + tck_period_ns;
      tap_scan(1'b0, 32, 64'h0, status);
      polls++;
      if (status[0] === 1'b0 && mbist_start_time > 0.0) begin
        check_running_status(status[31:0], sampled);
      end
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("MBIST_STAT never shows done, last %h", status[31:0]));
    end else begin
      $display("FIGURE mbist_cycles %0d", status[31:14]);
      if (phase[3] && (status[1] !== 1'b1 || status[13:2] !== 12'hFFF)) begin
        fail($sformatf("MBIST in test mode reports fail %b, macros %b, expected every macro", status[1],
                       status[13:2]));
      end else if (!phase[3] && (status[1] !== 1'b0 || status[13:2] !== 12'h0)) begin
        fail($sformatf("MBIST reports a failure: fail %b, macros %b", status[1], status[13:2]));
      end
      // The self-test plan gives exactly 20,491 cycles, within the limit of 49,999.
      if (status[31:14] != 20491) begin
        fail($sformatf("MBIST cycle count %0d, the march takes 20491", status[31:14]));
      end
    end
    // A clear alone drops the whole status word (Memory self-test).
    tap_instruction(4'b1000);
    tap_scan(1'b0, 2, 64'h2, unused);
    tap_scan(1'b0, 2, 64'h0, unused);
    tap_instruction(4'b1001);
    tap_idle(8);
    tap_scan(1'b0, 32, 64'h0, status);
    if (status[31:0] !== 32'h0) begin
      fail($sformatf("MBIST_STAT reads %h after a clear, expected 0", status[31:0]));
    end
    tap_instruction(4'b0010);
  endtask

  // WRITE TIMED TO A LAST CARRIER
  // The interface puts a SOFT_RESET write into effect on the fifth rising
  // core_clk edge after the SCK rise that samples the frame's last bit. The
  // frame starts half a core period after core edge cycles - 893, so that
  // rise comes about 3 ns after edge cycles - 5, clear of both edges. Edges
  // are counted from the car_clk edge after the one that sampled the
  // channel's last carrier, which writes it into the ingress FIFO. Counted
  // from the sampling edge, the count would move by one with the phase of
  // the two clocks.
  localparam int FRAME_LAST_RISE = 888;   // core periods from spi_csn low to the last SCK rise

  task automatic write_at(input logic [14:0] address, input logic [31:0] data, input int channel,
                          input int symbol, input int cycles);
    realtime sampled;
    int start;
    start = cycles - 5 - FRAME_LAST_RISE;
    while (symbol_count[channel] - 1 < symbol || last_sample_time[channel][symbol % MAX_SYMBOLS] == 0.0) begin
      @(posedge core_clk);
    end
    sampled = last_sample_time[channel][symbol % MAX_SYMBOLS] + car_period_ns;
    if (symbol_count[channel] - 1 != symbol || cycles_of($realtime - sampled) > start) begin
      fail($sformatf("write of %h for chan %0d symbol %0d comes too late for edge %0d", address, channel,
                     symbol, cycles));
      return;
    end
    while (cycles_of($realtime - sampled) < start) begin
      @(posedge core_clk);
    end
    #(period_ns / 2.0);
    spi_write(address, data);
  endtask

  // SCRIPT EXECUTION
  task automatic check_field(input string what, input logic [14:0] address, input logic [31:0] value,
                             input logic [31:0] mask, input logic [31:0] low, input logic [31:0] high,
                             input bit ranged, input bit signed_field);
    logic [31:0] field;
    int shift;
    int width;
    longint signed_value;
    field = value & mask;
    if (!ranged) begin
      if (field !== low) begin
        fail($sformatf("%s %h reads %h, expected %h under mask %h", what, address, value, low, mask));
      end
      return;
    end
    shift = 0;
    while (shift < 32 && mask[shift] == 1'b0) begin
      shift++;
    end
    width = $countones(mask);
    field = field >> shift;
    signed_value = longint'(field);
    if (signed_field && field[width - 1]) begin
      signed_value = signed_value - (longint'(1) << width);
    end
    if (signed_field ? (signed_value < longint'(signed'(low)) || signed_value > longint'(signed'(high)))
                     : (field < low || field > high)) begin
      fail($sformatf("%s %h field %h is %0d, outside %0d to %0d", what, address, mask, signed_value,
                     signed_field ? signed'(low) : low, signed_field ? signed'(high) : high));
    end
  endtask

  task automatic run_script();
    logic [127:0] op;
    logic [31:0]  data;
    int step;
    int limit;
    step = 0;
    forever begin
      op = script_mem[step];
      if ($isunknown(op)) begin
        fail($sformatf("script step %0d is unreadable", step));
        break;
      end
      step++;
      case (int'(op[127:120]))
        OP_END: break;
        OP_WRITE: spi_write(op[110:96], op[95:64]);
        OP_READ: begin
          spi_read(op[110:96], data);
          check_field("register", op[110:96], data, op[95:64], op[63:32], 32'h0, 1'b0, 1'b0);
        end
        OP_READ_RANGE, OP_READ_SRANGE: begin
          spi_read(op[110:96], data);
          check_field("register", op[110:96], data, op[95:64], op[63:32], op[31:0], 1'b1,
                      op[127:120] == OP_READ_SRANGE);
        end
        OP_WAIT: wait_core(int'(op[95:64]));
        OP_MARK_WAIT: begin
          if (marker_parked != int'(op[119:96])) begin
            wait (marker_parked == int'(op[119:96]) || stream_ended);
            if (marker_parked != int'(op[119:96])) begin
              fail($sformatf("carrier stream never reached marker %0d", op[119:96]));
            end else begin
              @(posedge car_clk);
            end
          end
        end
        OP_RELEASE: marker_release = 1'b1;
        OP_CHIP_RESET: chip_reset(int'(op[95:64]));
        OP_DRAIN: begin
          limit = 0;
          while ((words_required < int'(op[63:32]) || (!carriers_done && marker_parked < 0))
                 && limit < int'(op[95:64])) begin
            @(posedge core_clk);
            limit++;
          end
          if (words_required < int'(op[63:32])) begin
            fail($sformatf("%0d of %0d result words after %0d core cycles of draining", words_required,
                           op[63:32], limit));
          end
          wait_core(400);
        end
        OP_TAP_RESET: begin
          tck_hold = 1'b0;
          @(negedge tck);
          trst_n = 1'b0;
          @(negedge tck);
          trst_n = 1'b1;
          tap_idle(1);
          tck_hold = !free_clocks;
        end
        OP_SPI_CUT: begin
          spi_frame(op[31], op[110:96], op[95:64], int'(op[63:32]), data);
        end
        OP_MBIST: begin
          if (op[66]) begin
            fork
              mbist_end_release();
            join_none
          end else begin
            tck_hold = 1'b0;
            run_mbist(op[67:64]);
            tck_hold = !free_clocks;
          end
        end
        OP_QUIET: quiet_window = op[64];
        OP_WRITE_AT: write_at(op[110:96], op[95:64], int'(op[63:32]), int'(op[31:16]), int'(op[15:0]));
        OP_KEPT: begin
          $display("%0d timing words kept of those a reset may drop", words_kept);
          if (words_kept < int'(op[95:64]) || words_kept > int'(op[63:32])) begin
            fail($sformatf("%0d timing words kept where a reset may drop them, expected %0d to %0d",
                           words_kept, op[95:64], op[63:32]));
          end
        end
        OP_RESET_AT: reset_before_edge(int'(op[119:96]), int'(op[95:64]), int'(op[63:32]), int'(op[31:0]));
        OP_WATCHDOG: begin
          if (real'(op[95:64]) > watchdog_us) begin
            watchdog_us = real'(op[95:64]);
          end
        end
        OP_IDCODE: begin
          tck_hold = 1'b0;
          tap_check_idcode("script");
          tck_hold = !free_clocks;
        end
        default: fail($sformatf("script step %0d has unknown op %0d", step - 1, op[127:120]));
      endcase
    end
  endtask

  // CAPTURE PULSES
  // Each capture gate passes exactly two pulses of its pad clock after scan_en
  // falls (Clock trees, section Capture gates). In test mode res_clk carries
  // the core tree, so its pulses are timed at the pin. The carrier tree
  // clocks the ingress alone: with the pads held, its pad register takes the
  // word at both pulses and the FIFO takes the pad register's carrier at
  // each pulse, so N captures put in 2N - 1 carriers and the first edge
  // after test mode one more. The FIFO holds 16, and a carrier that finds it
  // full sets the overflow bit of STATUS.
  int      capture_rises;
  realtime capture_rise_at [2];
  realtime capture_fall_at [2];

  always @(posedge res_clk) begin
    if (capture_rises < 2) begin
      capture_rise_at[capture_rises] = $realtime;
    end
    capture_rises++;
  end

  always @(negedge res_clk) begin
    if (capture_rises >= 1 && capture_rises <= 2) begin
      capture_fall_at[capture_rises - 1] = $realtime;
    end
  end

  // scan_en switches at least 1 ns from every car_clk edge, and from every
  // core_clk edge while core_clk runs
  task automatic clear_of_clock_edges();
    real offset;
    if (!core_clk_hold) begin
      @(negedge core_clk);
      #1.0;
    end
    offset = $realtime - 3.1 - car_period_ns / 2.0 * $floor(($realtime - 3.1) / (car_period_ns / 2.0));
    if (offset < 1.0 || offset > car_period_ns / 2.0 - 1.0) begin
      #2.0;
    end
  endtask

  // scan_en high with tck stopped low, so no chain shifts, and low for low_ns
  task automatic capture(input realtime low_ns);
    clear_of_clock_edges();
    scan_en = 1'b1;
    #20.0;
    car_valid = 1'b1;
    car_sym = 1'b1;
    car_chan = 2'd0;
    car_re = 12'h1A5;
    car_im = 12'hE5A;
    #20.0;
    clear_of_clock_edges();
    capture_rises = 0;
    scan_en = 1'b0;
    #(low_ns);
  endtask

  task automatic check_status_overflow(input bit expected, input string context_name);
    logic [31:0] status;
    spi_read(15'h0003, status);
    if (status[4] !== expected) begin
      fail($sformatf("STATUS reads %h %s, FIFO overflow expected %b", status, context_name, expected));
    end
  endtask

  task automatic run_captures();
    realtime fall;

    // core tree: two full pulses one period apart, in the windows of the plan
    tck_hold = 1'b1;
    @(negedge tck);
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    wait_core(4);
    capture(200.0);
    fall = $realtime - 200.0;
    if (capture_rises != 2) begin
      fail($sformatf("%0d core tree pulses at res_clk after a shift, expected 2", capture_rises));
    end else begin
      if (capture_rise_at[0] - fall < 2.0 * period_ns - 0.05 || capture_rise_at[0] - fall > 3.0 * period_ns + 0.05
          || capture_fall_at[1] - fall > 4.5 * period_ns + 0.05) begin
        fail($sformatf("core tree pulses from %0.2f to %0.2f ns after the fall of scan_en",
                       capture_rise_at[0] - fall, capture_fall_at[1] - fall));
      end
      if (capture_rise_at[1] - capture_rise_at[0] < period_ns - 0.05
          || capture_rise_at[1] - capture_rise_at[0] > period_ns + 0.05) begin
        fail($sformatf("core tree pulses %0.3f ns apart", capture_rise_at[1] - capture_rise_at[0]));
      end
      for (int pulse = 0; pulse < 2; pulse++) begin
        if (capture_fall_at[pulse] - capture_rise_at[pulse] < period_ns / 2.0 - 0.05) begin
          fail($sformatf("core tree pulse %0d high for %0.3f ns", pulse,
                         capture_fall_at[pulse] - capture_rise_at[pulse]));
        end
      end
    end

    // carrier tree, one capture: two carriers, where a free tree would have
    // sent one on each of the 20 edges with the pads held
    drive_idle();
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    wait_core(40);
    check_status_overflow(1'b0, "after one capture");

    // carrier tree, ten captures with core_clk stopped, so the FIFO is not
    // read: 19 carriers
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    wait_core(4);
    @(posedge core_clk);
    core_clk_hold = 1'b1;
    @(negedge core_clk);
    repeat (10) begin
      capture(100.0);
    end
    if (capture_rises != 0) begin
      fail($sformatf("%0d res_clk pulses in a capture with core_clk stopped", capture_rises));
    end
    drive_idle();
    core_clk_hold = 1'b0;
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    wait_core(40);
    check_status_overflow(1'b1, "after ten captures with the FIFO unread");
    tck_hold = 1'b0;
  endtask

  // TAP RUN
  // The boundary-scan order is not part of the interface, so the run decodes it.
  // Input pads get a distinct 6-bit code each, spread over six SAMPLE captures;
  // output pads are then found by driving codes from the BSR in EXTEST.
  localparam int INPUT_PADS = 34;
  localparam int OUTPUT_PADS = 23;
  localparam int BSR_LENGTH = 57;

  task automatic drive_input_pads(input int code_bit);
    logic [INPUT_PADS-1:0] pads;
    /*verilator unroll_disable*/
    for (int pad = 0; pad < INPUT_PADS; pad++) begin
      pads[pad] = ((pad + 1) >> code_bit) & 1;
    end
    {car_clk, car_valid, car_sym, car_chan, car_re, car_im, core_clk, rst_n, spi_sck, spi_csn, spi_mosi} = pads;
  endtask

  function automatic logic [OUTPUT_PADS-1:0] output_pads();
    return {res_clk, res_valid, res_chan, res_kind, res_data, spi_miso};
  endfunction

  task automatic run_tap();
    logic [63:0] captured [6];
    logic [63:0] shifted;
    logic [63:0] pattern;
    logic [OUTPUT_PADS-1:0] seen [6];
    int input_position [INPUT_PADS];
    int output_position [OUTPUT_PADS];
    bit used [BSR_LENGTH];
    int code;

    // IDCODE after trst_n, instruction capture, reset by TMS
    tap_check_idcode("after trst_n");
    tap_instruction(4'b1111);
    tap_logic_reset();
    tap_check_idcode("after five TMS ones");

    // BYPASS, selected code and an unused one
    /*verilator unroll_disable*/
    for (int index = 0; index < 2; index++) begin
      tap_instruction(index == 0 ? 4'b1111 : 4'b0101);
      pattern = 64'h0000_0000_2C5A_93E7;
      tap_scan(1'b0, 33, pattern, shifted);
      if (shifted[0] !== 1'b0 || shifted[32:1] !== pattern[31:0]) begin
        fail($sformatf("BYPASS with code %s shifts %h, expected one stage of delay",
                       index == 0 ? "1111" : "0101", shifted[32:0]));
      end
    end

    tap_pause_walk();

    // SAMPLE with stopped clocks and coded input pads
    clocks_running = 1'b0;
    rst_n = 1'b0;
    #50.0;
    tap_instruction(4'b0001);
    /*verilator unroll_disable*/
    for (int code_bit = 0; code_bit < 6; code_bit++) begin
      drive_input_pads(code_bit);
      tap_scan(1'b0, BSR_LENGTH, 64'h0, captured[code_bit]);
    end
    foreach (used[position]) begin
      used[position] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int pad = 0; pad < INPUT_PADS; pad++) begin
      input_position[pad] = -1;
      /*verilator unroll_disable*/
      for (int position = 0; position < BSR_LENGTH; position++) begin
        code = 0;
        /*verilator unroll_disable*/
        for (int code_bit = 0; code_bit < 6; code_bit++) begin
          code |= int'(captured[code_bit][position]) << code_bit;
        end
        if (code == pad + 1) begin
          if (input_position[pad] >= 0) begin
            fail($sformatf("input pad %0d is sampled by BSR cells %0d and %0d", pad, input_position[pad], position));
          end
          input_position[pad] = position;
          used[position] = 1'b1;
        end
      end
      if (input_position[pad] < 0) begin
        fail($sformatf("input pad %0d is not sampled by any BSR cell", pad));
      end
    end

    // EXTEST, codes preloaded into the cells that are not input cells
    /*verilator unroll_disable*/
    for (int code_bit = 0; code_bit < 6; code_bit++) begin
      pattern = '0;
      /*verilator unroll_disable*/
      for (int position = 0; position < BSR_LENGTH; position++) begin
        pattern[position] = used[position] ? 1'b0 : 1'(((position + 1) >> code_bit) & 1);
      end
      tap_instruction(4'b0001);
      tap_scan(1'b0, BSR_LENGTH, pattern, shifted);
      tap_instruction(4'b0000);
      tap_idle(2);
      seen[code_bit] = output_pads();
    end
    /*verilator unroll_disable*/
    for (int pad = 0; pad < OUTPUT_PADS; pad++) begin
      code = 0;
      /*verilator unroll_disable*/
      for (int code_bit = 0; code_bit < 6; code_bit++) begin
        if (seen[code_bit][pad] === 1'b1) begin
          code |= 1 << code_bit;
        end else if (seen[code_bit][pad] !== 1'b0) begin
          fail($sformatf("output pad %0d is %b in EXTEST", pad, seen[code_bit][pad]));
        end
      end
      output_position[pad] = code - 1;
      if (code == 0 || code > BSR_LENGTH || used[code - 1]) begin
        fail($sformatf("output pad %0d follows no free BSR cell in EXTEST (code %0d)", pad, code));
      end else begin
        used[code - 1] = 1'b1;
      end
    end
    /*verilator unroll_disable*/
    for (int position = 0; position < BSR_LENGTH; position++) begin
      if (!used[position]) begin
        fail($sformatf("BSR cell %0d belongs to no pad", position));
      end
    end

    // back to function: trst_n selects IDCODE and releases the pads
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle(1);
    tap_check_idcode("after trst_n following EXTEST");
    drive_idle();
    {spi_sck, spi_csn, spi_mosi} = 3'b010;
    core_clk = 1'b0;
    car_clk = 1'b0;
    clocks_running = 1'b1;

    // test mode with scan_en low: res_clk is the core tree at the pin
    test_window = 1'b1;
    test_mode = 1'b1;
    wait_core(4);
    /*verilator unroll_disable*/
    repeat (16) begin
      @(posedge core_clk);
      #1.0;
      if (res_clk !== 1'b1) begin
        fail($sformatf("res_clk is %b after a rising core_clk edge in test mode", res_clk));
      end
      @(negedge core_clk);
      #1.0;
      if (res_clk !== 1'b0) begin
        fail($sformatf("res_clk is %b after a falling core_clk edge in test mode", res_clk));
      end
    end
    test_mode = 1'b0;
    wait_core(4);
    chip_reset(20);

    // captures, then a reset for the registers that test mode has overwritten
    run_captures();
    chip_reset(20);
    test_window = 1'b0;
    begin
      logic [31:0] chip_id;
      spi_read(15'h0000, chip_id);
      if (chip_id !== 32'h504D_4101) begin
        fail($sformatf("CHIP_ID reads %h after the TAP run", chip_id));
      end
    end
  endtask

  // FILE LOADING
  task automatic load_run_files();
    int channel;
    int kind;
    bit ended;
    foreach (script_mem[index]) begin
      script_mem[index] = '0;
    end
    foreach (carrier_mem[index]) begin
      carrier_mem[index] = CARRIER_UNSET;
    end
    foreach (expect_mem[index]) begin
      expect_mem[index] = EXPECT_UNSET;
    end
    $readmemh({case_dir, "/script.hex"}, script_mem);
    $readmemh({case_dir, "/carriers.hex"}, carrier_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    if (script_mem[0] == '0) begin
      fail({"no script in ", case_dir});
    end
    ended = 1'b0;
    foreach (carrier_mem[index]) begin
      if (carrier_mem[index] === 44'hFFF_FFFF_FFFF) begin
        ended = 1'b1;
        break;
      end else if (carrier_mem[index] === CARRIER_UNSET) begin
        break;
      end
    end
    if (!ended) begin
      fail({"carriers.hex in ", case_dir, " is missing or has no end marker"});
    end
    ended = 1'b0;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      if (expect_mem[index] === 36'hF_FFFF_FFFF) begin
        ended = 1'b1;
        break;
      end
      if (expect_mem[index] === EXPECT_UNSET) begin
        break;
      end
      channel = int'(expect_mem[index][19:18]);
      kind = int'(expect_mem[index][17:16]);
      if (kind == 3 || expected_tail[3 * channel + kind] == LIST_DEPTH) begin
        fail($sformatf("expected word %0d does not fit the lists", index));
      end else begin
        expected_list[3 * channel + kind][expected_tail[3 * channel + kind]] = expect_mem[index];
        expected_tail[3 * channel + kind]++;
      end
    end
    if (!ended) begin
      fail({"expect.hex in ", case_dir, " is missing or has no end marker"});
    end
  endtask

  // MAIN
  initial begin
    period_ns = 8.333;
    car_period_ns = 10.0;
    tck_period_ns = 40.0;
    watchdog_us = 3000.0;
    error_count = 0;
    clocks_running = 1'b1;
    core_cycle = 0;
    marker_parked = -1;
    marker_release = 1'b0;
    carriers_done = 1'b1;
    words_received = 0;
    words_required = 0;
    words_kept = 0;
    words_unmodelled = 0;
    agc_worst = 0;
    agc_measured = 0;
    profile_worst = 0;
    profile_measured = 0;
    res_edge_count = 0;
    last_busy_edge = -100;
    mbist_start_time = 0.0;
    mbist_start_cycle = 0;
    tck_fall_cycle = 0;
    car_clk_early = 1'b0;
    core_clk_hold = 1'b0;
    quiet_window = 1'b0;
    res_rise_time = 0.0;
    res_fall_time = 0.0;
    test_window = 1'b0;
    foreach (expected_head[list]) begin
      expected_head[list] = 0;
      expected_tail[list] = 0;
    end
    foreach (symbol_count[channel]) begin
      symbol_count[channel] = 0;
      symbol_start_time[channel] = 0.0;
      timing_pending[channel] = 1'b0;
      for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
        last_sample_time[channel][symbol] = 0.0;
        gain_symbol_seen[channel][symbol] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");

    // The workload gives the activity for power, and the tap run needs tck throughout.
    free_clocks = test_name == "workload" || test_name == "tap";
    case_dir = {"tests/cases/bench/", test_name};
    void'($value$plusargs("cases=%s", case_dir));

    rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    drive_idle();

    // A run's script can lengthen the watchdog, so it wakes again at the new time.
    fork
      begin
        while ($realtime < watchdog_us * 1000.0) begin
          #(watchdog_us * 1000.0 - $realtime);
        end
        $display("ERROR watchdog: run %s still busy after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    wait_core(20);
    trst_n = 1'b1;
    chip_reset(10);
    tap_idle(2);
    tck_hold = !free_clocks;

    if (test_name == "tap") begin
      run_tap();
    end else begin
      load_run_files();
      carriers_start = 1'b1;
      run_script();
    end

    if (words_outstanding() > 0) begin
      fail($sformatf("%0d expected result words never arrived", words_outstanding()));
      for (int channel = 0; channel < 4; channel++) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (expected_tail[3 * channel + kind] > expected_head[3 * channel + kind]) begin
            $display("  chan %0d kind %0d: %0d missing, first for symbol %0d", channel, kind,
                     expected_tail[3 * channel + kind] - expected_head[3 * channel + kind],
                     expected_list[3 * channel + kind][expected_head[3 * channel + kind]][31:20]);
          end
        end
      end
    end
    foreach (timing_pending[channel]) begin
      if (timing_pending[channel]) begin
        fail($sformatf("chan %0d: the last timing word has no depth word", channel));
      end
    end
    if (!carriers_done) begin
      fail($sformatf("carrier stream stopped at entry %0d", carrier_index));
    end
    if (agc_measured > 0) begin
      $display("FIGURE agc_latency_cycles %0d", agc_worst);
    end
    if (test_name == "workload" && profile_measured > 0) begin
      $display("FIGURE profile_latency_cycles %0d", profile_worst);
      if (profile_worst > 13440) begin
        fail($sformatf("profile latency %0d core cycles exceeds the 1K symbol of 13440", profile_worst));
      end
    end
    $display("run %s: %0d result words, %0d without a model value, %0d errors", test_name, words_received,
             words_unmodelled, error_count);
    if (words_unmodelled > 0) begin
      fail("result data not compared: the reference model does not cover this run yet");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
