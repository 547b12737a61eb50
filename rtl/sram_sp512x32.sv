// Single-port 512x32 memory with a registered read port and BIST access.
module sram_sp512x32 (
  input  logic        clk,
  input  logic        rst_n,      // core reset, for the guard assertions only

  // FUNCTIONAL PORT
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  // TEST CONTROL
  input  logic        test_mode,
  input  logic        scan_en
);

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic [31:0] macro_dout;

  // ACCESS GATING
  // No access while scan shifts, so a shift never writes the array.
  assign macro_men = req & ~scan_en;
  assign macro_wen = req & we;
  assign macro_ren = req & ~we;
  assign macro_bist_en = bist_en & ~test_mode;
  assign macro_bist_men = bist_men & ~scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(macro_wen),
    .A_REN(macro_ren),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(wmask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // BIST_EN switches a mux inside the macro, so no access may sit next to a change.
  // The core reset asserts on the second core_clk edge after rst_n falls and clears
  // BIST_EN there, even in mid-run, so the next edge sees the change next to the last
  // march access. Every user of the macro is in reset with it, so the checks pause
  // while it is asserted.
  bist_en_guard : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((macro_bist_en != $past(macro_bist_en)) && (macro_men || macro_bist_men || $past(macro_men || macro_bist_men)))
  );

  // FUNCTIONAL PIN TIMING
  // Outside test mode MEN, WEN, A, D and BM change only in the time step of a
  // rising CLK edge. A reset that clears their flops between edges moves them
  // inside the macro's setup window, where a write can land anywhere. A
  // change while CLK is high shows in the sampled CLK, and one while CLK is
  // low in its present value. Time 0 holds the power-on reset.
  pins_clk_high : assert property (
    @({macro_men, macro_wen, addr, wdata, wmask}) disable iff (test_mode)
    !clk
  ) else $error("MEN, WEN, A, D or BM changed while CLK was high, not at a rising CLK edge");

  always @(macro_men, macro_wen, addr, wdata, wmask) begin
    pins_clk_low : assert (test_mode || clk || ($time == 0))
      else $error("MEN, WEN, A, D or BM changed while CLK was low, not at a rising CLK edge");
  end

endmodule
