// Four-state reset check of pma_chip: no control output is unknown once reset is released.
`timescale 1ns/1ps

module four_state_tb;

  // PINS
  reg         car_clk;
  reg         car_valid;
  reg         car_sym;
  reg  [1:0]  car_chan;
  reg  [11:0] car_re;
  reg  [11:0] car_im;
  wire        res_clk;
  wire        res_valid;
  wire [1:0]  res_chan;
  wire [1:0]  res_kind;
  wire [15:0] res_data;
  reg         core_clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg         spi_sck;
  reg         spi_csn;
  reg         spi_mosi;
  wire        spi_miso;
  reg         tck;
  reg         tms;
  reg         tdi;
  wire        tdo;
  reg         trst_n;

  pma_chip dut (
    .car_clk   (car_clk),
    .car_valid (car_valid),
    .car_sym   (car_sym),
    .car_chan  (car_chan),
    .car_re    (car_re),
    .car_im    (car_im),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_chan  (res_chan),
    .res_kind  (res_kind),
    .res_data  (res_data),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n)
  );

  // CLOCKS
  initial core_clk = 1'b0;
  always #4.1665 core_clk = ~core_clk;

  initial car_clk = 1'b0;
  always #5.0 car_clk = ~car_clk;

  initial tck = 1'b0;
  always #20.0 tck = ~tck;

  // CHECKED OUTPUTS
  // res_data carries meaning only while res_valid is high, so it is judged only then.
  wire [6:0] control = {res_valid, res_clk, res_chan, res_kind, spi_miso};
  wire [7:0] control_and_tdo = {control, tdo};

  integer cycles;
  integer reset_cycles;
  integer errors;
  integer res_clk_edges;
  integer data_unknown;
  reg     checking;
  reg     in_reset;

  task report(input [8*16-1:0] name, input [15:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FOUR_STATE ERROR at %0.3f ns: %0s = %b", $realtime, name, value);
      end
    end
  endtask

  task check_outputs;
    begin
      if (^res_valid === 1'bx) report("res_valid", res_valid);
      if (^res_clk === 1'bx) report("res_clk", res_clk);
      if (^res_chan === 1'bx) report("res_chan", res_chan);
      if (^res_kind === 1'bx) report("res_kind", res_kind);
      if (^spi_miso === 1'bx) report("spi_miso", spi_miso);
      if (^tdo === 1'bx) report("tdo", tdo);

      // no carriers and no SPI frame, so the bus stays idle and spi_miso stays 0
      if (res_valid === 1'b1) report("res_valid high", res_valid);
      if (spi_miso === 1'b1) report("spi_miso high", spi_miso);

      if (res_valid === 1'b1 && ^res_data === 1'bx) report("res_data", res_data);
      if (^res_data === 1'bx) data_unknown = data_unknown + 1;
    end
  endtask

  // sampled on both core_clk edges and on every change of a checked output
  always @(posedge core_clk or negedge core_clk) begin
    if (checking) check_outputs;
  end

  always @(control_and_tdo) begin
    if (checking) #0.001 check_outputs;
  end

  // res_valid must already be low while the result logic is held in reset
  always @(posedge core_clk) begin
    if (in_reset && reset_cycles >= 8 && res_valid !== 1'b0) report("res_valid in reset", res_valid);
  end

  always @(posedge res_clk) begin
    if (checking) res_clk_edges = res_clk_edges + 1;
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
    errors = 0;
    res_clk_edges = 0;
    data_unknown = 0;
    checking = 1'b0;
    in_reset = 1'b1;

    car_valid = 1'b0;
    car_sym = 1'b0;
    car_chan = 2'b00;
    car_re = 12'h000;
    car_im = 12'h000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;

    // reset over several cycles of every clock, tck being the slowest
    for (reset_cycles = 0; reset_cycles < 48; reset_cycles = reset_cycles + 1) begin
      @(posedge core_clk);
    end

    @(negedge core_clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_reset = 1'b0;
    checking = 1'b1;
    $display("FOUR_STATE reset released at %0.3f ns", $realtime);

    repeat (cycles) @(posedge core_clk);
    checking = 1'b0;

    $display("FOUR_STATE core cycles after reset %0d", cycles);
    $display("FOUR_STATE res_clk rising edges %0d", res_clk_edges);
    $display("FOUR_STATE res_data unknown samples %0d (res_valid low throughout)", data_unknown);
    if (res_clk_edges < cycles / 2 - 8) begin
      $display("FOUR_STATE ERROR res_clk made %0d rising edges in %0d core cycles", res_clk_edges, cycles);
      errors = errors + 1;
    end
    $display("FOUR_STATE errors %0d", errors);
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
