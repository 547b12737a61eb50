Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it, and a second round of cases was worked through
later. Each row gives the failing case, its severity, the fix now in the plan
or the reason there is none, and the test or run that covers it. Where the
covering check needs the layout, the row names the check and the sign-off
run in which it passed: run 49 for the first two rounds and run 56 for the
third (both SIGNOFF PASS).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A window filled by one symbol has a delay range of Tu/(Dx·Dy). With
       DVB-T2 8K PP1 and guard 1/4 that is 74.7 us against a 224 us guard, so
       a 100 us echo shows at 25.3 us.
     - serious
     - The window holds 512 slots on the Dx grid of a sub-band, updated in
       place by every symbol (range Tu/Dx). The PN sign of each symbol comes
       from its CP correlation and is applied per Dy phase at the load.
     - bench run ``echo`` (DVB-T2 Dy = 4 and ISDB-T)
   * - DR-2
     - The angle of the CP correlation reads 0 for 100 Hz fading and for a
       still channel, and 0.21 rad for a still channel with a 30 Hz offset.
     - serious
     - The magnitude normalized by the CP power (rho) drives the depth
       decision. The angle is reported only.
     - bench run ``fading``
   * - DR-3
     - P2 symbols have pilots on every third carrier, so every candidate grid
       looks boosted and a symbol count across P2 predicts the wrong phase.
     - serious
     - A symbol with equal boosted power on every grid is taken as P2, left
       out of the Doppler products and the window, and the phase is found
       again on the next data symbol.
     - bench run ``p2``
   * - DR-4
     - A channel that receives fewer carriers than programmed, or loses one,
       never reaches its count. A reset at carrier 3,000 counts from 0.
     - serious
     - The index is cleared only by car_sym, a channel drops carriers after a
       reset until car_sym, a symbol ends at the count or car_sym, and a
       wrong length sets a sticky error and suppresses its words.
     - bench runs ``length`` and ``resets``
   * - DR-5
     - After shift the divider may hold 1, so result flops capture once
       before the first at-speed pulse and see only one capture edge.
     - serious
     - With test_mode high the result tree takes the core tree's clock, the
       divider is held clear, and capture times the result flops at
       8.333 ns.
     - our scan shift and launch-on-capture simulations of the final
       netlist (``sim_scan_shift.py``, ``sim_capture.py``), run 49: the
       result flops took exactly two at-speed edges with the core tree
   * - DR-6
     - BIST_EN switches a mux inside each macro, and no access is allowed in
       the cycle before or after. Neither the Liberty nor the model checks
       it.
     - serious
     - MBIST holds the pipeline and engines in reset, keeps MEN and BIST_MEN
       low for two cycles around each change of BIST_EN, and BIST_CLK is tied
       to the CLK net.
     - assertion in both memory wrappers, bench run ``mbist`` with a
       functional access after the test, and the same run on the final
       netlist in the sign-off gate-level check of run 49 (20,491 cycles
       from every start)
   * - DR-7
     - scan_en registered on tck stays 1 when the tester stops tck, and case
       analysis does not pass a flop.
     - serious
     - The clock pads, trst_n, test_mode and scan_en are the listed
       exceptions to pad registration, and the modes set case analysis on
       the test_mode and scan_en ports.
     - pad-registration script (``check_pads.py``) on the synthesized
       netlist and our shift and capture simulations of the final netlist,
       run 49
   * - DR-8
     - No output cell meets its Liberty limits into 8 pF at the slow corner
       (Out16mA gives a 3.08 ns transition against 1.2 ns).
     - serious
     - Every output is sg13g2_IOPadOut30mA, the outside pins are listed as
       macro pins held to the tables' range, and the result outputs are
       timed against the forwarded res_clk on its pad.
     - sign-off electrical and slack checks, run 49 (the result ports
       timed against res_clk at its pin in func and mbist)
   * - DR-9
     - A 100 um CP to SP channel leaves 60 um for the pipeline at 90% local
       density, and the north pads' first flops have no room.
     - serious
     - A 160 um channel, engine blocks as wide as the east half, a 60 um strip
       inside every core edge, soft blockages only in gaps between macros.
     - density map and overflow of the first placed run, floorplan check in
       CI
   * - DR-10
     - mbist defined no car_clk or res_clk and capture no tck.
     - lesser
     - Every mode defines each clock that runs in it.
     - sign-off constrained check in every mode
   * - DR-11
     - The macros need 0.85 to 1.03 ns of input hold at the slow corner and
       the 512x32 read leaves about 0.8 ns.
     - lesser
     - The macros are clocked about 0.5 ns ahead of their interface flops.
     - sign-off slack check at the slow, typical and fast corners and the
       hold-buffer area script (``check_hold_buffers.py``, 0.80% of the cell
       area), run 49
   * - DR-12
     - Parallel MBIST may draw more than the full-load power.
     - lesser
     - MBIST runs all 12 macros in parallel. Our IR check judges the drop
       at 1.25 times the highest of the full, shift and MBIST loads, each
       spread by the activity of a VCD of the final netlist. The measured
       MBIST load is above the full load, so it is the judged one, and the
       drop stays within the limit without splitting the test into groups.
     - ``check_ir.py`` with the VCDs of ``sim_activity.py`` in ``make
       signoff``, run 49: MBIST 131.39 mW against a full load of 87.99 mW,
       and 1.57% on VDD at 1.25 times the MBIST load
   * - DR-13
     - Soft resets and reset synchronizer outputs could fire during shift.
     - lesser
     - In test mode every reset but the TAP's follows the rst_n pad,
       bypassing its synchronizer, so the soft resets and mbist_hold have
       no effect, and the tester holds rst_n high during shift. The TAP
       reset is held asserted.
     - our scan shift simulation of the final netlist, run 49 (no reset
       change during shift)
   * - DR-14
     - An asynchronous clear of the divider could cut a res_clk high phase.
     - lesser
     - The divider's clear is synchronous.
     - bench run ``resets`` with res_clk checked at the pin
   * - DR-15
     - The last carrier of a symbol needs another car_clk edge to reach the
       FIFO.
     - lesser
     - car_clk is free-running, and the interface says so.
     - interface document
   * - DR-16
     - SPI reads of the memory windows had no guaranteed slot.
     - lesser
     - SCK is at most core_clk / 16, the frame has 8 turnaround bits, and the
       pipeline leaves free cycles.
     - bench run ``spi``
   * - DR-17
     - ISDB-T restarts its PRBS in every segment.
     - lesser
     - The segment seeds are registers that the host loads.
     - bench run ``isdbt``
   * - DR-18
     - MBIST overwrites the host-loaded CP tables.
     - lesser
     - The host reloads them, and the interface says so.
     - bench run ``mbist``
   * - DR-19
     - A 2.46 mm die left no room for the core ring, and the unit estimates
       were summed wrongly.
     - lesser
     - The sums were corrected to 34,300 and 28,300, and the die was set at
       about 2.5 mm. The die is now 2,800 um, derived from the final cell
       area of a routed run (Floorplan, section Die size).
     - floorplan derivation; utilization check (``check_utilization.py``),
       run 49: 53.41% on the 2,800 um die
   * - DR-20
     - The clock trunk across 3.6 mm takes 2.8 to 4 ns against 3.5 ns.
     - lesser
     - The core trunk is four ``sg13g2_buf_16`` from the clock mux to the
       core centre (Clock trees, section Build).
     - clock insertion and skew script (``check_clocks.py``), run 49:
       every domain within 3.5 ns and 0.6 ns at every corner, core_clk
       insertion 3.200 ns and skew 0.550 ns
   * - DR-21
     - One engine cannot keep up with a 1K symbol of a 10 MHz channel
       (10,752 cycles).
     - lesser
     - The scope is channels of 8 MHz and narrower.
     - bench run ``workload`` (profile latency)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Two engines and four 1K channels ending together: the second channel
       of each engine is loaded while the next symbol overwrites its phase in
       place, so one phase holds slots of two symbols under one PN sign, and
       false echoes appear 128 bins apart when the signs differ.
     - serious
     - Fixed in the specification, model and RTL. The host loads the frame
       PN chips into bits 31:24 of the SP memory, the channel counts its
       position in the frame (R2-3), reads the chip of each symbol and
       removes it with the reference bit, so every slot is sign-free and a
       load may straddle two symbols. DVB-T2 windows need frame counting.
     - unit sets ``basic``, ``modes``, ``short`` and ``dense`` (PN chip,
       signed symbols); bench run ``length``, where channel 3's load
       straddles its next symbol and RMS_DELAY (0x01EB) matches the model
   * - R2-2
     - A front end that applies the chip's timing word turns every CP by
       2π·Δ·k/N against the previous symbol, so rho falls and the PN sign
       can flip.
     - serious
     - Fixed in the specification, model and RTL. The front end moves its
       window by each nonzero timing word at the FT_APPLY-th symbol it sends
       after the word. The chip marks that many symbols and one more, takes
       no Doppler product across them and restarts the window fill, so no
       profile mixes two timings. The PN sign no longer comes from the CP
       correlation (R2-1).
     - unit sets ``basic`` and ``modes`` (``sym_fresh``), ``doppler_est_tb``
       (fresh symbols); bench run ``length``, where channel 1's front end
       applies each word at FT_APPLY = 1 and rho reads 16,381 after the
       moved symbol
   * - R2-3
     - A P2 symbol is recognized only at its end, after it has overwritten
       the stored CP values and SP slots.
     - serious
     - Fixed in the specification, model and RTL. The host programs the P2
       count and frame length (FRAME). After the first P2 run is followed by
       a data symbol of the expected phase, the type and grid phase of every
       symbol come from its frame position at car_sym, a P2 symbol writes no
       SPs and keeps a complete window (a shorter row starts again), and a
       disagreeing detector drops the lock.
       The first data symbol after P2 is still not correlated. The phase
       after P2 is now ``N_P2`` mod Dy, not 0.
     - unit sets ``basic`` (locked P2 runs, lock loss and relock), ``modes``
       and ``dense``; bench run ``p2``, where the SP slots read after a P2
       run hold no estimate and the profile and DOPPLER of the next data
       symbols match the model, and a channel with an odd number of data
       symbols per frame restarts its fill after the P2 run
   * - R2-4
     - A 1K symbol fills at most 342 of the 512 slots, so after a change from
       8K the unwritten slots keep old estimates.
     - serious
     - Fixed. The engine loads zeros for every slot beyond the last active
       carrier and fits the window to the valid slots.
     - engine unit test; bench run ``patterns`` (8K to 1K change of one
       channel)
   * - R2-5
     - Nothing limits at-speed capture to two clock pulses once scan_en falls
       with core_clk running.
     - serious
     - Fixed. An unscanned capture gate per at-speed domain (``u_core_pulse``
       and ``u_car_pulse`` in ``clk_rst``) holds the pad clock low while the
       test mux switches, passes two full pulses once the fall of scan_en
       has crossed a synchronizer, and stays closed until scan_en rises.
       The gate is open whenever test_mode is low.
     - ``clk_rst_tb``: 52 capture windows over the phases of both clocks,
       with exactly two full pulses per tree asserted
   * - R2-6
     - Scan shift writes the banks at random and toggles BIST_EN beside
       accesses.
     - serious
     - Fixed. The wrappers hold BIST_EN low while test_mode is high and the
       memory enables low while scan_en is high.
     - wrapper assertion; our scan shift simulation of the final netlist,
       run 49 (48 SRAM enable pins watched, none active during shift)

