Pilot measurement and AGC controller
====================================

The chip takes OFDM carriers for up to four RF channels from an FPGA front
end, finds the scattered pilots (SP) and continual pilots (CP) of each
symbol, and returns per channel a gain word, a fine-timing word and a
time-interpolation depth on a 60 MHz result bus. It is one flat die,
``pma_chip``, in IHP SG13G2: a ring of 82 pads around ``pma_core``, which
holds 12 SRAM macros and 54,603 logic cells in run 49 (ABC buffers left out,
against an estimate of 32,000 before the first synthesis), built for 120 MHz
at the slow corner (1.08 V, 125 C) with 5% OCV on a die of 2,800 um.

We keep the die flat. The logic fits one placement and route, and the hard
problems (a clock that crosses the die from one corner, scan chains that
cross three domains, an AGC path through two clock crossings) belong to the
whole chip, so a partition would add port budgets without removing any of
them.

The pins, bus timing, result words, registers and TAP are in the interface
document. This plan gives the design behind them.

Data flow
---------

.. code-block:: text

   car_* pads -> car_ingress (car_clk -> core_clk FIFO)
              -> pilot_extract --CP--> doppler_est --rho--> steer
                      |        --SP--> sp_window -> SP memories -> dp_engine x N_BFLY
                      |                                            -> dp_stats -> steer
                      +--power--> agc_loop --gain------------------------------> res_tx -> res_* pads
                                                             steer --timing, depth--> res_tx

One extraction pipeline with a context per channel serves all four channels,
because carriers arrive at most one per car_clk cycle (100 MHz) against a
120 MHz core. The scope is channels of 8 MHz and narrower, so the shortest
symbol is the 1K symbol of 112 us, or 13,440 core cycles.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``car_ingress``
     - car_clk, core_clk
     - pad registers, asynchronous FIFO of 16 words with Gray pointers
   * - ``pilot_extract``
     - core_clk
     - symbol framing, PRBS reference and boost removal, SP grid phase, P2
       detection, CP memory traffic, carrier power
   * - ``sp_window``
     - core_clk
     - SP estimates into the window memory, PN chip removed at the write
   * - ``doppler_est``
     - core_clk
     - CP correlation with the previous symbol, shared CORDIC, rho and angle
   * - ``agc_loop``
     - core_clk
     - symbol power, log2, loop filter, gain word
   * - ``dp_engine``
     - core_clk
     - 512-point transform of the window, power delay profile
   * - ``dp_stats``, ``steer``
     - core_clk
     - first path, maximum echo and RMS delay, timing and depth words
   * - ``res_tx``
     - core_clk, result clock
     - gain-first queue and output registers on core_clk / 2
   * - ``spi_regs``
     - core_clk
     - SPI slave, register file, memory windows, soft resets
   * - ``jtag_tap``, ``bsr``
     - tck
     - IEEE 1149.1 TAP and the boundary-scan register
   * - ``mbist_ctrl``
     - core_clk
     - march test of all 12 macros through their BIST ports
   * - ``clk_rst``
     - all
     - test clock muxes, divide-by-two, reset synchronizers

The number of delay-profile engines, N_BFLY, is 1 or 2 and is set from the
first synthesis to the value that brings the design nearest 32,000 cells. The
memory count does not change with it: with one engine both transform buffers
remain and the engine alternates between them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_cp_mem[c]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - channel c: previous symbol's CP values and the CP gaps
   * - ``u_sp_mem[c]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - channel c: the SP window, 512 slots on the Dx grid
   * - ``u_tb_mem[b].u_bank[k]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - transform buffer b, bank k (parity of the address bits)

Every memory has a read latency of two cycles. The requester's flop drives
the macro's inputs, the macro samples them at the next edge, and the
wrapper's read register takes the data at the edge after. At the slow corner
the 512x32 macro gives data 6.4 to 6.6 ns after its clock and the 256x32
5.3 to 5.5 ns. Against 8.333 ns, less 0.25 ns of uncertainty, 5% derate on
the access and about 0.3 ns of setup for a scan flop, that leaves about
0.8 ns and 1.9 ns, so no logic stands between DOUT and the register. The
macros need 0.85 to 1.03 ns of hold on their inputs at the slow corner, so we
clock them about 0.5 ns ahead of their interface flops, which helps the read
path and the input hold together.

BIST_EN switches a mux inside each macro, and no access is allowed in the
cycle before or after a change. MBIST holds the pipeline and engines in
reset, keeps MEN and BIST_MEN low for two cycles around each change, and an
assertion in each wrapper checks it. The wrappers also hold BIST_EN low
whenever test_mode is high, and the memory enables low while scan_en is high,
so scan shift never writes a macro.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - pad, south side at the southwest corner
     - 8.333 ns
     - core logic, SRAMs, MBIST
   * - ``car_clk``
     - pad, west side, free-running
     - 10.0 ns
     - input registers, FIFO write side
   * - ``tck``
     - pad, south side
     - 40.0 ns
     - TAP and boundary scan, scan shift clock of every tree
   * - ``res_clk``
     - core_clk divided by two, forwarded on pad res_clk
     - 16.666 ns
     - result output registers

In test mode the result tree takes the core tree's clock and the divider is
held clear. In shift the test clock muxes put tck on the core, carrier and
result trees. In capture the trees carry core_clk and car_clk at speed and
the result registers are timed at 8.333 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
     - what is timed
   * - func
     - 0
     - 0
     - core_clk, car_clk, res_clk, tck
     - everything, with the carrier and result port budgets
   * - shift
     - 1
     - 1
     - tck
     - scan shift at 25 MHz on every tree
   * - capture
     - 1
     - 0
     - core_clk, car_clk, tck
     - launch-on-capture with scan_en static; pads are not timed at speed
   * - mbist
     - 0
     - 0
     - core_clk, car_clk, res_clk, tck
     - MBIST at 120 MHz and the port budgets

