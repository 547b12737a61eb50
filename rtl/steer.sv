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

  // SYMBOL ENDS AND LENGTH ERRORS
  input  logic                  sym_end,
  input  logic [1:0]            sym_chan,
  input  logic                  sym_ok,
  input  logic                  sym_p2,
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

  // LONG SYMBOLS
  // A symbol that runs past its count has given its sym_end already, and its
  // len_error comes with the first extra carrier, long before the profile is
  // done. The profile of such a symbol is dropped here.
  logic [3:0] symbol_open;
  logic [3:0] symbol_long;
  logic [3:0] record_taken;

  for (genvar chan = 0; chan < 4; chan++) begin : gen_long
    logic ends;
    logic extra;

    assign ends = sym_end && sym_chan == 2'(chan);
    assign extra = len_error[chan] && !ends;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_open[chan] <= 1'b0;
        symbol_long[chan] <= 1'b0;
      end else if (ends) begin
        symbol_open[chan] <= sym_ok && !sym_p2;
        symbol_long[chan] <= 1'b0;
      end else if (record_taken[chan]) begin
        symbol_open[chan] <= 1'b0;
        symbol_long[chan] <= 1'b0;
      end else if (extra && symbol_open[chan]) begin
        symbol_long[chan] <= 1'b1;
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

  // TIMING AND DEPTH
  logic [15:0] timing;
  logic [2:0]  reached;
  logic [1:0]  code;
  logic        keep;

  assign timing = {{6{record_first[9]}}, record_first} - {6'd0, record_margin};

  for (genvar i = 0; i < 3; i++) begin : gen_threshold
    assign reached[i] = record_rho >= record_thresholds[14*i +: 14];
  end

  assign code = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);
  assign keep = !symbol_long[record_chan];

  for (genvar chan = 0; chan < 4; chan++) begin : gen_taken
    assign record_taken[chan] = taken && record_chan == 2'(chan);
  end

  // The engine reset clears the fields that a record reads, so it also drops
  // the record in the cycle its word is made.
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      ft_valid <= 1'b0;
    end else begin
      ft_valid <= taken && keep;
    end
  end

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
      end else if (record_taken[chan] && keep) begin
        rb_first[10*chan +: 10] <= record_first;
        rb_max[10*chan +: 10] <= record_max;
        rb_rms[16*chan +: 16] <= record_rms;
        rb_timing[16*chan +: 16] <= timing;
        rb_depth[2*chan +: 2] <= code;
      end
    end
  end

  assign dep_chan = ft_chan;

endmodule
