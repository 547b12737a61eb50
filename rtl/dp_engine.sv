// Delay-profile engine: windowed load, 512-point in-place inverse transform, power readout.
module dp_engine
  import pma_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int NBUF = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // CHANNELS
  input  logic [3:0]          win_ready,
  input  logic [3:0]          chan_live,
  input  logic [3:0]          moved,
  output logic [3:0]          queued,
  output logic [3:0]          started,
  input  logic [63:0]         pn_sign,
  input  logic [3:0]          cfg_std,
  input  logic [11:0]         cfg_pp,
  input  logic [59:0]         cfg_carriers,
  input  logic [59:0]         cfg_sp_start,

  // SP MEMORY LOAD
  output logic [3:0]          spl_req,
  output logic [35:0]         spl_addr,
  input  logic [3:0]          spl_gnt,
  input  logic [127:0]        spl_rdata,

  // TRANSFORM BUFFERS, INDEX 2*BUFFER + BANK
  output logic [2*NBUF-1:0]   tb_rd_req,
  output logic [16*NBUF-1:0]  tb_rd_addr,
  input  logic [64*NBUF-1:0]  tb_rd_data,
  output logic [2*NBUF-1:0]   tb_wr_req,
  output logic [16*NBUF-1:0]  tb_wr_addr,
  output logic [64*NBUF-1:0]  tb_wr_data,

  // PROFILE STREAM
  output logic                pdp_valid,
  output logic [1:0]          pdp_chan,
  output logic [8:0]          pdp_bin,
  output logic [31:0]         pdp_power,
  output logic [31:0]         pdp_peak,
  output logic                pdp_last
);

  function automatic logic [3:0] own_channels();
    logic [3:0] mask;
    for (int c = 0; c < 4; c++) begin
      mask[c] = (c % N_BFLY) == ENGINE;
    end
    return mask;
  endfunction

  localparam logic [3:0] OWN = own_channels();

  typedef enum logic [2:0] {
    S_IDLE,
    S_BASE,
    S_COUNT,
    S_STEP,
    S_WAIT,
    S_LOAD,
    S_XFORM,
    S_HAND
  } state_t;

  state_t state;

  // SCHEDULING
  logic [3:0]  pending;
  logic [1:0]  chan;
  logic [1:0]  next_chan;
  logic        next_found;
  logic        take;
  logic [15:0] pn_hold;

  always_comb begin
    next_found = 1'b0;
    next_chan = chan;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] candidate;
      candidate = chan + 2'(offset);
      if (!next_found && pending[candidate]) begin
        next_found = 1'b1;
        next_chan = candidate;
      end
    end
  end

  assign take = (state == S_IDLE) && next_found;
  assign queued = pending;
  assign started = take ? 4'd1 << next_chan : 4'd0;

  // a channel that is not live or has just moved drops its waiting window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      chan <= 2'd0;
    end else begin
      pending <= ((pending & ~started) | (win_ready & OWN)) & chan_live & ~moved;
      if (take) begin
        chan <= next_chan;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pn_hold <= pn_sign[16*next_chan +: 16];
    end
  end

  // CHANNEL CONFIGURATION
  logic        chan_std;
  logic [2:0]  chan_pp;
  logic [14:0] chan_carriers;
  logic [14:0] chan_start;
  logic [4:0]  dx;
  logic [4:0]  dy;
  logic [3:0]  dy_mask;
  logic [15:0] count_dividend;
  logic        no_slots;

  assign chan_std = cfg_std[chan];
  assign chan_pp = cfg_pp[3*chan +: 3];
  assign chan_carriers = cfg_carriers[15*chan +: 15];
  assign chan_start = cfg_sp_start[15*chan +: 15];
  assign dx = pattern_dx(chan_std, chan_pp);
  assign dy = pattern_dy(chan_std, chan_pp);
  assign dy_mask = 4'(dy - 5'd1);
  assign count_dividend = {1'b0, chan_carriers} - {1'b0, chan_start} + {11'd0, dx} - 16'd1;
  assign no_slots = chan_carriers <= chan_start;

  // SETUP DIVISIONS
  logic        div_go;
  logic [4:0]  div_count;
  logic [24:0] div_dividend;
  logic [9:0]  div_divisor;
  logic [24:0] div_quotient;
  logic        div_done;
  logic [3:0]  base_low;
  logic [9:0]  nv;
  logic [24:0] step;

  always_comb begin
    div_count = 5'd16;
    div_dividend = {1'b0, chan_start, 9'd0};
    div_divisor = {5'd0, dx};
    if (state == S_COUNT) begin
      div_dividend = {count_dividend, 9'd0};
    end else if (state == S_STEP) begin
      div_count = 5'd25;
      div_dividend = 25'h100_0000;
      div_divisor = nv;
    end
  end

  dp_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_go),
    .count    (div_count),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .quotient (div_quotient),
    .done     (div_done)
  );

  // BUFFER OWNERSHIP
  logic       cur_buf;
  logic       out_buf;
  logic       out_busy;
  logic       buffer_free;
  logic       handover;
  logic       pipe_busy;

  // The hand-over waits for the butterfly pipeline to empty, so the peak is final.
  assign buffer_free = !(out_busy && (out_buf == cur_buf));
  assign handover = (state == S_HAND) && !out_busy && !pipe_busy;

  // COUNTERS
  logic [7:0] bfly;
  logic [3:0] stage;
  logic       load_done;
  logic       load_start;

  assign load_start = (state == S_WAIT) && buffer_free;

  // MAIN SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      div_go <= 1'b0;
      base_low <= 4'd0;
      nv <= 10'd0;
      step <= 25'd0;
      bfly <= 8'd0;
      stage <= 4'd0;
      cur_buf <= 1'b0;
    end else begin
      div_go <= 1'b0;
      case (state)
        S_IDLE: begin
          if (take) begin
            state <= S_BASE;
            div_go <= 1'b1;
          end
        end
        S_BASE: begin
          if (div_done) begin
            base_low <= div_quotient[3:0];
            state <= S_COUNT;
            div_go <= 1'b1;
          end
        end
        S_COUNT: begin
          if (div_done) begin
            if (no_slots) begin
              nv <= 10'd0;
            end else if (div_quotient[15:9] != 7'd0) begin
              nv <= 10'd512;
            end else begin
              nv <= {1'b0, div_quotient[8:0]};
            end
            if (no_slots) begin
              step <= 25'd0;
              state <= S_WAIT;
            end else begin
              state <= S_STEP;
              div_go <= 1'b1;
            end
          end
        end
        S_STEP: begin
          if (div_done) begin
            step <= div_quotient;
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (buffer_free) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          if (load_done) begin
            state <= S_XFORM;
            bfly <= 8'd0;
            stage <= 4'd0;
          end
        end
        // Stages follow each other without a gap. With this butterfly order a read
        // comes at least 128 cycles after the write it depends on.
        S_XFORM: begin
          bfly <= bfly + 8'd1;
          if (bfly == 8'd255) begin
            if (stage == 4'd8) begin
              state <= S_HAND;
            end else begin
              stage <= stage + 4'd1;
            end
          end
        end
        S_HAND: begin
          if (handover) begin
            state <= S_IDLE;
            if (NBUF == 2) begin
              cur_buf <= ~cur_buf;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // LOAD REQUESTS
  logic [3:0]  load_req;
  logic [8:0]  load_addr;
  logic        accepted;
  logic        accepted_1;
  logic        returned;

  assign accepted = load_req[chan] && spl_gnt[chan];
  assign spl_req = load_req;

  for (genvar c = 0; c < 4; c++) begin : g_load_addr
    assign spl_addr[9*c +: 9] = OWN[c] ? load_addr : 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req <= 4'd0;
      load_addr <= 9'd0;
      accepted_1 <= 1'b0;
      returned <= 1'b0;
    end else begin
      accepted_1 <= accepted;
      returned <= accepted_1;
      if (load_start) begin
        load_req <= (4'd1 << chan) & OWN;
        load_addr <= 9'd0;
      end else if (accepted) begin
        load_addr <= load_addr + 9'd1;
        if (load_addr == 9'd511) begin
          load_req <= 4'd0;
        end
      end
    end
  end

  // LOAD SIGN AND WINDOW INDEX
  logic [23:0] load_word;
  logic [8:0]  return_slot;
  logic [23:0] phase;
  logic [3:0]  dy_phase;
  logic [8:0]  phase_top;
  logic        l0_valid;
  logic [8:0]  l0_slot;
  logic        l0_inside;
  logic        l0_negate;
  logic [11:0] l0_re;
  logic [11:0] l0_im;
  logic [7:0]  l0_index;

  assign load_word = spl_rdata[32*chan +: 24];
  assign phase_top = phase[23:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_slot <= 9'd0;
      phase <= 24'd0;
      dy_phase <= 4'd0;
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= returned;
      if (load_start) begin
        return_slot <= 9'd0;
        phase <= step[24:1];
        dy_phase <= base_low & dy_mask;
      end else if (returned) begin
        return_slot <= return_slot + 9'd1;
        phase <= phase + step[23:0];
        dy_phase <= (dy_phase + 4'd1) & dy_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      l0_slot <= return_slot;
      l0_inside <= {1'b0, return_slot} < nv;
      l0_negate <= pn_hold[dy_phase];
      l0_re <= load_word[23:12];
      l0_im <= load_word[11:0];
      l0_index <= phase_top[8] ? ~phase_top[7:0] : phase_top[7:0];
    end
  end

  logic [14:0]        window_value;
  logic signed [12:0] load_x_re;
  logic signed [12:0] load_x_im;

  window_rom u_window_rom (
    .index (l0_index),
    .value (window_value)
  );

  always_comb begin
    load_x_re = 13'(signed'(l0_re));
    load_x_im = 13'(signed'(l0_im));
    if (!l0_inside) begin
      load_x_re = 13'sd0;
      load_x_im = 13'sd0;
    end else if (l0_negate) begin
      load_x_re = -load_x_re;
      load_x_im = -load_x_im;
    end
  end

  // LOAD CONTROL PIPELINE
  // Load words join the butterfly pipeline at its multiplier operands.
  logic       ld_valid [4:6];
  logic [8:0] ld_slot [4:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 4; k <= 6; k++) begin
        ld_valid[k] <= 1'b0;
      end
    end else begin
      ld_valid[4] <= l0_valid;
      ld_valid[5] <= ld_valid[4];
      ld_valid[6] <= ld_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    ld_slot[4] <= l0_slot;
    ld_slot[5] <= ld_slot[4];
    ld_slot[6] <= ld_slot[5];
  end

  assign load_done = ld_valid[6] && (ld_slot[6] == 9'd511);

  // BUTTERFLY ADDRESSES
  logic [8:0] low_mask;
  logic [8:0] lower;
  logic [7:0] upper;
  logic [7:0] twiddle_index;
  logic       lower_bank;
  logic       issue;

  assign issue = (state == S_XFORM);
  assign low_mask = 9'h0FF >> stage;
  assign lower = ((9'(bfly) & ~low_mask) << 1) | (9'(bfly) & low_mask);
  assign upper = lower[8:1] | (8'h80 >> stage);
  assign twiddle_index = 8'((9'(bfly) & low_mask) << stage);
  assign lower_bank = ^lower;

  // BUTTERFLY CONTROL PIPELINE
  logic       bf_valid [0:6];
  logic       bf_last [0:6];
  logic       bf_swap [0:6];
  logic [7:0] bf_addr0 [0:6];
  logic [7:0] bf_addr1 [0:6];
  logic [7:0] bf_twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= 6; k++) begin
        bf_valid[k] <= 1'b0;
      end
    end else begin
      bf_valid[0] <= issue;
      for (int k = 1; k <= 6; k++) begin
        bf_valid[k] <= bf_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bf_last[0] <= stage == 4'd8;
    bf_swap[0] <= lower_bank;
    bf_addr0[0] <= lower_bank ? upper : lower[8:1];
    bf_addr1[0] <= lower_bank ? lower[8:1] : upper;
    bf_twiddle <= twiddle_index;
    for (int k = 1; k <= 6; k++) begin
      bf_last[k] <= bf_last[k-1];
      bf_swap[k] <= bf_swap[k-1];
      bf_addr0[k] <= bf_addr0[k-1];
      bf_addr1[k] <= bf_addr1[k-1];
    end
  end

  // TWIDDLES
  logic [7:0]         cos_index;
  logic [7:0]         sin_index;
  logic               cos_negate_1;
  logic               cos_negate_2;
  logic [14:0]        cos_rom;
  logic [14:0]        sin_rom;
  logic [14:0]        cos_magnitude;
  logic [14:0]        sin_magnitude;
  logic signed [15:0] tw_cos;
  logic signed [15:0] tw_sin;

  twiddle_rom u_cos_rom (
    .index (cos_index),
    .value (cos_rom)
  );

  twiddle_rom u_sin_rom (
    .index (sin_index),
    .value (sin_rom)
  );

  always_ff @(posedge clk) begin
    if (bf_twiddle <= 8'd128) begin
      cos_index <= 8'd128 - bf_twiddle;
      sin_index <= bf_twiddle;
      cos_negate_1 <= 1'b0;
    end else begin
      cos_index <= bf_twiddle - 8'd128;
      sin_index <= 8'(9'd256 - 9'(bf_twiddle));
      cos_negate_1 <= 1'b1;
    end

    cos_magnitude <= cos_rom;
    sin_magnitude <= sin_rom;
    cos_negate_2 <= cos_negate_1;

    tw_cos <= cos_negate_2 ? -16'(cos_magnitude) : 16'(cos_magnitude);
    tw_sin <= 16'(sin_magnitude);
  end

  // OPERANDS
  logic [31:0] bank_data [0:1];
  logic [31:0] op_low;
  logic [31:0] op_high;

  always_comb begin
    bank_data[0] = tb_rd_data[31:0];
    bank_data[1] = tb_rd_data[63:32];
    for (int b = 1; b < NBUF; b++) begin
      if (cur_buf == 1'(b)) begin
        bank_data[0] = tb_rd_data[64*b +: 32];
        bank_data[1] = tb_rd_data[64*b + 32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    op_low <= bf_swap[2] ? bank_data[1] : bank_data[0];
    op_high <= bf_swap[2] ? bank_data[0] : bank_data[1];
  end

  // SUM AND DIFFERENCE
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] mean_re;
  logic signed [15:0] mean_im;
  logic signed [15:0] half_re;
  logic signed [15:0] half_im;

  assign a_re = op_low[31:16];
  assign a_im = op_low[15:0];
  assign b_re = op_high[31:16];
  assign b_im = op_high[15:0];
  assign sum_re = 17'(a_re) + 17'(b_re) + 17'sd1;
  assign sum_im = 17'(a_im) + 17'(b_im) + 17'sd1;
  assign diff_re = 17'(a_re) - 17'(b_re);
  assign diff_im = 17'(a_im) - 17'(b_im);
  assign mean_re = sum_re[16:1];
  assign mean_im = sum_im[16:1];
  assign half_re = 16'((18'(diff_re) + 18'sd1) >>> 1);
  assign half_im = 16'((18'(diff_im) + 18'sd1) >>> 1);

  // MULTIPLIER OPERANDS
  // In the last stage the four multipliers square the parts of both results.
  logic signed [16:0] mul_x [0:3];
  logic signed [15:0] mul_y [0:3];
  logic [31:0]        s4_value;

  always_ff @(posedge clk) begin
    s4_value <= {mean_re, mean_im};
    if (l0_valid) begin
      mul_x[0] <= 17'(load_x_re);
      mul_y[0] <= 16'(window_value);
      mul_x[2] <= 17'(load_x_im);
      mul_y[2] <= 16'(window_value);
    end else if (bf_last[3]) begin
      mul_x[0] <= 17'(mean_re);
      mul_y[0] <= mean_re;
      mul_x[2] <= 17'(half_re);
      mul_y[2] <= half_re;
    end else begin
      mul_x[0] <= diff_re;
      mul_y[0] <= tw_cos;
      mul_x[2] <= diff_re;
      mul_y[2] <= tw_sin;
    end
    if (bf_last[3]) begin
      mul_x[1] <= 17'(mean_im);
      mul_y[1] <= mean_im;
      mul_x[3] <= 17'(half_im);
      mul_y[3] <= half_im;
    end else begin
      mul_x[1] <= diff_im;
      mul_y[1] <= tw_sin;
      mul_x[3] <= diff_im;
      mul_y[3] <= tw_cos;
    end
  end

  // MULTIPLY, PARTIAL PRODUCTS
  logic signed [25:0] s5_low [0:3];
  logic signed [24:0] s5_high [0:3];
  logic [31:0]        s5_value;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s5_low[k] <= mul_x[k] * signed'({1'b0, mul_y[k][7:0]});
      s5_high[k] <= mul_x[k] * signed'(mul_y[k][15:8]);
    end
    s5_value <= s4_value;
  end

  // MULTIPLY, PRODUCTS
  logic signed [31:0] s6_product [0:3];
  logic [31:0]        s6_value;
  logic signed [31:0] rounding;

  always_comb begin
    if (ld_valid[5]) begin
      rounding = 32'sd2048;
    end else if (bf_last[5]) begin
      rounding = 32'sd0;
    end else begin
      rounding = 32'sd16384;
    end
  end

  always_ff @(posedge clk) begin
    s6_product[0] <= (32'(s5_high[0]) <<< 8) + 32'(s5_low[0]) + rounding;
    s6_product[1] <= (32'(s5_high[1]) <<< 8) + 32'(s5_low[1]);
    s6_product[2] <= (32'(s5_high[2]) <<< 8) + 32'(s5_low[2]) + rounding;
    s6_product[3] <= (32'(s5_high[3]) <<< 8) + 32'(s5_low[3]);
    s6_value <= s5_value;
  end

  // RESULTS
  logic [31:0]        first_result;
  logic [31:0]        second_result;
  logic [31:0]        word_low;
  logic [31:0]        word_high;
  logic [31:0]        load_value;

  assign first_result = bf_last[6] ? (s6_product[0] + s6_product[1]) : (s6_product[0] - s6_product[1]);
  assign second_result = s6_product[2] + s6_product[3];
  assign word_low = bf_last[6] ? first_result : s6_value;
  assign word_high = bf_last[6] ? second_result : {first_result[30:15], second_result[30:15]};
  assign load_value = {s6_product[0][27:12], s6_product[2][27:12]};

  // BUFFER WRITES
  logic [1:0]  wr_req [0:NBUF-1];
  logic [7:0]  wr_addr [0:1];
  logic [31:0] wr_data [0:1];
  logic        power_valid;
  logic        load_bank;

  assign load_bank = ^ld_slot[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NBUF; b++) begin
        wr_req[b] <= 2'b00;
      end
      power_valid <= 1'b0;
    end else begin
      for (int b = 0; b < NBUF; b++) begin
        wr_req[b] <= 2'b00;
        if (cur_buf == 1'(b)) begin
          if (ld_valid[6]) begin
            wr_req[b] <= load_bank ? 2'b10 : 2'b01;
          end else if (bf_valid[6]) begin
            wr_req[b] <= 2'b11;
          end
        end
      end
      power_valid <= bf_valid[6] && bf_last[6];
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid[6]) begin
      wr_addr[0] <= ld_slot[6][8:1];
      wr_addr[1] <= ld_slot[6][8:1];
      wr_data[0] <= load_value;
      wr_data[1] <= load_value;
    end else begin
      wr_addr[0] <= bf_addr0[6];
      wr_addr[1] <= bf_addr1[6];
      wr_data[0] <= bf_swap[6] ? word_high : word_low;
      wr_data[1] <= bf_swap[6] ? word_low : word_high;
    end
  end

  for (genvar b = 0; b < NBUF; b++) begin : g_write_ports
    for (genvar k = 0; k < 2; k++) begin : g_bank
      assign tb_wr_req[2*b + k] = wr_req[b][k];
      assign tb_wr_addr[8*(2*b + k) +: 8] = wr_addr[k];
      assign tb_wr_data[32*(2*b + k) +: 32] = wr_data[k];
    end
  end

  assign pipe_busy = bf_valid[0] || bf_valid[1] || bf_valid[2] || bf_valid[3] || bf_valid[4] || bf_valid[5]
                     || bf_valid[6] || power_valid;

  // PEAK
  // The three compares run side by side rather than a compare of the pair
  // feeding a compare with the peak, because the written words often come
  // from the other buffer's channel, across the banks.
  logic [31:0] peak;
  logic        low_wins;
  logic        low_above;
  logic        high_above;
  logic        raise;
  logic [31:0] peak_pair;

  assign low_wins = wr_data[0] > wr_data[1];
  assign low_above = wr_data[0] > peak;
  assign high_above = wr_data[1] > peak;
  assign raise = low_wins ? low_above : high_above;
  assign peak_pair = low_wins ? wr_data[0] : wr_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 32'd0;
    end else if (issue && (stage == 4'd8) && (bfly == 8'd0)) begin
      peak <= 32'd0;
    end else if (power_valid && raise) begin
      peak <= peak_pair;
    end
  end

  // READOUT
  logic       out_issue;
  logic [8:0] out_count;
  logic [1:0] out_chan;
  logic [8:0] out_bin;
  logic [7:0] out_addr;
  logic       out_valid [0:2];
  logic [8:0] out_bin_pipe [0:2];
  logic       out_bank [0:2];

  assign out_bin = {~out_count[8], out_count[7:0]};
  for (genvar n = 0; n < 8; n++) begin : g_bitrev
    assign out_addr[n] = out_bin[7 - n];
  end
  assign out_busy = out_issue || out_valid[0] || out_valid[1] || out_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_issue <= 1'b0;
      out_count <= 9'd0;
      out_buf <= 1'b0;
      out_chan <= 2'd0;
      for (int k = 0; k < 3; k++) begin
        out_valid[k] <= 1'b0;
      end
    end else begin
      if (handover) begin
        out_issue <= 1'b1;
        out_count <= 9'd0;
        out_buf <= cur_buf;
        out_chan <= chan;
      end else if (out_issue) begin
        out_count <= out_count + 9'd1;
        if (out_count == 9'd511) begin
          out_issue <= 1'b0;
        end
      end
      out_valid[0] <= out_issue;
      out_valid[1] <= out_valid[0];
      out_valid[2] <= out_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    out_bin_pipe[0] <= out_bin;
    out_bank[0] <= ^out_bin;
    for (int k = 1; k < 3; k++) begin
      out_bin_pipe[k] <= out_bin_pipe[k-1];
      out_bank[k] <= out_bank[k-1];
    end
  end

  // READ PORTS
  logic [1:0] rd_req [0:NBUF-1];
  logic [7:0] rd_addr [0:NBUF-1][0:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NBUF; b++) begin
        rd_req[b] <= 2'b00;
        rd_addr[b][0] <= 8'd0;
        rd_addr[b][1] <= 8'd0;
      end
    end else begin
      for (int b = 0; b < NBUF; b++) begin
        rd_req[b] <= 2'b00;
        if (issue && (cur_buf == 1'(b))) begin
          rd_req[b] <= 2'b11;
          rd_addr[b][0] <= lower_bank ? upper : lower[8:1];
          rd_addr[b][1] <= lower_bank ? lower[8:1] : upper;
        end else if (out_issue && (out_buf == 1'(b))) begin
          rd_req[b][^out_bin] <= 1'b1;
          rd_addr[b][^out_bin] <= out_addr;
        end
      end
    end
  end

  for (genvar b = 0; b < NBUF; b++) begin : g_read_ports
    for (genvar k = 0; k < 2; k++) begin : g_bank
      assign tb_rd_req[2*b + k] = rd_req[b][k];
      assign tb_rd_addr[8*(2*b + k) +: 8] = rd_addr[b][k];
    end
  end

  // PROFILE STREAM
  logic [31:0] out_data [0:1];

  always_comb begin
    out_data[0] = tb_rd_data[31:0];
    out_data[1] = tb_rd_data[63:32];
    for (int b = 1; b < NBUF; b++) begin
      if (out_buf == 1'(b)) begin
        out_data[0] = tb_rd_data[64*b +: 32];
        out_data[1] = tb_rd_data[64*b + 32 +: 32];
      end
    end
  end

  assign pdp_chan = out_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdp_valid <= 1'b0;
      pdp_bin <= 9'd0;
      pdp_power <= 32'd0;
      pdp_peak <= 32'd0;
      pdp_last <= 1'b0;
    end else begin
      pdp_valid <= out_valid[2];
      pdp_last <= out_valid[2] && (out_bin_pipe[2] == 9'd255);
      if (out_valid[2]) begin
        pdp_bin <= out_bin_pipe[2];
        pdp_power <= out_data[out_bank[2]];
      end
      if (out_valid[2] && (out_bin_pipe[2] == 9'd256)) begin
        pdp_peak <= peak;
      end
    end
  end

  // ASSERTIONS
  // The next profile reaches its power stage long after a readout ends, so the peak that dp_stats
  // takes at the first readout bin holds through the whole readout.
  peak_held_in_readout : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(out_busy && (peak != $past(peak)))
  );

endmodule
