// Unit testbench of the delay-profile engine against the vectors of model/transform.py.
module dp_engine_tb;
  import pma_pkg::*;

  parameter int ENGINE = 0;
  parameter int NBUF = 1;
  parameter int ROUNDS = 4;
  parameter int GRANT_PERCENT = 70;
  parameter string CASES = "tests/cases/engine";

  localparam int SLOTS = 512;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // VECTORS
  logic [63:0] config_words [0:ROUNDS*4-1];
  logic [31:0] sp_words [0:ROUNDS*4*SLOTS-1];
  logic [31:0] expect_words [0:ROUNDS*4*(SLOTS+1)-1];

  initial begin
    $readmemh({CASES, "/config.hex"}, config_words);
    $readmemh({CASES, "/spmem.hex"}, sp_words);
    $readmemh({CASES, "/expect.hex"}, expect_words);
  end

  // DUT
  int                round = 0;
  logic [3:0]        win_ready;
  logic [3:0]        stim_ready = 4'd0;
  logic [3:0]        repulse = 4'd0;
  logic [63:0]       pn_sign;
  logic [3:0]        cfg_std;
  logic [11:0]       cfg_pp;
  logic [59:0]       cfg_carriers;
  logic [59:0]       cfg_sp_start;
  logic [3:0]        spl_req;
  logic [35:0]       spl_addr;
  logic [3:0]        spl_gnt = 4'd0;
  logic [127:0]      spl_rdata;
  logic [2*NBUF-1:0] tb_rd_req;
  logic [16*NBUF-1:0] tb_rd_addr;
  logic [64*NBUF-1:0] tb_rd_data;
  logic [2*NBUF-1:0] tb_wr_req;
  logic [16*NBUF-1:0] tb_wr_addr;
  logic [64*NBUF-1:0] tb_wr_data;
  logic              pdp_valid;
  logic [1:0]        pdp_chan;
  logic [8:0]        pdp_bin;
  logic [31:0]       pdp_power;
  logic [31:0]       pdp_peak;
  logic              pdp_last;

  assign win_ready = stim_ready | repulse;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [63:0] word;
      word = config_words[round*4 + c];
      cfg_std[c] = word[49];
      cfg_pp[3*c +: 3] = word[48:46];
      cfg_carriers[15*c +: 15] = word[45:31];
      cfg_sp_start[15*c +: 15] = word[30:16];
      pn_sign[16*c +: 16] = word[15:0];
    end
  end

  dp_engine #(
    .ENGINE (ENGINE),
    .NBUF   (NBUF)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_ready    (win_ready),
    .chan_live    (4'hf),
    .moved        (4'd0),
    .queued       (),
    .started      (),
    .pn_sign      (pn_sign),
    .cfg_std      (cfg_std),
    .cfg_pp       (cfg_pp),
    .cfg_carriers (cfg_carriers),
    .cfg_sp_start (cfg_sp_start),
    .spl_req      (spl_req),
    .spl_addr     (spl_addr),
    .spl_gnt      (spl_gnt),
    .spl_rdata    (spl_rdata),
    .tb_rd_req    (tb_rd_req),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data),
    .tb_wr_req    (tb_wr_req),
    .tb_wr_addr   (tb_wr_addr),
    .tb_wr_data   (tb_wr_data),
    .pdp_valid    (pdp_valid),
    .pdp_chan     (pdp_chan),
    .pdp_bin      (pdp_bin),
    .pdp_power    (pdp_power),
    .pdp_peak     (pdp_peak),
    .pdp_last     (pdp_last)
  );

  int errors = 0;
  int power_errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SP MEMORY WITH RANDOM GRANTS
  logic [31:0] sp_out [0:3];
  logic [3:0]  held_req = 4'd0;
  logic [8:0]  held_addr [0:3];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (spl_req[c] && spl_gnt[c]) begin
        sp_out[c] <= sp_words[(round*4 + c)*SLOTS + int'(spl_addr[9*c +: 9])];
      end
      spl_rdata[32*c +: 32] <= sp_out[c];
      spl_gnt[c] <= ($urandom % 100) < GRANT_PERCENT;
      if (held_req[c] && (!spl_req[c] || spl_addr[9*c +: 9] != held_addr[c])) begin
        $display("ERROR cycle %0d: channel %0d load request changed while not granted", cycle, c);
        errors++;
      end
      held_req[c] <= spl_req[c] && !spl_gnt[c];
      held_addr[c] <= spl_addr[9*c +: 9];
      if (spl_req[c] && ((c % N_BFLY) != ENGINE)) begin
        $display("ERROR cycle %0d: load request on channel %0d of another engine", cycle, c);
        errors++;
      end
    end
  end

  // TRANSFORM BANKS
  logic [31:0] bank_mem [0:2*NBUF-1][0:255];
  logic [31:0] bank_out [0:2*NBUF-1];

  always @(posedge clk) begin
    for (int k = 0; k < 2*NBUF; k++) begin
      if (tb_rd_req[k]) begin
        bank_out[k] <= bank_mem[k][tb_rd_addr[8*k +: 8]];
        if (tb_wr_req[k] && tb_wr_addr[8*k +: 8] == tb_rd_addr[8*k +: 8]) begin
          $display("ERROR cycle %0d: bank %0d read and write of address %0d at one edge",
                   cycle, k, tb_rd_addr[8*k +: 8]);
          errors++;
        end
      end
      if (tb_wr_req[k]) begin
        bank_mem[k][tb_wr_addr[8*k +: 8]] <= tb_wr_data[32*k +: 32];
      end
      tb_rd_data[32*k +: 32] <= bank_out[k];
    end
  end

  // KNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n && ((^{pdp_valid, pdp_last, pdp_chan, spl_req, tb_rd_req, tb_wr_req}) === 1'bx)) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
  end

  // PROFILE CHECK
  int     profiles = 0;
  int     index = 0;
  logic   in_profile = 1'b0;
  logic [1:0] profile_chan;
  logic [3:0] req_before = 4'd0;
  int     repulses = 0;
  logic [1:0] served [0:7];
  longint last_end = 0;

  always @(posedge clk) begin
    if (pdp_valid) begin
      int base;
      int expected_bin;
      if (!in_profile) begin
        profile_chan = pdp_chan;
        index = 0;
        in_profile <= 1'b1;
      end
      base = (round*4 + int'(profile_chan))*(SLOTS + 1);
      expected_bin = (index + 256) % 512;
      if (pdp_chan != profile_chan || int'(pdp_bin) != expected_bin) begin
        $display("ERROR cycle %0d: channel %0d bin %0d, expected channel %0d bin %0d",
                 cycle, pdp_chan, pdp_bin, profile_chan, expected_bin);
        errors++;
      end
      if (pdp_power != expect_words[base + index]) begin
        if (power_errors < 20) begin
          $display("ERROR cycle %0d: round %0d channel %0d bin %0d power %0d, expected %0d",
                   cycle, round, profile_chan, pdp_bin, pdp_power, expect_words[base + index]);
        end
        errors++;
        power_errors++;
      end
      if (pdp_peak != expect_words[base + SLOTS]) begin
        if (index == 0) begin
          $display("ERROR cycle %0d: channel %0d peak %0d, expected %0d",
                   cycle, profile_chan, pdp_peak, expect_words[base + SLOTS]);
        end
        errors++;
      end
      if (pdp_last != (index == SLOTS - 1)) begin
        $display("ERROR cycle %0d: pdp_last %0d at stream index %0d", cycle, pdp_last, index);
        errors++;
      end
      index = index + 1;
      if (pdp_last) begin
        if (profiles < 8) begin
          served[profiles] = profile_chan;
        end
        if (round == 0 && profiles > 0 && profiles < 5 && profile_chan == served[profiles - 1]) begin
          $display("ERROR cycle %0d: channel %0d served twice in a row while another was pending", cycle, profile_chan);
          errors++;
        end
        in_profile <= 1'b0;
        profiles <= profiles + 1;
        $display("profile %0d: round %0d channel %0d done at cycle %0d, %0d cycles after the previous",
                 profiles, round, profile_chan, cycle, cycle - last_end);
        last_end = cycle;
      end
    end else if (in_profile) begin
      $display("ERROR cycle %0d: gap in the profile stream at index %0d", cycle, index);
      errors++;
    end
  end

  // Round 0 pulses a channel again when its load starts, so at the next take two channels are pending.
  always @(posedge clk) begin
    repulse <= 4'd0;
    for (int c = 0; c < 4; c++) begin
      if (round == 0 && spl_req[c] && !req_before[c] && repulses < 3) begin
        repulse[c] <= 1'b1;
        repulses++;
      end
    end
    req_before <= spl_req;
  end

  // STIMULUS
  int own_count;
  int expected;
  longint start_cycle;

  task automatic pulse(input int c);
    @(negedge clk);
    stim_ready[c] = 1'b1;
    @(negedge clk);
    stim_ready[c] = 1'b0;
  endtask

  task automatic wait_profiles(input int count);
    int waited;
    waited = 0;
    while (profiles < count && waited < TIMEOUT * 4) begin
      @(posedge clk);
      waited++;
    end
    if (profiles < count) begin
      $display("ERROR: time-out with %0d of %0d profiles", profiles, count);
      errors++;
    end
  endtask

  initial begin
    own_count = 0;
    for (int c = 0; c < 4; c++) begin
      if ((c % N_BFLY) == ENGINE) begin
        own_count++;
      end
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    expected = 0;

    // ROUNDS OF ALL OWN CHANNELS
    for (int r = 0; r < ROUNDS; r++) begin
      round = r;
      expected = profiles + own_count + ((r == 0) ? 3 : 0);
      start_cycle = cycle;
      for (int c = 0; c < 4; c++) begin
        repeat ($urandom % 40) @(posedge clk);
        pulse(c);
      end
      wait_profiles(expected);
      $display("round %0d: profiles up to %0d done, %0d cycles", r, expected, cycle - start_cycle);
      repeat (20) @(posedge clk);
    end

    // RESET IN MID-PROFILE
    round = 0;
    for (int c = 0; c < 4; c++) begin
      pulse(c);
    end
    repeat (1500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4000) begin
      @(posedge clk);
      if (pdp_valid || spl_req != 4'd0 || tb_wr_req != '0) begin
        $display("ERROR cycle %0d: activity after reset without win_ready", cycle);
        errors++;
        break;
      end
    end
    expected = profiles + 1;
    start_cycle = cycle;
    pulse(ENGINE);
    wait_profiles(expected);
    $display("latency from win_ready to pdp_last at an idle engine: %0d cycles", last_end - start_cycle);

    if (errors == 0 && profiles == expected) begin
      $display("PASS dp_engine ENGINE=%0d NBUF=%0d: %0d profiles", ENGINE, NBUF, profiles);
    end else begin
      $display("FAIL dp_engine ENGINE=%0d NBUF=%0d: %0d errors", ENGINE, NBUF, errors);
    end
    $finish;
  end

  initial begin
    #(8 * 200000);
    $display("FAIL dp_engine: simulation time-out");
    $finish;
  end

endmodule
