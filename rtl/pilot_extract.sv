// Pilot extraction pipeline shared by the four channels, one context per channel.
module pilot_extract
  import pma_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [3:0]    chan_rst_n,

  input  logic          in_valid,
  input  logic          in_sym,
  input  logic [1:0]    in_chan,
  input  logic [11:0]   in_re,
  input  logic [11:0]   in_im,

  input  logic [3:0]    cfg_enable,
  input  logic [3:0]    cfg_std,
  input  logic [11:0]   cfg_fft,
  input  logic [11:0]   cfg_pp,
  input  logic [59:0]   cfg_carriers,
  input  logic [59:0]   cfg_sp_start,
  input  logic [39:0]   cfg_cp_count,
  input  logic [571:0]  cfg_seg_seed,
  input  logic [19:0]   cfg_p2_count,
  input  logic [47:0]   cfg_frame_length,
  input  logic [7:0]    cfg_ft_apply,
  input  logic [3:0]    ft_step,        // a nonzero timing word of the channel was made
  output logic [3:0]    move_load,      // the move count loads from that word

  output logic [3:0]    pn_req,
  output logic [35:0]   pn_addr,
  input  logic [3:0]    pn_gnt,
  input  logic [31:0]   pn_rdata,       // bits 31:24 of each SP memory read register

  output logic [3:0]    cp_req,
  output logic [3:0]    cp_we,
  output logic [35:0]   cp_addr,
  output logic [127:0]  cp_wdata,
  output logic [127:0]  cp_wmask,
  input  logic [127:0]  cp_rdata,

  output logic          cp_valid,
  output logic [1:0]    cp_chan,
  output logic [11:0]   cp_cur_re,
  output logic [11:0]   cp_cur_im,
  output logic [11:0]   cp_prev_re,
  output logic [11:0]   cp_prev_im,

  output logic          sp_valid,
  output logic [1:0]    sp_chan,
  output logic [8:0]    sp_slot,
  output logic [11:0]   sp_re,
  output logic [11:0]   sp_im,

  output logic          pw_valid,
  output logic [1:0]    pw_chan,
  output logic [23:0]   pw_power,
  output logic          pw_last,
  output logic          pw_first,

  output logic          sym_end,
  output logic [1:0]    sym_chan,
  output logic          sym_ok,
  output logic          sym_p2,
  output logic [3:0]    sym_phase,
  output logic          sym_fresh,
  output logic [3:0]    len_error,
  output logic [3:0]    phase_lost
);

  // The DVB-T2 PRBS state at carrier 0 is the state after K_ext steps of the
  // generator from all ones (K_ext is 48, 144 and 288 for 8K, 16K and 32K and
  // 0 below 8K), as prbs_step of the pilot model gives it.
  localparam logic [10:0] PRBS_INIT_DVBT2 = 11'h7FF;
  localparam logic [10:0] PRBS_INIT_DVBT2_8K = 11'h37F;
  localparam logic [10:0] PRBS_INIT_DVBT2_16K = 11'h1D1;
  localparam logic [10:0] PRBS_INIT_DVBT2_32K = 11'h7BD;
  localparam logic [6:0]  GRID_ROUNDS = 7'd64;
  localparam int          GRID_MARGIN = 24;

  // inverse pilot amplitudes, round(2^11 / A)
  localparam logic [10:0] GAIN_4_3 = 11'd1536;
  localparam logic [10:0] GAIN_7_4 = 11'd1170;
  localparam logic [10:0] GAIN_7_3 = 11'd878;
  localparam logic [10:0] GAIN_4R2_3 = 11'd1086;
  localparam logic [10:0] GAIN_8_3 = 11'd768;

  // CHANNEL CONFIGURATION
  logic [3:0]  live;
  logic [3:0]  dvbt2;
  logic [4:0]  dx [NUM_CHAN];
  logic [4:0]  dy [NUM_CHAN];
  logic [14:0] carriers [NUM_CHAN];
  logic [14:0] sp_start [NUM_CHAN];
  logic [9:0]  cp_count [NUM_CHAN];
  logic [8:0]  segment_last [NUM_CHAN];
  logic [10:0] sp_gain [NUM_CHAN];
  logic [10:0] cp_gain [NUM_CHAN];
  logic [10:0] prbs_init [NUM_CHAN];
  logic [10:0] seed [NUM_CHAN][13];
  logic signed [15:0] stop_after [NUM_CHAN];   // last carrier that may start a summed round
  logic [4:0]  p2_count [NUM_CHAN];
  logic [11:0] frame_length [NUM_CHAN];
  logic [1:0]  ft_apply [NUM_CHAN];
  logic [3:0]  frame_on;

  always_comb begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      live[c] = chan_rst_n[c] && cfg_enable[c];
      dvbt2[c] = cfg_std[c] == STD_DVBT2;
      dx[c] = pattern_dx(cfg_std[c], cfg_pp[3*c +: 3]);
      dy[c] = pattern_dy(cfg_std[c], cfg_pp[3*c +: 3]);
      carriers[c] = cfg_carriers[15*c +: 15];
      sp_start[c] = cfg_sp_start[15*c +: 15];
      cp_count[c] = cfg_cp_count[10*c +: 10];
      p2_count[c] = cfg_p2_count[5*c +: 5];
      frame_length[c] = cfg_frame_length[12*c +: 12];
      ft_apply[c] = cfg_ft_apply[2*c +: 2];
      frame_on[c] = dvbt2[c] && p2_count[c] != 5'd0;
      move_load[c] = live[c] && ft_step[c] && ft_apply[c] != 2'd0;
      for (int s = 0; s < 13; s++) begin
        seed[c][s] = cfg_seg_seed[143*c + 11*s +: 11];
      end
      case (cfg_fft[3*c +: 3])
        3'd2: segment_last[c] = 9'd215;
        3'd3: segment_last[c] = 9'd431;
        default: segment_last[c] = 9'd107;
      endcase
      // SP amplitude by pattern pair: PP1-2, PP3-4, PP5-8
      if (cfg_std[c] == STD_ISDBT || cfg_pp[3*c + 1 +: 2] == 2'd0) begin
        sp_gain[c] = GAIN_4_3;
      end else if (cfg_pp[3*c + 1 +: 2] == 2'd1) begin
        sp_gain[c] = GAIN_7_4;
      end else begin
        sp_gain[c] = GAIN_7_3;
      end
      if (cfg_std[c] == STD_ISDBT || cfg_fft[3*c +: 3] <= FFT_2K) begin
        cp_gain[c] = GAIN_4_3;
      end else if (cfg_fft[3*c +: 3] == FFT_4K) begin
        cp_gain[c] = GAIN_4R2_3;
      end else begin
        cp_gain[c] = GAIN_8_3;
      end
      case (cfg_fft[3*c +: 3])
        FFT_8K: prbs_init[c] = PRBS_INIT_DVBT2_8K;
        FFT_16K: prbs_init[c] = PRBS_INIT_DVBT2_16K;
        FFT_32K: prbs_init[c] = PRBS_INIT_DVBT2_32K;
        default: prbs_init[c] = PRBS_INIT_DVBT2;
      endcase
    end
  end

  // The stop limit is registered to keep the subtraction off the carrier
  // path. The configuration is static while a channel runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        stop_after[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        stop_after[c] <= signed'({1'b0, carriers[c]}) - signed'(16'(dx[c] * dy[c]))
                         - 16'(GRID_MARGIN);
      end
    end
  end

  // CHANNEL CONTEXT
  logic        sync_q [NUM_CHAN];      // in a symbol since the last reset
  logic        done_q [NUM_CHAN];      // carrier count reached
  logic        error_sent_q [NUM_CHAN];
  logic [14:0] index_q [NUM_CHAN];
  logic [10:0] prbs_q [NUM_CHAN];
  logic [3:0]  segment_q [NUM_CHAN];
  logic [8:0]  segment_left_q [NUM_CHAN];
  logic [4:0]  dx_count_q [NUM_CHAN];
  logic [3:0]  grid_q [NUM_CHAN];      // grid of the next grid carrier
  logic [6:0]  rounds_q [NUM_CHAN];
  logic        summing_q [NUM_CHAN];
  logic        slot_on_q [NUM_CHAN];
  logic [8:0]  slot_q [NUM_CHAN];
  logic        acquire_q [NUM_CHAN];
  logic [3:0]  predicted_q [NUM_CHAN];

  logic        cp_held [NUM_CHAN];
  logic [14:0] cp_position [NUM_CHAN];
  logic [23:0] cp_value [NUM_CHAN];
  logic [8:0]  cp_entry [NUM_CHAN];
  logic [3:0]  found [NUM_CHAN];
  logic        p2 [NUM_CHAN];

  // frame position, PN chip and timing moves
  logic        locked_q [NUM_CHAN];    // symbol positions follow the frame
  logic [11:0] position_q [NUM_CHAN];
  logic [11:0] position_step [NUM_CHAN];
  logic        after_p2_q [NUM_CHAN];
  logic        frame_p2_q [NUM_CHAN];
  logic        signed_q [NUM_CHAN];    // the symbol's PN chip is known and removed
  logic        pn_q [NUM_CHAN];
  logic        pn_next_q [NUM_CHAN];
  logic        pn_next_valid_q [NUM_CHAN];
  logic        pn_req_q [NUM_CHAN];
  logic [1:0]  pn_wait_q [NUM_CHAN];
  logic [2:0]  move_left_q [NUM_CHAN];  // symbol starts still marked after a timing word
  logic        moving_q [NUM_CHAN];

  always_comb begin
    for (int i = 0; i < NUM_CHAN; i++) begin
      position_step[i] = position_q[i] + 12'd1 == frame_length[i] ? 12'd0 : position_q[i] + 12'd1;
      pn_req[i] = pn_req_q[i];
      pn_addr[9*i +: 9] = position_step[i][11:3];
    end
  end

  // STAGE 0: CARRIER DECISIONS
  logic [1:0]  c;
  logic        start;
  logic        run;
  logic        over;
  logic        take;
  logic        early_end;
  logic [14:0] k;
  logic [14:0] k_next;
  logic        last;
  logic        end_count;

  assign c = in_chan;
  assign start = in_valid && live[c] && in_sym;
  assign run = in_valid && live[c] && !in_sym && sync_q[c] && !done_q[c];
  assign over = in_valid && live[c] && !in_sym && sync_q[c] && done_q[c];
  assign take = start || run;
  assign early_end = start && sync_q[c] && !done_q[c];
  assign k = start ? 15'd0 : index_q[c];
  assign k_next = k + 15'd1;
  assign last = k_next == carriers[c];
  assign end_count = take && last;

  // frame position of the symbol
  logic        pn_cur;
  logic        signed_cur;
  logic        frame_p2_cur;
  logic        sp_allowed;
  logic        lost_locked;
  logic        lock_now;
  logic        p2_used;
  logic [3:0]  p2_phase;              // grid of the first data symbol after the P2 run

  assign pn_cur = start ? pn_next_q[c] : pn_q[c];
  assign signed_cur = start ? locked_q[c] && pn_next_valid_q[c] && !early_end : signed_q[c];
  assign frame_p2_cur = start ? 12'(p2_count[c]) > position_step[c] : frame_p2_q[c];
  assign sp_allowed = !dvbt2[c] || (signed_cur && !frame_p2_cur);

  // reference PRBS
  logic [10:0] prbs_cur;
  logic [10:0] prbs_next;
  logic [3:0]  segment_cur;
  logic [3:0]  segment_next;
  logic [8:0]  segment_left_cur;
  logic [8:0]  segment_left_next;
  logic        reload;
  logic        reference;

  always_comb begin
    if (!start) begin
      prbs_cur = prbs_q[c];
    end else if (cfg_std[c] == STD_ISDBT) begin
      prbs_cur = seed[c][0];
    end else begin
      prbs_cur = prbs_init[c];
    end
    segment_cur = start ? 4'd0 : segment_q[c];
    segment_left_cur = start ? segment_last[c] : segment_left_q[c];
    reload = cfg_std[c] == STD_ISDBT && segment_left_cur == 9'd0 && segment_cur != 4'd12;
    reference = prbs_cur[0] ^ (signed_cur && pn_cur);
    if (reload) begin
      prbs_next = seed[c][segment_cur + 4'd1];
      segment_next = segment_cur + 4'd1;
      segment_left_next = segment_last[c];
    end else begin
      prbs_next = {prbs_cur[2] ^ prbs_cur[0], prbs_cur[10:1]};
      segment_next = segment_cur;
      segment_left_next = segment_left_cur == 9'd0 ? 9'd0 : segment_left_cur - 9'd1;
    end
  end

  // grid carriers and power sums
  logic [4:0]  dx_count_cur;
  logic [4:0]  dx_count_next;
  logic        grid_carrier;
  logic [3:0]  grid;
  logic [3:0]  grid_next;
  logic [6:0]  rounds_cur;
  logic        summing_cur;
  logic        round_start;
  logic        first_round;
  logic        stop;
  logic        rotate;
  logic        cp_hit;
  logic [3:0]  cp_due;                 // the channel's next carrier is its held CP

  assign dx_count_cur = start ? 5'd0 : dx_count_q[c];
  assign dx_count_next = dx_count_cur == dx[c] - 5'd1 ? 5'd0 : dx_count_cur + 5'd1;
  assign grid_carrier = dx_count_cur == 5'd0;
  assign grid = start ? 4'd0 : grid_q[c];
  assign grid_next = 5'(grid) == dy[c] - 5'd1 ? 4'd0 : grid + 4'd1;
  assign rounds_cur = start ? 7'd0 : rounds_q[c];
  assign summing_cur = start || summing_q[c];
  assign round_start = grid_carrier && grid == 4'd0 && summing_cur;
  assign first_round = rounds_cur == 7'd0 || (rounds_cur == 7'd1 && !round_start);
  assign stop = round_start && (rounds_cur == GRID_ROUNDS || signed'({1'b0, k}) > stop_after[c]);
  assign rotate = grid_carrier && summing_cur && !stop;
  // Each channel compares its own index, so the compare stays off the path
  // from in_chan into the CP read request.
  always_comb begin
    for (int i = 0; i < NUM_CHAN; i++) begin
      cp_due[i] = cp_held[i] && index_q[i] == cp_position[i];
    end
  end

  assign cp_hit = run && cp_due[c];

  // window slots
  logic        slot_first;
  logic        in_window;
  logic [8:0]  slot;
  logic        slot_on_cur;

  assign slot_on_cur = !start && slot_on_q[c];
  assign slot_first = k == sp_start[c];
  assign in_window = grid_carrier && (slot_first || slot_on_cur);
  assign slot = slot_first ? 9'd0 : slot_q[c];

  // grid phase prediction
  logic [3:0]  predicted_cur;
  logic [3:0]  predicted_step;
  logic [3:0]  found_step;
  logic        sp_grid;                // an SP of the symbol, in or out of the window
  logic        sp_hit;
  logic        lost;

  assign predicted_step = 5'(predicted_q[c]) == dy[c] - 5'd1 ? 4'd0 : predicted_q[c] + 4'd1;
  assign found_step = 5'(found[c]) == dy[c] - 5'd1 ? 4'd0 : found[c] + 4'd1;
  assign predicted_cur = early_end && !acquire_q[c] ? predicted_step : predicted_q[c];
  assign sp_grid = grid_carrier && !acquire_q[c] && grid == predicted_cur && sp_allowed;
  assign sp_hit = take && in_window && sp_grid;
  assign lost_locked = frame_p2_cur ? !p2[c] : p2[c] || found[c] != predicted_q[c];
  assign lost = end_count && (locked_q[c] ? lost_locked
                                          : !acquire_q[c] && !p2[c] && found[c] != predicted_q[c]);
  assign lock_now = frame_on[c] && !locked_q[c] && !acquire_q[c] && after_p2_q[c] && !p2[c]
                 && found[c] == predicted_q[c];
  assign p2_used = locked_q[c] ? frame_p2_cur : p2[c];
  assign p2_phase = p2_count[c][3:0] & 4'(dy[c] - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_CHAN; i++) begin
        sync_q[i] <= 1'b0;
        done_q[i] <= 1'b0;
        error_sent_q[i] <= 1'b0;
        acquire_q[i] <= 1'b1;
        predicted_q[i] <= '0;
        summing_q[i] <= 1'b0;
        slot_on_q[i] <= 1'b0;
        index_q[i] <= '0;
        prbs_q[i] <= '0;
        segment_q[i] <= '0;
        segment_left_q[i] <= '0;
        dx_count_q[i] <= '0;
        grid_q[i] <= '0;
        rounds_q[i] <= '0;
        slot_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < NUM_CHAN; i++) begin
        if (!live[i]) begin
          sync_q[i] <= 1'b0;
          done_q[i] <= 1'b0;
          error_sent_q[i] <= 1'b0;
          acquire_q[i] <= 1'b1;
          predicted_q[i] <= '0;
          summing_q[i] <= 1'b0;
          slot_on_q[i] <= 1'b0;
        end else if (c == 2'(i) && take) begin
          sync_q[i] <= 1'b1;
          done_q[i] <= last;
          if (start) begin
            error_sent_q[i] <= 1'b0;
          end
          index_q[i] <= k_next;
          prbs_q[i] <= prbs_next;
          segment_q[i] <= segment_next;
          segment_left_q[i] <= segment_left_next;
          dx_count_q[i] <= dx_count_next;
          if (grid_carrier) begin
            grid_q[i] <= grid_next;
          end else begin
            grid_q[i] <= grid;
          end
          if (round_start && !stop) begin
            rounds_q[i] <= rounds_cur + 7'd1;
          end else begin
            rounds_q[i] <= rounds_cur;
          end
          summing_q[i] <= summing_cur && !stop;
          if (in_window) begin
            slot_q[i] <= slot + 9'd1;
            slot_on_q[i] <= slot != 9'd511;
          end else begin
            slot_on_q[i] <= slot_on_cur;
          end
          if (end_count) begin
            acquire_q[i] <= 1'b0;
            predicted_q[i] <= p2_used ? p2_phase : found_step;
          end else begin
            predicted_q[i] <= predicted_cur;
          end
        end else if (c == 2'(i) && over) begin
          error_sent_q[i] <= 1'b1;
        end
      end
    end
  end

  // FRAME POSITION, PN FETCH AND TIMING MOVES
  // The PN chip of the next position is read from the SP memory while the
  // current symbol runs. A symbol that starts before its chip is back (after
  // a lock, or after an early end) is left unsigned and writes no SPs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_CHAN; i++) begin
        locked_q[i] <= 1'b0;
        position_q[i] <= '0;
        after_p2_q[i] <= 1'b0;
        frame_p2_q[i] <= 1'b0;
        signed_q[i] <= 1'b0;
        pn_q[i] <= 1'b0;
        pn_next_q[i] <= 1'b0;
        pn_next_valid_q[i] <= 1'b0;
        pn_req_q[i] <= 1'b0;
        pn_wait_q[i] <= '0;
        move_left_q[i] <= '0;
        moving_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < NUM_CHAN; i++) begin
        if (!live[i]) begin
          locked_q[i] <= 1'b0;
          after_p2_q[i] <= 1'b0;
          frame_p2_q[i] <= 1'b0;
          signed_q[i] <= 1'b0;
          pn_next_valid_q[i] <= 1'b0;
          pn_req_q[i] <= 1'b0;
          pn_wait_q[i] <= '0;
          // The front end still moves at its count of car_sym, so the
          // count of symbols to leave out goes on while the channel is off.
          if (in_valid && in_sym && c == 2'(i) && move_left_q[i] != 3'd0) begin
            move_left_q[i] <= move_left_q[i] - 3'd1;
          end
        end else begin
          // read of the next position's chip
          pn_wait_q[i] <= {pn_wait_q[i][0], pn_req_q[i] && pn_gnt[i]};
          if (pn_req_q[i] && pn_gnt[i]) begin
            pn_req_q[i] <= 1'b0;
          end
          if (pn_wait_q[i][1]) begin
            pn_next_q[i] <= pn_rdata[8*i + 32'(position_step[i][2:0])];
            pn_next_valid_q[i] <= 1'b1;
          end

          if (move_load[i]) begin
            move_left_q[i] <= {1'b0, ft_apply[i]} + 3'd1;
          end else if (c == 2'(i) && start && move_left_q[i] != 3'd0) begin
            move_left_q[i] <= move_left_q[i] - 3'd1;
          end

          if (c == 2'(i) && start) begin
            moving_q[i] <= move_left_q[i] != 3'd0;
            frame_p2_q[i] <= frame_p2_cur;
            signed_q[i] <= signed_cur;
            pn_q[i] <= pn_cur;
            pn_next_valid_q[i] <= 1'b0;
            pn_wait_q[i] <= '0;
            pn_req_q[i] <= locked_q[i];
            if (early_end) begin
              after_p2_q[i] <= 1'b0;
            end
          end

          // An unlocked channel holds the position of the lock symbol, so
          // the lock itself never writes the position.
          if (!locked_q[i]) begin
            position_q[i] <= 12'(p2_count[i]);
          end else if (c == 2'(i) && start) begin
            position_q[i] <= position_step[i];
          end

          if (c == 2'(i) && end_count) begin
            after_p2_q[i] <= p2[i];
            if (locked_q[i]) begin
              locked_q[i] <= !lost_locked;
            end else if (lock_now) begin
              locked_q[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // STAGE 1
  logic        s1_valid;
  logic [1:0]  s1_chan;
  logic        s1_start;
  logic        s1_last;
  logic        s1_rotate;
  logic        s1_add;
  logic        s1_first_round;
  logic        s1_stop;
  logic        s1_cp;
  logic [8:0]  s1_cp_entry;
  logic [23:0] s1_cp_prev;
  logic        s1_sp;
  logic [8:0]  s1_slot;
  logic        s1_end;
  logic        s1_ok;
  logic        s1_p2;
  logic [3:0]  s1_phase;
  logic        s1_lost;
  logic        s1_fresh;
  logic        s1_len_error;
  logic [11:0] s1_re;
  logic [11:0] s1_im;
  logic        s1_reference;
  logic [10:0] s1_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s1_len_error <= 1'b0;
    end else begin
      s1_valid <= take;
      s1_end <= early_end || end_count;
      s1_len_error <= early_end || (over && !error_sent_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    s1_chan <= c;
    s1_start <= start;
    s1_last <= last;
    s1_rotate <= rotate;
    s1_add <= rotate && !cp_hit;
    s1_first_round <= first_round;
    s1_stop <= stop;
    s1_cp <= cp_hit;
    s1_cp_entry <= cp_entry[c];
    s1_cp_prev <= cp_value[c];
    s1_sp <= sp_hit;
    s1_slot <= slot;
    s1_ok <= end_count;
    s1_p2 <= end_count && p2_used;
    s1_phase <= end_count ? found[c] : predicted_q[c];
    s1_lost <= lost;
    s1_fresh <= moving_q[c] || move_left_q[c] != 3'd0;
    s1_re <= in_re;
    s1_im <= in_im;
    s1_reference <= reference;
    // A CP on the symbol's SP grid is sent at the SP amplitude.
    s1_gain <= cp_hit && !sp_grid ? cp_gain[c] : sp_gain[c];
  end

  // STAGE 2: POWER OUT, GRID SUMS
  logic        s1_live;
  logic        s2_valid;
  logic [1:0]  s2_chan;
  logic        s2_start;
  logic        s2_rotate;
  logic        s2_add;
  logic        s2_first_round;
  logic        s2_stop;
  logic        s2_cp;
  logic [8:0]  s2_cp_entry;
  logic [23:0] s2_cp_prev;
  logic        s2_sp;
  logic [8:0]  s2_slot;
  logic        s2_end;
  logic        s2_ok;
  logic        s2_p2;
  logic [3:0]  s2_phase;
  logic        s2_lost;
  logic        s2_fresh;
  logic        s2_len_error;

  assign s1_live = live[s1_chan];

  carrier_power u_power (
    .clk   (clk),
    .re    (in_re),
    .im    (in_im),
    .power (pw_power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_chan <= '0;
      pw_last <= 1'b0;
      pw_first <= 1'b0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s2_len_error <= 1'b0;
    end else begin
      pw_valid <= s1_valid && s1_live;
      pw_chan <= s1_chan;
      pw_last <= s1_last;
      pw_first <= s1_start && s1_live;
      s2_valid <= s1_valid && s1_live;
      s2_end <= s1_end && s1_live;
      s2_len_error <= s1_len_error && s1_live;
    end
  end

  always_ff @(posedge clk) begin
    s2_chan <= s1_chan;
    s2_start <= s1_start;
    s2_rotate <= s1_rotate;
    s2_add <= s1_add;
    s2_first_round <= s1_first_round;
    s2_stop <= s1_stop;
    s2_cp <= s1_cp;
    s2_cp_entry <= s1_cp_entry;
    s2_cp_prev <= s1_cp_prev;
    s2_sp <= s1_sp;
    s2_slot <= s1_slot;
    s2_ok <= s1_ok;
    s2_p2 <= s1_p2;
    s2_phase <= s1_phase;
    s2_lost <= s1_lost;
    s2_fresh <= s1_fresh;
  end

  // reference sign and amplitude, estimates valid in stage 3
  logic signed [11:0] estimate_re;
  logic signed [11:0] estimate_im;

  pilot_scale u_scale_re (
    .clk      (clk),
    .value    (s1_re),
    .negate   (s1_reference),
    .gain     (s1_gain),
    .estimate (estimate_re)
  );

  pilot_scale u_scale_im (
    .clk      (clk),
    .value    (s1_im),
    .negate   (s1_reference),
    .gain     (s1_gain),
    .estimate (estimate_im)
  );

  // STAGE 3
  logic        s2_live;
  logic        s3_valid;
  logic [1:0]  s3_chan;
  logic        s3_cp;
  logic [8:0]  s3_cp_entry;
  logic [23:0] s3_cp_prev;
  logic [8:0]  s4_cp_entry;
  logic        s3_sp;
  logic [8:0]  s3_slot;
  logic        s3_end;
  logic        s3_ok;
  logic        s3_p2;
  logic [3:0]  s3_phase;
  logic        s3_lost;
  logic        s3_fresh;
  logic        s3_len_error;
  logic        s3_live;

  assign s2_live = live[s2_chan];
  assign s3_live = live[s3_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_end <= 1'b0;
      s3_len_error <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_live;
      s3_end <= s2_end && s2_live;
      s3_len_error <= s2_len_error && s2_live;
    end
  end

  always_ff @(posedge clk) begin
    s3_chan <= s2_chan;
    s3_cp <= s2_cp;
    s3_cp_entry <= s2_cp_entry;
    s3_cp_prev <= s2_cp_prev;
    s3_sp <= s2_sp;
    s3_slot <= s2_slot;
    s3_ok <= s2_ok;
    s3_p2 <= s2_p2;
    s3_phase <= s2_phase;
    s3_lost <= s2_lost;
    s3_fresh <= s2_fresh;
  end

  // PER-CHANNEL GRID SUMS AND CP TABLE
  logic [3:0] cp_write;
  logic [3:0] cp_pending;

  for (genvar i = 0; i < NUM_CHAN; i++) begin : g_chan
    logic p2_found;

    assign cp_write[i] = s3_valid && s3_live && s3_cp && s3_chan == 2'(i);
    assign cp_pending[i] = (s1_valid && s1_cp && s1_chan == 2'(i))
                        || (s2_valid && s2_cp && s2_chan == 2'(i))
                        || (s3_valid && s3_cp && s3_chan == 2'(i));

    grid_power u_grid (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clear       (!live[i] || (s2_valid && s2_start && s2_chan == 2'(i))),
      .rotate      (s2_valid && s2_live && s2_rotate && s2_chan == 2'(i)),
      .first_round (s2_first_round),
      .add         (s2_add),
      .power       (pw_power[23:10]),
      .evaluate    (s2_valid && s2_live && s2_stop && s2_chan == 2'(i)),
      .dy          (dy[i]),
      .p2_enable   (dvbt2[i]),
      .found       (found[i]),
      .p2          (p2_found)
    );

    assign p2[i] = p2_found;

    cp_fetch u_cp (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (!live[i]),
      .restart       (start && c == 2'(i)),
      .hit           (cp_hit && c == 2'(i)),
      .count         (cp_count[i]),
      .write_pending (cp_pending[i]),
      .write         (cp_write[i]),
      .write_entry   (s3_cp_entry),
      .write_value   ({estimate_re, estimate_im}),
      .late_entry    (s4_cp_entry),
      .late_value    ({cp_cur_re, cp_cur_im}),
      .rdata         (cp_rdata[32*i +: 32]),
      .held          (cp_held[i]),
      .position      (cp_position[i]),
      .value         (cp_value[i]),
      .entry         (cp_entry[i]),
      .req           (cp_req[i]),
      .we            (cp_we[i]),
      .addr          (cp_addr[9*i +: 9]),
      .wdata         (cp_wdata[32*i +: 32]),
      .wmask         (cp_wmask[32*i +: 32])
    );
  end

  // STAGE 4: CP, SP AND SYMBOL OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
      cp_chan <= '0;
      sp_valid <= 1'b0;
      sp_chan <= '0;
      sp_slot <= '0;
      sym_end <= 1'b0;
      sym_chan <= '0;
      sym_ok <= 1'b0;
      sym_p2 <= 1'b0;
      sym_phase <= '0;
      sym_fresh <= 1'b0;
      len_error <= '0;
      phase_lost <= '0;
    end else begin
      cp_valid <= s3_valid && s3_live && s3_cp;
      cp_chan <= s3_chan;
      sp_valid <= s3_valid && s3_live && s3_sp;
      sp_chan <= s3_chan;
      sp_slot <= s3_slot;
      sym_end <= s3_end && s3_live;
      sym_chan <= s3_chan;
      sym_ok <= s3_ok;
      sym_p2 <= s3_p2;
      sym_phase <= s3_phase;
      sym_fresh <= s3_fresh;
      for (int i = 0; i < NUM_CHAN; i++) begin
        len_error[i] <= s3_len_error && s3_live && s3_chan == 2'(i);
        phase_lost[i] <= s3_end && s3_live && s3_lost && s3_chan == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    cp_cur_re <= estimate_re;
    cp_cur_im <= estimate_im;
    cp_prev_re <= s3_cp_prev[23:12];
    cp_prev_im <= s3_cp_prev[11:0];
    s4_cp_entry <= s3_cp_entry;
    sp_re <= estimate_re;
    sp_im <= estimate_im;
  end

endmodule
