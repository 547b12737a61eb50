// Two dp_stats and steer against the model's vectors in tests/cases/stats.
`timescale 1ns / 1ps

module dp_stats_tb;

  localparam int ENGINES = 2;
  localparam int STREAM = 512;
  localparam int PROFILE_WORDS = 3 + STREAM;
  localparam int ENGINE_WORDS = 1 + 100 * PROFILE_WORDS;
  localparam int LATENCY = 116;             // edges from pdp_last to st_valid

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [31:0] config_mem [20];
  logic [31:0] engine0_mem [ENGINE_WORDS];
  logic [31:0] engine1_mem [ENGINE_WORDS];
  logic [31:0] doppler_mem [1024];
  logic [31:0] expect0_mem [1024];
  logic [31:0] expect1_mem [1024];
  logic [31:0] words_mem [1024];
  logic [31:0] readback_mem [20];

  string cases = "tests/cases/stats";

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/stats";
    end
    $readmemh({cases, "/config.hex"}, config_mem);
    $readmemh({cases, "/engine0.hex"}, engine0_mem);
    $readmemh({cases, "/engine1.hex"}, engine1_mem);
    $readmemh({cases, "/doppler.hex"}, doppler_mem);
    $readmemh({cases, "/expect_st0.hex"}, expect0_mem);
    $readmemh({cases, "/expect_st1.hex"}, expect1_mem);
    $readmemh({cases, "/expect_words.hex"}, words_mem);
    $readmemh({cases, "/expect_readback.hex"}, readback_mem);
  end

  function automatic logic [31:0] engine_word(input int engine, input int index);
    return (engine == 0) ? engine0_mem[index] : engine1_mem[index];
  endfunction

  function automatic logic [31:0] expect_word(input int engine, input int index);
    return (engine == 0) ? expect0_mem[index] : expect1_mem[index];
  endfunction

  // DEVICE
  logic [ENGINES-1:0]    pdp_valid = '0;
  logic [2*ENGINES-1:0]  pdp_chan = '0;
  logic [9*ENGINES-1:0]  pdp_bin = '0;
  logic [32*ENGINES-1:0] pdp_power = '0;
  logic [32*ENGINES-1:0] pdp_peak = '0;
  logic [ENGINES-1:0]    pdp_last = '0;
  logic [19:0]           cfg_path_shift;
  logic [39:0]           cfg_ft_margin;
  logic [167:0]          cfg_depth_thr;

  logic [ENGINES-1:0]    st_valid;
  logic [2*ENGINES-1:0]  st_chan;
  logic [10*ENGINES-1:0] st_first;
  logic [10*ENGINES-1:0] st_max;
  logic [16*ENGINES-1:0] st_rms;

  logic                  dop_valid = 1'b0;
  logic [1:0]            dop_chan = '0;
  logic [13:0]           dop_rho = '0;

  logic                  ft_valid;
  logic [1:0]            ft_chan;
  logic [15:0]           ft_word;
  logic                  dep_valid;
  logic [1:0]            dep_chan;
  logic [15:0]           dep_word;
  logic [39:0]           rb_first;
  logic [39:0]           rb_max;
  logic [63:0]           rb_rms;
  logic [63:0]           rb_timing;
  logic [7:0]            rb_depth;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_path_shift[5*c +: 5] = config_mem[c][4:0];
      cfg_ft_margin[10*c +: 10] = config_mem[4 + c][9:0];
      for (int i = 0; i < 3; i++) begin
        cfg_depth_thr[42*c + 14*i +: 14] = config_mem[8 + 3*c + i][13:0];
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    dp_stats u_stats (
      .clk(clk),
      .rst_n(rst_n),
      .pdp_valid(pdp_valid[e]),
      .pdp_chan(pdp_chan[2*e +: 2]),
      .pdp_bin(pdp_bin[9*e +: 9]),
      .pdp_power(pdp_power[32*e +: 32]),
      .pdp_peak(pdp_peak[32*e +: 32]),
      .pdp_last(pdp_last[e]),
      .cfg_path_shift(cfg_path_shift),
      .st_valid(st_valid[e]),
      .st_chan(st_chan[2*e +: 2]),
      .st_first(st_first[10*e +: 10]),
      .st_max(st_max[10*e +: 10]),
      .st_rms(st_rms[16*e +: 16])
    );
  end

  steer #(
    .ENGINES(ENGINES)
  ) u_steer (
    .clk(clk),
    .rst_n(rst_n),
    .engine_rst_n(rst_n),
    .st_valid(st_valid),
    .st_chan(st_chan),
    .st_first(st_first),
    .st_max(st_max),
    .st_rms(st_rms),
    .chan_live(4'hf),
    .win_ready(4'd0),
    .queued(4'd0),
    .started(4'd0),
    .moved(),
    .move_load(4'd0),
    .sym_end(1'b0),
    .sym_chan(2'd0),
    .len_error(4'd0),
    .dop_valid(dop_valid),
    .dop_chan(dop_chan),
    .dop_rho(dop_rho),
    .cfg_ft_margin(cfg_ft_margin),
    .cfg_depth_thr(cfg_depth_thr),
    .ft_valid(ft_valid),
    .ft_chan(ft_chan),
    .ft_word(ft_word),
    .dep_valid(dep_valid),
    .dep_chan(dep_chan),
    .dep_word(dep_word),
    .rb_first(rb_first),
    .rb_max(rb_max),
    .rb_rms(rb_rms),
    .rb_timing(rb_timing),
    .rb_depth(rb_depth)
  );

  // STREAM DRIVERS
  // Inputs change on the falling edge, one bin per cycle.
  logic [ENGINES-1:0] engine_done = '0;
  logic               stop_streams = 1'b0;

  task automatic stream_profile(input int engine, input int base);
    for (int beat = 0; beat < STREAM; beat++) begin
      if (stop_streams) begin
        pdp_valid[engine] = 1'b0;
        pdp_last[engine] = 1'b0;
        return;
      end
      pdp_valid[engine] = 1'b1;
      pdp_chan[2*engine +: 2] = 2'(engine_word(engine, base + 1));
      pdp_peak[32*engine +: 32] = engine_word(engine, base + 2);
      pdp_bin[9*engine +: 9] = 9'((beat + 256) % 512);
      pdp_power[32*engine +: 32] = engine_word(engine, base + 3 + beat);
      pdp_last[engine] = (beat == STREAM - 1);
      @(negedge clk);
    end
    pdp_valid[engine] = 1'b0;
    pdp_last[engine] = 1'b0;
  endtask

  task automatic run_engine(input int engine);
    int count;
    int base;
    count = int'(engine_word(engine, 0));
    for (int index = 0; index < count; index++) begin
      base = 1 + index * PROFILE_WORDS;
      while (cycle < int'(engine_word(engine, base))) begin
        @(negedge clk);
      end
      stream_profile(engine, base);
    end
    engine_done[engine] = 1'b1;
  endtask

  logic main_started = 1'b0;

  initial begin
    @(posedge main_started);
    fork
      run_engine(0);
      run_engine(1);
    join
  end

  initial begin
    int count;
    @(posedge main_started);
    count = int'(doppler_mem[0]);
    for (int index = 0; index < count; index++) begin
      while (cycle < int'(doppler_mem[1 + 3*index])) begin
        @(negedge clk);
      end
      dop_valid = 1'b1;
      dop_chan = doppler_mem[2 + 3*index][1:0];
      dop_rho = doppler_mem[3 + 3*index][13:0];
      @(negedge clk);
      dop_valid = 1'b0;
    end
  end

  // RECORD CHECKER
  int st_seen [ENGINES];
  int last_cycle [ENGINES];
  int latency_errors = 0;
  logic checking = 1'b1;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      st_seen[e] = 0;
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (pdp_valid[e] && pdp_last[e]) begin
        last_cycle[e] = cycle;
      end
      if (st_valid[e] && checking) begin
        if (cycle - last_cycle[e] != LATENCY) begin
          latency_errors++;
          $display("ERROR engine %0d record %0d latency %0d", e, st_seen[e],
                   cycle - last_cycle[e]);
        end
        if (st_first[10*e +: 10] !== 10'(expect_word(e, 1 + 4*st_seen[e])) ||
            st_max[10*e +: 10] !== 10'(expect_word(e, 2 + 4*st_seen[e])) ||
            st_rms[16*e +: 16] !== 16'(expect_word(e, 3 + 4*st_seen[e])) ||
            st_chan[2*e +: 2] !== 2'(expect_word(e, 4 + 4*st_seen[e]))) begin
          errors++;
          $display("ERROR engine %0d record %0d: got first %0d max %0d rms %h chan %0d, expected %0d %0d %h %0d",
                   e, st_seen[e], $signed(st_first[10*e +: 10]), st_max[10*e +: 10],
                   st_rms[16*e +: 16], st_chan[2*e +: 2],
                   $signed(10'(expect_word(e, 1 + 4*st_seen[e]))),
                   expect_word(e, 2 + 4*st_seen[e]), expect_word(e, 3 + 4*st_seen[e]),
                   expect_word(e, 4 + 4*st_seen[e]));
        end
        st_seen[e]++;
      end
    end
  end

  // WORD CHECKER
  int word_base [4];
  int word_count [4];
  int word_seen [4];
  logic [15:0] expected_depth [4];
  logic        ft_seen_last = 1'b0;
  logic [1:0]  ft_chan_last;
  int          both_count = 0;

  initial begin
    int offset;
    #1;
    offset = 0;
    for (int c = 0; c < 4; c++) begin
      word_count[c] = int'(words_mem[offset]);
      word_base[c] = offset + 1;
      word_seen[c] = 0;
      offset += 1 + word_count[c];
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (ft_valid && dep_valid) begin
        errors++;
        $display("ERROR timing and depth word in one cycle");
      end
      if (dep_valid && (!ft_seen_last || dep_chan !== ft_chan_last)) begin
        errors++;
        $display("ERROR depth word without its timing word");
      end
      if (ft_valid) begin
        if (word_seen[ft_chan] >= word_count[ft_chan]) begin
          errors++;
          $display("ERROR extra timing word on channel %0d", ft_chan);
        end else if (ft_word !== words_mem[word_base[ft_chan] + word_seen[ft_chan]][15:0]) begin
          errors++;
          $display("ERROR channel %0d word %0d timing %h expected %h", ft_chan,
                   word_seen[ft_chan], ft_word,
                   words_mem[word_base[ft_chan] + word_seen[ft_chan]][15:0]);
        end
        word_seen[ft_chan]++;
      end
      if (dep_valid) begin
        if (word_seen[dep_chan] >= word_count[dep_chan]) begin
          errors++;
          $display("ERROR extra depth word on channel %0d", dep_chan);
        end else if (dep_word !== words_mem[word_base[dep_chan] + word_seen[dep_chan]][15:0]) begin
          errors++;
          $display("ERROR channel %0d word %0d depth %h expected %h", dep_chan,
                   word_seen[dep_chan], dep_word,
                   words_mem[word_base[dep_chan] + word_seen[dep_chan]][15:0]);
        end
        word_seen[dep_chan]++;
      end
      ft_seen_last <= ft_valid;
      ft_chan_last <= ft_chan;
      if (st_valid == '1) begin
        both_count++;
      end
    end
  end

  // WATCHDOG
  initial begin
    #(2_000_000 * 8);
    $display("FAIL dp_stats_tb: time-out");
    $finish;
  end

  // SEQUENCE
  int records_after_reset;

  initial begin
    int code;
    int expected_total;
    int channel;
    repeat (5) @(negedge clk);

    // a missing or short vector file must not pass
    if ($isunknown(config_mem[19]) || $isunknown(readback_mem[19]) ||
        $isunknown(engine0_mem[0]) || $isunknown(engine1_mem[0]) ||
        $isunknown(doppler_mem[0]) || $isunknown(words_mem[0]) ||
        $isunknown(expect0_mem[0]) || $isunknown(expect1_mem[0]) ||
        engine0_mem[0] == 0 || engine1_mem[0] == 0 ||
        engine0_mem[0] > 100 || engine1_mem[0] > 100 ||
        engine0_mem[0] != expect0_mem[0] || engine1_mem[0] != expect1_mem[0]) begin
      $display("FAIL dp_stats_tb: vectors missing or inconsistent in %0s", cases);
      $finish;
    end
    rst_n = 1'b1;
    main_started = 1'b1;
    wait (engine_done == '1);
    repeat (300) @(negedge clk);

    // counts and read-back
    for (int e = 0; e < ENGINES; e++) begin
      if (st_seen[e] != int'(expect_word(e, 0))) begin
        errors++;
        $display("ERROR engine %0d gave %0d records, expected %0d", e, st_seen[e],
                 expect_word(e, 0));
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (word_seen[c] != word_count[c]) begin
        errors++;
        $display("ERROR channel %0d gave %0d words, expected %0d", c, word_seen[c],
                 word_count[c]);
      end
      if (rb_first[10*c +: 10] !== readback_mem[5*c][9:0] ||
          rb_max[10*c +: 10] !== readback_mem[5*c + 1][9:0] ||
          rb_rms[16*c +: 16] !== readback_mem[5*c + 2][15:0] ||
          rb_timing[16*c +: 16] !== readback_mem[5*c + 3][15:0] ||
          rb_depth[2*c +: 2] !== readback_mem[5*c + 4][1:0]) begin
        errors++;
        $display("ERROR channel %0d read-back", c);
      end
    end
    $display("records of both engines in one cycle: %0d", both_count);
    if (both_count == 0) begin
      errors++;
      $display("ERROR no cycle with records of both engines");
    end

    // reset in mid-profile: nothing may come out
    checking = 1'b0;
    fork
      stream_profile(0, 1);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        stop_streams = 1'b1;
      end
    join
    repeat (3) @(negedge clk);
    stop_streams = 1'b0;
    if (rb_first !== '0 || rb_timing !== '0 || rb_depth !== '0) begin
      errors++;
      $display("ERROR read-back not cleared by reset");
    end
    checking = 1'b1;

    // profile starting in the first cycle after reset
    records_after_reset = st_seen[0] + st_seen[1];
    st_seen[0] = 0;
    rst_n = 1'b1;
    word_seen[int'(engine0_mem[2][1:0])] = 0;
    channel = int'(engine0_mem[2][1:0]);
    code = 0;
    for (int i = 0; i < 3; i++) begin
      if (config_mem[8 + 3*channel + i] == 0) begin
        code++;
      end
    end
    words_mem[word_base[channel] + 1] = {16'd0, 2'(code), 14'd0};
    word_count[channel] = 2;
    stream_profile(0, 1);
    repeat (200) @(negedge clk);
    if (st_seen[0] != 1) begin
      errors++;
      $display("ERROR %0d records after the reset, expected 1", st_seen[0]);
    end
    if (word_seen[channel] != 2) begin
      errors++;
      $display("ERROR %0d words after the reset, expected 2", word_seen[channel]);
    end

    expected_total = int'(expect0_mem[0]) + int'(expect1_mem[0]) + 1;
    $display("records checked: %0d of %0d", records_after_reset + st_seen[0], expected_total);
    errors += latency_errors;
    if (errors == 0) begin
      $display("PASS dp_stats_tb");
    end else begin
      $display("FAIL dp_stats_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