Resets
------

rst_n is released synchronously in each domain. It clears the result logic
at once and the core on the second core_clk edge, because core flops drive
the CP and SP memory pins through multiplexers and a clear between edges could
write the memories.
trst_n resets the TAP alone. The SPI soft resets cover the ingress (both FIFO
sides), each channel and the engines. No port accepts a transfer while the
logic behind it is in reset: carriers are dropped, SPI reads return zeros and
writes are ignored, and res_valid stays low.

In test mode every reset but the TAP's follows the rst_n pad directly,
bypassing its synchronizer, and the soft resets and mbist_hold have no
effect. The tester holds rst_n high during shift. The TAP reset is held
asserted while test_mode is high. The bypass keeps the reset nets
controllable and observable in capture.

Budgets
-------

AGC latency. The limit is 18 core cycles from the car_clk edge that samples
a symbol's last carrier at the pins to the res_clk edge on which the receiver
samples its gain word, with the result bus idle. The plan allots: input
register and FIFO write 1.2, pointer synchronizer 3, FIFO read 1, power and
accumulation 3, log2 and loop filter 3, wait for the divided clock up to 2,
output register and pad 1, receiver's edge 2. That is about 16, so the AGC
path has no other pipeline stage and the gain word bypasses the queue when
the bus is idle. The testbench measures the figure (``agc_latency_cycles``).

Throughput. One profile is a 512-word load and 9 stages of 256
butterflies. With the engine's butterfly order a read in the next stage comes
at least 128 cycles after the write it needs, so the stages follow each other
without a drain, and only the hand-over to the 512-cycle readout waits for the
pipeline to empty. The engine takes a new channel every 2,896 cycles when it
alternates between its two buffers, so the readout of one profile overlaps
the load of the next. Four channels then take 12,099 cycles against the
13,440 of a 1K symbol. A window waits at most for the profile under way,
which may be its own channel's previous one, and for one profile of each
other channel. A ready pulse of a channel that is still pending is absorbed
(Delay-profile engine, section Scheduling), so every window is profiled when
a channel's symbols end at least 4 x 2,896 = 11,584 cycles apart. Each cycle
in which a load waits for its SP memory lengthens a profile by one, at most
42 cycles: 40 SP writes of its channel (one per 12 carriers at 100 MHz over
the load), one PN read and one SPI access. The first synthesis gave 71,800
logic cells with two engines and 55,600 with one (ABC buffers left out), so we
build one engine (N_BFLY = 1), the setting nearest the planned size. The
port-level figure is the latency from a channel's last carrier to its timing
word in a sustained four-channel 1K workload (``profile_latency_cycles``,
limit 13,440), which the workload run measured at 12,232 cycles in run 49.

MBIST. A 10N march on all 12 macros in parallel, with both ports of each
two-port bank in turn and four data backgrounds, takes 20,491 cycles against
a limit of 49,999 (``mbist_cycles``). Run 40 measured that count on the RTL
and on the final netlist.

IR drop. The limit is 2% per rail at 1.25 times the higher of the
four-channel full-load power and the scan-shift power. Static drop scales
with current, so at the workload's own power the limit is 1.6%. If the
scan-shift or MBIST power is the higher, our own script judges the drop at
1.25 times that. The script takes the full load's total from the sign-off
run's workload power, and the spread of every load from a VCD of the final
netlist: the workload and ``mbist`` bench runs for the full and MBIST loads,
and the scan shift simulation for the shift load (Project checks, sections
Activity runs and IR drop). On run 49's final database the shift load is
65.11 mW, the full load 87.99 mW and the MBIST load 131.39 mW, of which
46.55 mW is in the macros. MBIST is therefore the highest load, and our
script reads 1.57% on VDD at 1.25 times it, so all 12 macros can be tested
at once. The sign-off tool gave 0.51% at the workload.

Clock and hold. Clock insertion is at most 3.5 ns from the pad and skew at
most 0.6 ns per domain, at every corner and counting the SRAM clock pins.
Hold buffers take under 8% of the cell area. Our own scripts measure all
three (Project checks, sections Clock insertion and skew and Hold-buffer
area).

Output load. No output cell meets its Liberty limits into 8 pF at the slow
corner. Every output is ``sg13g2_IOPadOut30mA``, whose tables reach 8 pF at
every corner, the outside pins are held to the tables' range, and the result
outputs are timed against the forwarded res_clk on its own pad, so the pad
delays of clock and data cancel.

Test
----

Four scan chains, with lengths within 10 flops of each other, are stitched by
placement, with a lockup latch at every change of clock tree. scan_in[k] is
shared with car_re[k] and scan_out[k] with res_data[k]. The TAP and the
boundary-scan register are not on the chains, and no chain ends on a
synchronizer's first stage. Launch-on-capture needs no fast scan enable, and
the low-cost tester's inputs and outputs do not change at speed, so every pad
is registered at its first flop. The exceptions are the clock pads, trst_n,
test_mode and scan_en, which are static in every mode or asynchronous by
design, rst_n, which goes into its reset synchronizers, and tms and tdi,
which IEEE 1149.1 samples into the TAP state and shift registers through
their next-state and shift logic. The TAP is off the scan chains and is not
tested at speed, so those two need no pad register.

Unit specifications
-------------------

.. include:: plan/units.rst

.. include:: plan/infra.rst

.. include:: plan/pilots.rst

.. include:: plan/doppler_agc.rst

.. include:: plan/engine.rst

.. include:: plan/stats.rst

.. include:: plan/test.rst

.. include:: plan/floorplan.rst

.. include:: plan/clock.rst

.. include:: plan/scan.rst
