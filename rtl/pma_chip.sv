// Pad ring of the pilot measurement and AGC controller around its core.
module pma_chip (
  // CARRIER BUS
  input  wire        car_clk,
  input  wire        car_valid,
  input  wire        car_sym,
  input  wire [1:0]  car_chan,
  input  wire [11:0] car_re,
  input  wire [11:0] car_im,

  // RESULT BUS
  output wire        res_clk,
  output wire        res_valid,
  output wire [1:0]  res_chan,
  output wire [1:0]  res_kind,
  output wire [15:0] res_data,

  // CONTROL
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n
);

  // CORE SIDE OF THE PADS
  wire        core_car_clk;
  wire        core_car_valid;
  wire        core_car_sym;
  wire [1:0]  core_car_chan;
  wire [11:0] core_car_re;
  wire [11:0] core_car_im;
  wire        core_res_clk;
  wire        core_res_valid;
  wire [1:0]  core_res_chan;
  wire [1:0]  core_res_kind;
  wire [15:0] core_res_data;
  wire        core_core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire        core_spi_sck;
  wire        core_spi_csn;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_tck;
  wire        core_tms;
  wire        core_tdi;
  wire        core_tdo;
  wire        core_trst_n;

  // CARRIER PADS
  sg13g2_IOPadIn u_pad_car_clk (.pad(car_clk), .p2c(core_car_clk));
  sg13g2_IOPadIn u_pad_car_valid (.pad(car_valid), .p2c(core_car_valid));
  sg13g2_IOPadIn u_pad_car_sym (.pad(car_sym), .p2c(core_car_sym));

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_car_chan
    sg13g2_IOPadIn u_pad (.pad(car_chan[bit_index]), .p2c(core_car_chan[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_car_re
    sg13g2_IOPadIn u_pad (.pad(car_re[bit_index]), .p2c(core_car_re[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_car_im
    sg13g2_IOPadIn u_pad (.pad(car_im[bit_index]), .p2c(core_car_im[bit_index]));
  end

  // RESULT PADS
  sg13g2_IOPadOut30mA u_pad_res_clk (.pad(res_clk), .c2p(core_res_clk));
  sg13g2_IOPadOut30mA u_pad_res_valid (.pad(res_valid), .c2p(core_res_valid));

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_res_chan
    sg13g2_IOPadOut30mA u_pad (.pad(res_chan[bit_index]), .c2p(core_res_chan[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_res_kind
    sg13g2_IOPadOut30mA u_pad (.pad(res_kind[bit_index]), .c2p(core_res_kind[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_res_data
    sg13g2_IOPadOut30mA u_pad (.pad(res_data[bit_index]), .c2p(core_res_data[bit_index]));
  end

  // CONTROL PADS
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(core_spi_csn));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadOut30mA u_pad_tdo (.pad(tdo), .c2p(core_tdo));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // CORE
  pma_core u_core (
    .car_clk   (core_car_clk),
    .car_valid (core_car_valid),
    .car_sym   (core_car_sym),
    .car_chan  (core_car_chan),
    .car_re    (core_car_re),
    .car_im    (core_car_im),
    .res_clk   (core_res_clk),
    .res_valid (core_res_valid),
    .res_chan  (core_res_chan),
    .res_kind  (core_res_kind),
    .res_data  (core_res_data),
    .core_clk  (core_core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .spi_sck   (core_spi_sck),
    .spi_csn   (core_spi_csn),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .tck       (core_tck),
    .tms       (core_tms),
    .tdi       (core_tdi),
    .tdo       (core_tdo),
    .trst_n    (core_trst_n)
  );

endmodule