Third round
-----------

The third round took only the requirements and the plan, after the rules on
the core reset, timing moves, long symbols, the engine reset, the self-test
request pair and the CP walk had changed, and worked cases through the
changed rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A channel's next symbol ends before the timing word of its previous
       profile leaves (ends 11,600 cycles apart with four channels, or a
       slow symbol followed by a fast one on one channel). Its window is
       pending or loaded when the word leaves, and nothing drops it, so
       the front end applies the same error twice or the window mixes both
       timings.
     - serious
     - Fixed in the specification, model and RTL. A word that loads the
       move count drops every other profile of its channel whose symbol
       ended before the word, waiting or under way (``moved`` in ``steer``,
       held for seven cycles to cover symbols already in the pipeline).
     - bench run ``length`` (channel 1: a profile under way when the
       word leaves); a profile still waiting for the engine is not run
   * - R3-2
     - rst_n clears the move count while a word is pending at the front
       end, so the first window after the reset mixes both timings.
     - serious
     - Fixed in the specification: after rst_n the host keeps each channel
       disabled for FT_APPLY + 1 of its symbol periods, unless the front
       end has dropped its pending moves.
     - a host rule, not checked by the chip
   * - R3-3
     - With the core reset asserting on the second core edge, a rst_n
       pulse of three core periods releases the result reset on edge 5 of
       res_clk, not edge 7 as the release table states.
     - lesser
     - Fixed in the specification: rst_n stays low for at least five core
       periods.
     - a system rule; every rst_n pulse of the bench is 10 or 20 core
       cycles long
   * - R3-4
     - The clear of the flops behind the CP and SP memory pins is not
       timed (clear-to-output arcs), so with a slow reset tree the pins
       could move after the next edge with MEN still high.
     - serious
     - Fixed in the RTL. Each requester's request is cut by its own resets
       before the memory multiplexers, so MEN is low at the first edge
       after any reset asserts, through an ordinary timed path.
     - sign-off setup and hold (the path from the reset flops to MEN);
       a constant check on the synthesized netlist outside the repository
   * - R3-5
     - An MBIST_CTRL start written while the core is in reset is lost, and
       rst_n during a run stops it, so done stays 0 and a tester that polls
       for done waits for ever.
     - lesser
     - Fixed in the specification: the core is out of reset at the start
       write, and rst_n stays high until MBIST_STAT has been read with done
       set.
     - a host rule; bench run ``mbist`` cuts a run by rst_n and starts a
       new one
   * - R3-6
     - The result reset asserts at once, so res_valid can fall at any point
       of a res_clk cycle, against the output timing of the result bus.
     - lesser
     - Fixed in the specification: the receiver ignores the bus from the
       fall of rst_n until the result logic has left reset.
     - a receiver rule
   * - R3-7
     - The plan left out what the engine reset and a disabled channel do to
       the long-symbol and drop marks, which profile takes a mark in the
       cycle an engine starts it, and that a withheld long symbol leaves the
       next symbol's words only above the symbol-end spacing. Stale text
       said the move count clears on a channel reset, that FT_APPLY = 0
       loads a count, and that every flop is in reset while rst_n is low.
     - lesser
     - Fixed in the specification, as the RTL does it.
     - bench run ``resets`` (engine resets across records, long symbol)
