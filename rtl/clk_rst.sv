// Clock trees, result clock divider and reset distribution.
module clk_rst (
  // PADS
  input  logic       core_clk,
  input  logic       car_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // SOFT RESETS (core domain)
  input  logic [5:0] soft_reset,
  input  logic       mbist_hold,

  // CLOCK TREES
  output logic       clk_core,
  output logic       clk_car,
  output logic       clk_res,
  output logic       clk_tck,

  // RESETS
  output logic       rst_core_n,
  output logic       rst_car_n,
  output logic       rst_ingress_n,
  output logic [3:0] rst_chan_n,
  output logic       rst_engine_n,
  output logic       rst_res_n,
  output logic       rst_tck_n,

  output logic       res_phase
);

  logic shift_select;
  logic core_capture;  // core_clk behind its capture gate
  logic car_capture;   // car_clk behind its capture gate
  logic divider_q;
  logic divider_next;
  logic divider_run;
  logic divider_clear;
  logic res_phase_q;
  logic [5:0] unit_run_q;  // bit set: unit out of reset

  // TEST CLOCK SELECT
  // One named gate drives the select of both shift muxes, so the shift case
  // analysis has a single pin to hold.
  sg13g2_and2_1 u_shift_select (
    .A(test_mode),
    .B(scan_en),
    .X(shift_select)
  );

  // CAPTURE PULSE GATES
  // Each gate holds its pad clock low while scan_en switches the mux and then
  // passes two pulses. Their flops run on the pad clocks and must stay off the
  // scan chains.
  capture_pulse u_core_pulse (
    .clk(core_clk),
    .test_mode(test_mode),
    .shift_select(shift_select),
    .gated_clk(core_capture)
  );

  capture_pulse u_car_pulse (
    .clk(car_clk),
    .test_mode(test_mode),
    .shift_select(shift_select),
    .gated_clk(car_capture)
  );

  clock_mux u_core_mux (
    .clk0(core_capture),
    .clk1(tck),
    .select(shift_select),
    .clk_out(clk_core)
  );

  clock_mux u_car_mux (
    .clk0(car_capture),
    .clk1(tck),
    .select(shift_select),
    .clk_out(clk_car)
  );

  assign clk_tck = tck;

  // CORE RESET
  // rst_n is sampled like data, so the core reset asserts at a core_clk edge
  // too. The flops behind it drive the CP and SP memory pins through
  // multiplexers, and a clear in mid-cycle could move the mask and address
  // while the macro still samples a write.
  rst_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_core_n)
  );

  // RESULT CLOCK DIVIDER
  // The divider clear is synchronous, so a reset never shortens a high phase
  // of res_clk. Its flops carry no asynchronous reset for the same reason.
  sync_2ff u_divider_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_core_n),
    .q(divider_run)
  );

  assign divider_clear = test_mode | ~divider_run;
  assign divider_next = ~divider_q & ~divider_clear;

  // res_phase comes from its own flop so that no data logic loads the
  // divider output, which is a clock source. In test mode clk_res is the core
  // tree, so res_phase stays high.
  always_ff @(posedge clk_core) begin
    divider_q <= divider_next;
    res_phase_q <= ~divider_next;
  end

  assign res_phase = res_phase_q & (divider_run | test_mode);

  clock_mux u_res_mux (
    .clk0(divider_q),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_res)
  );

  rst_sync u_res_reset (
    .clk(clk_res),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_res_n)
  );

  // SOFT RESETS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unit_run_q <= '0;
    end else begin
      unit_run_q <= ~soft_reset & ~{6{mbist_hold}};
    end
  end

  assign rst_ingress_n = test_mode ? rst_n : unit_run_q[0];
  assign rst_chan_n = test_mode ? {4{rst_n}} : unit_run_q[4:1];
  assign rst_engine_n = test_mode ? rst_n : unit_run_q[5];

  // CARRIER DOMAIN RESET
  // The ingress reset asserts the write side at once and releases it on
  // car_clk.
  rst_sync u_car_reset (
    .clk(clk_car),
    .rst_n(rst_ingress_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_car_n)
  );

  // TAP RESET
  assign rst_tck_n = trst_n & ~test_mode;

endmodule
