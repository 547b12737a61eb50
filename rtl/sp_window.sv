// Scattered-pilot window writes and window readiness.
module sp_window
  import pma_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    chan_rst_n,

  input  logic [3:0]    cfg_std,
  input  logic [11:0]   cfg_pp,

  input  logic          sp_valid,
  input  logic [1:0]    sp_chan,
  input  logic [8:0]    sp_slot,
  input  logic [11:0]   sp_re,
  input  logic [11:0]   sp_im,

  input  logic          sym_end,
  input  logic [1:0]    sym_chan,
  input  logic          sym_ok,
  input  logic          sym_p2,
  input  logic          sym_fresh,
  input  logic [3:0]    phase_lost,

  output logic [3:0]    spw_req,
  output logic [35:0]   spw_addr,
  output logic [127:0]  spw_wdata,

  output logic [3:0]    win_ready
);

  // SP MEMORY WRITE
  // One SP arrives per cycle at most, so one address and data register
  // serves the four write ports.
  logic [8:0]  write_slot;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spw_req <= '0;
      write_slot <= '0;
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        spw_req[c] <= sp_valid && sp_chan == 2'(c) && chan_rst_n[c];
      end
      write_slot <= sp_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= {8'h00, sp_re, sp_im};
  end

  assign spw_addr = {NUM_CHAN{write_slot}};
  assign spw_wdata = {NUM_CHAN{write_word}};

  // FILL PER CHANNEL
  // Slots are written with the frame PN removed, so a window is ready after
  // Dy good symbols in a row. A P2 symbol of a locked frame writes nothing
  // and keeps a complete fill, unless it is left out after a timing word.
  // A shorter row starts again, because the row after the P2 run can repeat
  // a phase and leave another one unwritten.
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_chan
    logic [4:0] dy;
    logic       sp_here;
    logic       end_here;
    logic       good;
    logic       skip;
    logic       sp_seen;
    logic [4:0] fill;
    logic [4:0] fill_next;
    logic       ready;

    assign win_ready[c] = ready;

    assign dy = pattern_dy(cfg_std[c], cfg_pp[3*c +: 3]);
    assign sp_here = sp_valid && sp_chan == 2'(c);
    assign end_here = sym_end && sym_chan == 2'(c);

    // An SP in the cycle of a count end is the symbol's last carrier. In the
    // cycle of an early end it is carrier 0 of the next symbol, which is not
    // recorded: a symbol that ends good has further SPs in its window.
    assign good = sym_ok && !sym_p2 && !phase_lost[c] && !sym_fresh && (sp_seen || sp_here);
    assign skip = sym_ok && sym_p2 && !phase_lost[c] && !sym_fresh && fill >= dy;
    assign fill_next = fill == 5'd16 ? fill : fill + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sp_seen <= 1'b0;
        fill <= '0;
        ready <= 1'b0;
      end else if (!chan_rst_n[c]) begin
        sp_seen <= 1'b0;
        fill <= '0;
        ready <= 1'b0;
      end else begin
        ready <= end_here && good && fill_next >= dy;
        if (end_here) begin
          sp_seen <= 1'b0;
          if (good) begin
            fill <= fill_next;
          end else if (!skip) begin
            fill <= '0;
          end
        end else if (sp_here) begin
          sp_seen <= 1'b1;
        end
      end
    end
  end

endmodule
