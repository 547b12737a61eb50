// Core of the pilot measurement and AGC controller: units, memories and their arbitration.
module pma_core
  import pma_pkg::*;
(
  // CARRIER BUS
  input  logic        car_clk,
  input  logic        car_valid,
  input  logic        car_sym,
  input  logic [1:0]  car_chan,
  input  logic [11:0] car_re,
  input  logic [11:0] car_im,

  // RESULT BUS
  output logic        res_clk,
  output logic        res_valid,
  output logic [1:0]  res_chan,
  output logic [1:0]  res_kind,
  output logic [15:0] res_data,

  // CONTROL
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n
);

  localparam int NBUF = (N_BFLY == 1) ? 2 : 1;

  // CLOCKS AND RESETS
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
  logic [5:0] soft_reset;
  logic       mbist_hold;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .car_clk       (car_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .soft_reset    (soft_reset),
    .mbist_hold    (mbist_hold),
    .clk_core      (clk_core),
    .clk_car       (clk_car),
    .clk_res       (clk_res),
    .clk_tck       (clk_tck),
    .rst_core_n    (rst_core_n),
    .rst_car_n     (rst_car_n),
    .rst_ingress_n (rst_ingress_n),
    .rst_chan_n    (rst_chan_n),
    .rst_engine_n  (rst_engine_n),
    .rst_res_n     (rst_res_n),
    .rst_tck_n     (rst_tck_n),
    .res_phase     (res_phase)
  );

  // CHANNEL CONFIGURATION
  logic [3:0]   cfg_enable;
  logic [3:0]   cfg_std;
  logic [11:0]  cfg_fft;
  logic [11:0]  cfg_pp;
  logic [59:0]  cfg_carriers;
  logic [59:0]  cfg_sp_start;
  logic [39:0]  cfg_cp_count;
  logic [571:0] cfg_seg_seed;
  logic [63:0]  cfg_agc_target;
  logic [15:0]  cfg_agc_shift;
  logic [63:0]  cfg_agc_init;
  logic [39:0]  cfg_ft_margin;
  logic [19:0]  cfg_path_shift;
  logic [167:0] cfg_depth_thr;
  logic [19:0]  cfg_p2_count;
  logic [47:0]  cfg_frame_length;
  logic [7:0]   cfg_ft_apply;

  // CARRIER INGRESS
  logic        in_valid;
  logic        in_sym;
  logic [1:0]  in_chan;
  logic [11:0] in_re;
  logic [11:0] in_im;
  logic        overflow;

  car_ingress u_car_ingress (
    .clk_car   (clk_car),
    .rst_car_n (rst_car_n),
    .car_valid (car_valid),
    .car_sym   (car_sym),
    .car_chan  (car_chan),
    .car_re    (car_re),
    .car_im    (car_im),
    .clk       (clk_core),
    .rst_n     (rst_ingress_n),
    .in_valid  (in_valid),
    .in_sym    (in_sym),
    .in_chan   (in_chan),
    .in_re     (in_re),
    .in_im     (in_im),
    .overflow  (overflow),
    .test_mode (test_mode)
  );

  // RESYNC AFTER AN INGRESS RESET
  // An ingress reset loses carriers of every channel, so each channel drops carriers until its next
  // car_sym, and the symbol that the reset cut ends early there.
  logic [3:0] resync;
  logic       take_valid;

  assign take_valid = in_valid && (in_sym || !resync[in_chan]);

  always_ff @(posedge clk_core or negedge rst_ingress_n) begin
    if (!rst_ingress_n) begin
      resync <= 4'hf;
    end else if (in_valid && in_sym) begin
      resync[in_chan] <= 1'b0;
    end
  end

  // PILOT EXTRACTION
  logic [3:0]   cp_req;
  logic [3:0]   cp_we;
  logic [35:0]  cp_addr;
  logic [127:0] cp_wdata;
  logic [127:0] cp_wmask;
  logic [127:0] cp_rdata;
  logic         cp_valid;
  logic [1:0]   cp_chan;
  logic [11:0]  cp_cur_re;
  logic [11:0]  cp_cur_im;
  logic [11:0]  cp_prev_re;
  logic [11:0]  cp_prev_im;
  logic         sp_valid;
  logic [1:0]   sp_chan;
  logic [8:0]   sp_slot;
  logic [11:0]  sp_re;
  logic [11:0]  sp_im;
  logic         pw_valid;
  logic [1:0]   pw_chan;
  logic [23:0]  pw_power;
  logic         pw_last;
  logic         pw_first;
  logic         sym_end;
  logic [1:0]   sym_chan;
  logic         sym_ok;
  logic         sym_p2;
  logic [3:0]   sym_phase;
  logic         sym_fresh;
  logic [3:0]   len_error;
  logic [3:0]   phase_lost;
  logic [3:0]   ft_step;
  logic [3:0]   move_load;
  logic [3:0]   pn_req;
  logic [35:0]  pn_addr;
  logic [3:0]   pn_gnt;
  logic [31:0]  pn_rdata;

  pilot_extract u_pilot_extract (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .chan_rst_n   (rst_chan_n),
    .in_valid     (take_valid),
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
    .move_load    (move_load),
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

  // DOPPLER ESTIMATOR
  logic        cp_sign_valid;
  logic [1:0]  cp_sign_chan;
  logic        cp_sign_neg;
  logic        dop_valid;
  logic [1:0]  dop_chan;
  logic [13:0] dop_rho;
  logic [15:0] dop_angle;

  doppler_est u_doppler_est (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .chan_rst_n    (rst_chan_n),
    .cp_valid      (cp_valid),
    .cp_chan       (cp_chan),
    .cp_cur_re     (cp_cur_re),
    .cp_cur_im     (cp_cur_im),
    .cp_prev_re    (cp_prev_re),
    .cp_prev_im    (cp_prev_im),
    .sym_end       (sym_end),
    .sym_chan      (sym_chan),
    .sym_ok        (sym_ok),
    .sym_p2        (sym_p2),
    .sym_phase     (sym_phase),
    .sym_fresh     (sym_fresh),
    .cp_sign_valid (cp_sign_valid),
    .cp_sign_chan  (cp_sign_chan),
    .cp_sign_neg   (cp_sign_neg),
    .dop_valid     (dop_valid),
    .dop_chan      (dop_chan),
    .dop_rho       (dop_rho),
    .dop_angle     (dop_angle)
  );

  // AGC LOOP
  logic        gain_valid;
  logic [1:0]  gain_chan;
  logic [15:0] gain_word;

  agc_loop u_agc_loop (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .chan_rst_n     (rst_chan_n),
    .pw_valid       (pw_valid),
    .pw_chan        (pw_chan),
    .pw_power       (pw_power),
    .pw_last        (pw_last),
    .pw_first       (pw_first),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .cfg_agc_init   (cfg_agc_init),
    .gain_valid     (gain_valid),
    .gain_chan      (gain_chan),
    .gain_word      (gain_word)
  );

  // SP WINDOW
  logic [3:0]   spw_req;
  logic [35:0]  spw_addr;
  logic [127:0] spw_wdata;
  logic [3:0]   win_ready;
  logic [3:0]   chan_live;

  // A disabled channel drops its frame lock in pilot_extract, so its window
  // row must start again too, or an SP of the cut symbol completes it. Its
  // waiting and running profiles are dropped as well.
  assign chan_live = rst_chan_n & cfg_enable;

  sp_window u_sp_window (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .chan_rst_n    (chan_live),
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

  // DELAY-PROFILE ENGINES
  logic [3:0]         spl_req;
  logic [35:0]        spl_addr;
  logic [3:0]         spl_gnt;
  logic [127:0]       sp_rdata;
  logic [3:0]         engine_spl_req [N_BFLY];
  logic [35:0]        engine_spl_addr [N_BFLY];
  logic [3:0]         tb_rd_req;
  logic [31:0]        tb_rd_addr;
  logic [127:0]       tb_rd_data;
  logic [3:0]         tb_wr_req;
  logic [31:0]        tb_wr_addr;
  logic [127:0]       tb_wr_data;
  logic [N_BFLY-1:0]  pdp_valid;
  logic [1:0]         pdp_chan [N_BFLY];
  logic [8:0]         pdp_bin [N_BFLY];
  logic [31:0]        pdp_power [N_BFLY];
  logic [31:0]        pdp_peak [N_BFLY];
  logic [N_BFLY-1:0]  pdp_last;
  logic [N_BFLY-1:0]    st_valid;
  logic [2*N_BFLY-1:0]  st_chan;
  logic [10*N_BFLY-1:0] st_first;
  logic [10*N_BFLY-1:0] st_max;
  logic [16*N_BFLY-1:0] st_rms;
  logic [3:0]           engine_queued [N_BFLY];
  logic [3:0]           engine_started [N_BFLY];
  logic [3:0]           profile_queued;
  logic [3:0]           profile_started;
  logic [3:0]           moved;

  for (genvar engine = 0; engine < N_BFLY; engine++) begin : g_engine
    dp_engine #(
      .ENGINE (engine),
      .NBUF   (NBUF)
    ) u_dp_engine (
      .clk          (clk_core),
      .rst_n        (rst_engine_n),
      .win_ready    (win_ready),
      .chan_live    (chan_live),
      .moved        (moved),
      .queued       (engine_queued[engine]),
      .started      (engine_started[engine]),
      .pn_sign      (64'd0),       // slots hold estimates with the frame PN removed
      .cfg_std      (cfg_std),
      .cfg_pp       (cfg_pp),
      .cfg_carriers (cfg_carriers),
      .cfg_sp_start (cfg_sp_start),
      .spl_req      (engine_spl_req[engine]),
      .spl_addr     (engine_spl_addr[engine]),
      .spl_gnt      (spl_gnt),
      .spl_rdata    (sp_rdata),
      .tb_rd_req    (tb_rd_req[engine*2*NBUF +: 2*NBUF]),
      .tb_rd_addr   (tb_rd_addr[engine*16*NBUF +: 16*NBUF]),
      .tb_rd_data   (tb_rd_data[engine*64*NBUF +: 64*NBUF]),
      .tb_wr_req    (tb_wr_req[engine*2*NBUF +: 2*NBUF]),
      .tb_wr_addr   (tb_wr_addr[engine*16*NBUF +: 16*NBUF]),
      .tb_wr_data   (tb_wr_data[engine*64*NBUF +: 64*NBUF]),
      .pdp_valid    (pdp_valid[engine]),
      .pdp_chan     (pdp_chan[engine]),
      .pdp_bin      (pdp_bin[engine]),
      .pdp_power    (pdp_power[engine]),
      .pdp_peak     (pdp_peak[engine]),
      .pdp_last     (pdp_last[engine])
    );

    dp_stats u_dp_stats (
      .clk            (clk_core),
      .rst_n          (rst_engine_n),
      .pdp_valid      (pdp_valid[engine]),
      .pdp_chan       (pdp_chan[engine]),
      .pdp_bin        (pdp_bin[engine]),
      .pdp_power      (pdp_power[engine]),
      .pdp_peak       (pdp_peak[engine]),
      .pdp_last       (pdp_last[engine]),
      .cfg_path_shift (cfg_path_shift),
      .st_valid       (st_valid[engine]),
      .st_chan        (st_chan[2*engine +: 2]),
      .st_first       (st_first[10*engine +: 10]),
      .st_max         (st_max[10*engine +: 10]),
      .st_rms         (st_rms[16*engine +: 16])
    );
  end

  // windows waiting for or taken by any engine
  always_comb begin
    profile_queued = '0;
    profile_started = '0;
    for (int engine = 0; engine < N_BFLY; engine++) begin
      profile_queued |= engine_queued[engine];
      profile_started |= engine_started[engine];
    end
  end

  // channel c loads through engine c mod N_BFLY
  for (genvar chan = 0; chan < NUM_CHAN; chan++) begin : g_load
    assign spl_req[chan] = engine_spl_req[chan % N_BFLY][chan];
    assign spl_addr[9*chan +: 9] = engine_spl_addr[chan % N_BFLY][9*chan +: 9];
  end

  // STEERING
  logic        ft_valid;
  logic [1:0]  ft_chan;
  logic [15:0] ft_word;
  logic        dep_valid;
  logic [1:0]  dep_chan;
  logic [15:0] dep_word;
  logic [39:0] rb_first;
  logic [39:0] rb_max;
  logic [63:0] rb_rms;
  logic [63:0] rb_timing;
  logic [7:0]  rb_depth;

  steer #(
    .ENGINES (N_BFLY)
  ) u_steer (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .engine_rst_n  (rst_engine_n),
    .st_valid      (st_valid),
    .st_chan       (st_chan),
    .st_first      (st_first),
    .st_max        (st_max),
    .st_rms        (st_rms),
    .chan_live     (chan_live),
    .win_ready     (win_ready),
    .queued        (profile_queued),
    .started       (profile_started),
    .moved         (moved),
    .move_load     (move_load),
    .sym_end       (sym_end),
    .sym_chan      (sym_chan),
    .len_error     (len_error),
    .dop_valid     (dop_valid),
    .dop_chan      (dop_chan),
    .dop_rho       (dop_rho),
    .cfg_ft_margin (cfg_ft_margin),
    .cfg_depth_thr (cfg_depth_thr),
    .ft_valid      (ft_valid),
    .ft_chan       (ft_chan),
    .ft_word       (ft_word),
    .dep_valid     (dep_valid),
    .dep_chan      (dep_chan),
    .dep_word      (dep_word),
    .rb_first      (rb_first),
    .rb_max        (rb_max),
    .rb_rms        (rb_rms),
    .rb_timing     (rb_timing),
    .rb_depth      (rb_depth)
  );

  // TIMING MOVES
  // The front end moves a channel's FFT window by every nonzero timing word.
  for (genvar chan = 0; chan < NUM_CHAN; chan++) begin : g_step
    assign ft_step[chan] = ft_valid && ft_chan == 2'(chan) && ft_word != 16'd0;
  end

  // RESULT BUS
  logic        func_res_valid;
  logic [1:0]  func_res_chan;
  logic [1:0]  func_res_kind;
  logic [15:0] func_res_data;

  res_tx u_res_tx (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .clk_res    (clk_res),
    .rst_res_n  (rst_res_n),
    .res_phase  (res_phase),
    .gain_valid (gain_valid),
    .gain_chan  (gain_chan),
    .gain_word  (gain_word),
    .ft_valid   (ft_valid),
    .ft_chan    (ft_chan),
    .ft_word    (ft_word),
    .dep_valid  (dep_valid),
    .dep_chan   (dep_chan),
    .dep_word   (dep_word),
    .res_valid  (func_res_valid),
    .res_chan   (func_res_chan),
    .res_kind   (func_res_kind),
    .res_data   (func_res_data)
  );

  // READ-BACK HOLDING
  logic [63:0] last_gain;
  logic [55:0] last_rho;
  logic [63:0] last_angle;

  for (genvar chan = 0; chan < NUM_CHAN; chan++) begin : g_hold
    logic        gain_seen;
    logic [15:0] gain_hold;
    logic [13:0] rho_hold;
    logic [15:0] angle_hold;

    // the gain reads as its reset value until the loop has run once
    always_ff @(posedge clk_core or negedge rst_chan_n[chan]) begin
      if (!rst_chan_n[chan]) begin
        gain_seen <= 1'b0;
        rho_hold <= '0;
        angle_hold <= '0;
      end else begin
        if (gain_valid && gain_chan == 2'(chan)) begin
          gain_seen <= 1'b1;
        end
        if (dop_valid && dop_chan == 2'(chan)) begin
          rho_hold <= dop_rho;
          angle_hold <= dop_angle;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (gain_valid && gain_chan == 2'(chan)) begin
        gain_hold <= gain_word;
      end
    end

    assign last_gain[16*chan +: 16] = gain_seen ? gain_hold : cfg_agc_init[16*chan +: 16];
    assign last_rho[14*chan +: 14] = rho_hold;
    assign last_angle[16*chan +: 16] = angle_hold;
  end

  // SPI REGISTERS
  logic [3:0]   spc_req;
  logic         spc_we;
  logic [8:0]   spc_addr;
  logic [31:0]  spc_wdata;
  logic [3:0]   spc_gnt;
  logic [3:0]   sps_req;
  logic         sps_we;
  logic [8:0]   sps_addr;
  logic [31:0]  sps_wdata;
  logic [3:0]   sps_gnt;
  logic         func_spi_miso;

  spi_regs u_spi_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .spi_sck         (spi_sck),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (func_spi_miso),
    .cfg_enable      (cfg_enable),
    .cfg_std         (cfg_std),
    .cfg_fft         (cfg_fft),
    .cfg_pp          (cfg_pp),
    .cfg_carriers    (cfg_carriers),
    .cfg_sp_start    (cfg_sp_start),
    .cfg_cp_count    (cfg_cp_count),
    .cfg_seg_seed    (cfg_seg_seed),
    .cfg_agc_target  (cfg_agc_target),
    .cfg_agc_shift   (cfg_agc_shift),
    .cfg_agc_init    (cfg_agc_init),
    .cfg_ft_margin   (cfg_ft_margin),
    .cfg_path_shift  (cfg_path_shift),
    .cfg_depth_thr   (cfg_depth_thr),
    .cfg_p2_count    (cfg_p2_count),
    .cfg_frame_length (cfg_frame_length),
    .cfg_ft_apply    (cfg_ft_apply),
    .soft_reset      (soft_reset),
    .len_error       (len_error),
    .overflow        (overflow),
    .phase_lost      (phase_lost),
    .gain            (last_gain),
    .doppler_rho     (last_rho),
    .doppler_angle   (last_angle),
    .delay_first     (rb_first),
    .delay_max       (rb_max),
    .rms_delay       (rb_rms),
    .steering_timing (rb_timing),
    .steering_depth  (rb_depth),
    .spc_req         (spc_req),
    .spc_we          (spc_we),
    .spc_addr        (spc_addr),
    .spc_wdata       (spc_wdata),
    .spc_gnt         (spc_gnt),
    .spc_rdata       (cp_rdata),
    .sps_req         (sps_req),
    .sps_we          (sps_we),
    .sps_addr        (sps_addr),
    .sps_wdata       (sps_wdata),
    .sps_gnt         (sps_gnt),
    .sps_rdata       (sp_rdata)
  );

  // MEMORY SELF-TEST
  logic         mbist_done;
  logic         mbist_fail;
  logic [11:0]  mbist_fail_map;
  logic [17:0]  mbist_cycles;
  logic [1:0]   mbist_req;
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
  logic         bist_tp_b_en;
  logic         bist_tp_b_men;
  logic         bist_tp_b_wen;
  logic         bist_tp_b_ren;
  logic [7:0]   bist_tp_b_addr;
  logic [31:0]  bist_tp_b_din;
  logic [127:0] bist_tp_b_dout;

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .tap_req        (mbist_req),
    .mbist_hold     (mbist_hold),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .fail_map       (mbist_fail_map),
    .cycles         (mbist_cycles),
    .bist_sp_en     (bist_sp_en),
    .bist_sp_men    (bist_sp_men),
    .bist_sp_wen    (bist_sp_wen),
    .bist_sp_ren    (bist_sp_ren),
    .bist_sp_addr   (bist_sp_addr),
    .bist_sp_din    (bist_sp_din),
    .bist_sp_dout   (bist_sp_dout),
    .bist_tp_a_en   (bist_tp_a_en),
    .bist_tp_a_men  (bist_tp_a_men),
    .bist_tp_a_wen  (bist_tp_a_wen),
    .bist_tp_a_ren  (bist_tp_a_ren),
    .bist_tp_a_addr (bist_tp_a_addr),
    .bist_tp_a_din  (bist_tp_a_din),
    .bist_tp_a_dout (tb_rd_data),
    .bist_tp_b_en   (bist_tp_b_en),
    .bist_tp_b_men  (bist_tp_b_men),
    .bist_tp_b_wen  (bist_tp_b_wen),
    .bist_tp_b_ren  (bist_tp_b_ren),
    .bist_tp_b_addr (bist_tp_b_addr),
    .bist_tp_b_din  (bist_tp_b_din),
    .bist_tp_b_dout (bist_tp_b_dout)
  );

  // MEMORY REQUEST GATING
  // Every request into the CP and SP multiplexers is cut by the reset of its
  // own requester. The requests come from flops that the resets clear through
  // their clear pins, a path that static timing does not follow, so the
  // resets also reach MEN as data, and MEN is low at the first core edge
  // after any of them asserts.
  logic [3:0] chan_allow;
  logic       engine_allow;
  logic [3:0] cp_pipe_req;
  logic [3:0] spc_host_req;
  logic [3:0] spw_pipe_req;
  logic [3:0] pn_pipe_req;
  logic [3:0] sps_host_req;
  logic [3:0] spl_load_req;

  assign chan_allow = {4{rst_core_n}} & rst_chan_n;
  assign engine_allow = rst_core_n & rst_engine_n;

  assign cp_pipe_req = cp_req & chan_allow;
  assign spc_host_req = spc_req & {4{rst_core_n}};
  assign spw_pipe_req = spw_req & chan_allow;
  assign pn_pipe_req = pn_req & chan_allow;
  assign sps_host_req = sps_req & {4{rst_core_n}};
  assign spl_load_req = spl_req & {4{engine_allow}};

  // CP MEMORIES
  for (genvar chan = 0; chan < NUM_CHAN; chan++) begin : u_cp_mem
    logic        mem_req;
    logic        mem_we;
    logic [8:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_wmask;

    // pipeline first, SPI in the free cycles; none during the self-test
    assign mem_req = cp_pipe_req[chan] | (spc_host_req[chan] & ~mbist_hold);
    assign mem_we = cp_pipe_req[chan] ? cp_we[chan] : spc_we;
    assign mem_addr = cp_pipe_req[chan] ? cp_addr[9*chan +: 9] : spc_addr;
    assign mem_wdata = cp_pipe_req[chan] ? cp_wdata[32*chan +: 32] : spc_wdata;
    assign mem_wmask = cp_pipe_req[chan] ? cp_wmask[32*chan +: 32] : 32'hFFFF_FFFF;
    assign spc_gnt[chan] = spc_host_req[chan] & ~cp_pipe_req[chan] & ~mbist_hold;

    sram_sp512x32 u_ram (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .req       (mem_req),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata),
      .wmask     (mem_wmask),
      .rdata     (cp_rdata[32*chan +: 32]),
      .bist_en   (bist_sp_en),
      .bist_men  (bist_sp_men),
      .bist_wen  (bist_sp_wen),
      .bist_ren  (bist_sp_ren),
      .bist_addr (bist_sp_addr),
      .bist_din  (bist_sp_din),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    assign bist_sp_dout[32*chan +: 32] = cp_rdata[32*chan +: 32];
  end

  // SP WINDOW MEMORIES
  for (genvar chan = 0; chan < NUM_CHAN; chan++) begin : u_sp_mem
    logic        mem_req;
    logic        mem_we;
    logic [8:0]  mem_addr;
    logic [31:0] mem_wdata;

    logic [31:0] mem_wmask;
    logic        spi_take;

    // pipeline write first, then the PN read, SPI and the engine's load; no
    // SPI during the self-test. Pipeline writes keep the PN table in bits 31:24.
    assign pn_gnt[chan] = pn_pipe_req[chan] & ~spw_pipe_req[chan];
    assign spi_take = sps_host_req[chan] & ~spw_pipe_req[chan] & ~pn_pipe_req[chan] & ~mbist_hold;
    assign mem_req = spw_pipe_req[chan] | pn_pipe_req[chan] | spi_take | spl_load_req[chan];
    assign mem_we = spw_pipe_req[chan] | (spi_take & sps_we);
    assign mem_addr = spw_pipe_req[chan] ? spw_addr[9*chan +: 9]
                    : pn_pipe_req[chan] ? pn_addr[9*chan +: 9]
                    : spi_take ? sps_addr : spl_addr[9*chan +: 9];
    assign mem_wdata = spw_pipe_req[chan] ? spw_wdata[32*chan +: 32] : sps_wdata;
    assign mem_wmask = spw_pipe_req[chan] ? 32'h00FF_FFFF : 32'hFFFF_FFFF;
    assign sps_gnt[chan] = spi_take;
    assign spl_gnt[chan] = spl_load_req[chan] & ~spw_pipe_req[chan] & ~pn_pipe_req[chan] & ~spi_take;
    assign pn_rdata[8*chan +: 8] = sp_rdata[32*chan + 24 +: 8];

    sram_sp512x32 u_ram (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .req       (mem_req),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata),
      .wmask     (mem_wmask),
      .rdata     (sp_rdata[32*chan +: 32]),
      .bist_en   (bist_sp_en),
      .bist_men  (bist_sp_men),
      .bist_wen  (bist_sp_wen),
      .bist_ren  (bist_sp_ren),
      .bist_addr (bist_sp_addr),
      .bist_din  (bist_sp_din),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    assign bist_sp_dout[128 + 32*chan +: 32] = sp_rdata[32*chan +: 32];
  end

  // TRANSFORM BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : u_tb_mem
    for (genvar bank = 0; bank < 2; bank++) begin : u_bank
      localparam int INDEX = 2 * buffer + bank;

      sram_tp256x32 u_ram (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .rd_req      (tb_rd_req[INDEX]),
        .rd_addr     (tb_rd_addr[8*INDEX +: 8]),
        .rd_data     (tb_rd_data[32*INDEX +: 32]),
        .wr_req      (tb_wr_req[INDEX]),
        .wr_addr     (tb_wr_addr[8*INDEX +: 8]),
        .wr_data     (tb_wr_data[32*INDEX +: 32]),
        .bist_a_en   (bist_tp_a_en),
        .bist_a_men  (bist_tp_a_men),
        .bist_a_wen  (bist_tp_a_wen),
        .bist_a_ren  (bist_tp_a_ren),
        .bist_a_addr (bist_tp_a_addr),
        .bist_a_din  (bist_tp_a_din),
        .bist_b_en   (bist_tp_b_en),
        .bist_b_men  (bist_tp_b_men),
        .bist_b_wen  (bist_tp_b_wen),
        .bist_b_ren  (bist_tp_b_ren),
        .bist_b_addr (bist_tp_b_addr),
        .bist_b_din  (bist_tp_b_din),
        .bist_b_dout (bist_tp_b_dout[32*INDEX +: 32]),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
      );
    end
  end

  // TAP AND BOUNDARY SCAN
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_extest;
  logic bsr_serial;

  jtag_tap u_jtag_tap (
    .tck          (clk_tck),
    .trst_n       (rst_tck_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bsr_capture  (bsr_capture),
    .bsr_shift    (bsr_shift),
    .bsr_update   (bsr_update),
    .bsr_extest   (bsr_extest),
    .bsr_serial   (bsr_serial),
    .mbist_req    (mbist_req),
    .mbist_status ({mbist_cycles, mbist_fail_map, mbist_fail, mbist_done})
  );

  bsr u_bsr (
    .tck            (clk_tck),
    .trst_n         (rst_tck_n),
    .tdi            (tdi),
    .capture        (bsr_capture),
    .shift          (bsr_shift),
    .update         (bsr_update),
    .extest         (bsr_extest),
    .serial_out     (bsr_serial),
    .car_clk        (car_clk),
    .car_valid      (car_valid),
    .car_sym        (car_sym),
    .car_chan       (car_chan),
    .car_re         (car_re),
    .car_im         (car_im),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .spi_sck        (spi_sck),
    .spi_csn        (spi_csn),
    .spi_mosi       (spi_mosi),
    .core_res_clk   (clk_res),
    .core_res_valid (func_res_valid),
    .core_res_chan  (func_res_chan),
    .core_res_kind  (func_res_kind),
    .core_res_data  (func_res_data),
    .core_spi_miso  (func_spi_miso),
    .res_clk        (res_clk),
    .res_valid      (res_valid),
    .res_chan       (res_chan),
    .res_kind       (res_kind),
    .res_data       (res_data),
    .spi_miso       (spi_miso)
  );

endmodule
