include = "signoff/pma_chip.limits.toml"
design = "design.json"
patience = 4

# A trial run on an earlier database: signoff run ... -D database=4_place
[vars]
database = "6_final"

# DRC
# Over 10,000 cells the kit's extra rules are left out, as a release leaves them out; on this die they
# took over 90 minutes beside the main deck.
[decks]
extra_rules = false

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$database.odb"
gds = "build/flow/6_final.gds"

# SCAN
# The flow swaps every core flop for its scan twin and stitches the chains through the existing
# car_re[3:0] and res_data[3:0] pads, so no port is added. The lockup latches sit between trees.
[[inserted]]
hold = { scan_en = 0 }
ports = ["car_re[0]", "car_re[1]", "car_re[2]", "car_re[3]"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; car_re[3:0] also feed the first flop of each chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each change of clock tree in a scan chain holds the shifted bit for half a tck period"

# CORNERS
# The pad cells have Liberty of their own at each corner of the core cells.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# PORTS
# The TAP runs at 25 MHz; tms and tdi are sampled on the rising edge of tck
# and tdo changes on the falling edge. The TAP is held in reset in the scan
# modes.
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]

# Scan in and out share car_re[3:0] and res_data[3:0], timed against tck in shift. The tester
# drives scan in on the falling edge of tck, 20 ns after the rising edge, within 10 ns.
[[timing.port]]
name = ["car_re[0]", "car_re[1]", "car_re[2]", "car_re[3]"]
modes = ["shift"]
input_ns = [20.0, 30.0]

