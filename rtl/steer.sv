// Fine-timing and interpolation-depth words from the profile statistics.
module steer #(
  parameter int ENGINES = pma_pkg::N_BFLY   // at most 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  engine_rst_n,

  // STATISTICS OF EVERY ENGINE
  input  logic [ENGINES-1:0]    st_valid,
  input  logic [2*ENGINES-1:0]  st_chan,
  input  logic [10*ENGINES-1:0] st_first,
  input  logic [10*ENGINES-1:0] st_max,
  input  logic [16*ENGINES-1:0] st_rms,

  // WINDOWS AND ENGINES
  input  logic [3:0]            chan_live,      // out of reset and enabled
  input  logic [3:0]            win_ready,
  input  logic [3:0]            queued,         // window waiting for an engine
  input  logic [3:0]            started,        // an engine took the window
  output logic [3:0]            moved,          // drop the waiting windows

  // TIMING MOVES
  input  logic [3:0]            move_load,      // pilot_extract loads its move count

  // SYMBOL ENDS AND LENGTH ERRORS
  input  logic                  sym_end,
  input  logic [1:0]            sym_chan,
  input  logic [3:0]            len_error,

  // DOPPLER
  input  logic                  dop_valid,
  input  logic [1:0]            dop_chan,
  input  logic [13:0]           dop_rho,

  // CONFIGURATION
  input  logic [39:0]           cfg_ft_margin,
  input  logic [167:0]          cfg_depth_thr,

  // WORDS
  output logic                  ft_valid,
  output logic [1:0]            ft_chan,
  output logic [15:0]           ft_word,
  output logic                  dep_valid,
  output logic [1:0]            dep_chan,
  output logic [15:0]           dep_word,

  // READ-BACK PER CHANNEL
  output logic [39:0]           rb_first,
  output logic [39:0]           rb_max,
  output logic [63:0]           rb_rms,
  output logic [63:0]           rb_timing,
  output logic [7:0]            rb_depth
);

  // LATEST RHO
  logic [55:0] rho_all;

  for (genvar chan = 0; chan < 4; chan++) begin : gen_rho
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rho_all[14*chan +: 14] <= '0;
      end else if (dop_valid && dop_chan == 2'(chan)) begin
        rho_all[14*chan +: 14] <= dop_rho;
      end
    end
  end

  // RECORD SELECTION
  // A record is taken at most every other cycle, so a depth word never
  // meets the next timing word. Every dp_stats holds its fields long after
  // its st_valid, so a pending engine is read in place.
  logic [ENGINES-1:0] pending;
  logic [ENGINES-1:0] take;
  logic [1:0]         pick;
  logic               taken;

  always_comb begin
    take = '0;
    pick = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pending[e] && !taken) begin
        take = '0;
        take[e] = 1'b1;
        pick = 2'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      pending <= '0;
      taken <= 1'b0;
    end else begin
      pending <= (pending & ~take) | st_valid;
      taken <= |take;
    end
  end

  // RECORD
  // The record's fields, the channel's configuration and its rho are read
  // in place one cycle after the pick.
  logic [1:0]  record_pick;
  logic [1:0]  record_chan;
  logic [9:0]  record_first;
  logic [9:0]  record_max;
  logic [15:0] record_rms;
  logic [9:0]  record_margin;
  logic [41:0] record_thresholds;
  logic [13:0] record_rho;

  always_ff @(posedge clk) begin
    if (|take) begin
      record_pick <= pick;
      record_chan <= st_chan[2*pick +: 2];
    end
  end

  assign record_first = st_first[10*record_pick +: 10];
  assign record_max = st_max[10*record_pick +: 10];
  assign record_rms = st_rms[16*record_pick +: 16];
  assign record_margin = cfg_ft_margin[10*record_chan +: 10];
  assign record_thresholds = cfg_depth_thr[42*record_chan +: 42];
  assign record_rho = rho_all[14*record_chan +: 14];

  // TIMING MOVES
  // A timing word that loads the move count drops every other profile of its
  // channel, because those windows measured the same error. The flag acts one
  // cycle after the word, and no record can be taken in the word's own cycle.
  // It holds for seven cycles, because a symbol that ended just before the
  // word is not fresh and its window comes ready up to six cycles after it.
  for (genvar chan = 0; chan < 4; chan++) begin : gen_moved
    logic [2:0] moved_left;

    always_ff @(posedge clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        moved_left <= '0;
      end else if (move_load[chan]) begin
        moved_left <= 3'd7;
      end else if (moved_left != 3'd0) begin
        moved_left <= moved_left - 3'd1;
      end
    end

    assign moved[chan] = moved_left != 3'd0;
  end

  // PROFILES IN FLIGHT
  // An engine serves a channel's windows in order, so each channel keeps a
  // count of the profiles taken by an engine and not yet read here, with a
  // drop mark per profile, oldest in bit 0. A channel that is not live, or
  // one that has just moved, marks all of them. The first extra carrier of a
  // long symbol marks the profile of that symbol's window: the one waiting
  // for an engine, else the newest taken. A record with no profile counted
  // carries no mark, which only a testbench without engines gives.
  logic [3:0] record_drop;

  for (genvar chan = 0; chan < 4; chan++) begin : gen_flight
    logic       ends;
    logic       extra;
    logic       long_now;
    logic       long_newest;
    logic       long_pushed;
    logic       popped;
    logic       stale;                // not live or just moved
    logic       window_open;          // the last symbol end made a window
    logic       long_waiting;         // that window, long, waits for an engine
    logic [1:0] count;
    logic [1:0] count_left;
    logic [2:0] held;
    logic [2:0] newest;
    logic [2:0] marks;
    logic [2:0] marks_now;
    logic [2:0] marks_left;

    assign ends = sym_end && sym_chan == 2'(chan);
    assign extra = len_error[chan] && !ends;
    assign long_now = extra && (window_open || win_ready[chan]);
    assign long_newest = long_now && !win_ready[chan] && !queued[chan];
    assign stale = !chan_live[chan] || moved[chan];
    assign long_pushed = long_waiting || (long_now && !win_ready[chan]) || stale;
    assign popped = taken && record_chan == 2'(chan);

    always_comb begin
      case (count)
        2'd0: held = 3'b000;
        2'd1: held = 3'b001;
        2'd2: held = 3'b011;
        default: held = 3'b111;
      endcase
    end

    assign newest = held & ~(held >> 1);
    assign marks_now = held & (marks | {3{stale}} | (long_newest ? newest : 3'b000));
    assign record_drop[chan] = marks_now[0] || !chan_live[chan];
    assign count_left = (popped && count != 2'd0) ? count - 2'd1 : count;
    assign marks_left = popped ? marks_now >> 1 : marks_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_open <= 1'b0;
      end else if (!chan_live[chan] || ends) begin
        window_open <= 1'b0;
      end else if (win_ready[chan]) begin
        window_open <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        count <= '0;
        marks <= '0;
        long_waiting <= 1'b0;
      end else begin
        marks <= marks_left;
        count <= count_left;
        if (started[chan] && count_left != 2'd3) begin
          marks[count_left] <= long_pushed;
          count <= count_left + 2'd1;
        end
        long_waiting <= chan_live[chan]
                     && ((long_waiting && !started[chan] && !moved[chan])
                      || (long_now && (win_ready[chan] || (queued[chan] && !started[chan] && !moved[chan]))));
      end
    end
  end

  // TIMING AND DEPTH
  logic [15:0] timing;
  logic [2:0]  reached;
  logic [1:0]  code;
  logic        send;

  assign timing = {{6{record_first[9]}}, record_first} - {6'd0, record_margin};

  for (genvar i = 0; i < 3; i++) begin : gen_threshold
    assign reached[i] = record_rho >= record_thresholds[14*i +: 14];
  end

  assign code = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);

  // The engine reset clears the fields that a record reads, so it also drops
  // the record in the cycle its word is made.
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      send <= 1'b0;
    end else begin
      send <= taken && !record_drop[record_chan];
    end
  end

  // A word leaves only in a cycle in which its channel is live, which is
  // also the condition under which pilot_extract counts it for the move.
  assign ft_valid = send && chan_live[ft_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dep_valid <= 1'b0;
      ft_chan <= '0;
      ft_word <= '0;
      dep_word <= '0;
    end else begin
      dep_valid <= ft_valid;
      if (taken) begin
        ft_chan <= record_chan;
        ft_word <= timing;
        dep_word <= {code, record_rho};
      end
    end
  end

  // READ-BACK
  for (genvar chan = 0; chan < 4; chan++) begin : gen_readback
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rb_first[10*chan +: 10] <= '0;
        rb_max[10*chan +: 10] <= '0;
        rb_rms[16*chan +: 16] <= '0;
        rb_timing[16*chan +: 16] <= '0;
        rb_depth[2*chan +: 2] <= '0;
      end else if (ft_valid && ft_chan == 2'(chan)) begin
        rb_first[10*chan +: 10] <= record_first;
        rb_max[10*chan +: 10] <= record_max;
        rb_rms[16*chan +: 16] <= record_rms;
        rb_timing[16*chan +: 16] <= ft_word;
        rb_depth[2*chan +: 2] <= dep_word[15:14];
      end
    end
  end

  assign dep_chan = ft_chan;

endmodule
