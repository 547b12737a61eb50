`timescale 1ns / 1ps

// Unit testbench of the SPI slave, the register file and the memory windows.
module spi_regs_tb;

  import pma_pkg::*;

  localparam real CORE_HALF = 4.1665;
  localparam real SCK_HALF = 16.0 * CORE_HALF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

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
  logic [5:0]   soft_reset;

  logic [3:0]   len_error = '0;
  logic         overflow = 1'b0;
  logic [3:0]   phase_lost = '0;
  logic [63:0]  gain;
  logic [55:0]  doppler_rho;
  logic [63:0]  doppler_angle;
  logic [39:0]  delay_first;
  logic [39:0]  delay_max;
  logic [63:0]  rms_delay;
  logic [63:0]  steering_timing;
  logic [7:0]   steering_depth;

  logic [3:0]   spc_req;
  logic         spc_we;
  logic [8:0]   spc_addr;
  logic [31:0]  spc_wdata;
  logic [3:0]   spc_gnt;
  logic [127:0] spc_rdata;
  logic [3:0]   sps_req;
  logic         sps_we;
  logic [8:0]   sps_addr;
  logic [31:0]  sps_wdata;
  logic [3:0]   sps_gnt;
  logic [127:0] sps_rdata;

  spi_regs dut (.*);

  always #(CORE_HALF) clk = ~clk;

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $realtime, what);
    end
  endtask

  // WINDOW MEMORIES
  // A window is granted only while grant_open is set for its memory, which
  // stands in for pipeline traffic of higher priority.
  logic [3:0] cp_open = '1;
  logic [3:0] sp_open = '1;

  assign spc_gnt = spc_req & cp_open;
  assign sps_gnt = sps_req & sp_open;

  for (genvar c = 0; c < 4; c++) begin : gen_mem
    sram_sp512x32 u_cp (
      .clk(clk),
      .rst_n(rst_n),
      .req(spc_req[c] & spc_gnt[c]),
      .we(spc_we),
      .addr(spc_addr),
      .wdata(spc_wdata),
      .wmask('1),
      .rdata(spc_rdata[32*c +: 32]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr('0),
      .bist_din('0),
      .test_mode(1'b0),
      .scan_en(1'b0)
    );

    sram_sp512x32 u_sp (
      .clk(clk),
      .rst_n(rst_n),
      .req(sps_req[c] & sps_gnt[c]),
      .we(sps_we),
      .addr(sps_addr),
      .wdata(sps_wdata),
      .wmask('1),
      .rdata(sps_rdata[32*c +: 32]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr('0),
      .bist_din('0),
      .test_mode(1'b0),
      .scan_en(1'b0)
    );
  end

  // A waiting request must hold still until it is granted.
  logic [3:0] cp_req_last = '0;
  logic [3:0] sp_req_last = '0;
  logic [8:0] addr_last;
  logic       we_last;
  int         wait_cycles = 0;

  always @(posedge clk) begin
    if (|(cp_req_last & ~cp_open) || |(sp_req_last & ~sp_open)) begin
      check(spc_req == cp_req_last && sps_req == sp_req_last, "window request dropped before its grant");
      check(spc_addr == addr_last && spc_we == we_last, "window request changed before its grant");
      wait_cycles++;
    end
    cp_req_last = spc_req;
    sp_req_last = sps_req;
    addr_last = spc_addr;
    we_last = spc_we;
  end

  // SPI MASTER
  int miso_errors = 0;

  task automatic frame(input logic read, input logic [14:0] address, input logic [31:0] data_in,
                       output logic [31:0] data_out, input int cut_after);
    logic [55:0] bits;
    bits = {read, address, 8'h00, data_in};
    data_out = '0;
    spi_csn = 1'b0;
    for (int i = 0; i < 56; i++) begin
      if (i == cut_after) begin
        break;
      end
      spi_mosi = bits[55 - i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (i >= 24) begin
        data_out = {data_out[30:0], spi_miso};
      end
      if ((i < 24 || !read) && spi_miso !== 1'b0) begin
        miso_errors++;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(6.0 * 2.0 * CORE_HALF);
    if (spi_miso !== 1'b0) begin
      miso_errors++;
    end
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame(1'b0, address, data, unused, 56);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    frame(1'b1, address, $urandom, data, 56);
  endtask

  // REGISTER MODEL
  function automatic logic [31:0] rw_mask(input logic [7:0] offset);
    case (offset)
      REG_MODE: return 32'h0000_007f;
      REG_CARRIERS: return 32'h0000_7fff;
      REG_SP_START: return 32'h0000_7fff;
      REG_CP_COUNT: return 32'h0000_03ff;
      REG_AGC_TARGET: return 32'h0000_ffff;
      REG_AGC_LOOP: return 32'hffff_000f;
      REG_FT_MARGIN: return 32'h0000_03ff;
      REG_PATH_SHIFT: return 32'h0000_001f;
      REG_DEPTH_THR0: return 32'h3fff_3fff;
      REG_DEPTH_THR1: return 32'h0000_3fff;
      REG_FRAME: return 32'h0fff_001f;
      REG_FT_APPLY: return 32'h0000_0003;
      default: return 32'h0000_07ff;
    endcase
  endfunction

  logic [31:0] chan_regs [4][32];
  logic        windows_part;
  logic [7:0]  offsets [25];
  logic [31:0] value;
  logic [31:0] word;
  logic [14:0] address;

  initial begin
    windows_part = $test$plusargs("status_windows");
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 32; r++) begin
        chan_regs[c][r] = '0;
      end
    end
    for (int k = 0; k < 12; k++) begin
      offsets[k] = 8'(k);
    end
    for (int k = 0; k < 13; k++) begin
      offsets[12 + k] = REG_SEG_SEED0 + 8'(k);
    end
  end

  task automatic check_config_outputs;
    for (int c = 0; c < 4; c++) begin
      check(cfg_std[c] === chan_regs[c][0][0], "cfg_std");
      check(cfg_fft[3*c +: 3] === chan_regs[c][0][3:1], "cfg_fft");
      check(cfg_pp[3*c +: 3] === chan_regs[c][0][6:4], "cfg_pp");
      check(cfg_carriers[15*c +: 15] === chan_regs[c][1][14:0], "cfg_carriers");
      check(cfg_sp_start[15*c +: 15] === chan_regs[c][2][14:0], "cfg_sp_start");
      check(cfg_cp_count[10*c +: 10] === chan_regs[c][3][9:0], "cfg_cp_count");
      check(cfg_agc_target[16*c +: 16] === chan_regs[c][4][15:0], "cfg_agc_target");
      check(cfg_agc_shift[4*c +: 4] === chan_regs[c][5][3:0], "cfg_agc_shift");
      check(cfg_agc_init[16*c +: 16] === chan_regs[c][5][31:16], "cfg_agc_init");
      check(cfg_ft_margin[10*c +: 10] === chan_regs[c][6][9:0], "cfg_ft_margin");
      check(cfg_path_shift[5*c +: 5] === chan_regs[c][7][4:0], "cfg_path_shift");
      check(cfg_depth_thr[42*c +: 14] === chan_regs[c][8][13:0], "cfg_depth_thr 0");
      check(cfg_depth_thr[42*c + 14 +: 14] === chan_regs[c][8][29:16], "cfg_depth_thr 1");
      check(cfg_depth_thr[42*c + 28 +: 14] === chan_regs[c][9][13:0], "cfg_depth_thr 2");
      check(cfg_p2_count[5*c +: 5] === chan_regs[c][10][4:0], "cfg_p2_count");
      check(cfg_frame_length[12*c +: 12] === chan_regs[c][10][27:16], "cfg_frame_length");
      check(cfg_ft_apply[2*c +: 2] === chan_regs[c][11][1:0], "cfg_ft_apply");
      for (int s = 0; s < 13; s++) begin
        check(cfg_seg_seed[143*c + 11*s +: 11] === chan_regs[c][16 + s][10:0], "cfg_seg_seed");
      end
    end
  endtask

  logic [31:0] cp_model [4][4];
  logic [31:0] sp_model [4][4];
  logic [8:0]  entries [4];

  initial begin
    gain = {$urandom, $urandom};
    doppler_rho = {$urandom, $urandom};
    doppler_angle = {$urandom, $urandom};
    delay_first = {$urandom, $urandom};
    delay_max = {$urandom, $urandom};
    rms_delay = {$urandom, $urandom};
    steering_timing = {$urandom, $urandom};
    steering_depth = $urandom;

    // ACCESS DURING RESET
    #(10.3);
    spi_read(ADDR_CHIP_ID, word);
    check(word === 32'h0, "read during reset did not return zero");
    spi_write(ADDR_CONTROL, 32'hf);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    #(100.0);
    spi_read(ADDR_CONTROL, word);
    check(word === 32'h0, "write during reset took effect");
    spi_read(ADDR_CHIP_ID, word);
    check(word === CHIP_ID, "CHIP_ID");

    if (!windows_part) begin
      // GLOBAL RW REGISTERS
      value = $urandom;
      spi_write(ADDR_CONTROL, value);
      spi_read(ADDR_CONTROL, word);
      check(word === (value & 32'hf) && cfg_enable === value[3:0], "CONTROL read-back");
      value = $urandom;
      spi_write(ADDR_SOFT_RESET, value);
      spi_read(ADDR_SOFT_RESET, word);
      check(word === (value & 32'h3f) && soft_reset === value[5:0], "SOFT_RESET read-back");
      spi_write(ADDR_SOFT_RESET, 32'h0);
      check(soft_reset === 6'h0, "SOFT_RESET clear");

      // CHANNEL RW REGISTERS
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 25; k++) begin
          value = $urandom;
          address = 15'((c + 1) << 8) | 15'(offsets[k]);
          spi_write(address, value);
          chan_regs[c][offsets[k]] = value & rw_mask(offsets[k]);
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 25; k++) begin
          address = 15'((c + 1) << 8) | 15'(offsets[k]);
          spi_read(address, word);
          if (word !== chan_regs[c][offsets[k]]) begin
            check(1'b0, $sformatf("read-back of %h: %h, expected %h", address, word, chan_regs[c][offsets[k]]));
          end
        end
      end
      check_config_outputs();

      // RESET CLEARS THE REGISTERS
      // The core reset asserts at a clock edge, like the chip's.
      @(posedge clk);
      rst_n = 1'b0;
      #(50.0);
      check(cfg_enable === 4'h0 && cfg_carriers === '0 && cfg_seg_seed === '0 && soft_reset === 6'h0, "registers not reset");
      rst_n = 1'b1;
      #(50.0);
      spi_read(15'h0101, word);
      check(word === 32'h0, "CARRIERS not reset");
    end else begin
      // CHANNEL RESULT REGISTERS
      for (int c = 0; c < 4; c++) begin
        address = 15'((c + 1) << 8);
        spi_read(address | 15'(REG_GAIN), word);
        check(word === {16'h0, gain[16*c +: 16]}, "GAIN");
        spi_read(address | 15'(REG_DOPPLER), word);
        check(word === {doppler_angle[16*c +: 16], 2'b0, doppler_rho[14*c +: 14]}, "DOPPLER");
        spi_read(address | 15'(REG_DELAY), word);
        check(word === {6'h0, delay_max[10*c +: 10], 6'h0, delay_first[10*c +: 10]}, "DELAY");
        spi_read(address | 15'(REG_RMS_DELAY), word);
        check(word === {16'h0, rms_delay[16*c +: 16]}, "RMS_DELAY");
        spi_read(address | 15'(REG_STEERING), word);
        check(word === {14'h0, steering_depth[2*c +: 2], steering_timing[16*c +: 16]}, "STEERING");
      end

      // UNLISTED ADDRESSES
      spi_write(15'h010c, 32'hffff_ffff);
      spi_write(15'h0500, 32'hffff_ffff);
      spi_write(15'h0004, 32'hffff_ffff);
      spi_write(15'h4800, 32'hffff_ffff);
      for (int i = 0; i < 8; i++) begin
        address = i == 0 ? 15'h0004 : i == 1 ? 15'h010c : i == 2 ? 15'h0500 : i == 3 ? 15'h4800 :
                  i == 4 ? 15'h7fff : i == 5 ? 15'h0125 : i == 6 ? 15'h001f : 15'h2000;
        spi_read(address, word);
        check(word === 32'h0, $sformatf("unlisted address %h reads %h", address, word));
      end
      check(spc_req === 4'h0 && sps_req === 4'h0, "unlisted address reached a window");
      check_config_outputs();

      // STATUS
      @(posedge clk);
      #1.0;
      len_error = 4'b0101;
      phase_lost = 4'b0010;
      overflow = 1'b1;
      @(posedge clk);
      #1.0;
      len_error = '0;
      phase_lost = '0;
      spi_read(ADDR_STATUS, word);
      check(word === 32'h0000_0215, "STATUS after events");
      spi_write(ADDR_STATUS, 32'h0000_0004);
      spi_read(ADDR_STATUS, word);
      check(word === 32'h0000_0211, "STATUS after clearing bit 2");
      spi_write(ADDR_STATUS, 32'h0000_0211);
      spi_read(ADDR_STATUS, word);
      check(word === 32'h0000_0010, "overflow not held while its input is high");
      overflow = 1'b0;
      spi_write(ADDR_STATUS, 32'hffff_ffff);
      spi_read(ADDR_STATUS, word);
      check(word === 32'h0, "STATUS not cleared");

      // MEMORY WINDOWS
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 4; j++) begin
          entries[j] = j == 0 ? 9'd0 : j == 3 ? 9'd511 : 9'($urandom);
          if (j == 2 && entries[2] == entries[1]) begin
            entries[2] = entries[1] ^ 9'h1;
          end
          cp_model[c][j] = $urandom;
          sp_model[c][j] = $urandom;
        end
        for (int j = 0; j < 4; j++) begin
          cp_open[c] = (j % 2) == 0;
          fork
            begin
              if (j % 2 == 1) begin
                wait (spc_req[c] === 1'b1);
                repeat (7) @(posedge clk);
                #1.0;
                cp_open[c] = 1'b1;
              end
            end
            spi_write(15'h4000 + 15'(c * 512) + 15'(entries[j]), cp_model[c][j]);
          join
          sp_open[c] = (j % 2) == 1;
          fork
            begin
              if (j % 2 == 0) begin
                wait (sps_req[c] === 1'b1);
                repeat (5) @(posedge clk);
                #1.0;
                sp_open[c] = 1'b1;
              end
            end
            spi_write(15'h6000 + 15'(c * 512) + 15'(entries[j]), sp_model[c][j]);
          join
        end
        for (int j = 0; j < 4; j++) begin
          cp_open[c] = 1'b0;
          fork
            begin
              wait (spc_req[c] === 1'b1);
              repeat (9) @(posedge clk);
              #1.0;
              cp_open[c] = 1'b1;
            end
            spi_read(15'h4000 + 15'(c * 512) + 15'(entries[j]), word);
          join
          check(word === cp_model[c][j], $sformatf("CP window %0d entry %0d reads %h, expected %h", c, entries[j], word, cp_model[c][j]));
          spi_read(15'h6000 + 15'(c * 512) + 15'(entries[j]), word);
          check(word === sp_model[c][j], $sformatf("SP window %0d entry %0d reads %h, expected %h", c, entries[j], word, sp_model[c][j]));
        end
      end
      check(wait_cycles >= 100, "grants were not held low");

      // FRAMES CUT SHORT
      value = $urandom;
      spi_write(ADDR_CONTROL, 32'h5);
      frame(1'b0, ADDR_CONTROL, 32'ha, word, 40);
      frame(1'b0, ADDR_CONTROL, 32'ha, word, 55);
      spi_read(ADDR_CONTROL, word);
      check(word === 32'h5, "a cut frame wrote CONTROL");
      frame(1'b0, 15'h4000, 32'hdead_beef, word, 55);
      spi_read(15'h4000, word);
      check(word === cp_model[0][0], "a cut frame wrote the CP window");
      frame(1'b1, ADDR_CHIP_ID, 32'h0, word, 30);
      spi_read(ADDR_CHIP_ID, word);
      check(word === CHIP_ID, "read after a cut read frame");
      check_config_outputs();
    end

    check(miso_errors == 0, $sformatf("spi_miso driven outside a read's data bits %0d times", miso_errors));
    $display("window wait cycles %0d errors %0d", wait_cycles, errors);
    if (errors == 0) begin
      $display("PASS spi_regs_tb");
    end else begin
      $display("FAIL spi_regs_tb");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL spi_regs_tb watchdog");
    $finish;
  end

endmodule