[[timing.port]]
name = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Every output pad drives the 8 pF board load, above the 2.63 pF and 1.2 ns
# limits of sg13g2_IOPadOut30mA, whose tables reach 8 pF at every corner.
[[timing.macro_pin]]
name = ["u_pad_res_clk/pad", "u_pad_res_valid/pad", "g_res_chan*/pad", "g_res_kind*/pad", "g_res_data*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the outside pin of an output pad carries the 8 pF board load, which exceeds the Liberty limits of every output cell of the kit at the slow corner; the pad's tables reach 8 pF, so the pin is held to their range"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# COVERAGE
[[coverage.exclude]]
module = "doppler_est"
text = ["default: begin"]
reason = "state is an enumeration of seven codes and is written only with its members, so no other code occurs"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "state is an enumeration of nine codes and is written only with its members, so no other code occurs"

[[coverage.exclude]]
module = "twiddle_rom"
text = ["default: value = 15'd0;"]
reason = "the engine addresses the quarter-wave table with m and 128 - m for m in 0 to 128 only"

# CLOCK CROSSINGS
# core_clk, car_clk and tck come from separate pads with no fixed phase, so no clocks are related.
# res_clk is divided from core_clk and belongs to its domain.

# TEST MODE
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "In test mode every reset except rst_tck_n follows the rst_n pad past its synchronizer, so the tester controls the asynchronous resets and they stay observable in capture. The tester changes rst_n only at the shift rate, never between the launch and capture pulses."

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["tms", "tdi"]
to = ["u_core.u_jtag_tap.state[*]_reg", "u_core.u_jtag_tap.ir_shift[*]_reg", "u_core.u_jtag_tap.dr_shift[*]_reg", "u_core.u_jtag_tap.bypass_reg", "u_core.u_bsr.chain[*]_reg"]
reason = "test_mode holds the TAP in reset (rst_tck_n = trst_n & ~test_mode), so its state stays in Test-Logic-Reset and no data register shifts tdi. Both pads are held inputs that change only at the shift rate."

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["car_valid", "car_sym", "car_chan", "car_re", "car_im"]
to = ["u_core.u_car_ingress.pin_valid_q_reg", "u_core.u_car_ingress.pin_word_q[*]_reg"]
reason = "In capture the carrier pads are held inputs. The tester changes them only at the shift rate, never between the launch and capture pulses of car_clk."

# RESETS
[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_core_reset.u_sync.gen_bit[*].u_stage1"]
reason = "rst_n enters clk_core as data through the two flops of rst_sync u_core_reset (CLOCKED_ASSERT), which have no clear, so rst_core_n asserts and releases on the second core_clk edge and the flops that drive the CP and SP memory pins are never cleared between edges."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_res_reset.u_sync.gen_bit[*].u_stage1", "u_core.u_clk_rst.u_res_reset.u_sync.gen_bit[*].u_stage2"]
reason = "rst_n asserts rst_res_n at once and is released by rst_sync on the second edge of clk_res."

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_core.u_clk_rst.unit_run_q[0]_reg"]
to = ["u_core.u_clk_rst.u_car_reset.u_sync.gen_bit[*].u_stage1", "u_core.u_clk_rst.u_car_reset.u_sync.gen_bit[*].u_stage2"]
reason = "rst_ingress_n comes from a core register, asserts rst_car_n at once and is released by rst_sync on the second car_clk edge."

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["trst_n"]
reason = "trst_n is the asynchronous TAP reset, and rst_tck_n follows it both ways with no synchronizer. At its release every TAP flop has its reset value on D, except state bit 0 while tms is low, which resolves to Test-Logic-Reset or Run-Test/Idle, and the first stage of u_sync_status, which its second stage resolves."

# CARRIER FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_car_ingress.u_write_sync.d[*]_reg"]
to = ["u_core.u_car_ingress.u_write_sync.gen_bit[*].u_stage1"]
reason = "The 5-bit Gray write pointer enters clk_core through sync_2ff u_write_sync. Its flops take their name from the synchronizer's input net."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_car_ingress.read_gray[*]_reg", "u_core.u_car_ingress.read_bin[4]_reg"]
to = ["u_core.u_car_ingress.u_read_sync.gen_bit[*].u_stage1"]
reason = "The 5-bit Gray read pointer enters clk_car through sync_2ff u_read_sync. Synthesis merged its top bit with the equal top bit of the binary count."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_car_ingress.fifo_mem[*]_reg"]
to = ["u_core.in_sym_reg", "u_core.in_chan[*]_reg", "u_core.in_re[*]_reg", "u_core.in_im[*]_reg"]
reason = "The read register takes a FIFO entry only while the FIFO is not empty, which follows from the write pointer through u_write_sync. An entry is read two core edges or more after it was written, so it is stable when sampled."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_car_ingress.overflow_car_reg"]
to = ["u_core.u_car_ingress.u_overflow_sync.gen_bit[*].u_stage1"]
reason = "The sticky overflow flag enters clk_core through sync_2ff u_overflow_sync and stays set until the ingress reset."

# SPI PINS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_csn", "spi_mosi"]
to = ["u_core.u_spi_regs.u_pin_sync.gen_bit[*].u_stage1"]
reason = "The three SPI pads share one sync_2ff (u_pin_sync) on clk_core, so the SCK and MOSI delays cancel. SCK runs at core_clk / 16 at most."

# TAP AND MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_req[*]_reg"]
to = ["u_core.u_mbist_ctrl.u_sync_req.gen_bit[*].u_stage1"]
reason = "Each MBIST request line is high for one tck period (40 ns at 25 MHz, over four core periods) and enters clk_core through its own bit of sync_2ff u_sync_req. A write of both bits raises the two lines on one tck edge, and with each path bounded to 4.0 ns they resolve on the same core edge or on adjacent ones. mbist_ctrl acts on a start at its rising edge and on a clear one core cycle after the clear's rising edge, with the start taking priority, so a write of both bits gives one start in either order."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_done_reg", "u_core.mbist_fail_reg", "u_core.mbist_fail_map[*]_reg", "u_core.mbist_cycles[*]_reg"]
to = ["u_core.u_jtag_tap.u_sync_status.gen_bit[*].u_stage1"]
reason = "The MBIST status word enters tck as 32 bits through sync_2ff u_sync_status. fail, fail_map and cycles settle one core cycle before done rises and hold while it is set, so a word read with done set is coherent."

# BOUNDARY SCAN
[[crossing]]
scheme = "static"
from = ["u_core.func_res_data[*]_reg", "u_core.func_res_kind[*]_reg", "u_core.func_res_chan[*]_reg", "u_core.func_res_valid_reg", "u_core.u_clk_rst.divider_q_reg", "u_core.func_spi_miso_reg", "car_valid", "car_sym", "car_chan", "car_re", "car_im", "car_clk", "core_clk", "rst_n", "spi_sck", "spi_csn", "spi_mosi"]
to = ["u_core.u_bsr.chain[*]_reg", "u_core.bsr_serial_reg"]
reason = "In SAMPLE/PRELOAD and EXTEST the boundary-scan cells capture an input pad or a core output (the result bus, spi_miso and the result clock) on tck. The value is defined only while the signal is held still, as IEEE 1149.1 allows, and the capture flops feed only the shift path to tdo."

# FAULTS
# Each patch plants one fault that the memory self-test or its guard must catch.
[[fault]]
name = "sp_cell_stuck"
patch = "tests/cases/faults/sp_cell_stuck.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "tp_port_b_bit"
patch = "tests/cases/faults/tp_port_b_bit.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "bist_en_guard"
patch = "tests/cases/faults/bist_en_guard.patch"
fails = "bench:run/test=mbist"

# No result word changes here, so only the engine's assertion can stop the run.
[[fault]]
name = "peak_cleared_in_readout"
patch = "tests/cases/faults/peak_cleared_in_readout.patch"
fails = "bench:run/test=workload"

# Mode 3 segments one carrier long, which the segment case of the isdbt run must catch at the result
# words.
[[fault]]
name = "isdbt_mode3_segment"
patch = "tests/cases/faults/isdbt_mode3_segment.patch"
fails = "bench:run/test=isdbt"

# These damage a copy of a built netlist, and the project's own checks must fail on it.
[[fault]]
name = "pad_inverter"
build = "python3 tests/cases/checks/pads_inverter.py build/flow/1_synth.v build/flow/1_synth.v"
command = "python3 scripts/check_pads.py build/flow/1_synth.v"
says = "passes sg13g2_inv_1 u_bad_inverter"
needs = ["build/flow/1_synth.v"]

[[fault]]
name = "shift_disturb"
build = "python3 tests/cases/scan/scan_sim_cases.py disturb build/flow/6_final.v build/flow/pma_chip.scan_chains build/flow/6_final.v"
command = "python3 scripts/sim_scan_shift.py build/flow/6_final.v build/flow/pma_chip.scan_chains --work build/checks/fault_shift"
says = "A_MEN = 1"
needs = ["build/flow/6_final.v", "build/flow/pma_chip.scan_chains"]

[[fault]]
name = "capture_gate_open"
build = "python3 tests/cases/scan/scan_sim_cases.py core-gate build/flow/6_final.v build/flow/6_final.v"
command = "python3 scripts/sim_capture.py build/flow/6_final.v build/flow/pma_chip.scan_chains --work build/checks/fault_capture"
says = "core tree: flops see 16 edges"
needs = ["build/flow/6_final.v", "build/flow/pma_chip.scan_chains"]
