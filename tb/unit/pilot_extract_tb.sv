// Unit testbench of pilot_extract and sp_window against the vectors of the Python models.
module pilot_extract_tb;

  localparam int MAX_CYCLES = 262144;
  localparam int MAX_CARRIERS = 262144;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_BUSY = 8;      // three gaps of 2 in a row at most in the vectors

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT SIGNALS
  logic          in_valid = 1'b0;
  logic          in_sym = 1'b0;
  logic [1:0]    in_chan = '0;
  logic [11:0]   in_re = '0;
  logic [11:0]   in_im = '0;
  logic [3:0]    chan_rst_n = 4'hF;

  logic [3:0]    cfg_enable;
  logic [3:0]    cfg_std;
  logic [11:0]   cfg_fft;
  logic [11:0]   cfg_pp;
  logic [59:0]   cfg_carriers;
  logic [59:0]   cfg_sp_start;
  logic [39:0]   cfg_cp_count;
  logic [571:0]  cfg_seg_seed;
  logic [19:0]   cfg_p2_count;
  logic [47:0]   cfg_frame_length;
  logic [7:0]    cfg_ft_apply;
  logic [3:0]    ft_step = '0;
  logic [3:0]    pn_req;
  logic [35:0]   pn_addr;
  logic [3:0]    pn_gnt;
  logic [31:0]   pn_rdata;

  logic [3:0]    cp_req;
  logic [3:0]    cp_we;
  logic [35:0]   cp_addr;
  logic [127:0]  cp_wdata;
  logic [127:0]  cp_wmask;
  logic [127:0]  cp_rdata;

  logic          cp_valid;
  logic [1:0]    cp_chan;
  logic [11:0]   cp_cur_re;
  logic [11:0]   cp_cur_im;
  logic [11:0]   cp_prev_re;
  logic [11:0]   cp_prev_im;
  logic          sp_valid;
  logic [1:0]    sp_chan;
  logic [8:0]    sp_slot;
  logic [11:0]   sp_re;
  logic [11:0]   sp_im;
  logic          pw_valid;
  logic [1:0]    pw_chan;
  logic [23:0]   pw_power;
  logic          pw_last;
  logic          pw_first;
  logic          sym_end;
  logic [1:0]    sym_chan;
  logic          sym_ok;
  logic          sym_p2;
  logic [3:0]    sym_phase;
  logic          sym_fresh;
  logic [3:0]    len_error;
  logic [3:0]    phase_lost;

  logic [3:0]    spw_req;
  logic [35:0]   spw_addr;
  logic [127:0]  spw_wdata;
  logic [3:0]    win_ready;

  pilot_extract dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .chan_rst_n   (chan_rst_n),
    .in_valid     (in_valid),
    .in_sym       (in_sym),
    .in_chan      (in_chan),
    .in_re        (in_re),
    .in_im        (in_im),
    .cfg_enable   (cfg_enable),
    .cfg_std      (cfg_std),
    .cfg_fft      (cfg_fft),
    .cfg_pp       (cfg_pp),
    .cfg_carriers (cfg_carriers),
    .cfg_sp_start (cfg_sp_start),
    .cfg_cp_count (cfg_cp_count),
    .cfg_seg_seed (cfg_seg_seed),
    .cfg_p2_count (cfg_p2_count),
    .cfg_frame_length (cfg_frame_length),
    .cfg_ft_apply (cfg_ft_apply),
    .ft_step      (ft_step),
    .move_load    (),
    .pn_req       (pn_req),
    .pn_addr      (pn_addr),
    .pn_gnt       (pn_gnt),
    .pn_rdata     (pn_rdata),
    .cp_req       (cp_req),
    .cp_we        (cp_we),
    .cp_addr      (cp_addr),
    .cp_wdata     (cp_wdata),
    .cp_wmask     (cp_wmask),
    .cp_rdata     (cp_rdata),
    .cp_valid     (cp_valid),
    .cp_chan      (cp_chan),
    .cp_cur_re    (cp_cur_re),
    .cp_cur_im    (cp_cur_im),
    .cp_prev_re   (cp_prev_re),
    .cp_prev_im   (cp_prev_im),
    .sp_valid     (sp_valid),
    .sp_chan      (sp_chan),
    .sp_slot      (sp_slot),
    .sp_re        (sp_re),
    .sp_im        (sp_im),
    .pw_valid     (pw_valid),
    .pw_chan      (pw_chan),
    .pw_power     (pw_power),
    .pw_last      (pw_last),
    .pw_first     (pw_first),
    .sym_end      (sym_end),
    .sym_chan     (sym_chan),
    .sym_ok       (sym_ok),
    .sym_p2       (sym_p2),
    .sym_phase    (sym_phase),
    .sym_fresh    (sym_fresh),
    .len_error    (len_error),
    .phase_lost   (phase_lost)
  );

  sp_window window (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan_rst_n    (chan_rst_n),
    .cfg_std       (cfg_std),
    .cfg_pp        (cfg_pp),
    .sp_valid      (sp_valid),
    .sp_chan       (sp_chan),
    .sp_slot       (sp_slot),
    .sp_re         (sp_re),
    .sp_im         (sp_im),
    .sym_end       (sym_end),
    .sym_chan      (sym_chan),
    .sym_ok        (sym_ok),
    .sym_p2        (sym_p2),
    .sym_fresh     (sym_fresh),
    .phase_lost    (phase_lost),
    .spw_req       (spw_req),
    .spw_addr      (spw_addr),
    .spw_wdata     (spw_wdata),
    .win_ready     (win_ready)
  );

  // VECTORS
  string       cases;
  logic [15:0] config_words [92];
  logic [31:0] cp_init [2048];
  logic [7:0]  pn_table [2048];
  logic [35:0] stimulus [MAX_CYCLES];
  logic [27:0] expect_power [MAX_CARRIERS];
  logic [49:0] expect_cp [MAX_EVENTS];
  logic [34:0] expect_sp [MAX_EVENTS];
  logic [11:0] expect_symbol [MAX_EVENTS];
  logic [15:0] expect_length [MAX_EVENTS];
  logic [34:0] expect_cp_write [MAX_EVENTS];
  logic [15:0] expect_window [MAX_EVENTS];

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/pilots/basic";
    end
    $readmemh({cases, "/config.hex"}, config_words);
    $readmemh({cases, "/cp_memory.hex"}, cp_init);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/pn_table.hex"}, pn_table);
    $readmemh({cases, "/power.hex"}, expect_power);
    $readmemh({cases, "/cp.hex"}, expect_cp);
    $readmemh({cases, "/sp.hex"}, expect_sp);
    $readmemh({cases, "/symbol.hex"}, expect_symbol);
    $readmemh({cases, "/length_error.hex"}, expect_length);
    $readmemh({cases, "/cp_write.hex"}, expect_cp_write);
    $readmemh({cases, "/window.hex"}, expect_window);
  end

  // CONFIGURATION
  initial begin
    #1;
    for (int c = 0; c < 4; c++) begin
      cfg_std[c] = config_words[23*c][0];
      cfg_fft[3*c +: 3] = config_words[23*c + 1][2:0];
      cfg_pp[3*c +: 3] = config_words[23*c + 2][2:0];
      cfg_carriers[15*c +: 15] = config_words[23*c + 3][14:0];
      cfg_sp_start[15*c +: 15] = config_words[23*c + 4][14:0];
      cfg_cp_count[10*c +: 10] = config_words[23*c + 5][9:0];
      cfg_enable[c] = config_words[23*c + 6][0];
      for (int s = 0; s < 13; s++) begin
        cfg_seg_seed[143*c + 11*s +: 11] = config_words[23*c + 7 + s][10:0];
      end
      cfg_p2_count[5*c +: 5] = config_words[23*c + 20][4:0];
      cfg_frame_length[12*c +: 12] = config_words[23*c + 21][11:0];
      cfg_ft_apply[2*c +: 2] = config_words[23*c + 22][1:0];
    end
  end

  // CP MEMORIES
  // Two-cycle read latency: the macro samples the request flops at the next
  // edge, and the wrapper registers its output one edge later.
  logic [31:0] cp_mem [4][512];
  logic [31:0] macro_q [4];
  int          cycle;
  int          busy_run [4];
  int          busy_max;
  int          port_errors;

  initial begin
    #1;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 512; i++) begin
        cp_mem[c][i] = cp_init[512*c + i];
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (cp_req[c] && cp_we[c]) begin
        cp_mem[c][cp_addr[9*c +: 9]] <= (cp_mem[c][cp_addr[9*c +: 9]] & ~cp_wmask[32*c +: 32])
                                      | (cp_wdata[32*c +: 32] & cp_wmask[32*c +: 32]);
      end else if (cp_req[c]) begin
        macro_q[c] <= cp_mem[c][cp_addr[9*c +: 9]];
      end
      cp_rdata[32*c +: 32] <= macro_q[c];
    end
  end

  // PN TABLE IN THE SP MEMORIES
  // The pipeline's SP write goes first, as in the core, and the byte comes
  // back two cycles after the grant.
  logic [7:0] pn_macro_q [4];
  int         pn_reads;
  int         pn_waits;

  assign pn_gnt = pn_req & ~spw_req;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      pn_reads += int'(pn_gnt[c]);
      pn_waits += int'(pn_req[c] && !pn_gnt[c]);
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pn_gnt[c]) begin
        pn_macro_q[c] <= pn_table[512*c + int'(pn_addr[9*c +: 9])];
      end else if (spw_req[c]) begin
        pn_macro_q[c] <= 8'hxx;
      end
      pn_rdata[8*c +: 8] <= pn_macro_q[c];
    end
  end

  // The SPI window needs a free cycle of the port within its deadline. With
  // at most m gaps of 2 carriers in a row the port is busy for at most
  // max(4, 2m + 2) cycles in a row.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      busy_run[c] = cp_req[c] ? busy_run[c] + 1 : 0;
      busy_max = busy_run[c] > busy_max ? busy_run[c] : busy_max;
      if (busy_run[c] > MAX_BUSY) begin
        port_errors++;
        if (port_errors < 5) begin
          $display("ERROR cycle %0d: CP memory %0d busy %0d cycles in a row", cycle, c, busy_run[c]);
        end
      end
    end
  end

  // STIMULUS
  int stimulus_count;

  always @(posedge clk) begin
    if (rst_n && cycle < stimulus_count) begin
      in_valid <= stimulus[cycle + 1][0];
      in_sym <= stimulus[cycle + 1][1];
      in_chan <= stimulus[cycle + 1][3:2];
      in_re <= stimulus[cycle + 1][15:4];
      in_im <= stimulus[cycle + 1][27:16];
      chan_rst_n <= stimulus[cycle + 1][31:28];
      ft_step <= stimulus[cycle + 1][35:32];
    end else begin
      in_valid <= 1'b0;
      in_sym <= 1'b0;
      chan_rst_n <= 4'hF;
      ft_step <= '0;
    end
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  int symbol_seen;

  // CHECKS
  int errors;
  int power_seen;
  int cp_seen;
  int sp_seen;
  int length_seen;
  int cp_write_seen;
  int cp_write_next [4];
  int window_seen;
  int sp_write_seen;

  task automatic mismatch(input string stream, input int index, input logic [63:0] got,
                          input logic [63:0] want);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s %0d got %h expected %h", cycle, stream, index, got, want);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (pw_valid) begin
        if ({pw_chan, pw_first, pw_last, pw_power} !== expect_power[power_seen + 1]) begin
          mismatch("power", power_seen, {pw_chan, pw_first, pw_last, pw_power},
                   expect_power[power_seen + 1]);
        end
        power_seen++;
      end
      if (cp_valid) begin
        if ({cp_chan, cp_cur_re, cp_cur_im, cp_prev_re, cp_prev_im} !== expect_cp[cp_seen + 1]) begin
          mismatch("cp", cp_seen, {cp_chan, cp_cur_re, cp_cur_im, cp_prev_re, cp_prev_im},
                   expect_cp[cp_seen + 1]);
        end
        cp_seen++;
      end
      if (sp_valid) begin
        if ({sp_chan, sp_slot, sp_re, sp_im} !== expect_sp[sp_seen + 1]) begin
          mismatch("sp", sp_seen, {sp_chan, sp_slot, sp_re, sp_im}, expect_sp[sp_seen + 1]);
        end
        sp_seen++;
      end
      if (sym_end) begin
        if ({sym_chan, sym_fresh, sym_ok, sym_p2, sym_phase, phase_lost[sym_chan]}
            !== 10'(expect_symbol[symbol_seen + 1])
            || (phase_lost & ~(4'b0001 << sym_chan)) != 4'b0000) begin
          mismatch("symbol", symbol_seen, {sym_chan, sym_fresh, sym_ok, sym_p2, sym_phase,
                   phase_lost[sym_chan]}, expect_symbol[symbol_seen + 1]);
        end
        symbol_seen++;
      end else if (phase_lost != 4'b0000) begin
        mismatch("phase_lost", symbol_seen, 64'(phase_lost), 64'd0);
      end
      for (int c = 0; c < 4; c++) begin
        if (len_error[c]) begin
          if (16'(c) !== expect_length[length_seen + 1]) begin
            mismatch("length_error", length_seen, 64'(c), 64'(expect_length[length_seen + 1]));
          end
          length_seen++;
        end
        // CP writes are checked in order per channel, because a write that
        // meets a read leaves one cycle late.
        if (cp_req[c] && cp_we[c]) begin
          while (cp_write_next[c] < int'(expect_cp_write[0])
                 && expect_cp_write[cp_write_next[c] + 1][34:33] != 2'(c)) begin
            cp_write_next[c]++;
          end
          if ({2'(c), cp_addr[9*c +: 9], cp_wdata[32*c +: 24]} !== expect_cp_write[cp_write_next[c] + 1]
              || cp_wmask[32*c +: 32] !== 32'h00FF_FFFF || cp_wdata[32*c + 24 +: 8] !== 8'h00) begin
            mismatch("cp_write", cp_write_seen, {2'(c), cp_addr[9*c +: 9], cp_wdata[32*c +: 24]},
                     expect_cp_write[cp_write_next[c] + 1]);
          end
          cp_write_next[c]++;
          cp_write_seen++;
        end
        if (spw_req[c]) begin
          if ({2'(c), spw_addr[9*c +: 9], spw_wdata[32*c +: 24]} !== expect_sp[sp_write_seen + 1]
              || spw_wdata[32*c + 24 +: 8] !== 8'h00) begin
            mismatch("sp_write", sp_write_seen, {2'(c), spw_addr[9*c +: 9], spw_wdata[32*c +: 24]},
                     expect_sp[sp_write_seen + 1]);
          end
          sp_write_seen++;
        end
        if (win_ready[c]) begin
          if (16'(c) !== expect_window[window_seen + 1]) begin
            mismatch("window", window_seen, 64'(c), expect_window[window_seen + 1]);
          end
          window_seen++;
        end
      end
    end
  end

  // A file longer than its array would lose its tail in $readmemh.
  task automatic check_room(input string stream, input int count, input int size);
    if (count > size - 1) begin
      errors++;
      $display("ERROR %s: %0d words do not fit an array of %0d", stream, count, size - 1);
    end
  endtask

  task automatic check_count(input string stream, input int seen, input int wanted);
    if (seen != wanted) begin
      errors++;
      $display("ERROR %s: %0d outputs, expected %0d", stream, seen, wanted);
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    port_errors = 0;
    pn_reads = 0;
    pn_waits = 0;
    busy_max = 0;
    for (int c = 0; c < 4; c++) begin
      busy_run[c] = 0;
      cp_write_next[c] = 0;
    end
    #2;
    stimulus_count = int'(stimulus[0]);
    check_room("stimulus", stimulus_count, MAX_CYCLES);
    check_room("power", int'(expect_power[0]), MAX_CARRIERS);
    check_room("cp", int'(expect_cp[0]), MAX_EVENTS);
    check_room("sp", int'(expect_sp[0]), MAX_EVENTS);
    check_room("symbol", int'(expect_symbol[0]), MAX_EVENTS);
    check_room("length_error", int'(expect_length[0]), MAX_EVENTS);
    check_room("cp_write", int'(expect_cp_write[0]), MAX_EVENTS);
    check_room("window", int'(expect_window[0]), MAX_EVENTS);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle >= stimulus_count + 200);
    check_count("power", power_seen, int'(expect_power[0]));
    check_count("cp", cp_seen, int'(expect_cp[0]));
    check_count("sp", sp_seen, int'(expect_sp[0]));
    check_count("symbol", symbol_seen, int'(expect_symbol[0]));
    check_count("length_error", length_seen, int'(expect_length[0]));
    check_count("cp_write", cp_write_seen, int'(expect_cp_write[0]));
    check_count("sp_write", sp_write_seen, int'(expect_sp[0]));
    check_count("window", window_seen, int'(expect_window[0]));
    $display("power %0d cp %0d sp %0d symbols %0d length_errors %0d cp_writes %0d windows %0d",
             power_seen, cp_seen, sp_seen, symbol_seen, length_seen, cp_write_seen, window_seen);
    $display("longest busy run of a CP memory port: %0d cycles", busy_max);
    $display("PN table reads %0d, cycles waiting for an SP write %0d", pn_reads, pn_waits);
    if (errors == 0 && port_errors == 0 && power_seen > 0) begin
      $display("PASS pilot_extract_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL pilot_extract_tb: %0d mismatches, %0d port errors", errors, port_errors);
    end
  end

endmodule
