Top-level verification
======================

The top-level testbench (``tb/pma_chip_tb.sv``) drives ``pma_chip`` only
through its 64 signal pins, as a board would, and checks what comes back
against a whole-chip reference model. It is written from the interface
document (Interface of pma_chip) and the unit plans, not from the RTL. Each
run is chosen by ``+test=NAME`` and reads three generated files from
``tests/cases/bench/NAME/``: a script of host actions, a carrier stream and
the list of expected result words. ``scripts/gen_bench_cases.py`` writes
them by building every run twice at once, as bench files and as calls into
``model/chain.py``, so the expected words are bit-exact for the carriers
that the bench sends. Only the ``tap`` run needs no files.

The run files are regenerated with ``python3 scripts/gen_bench_cases.py``
(all runs, or the names given), which takes a few seconds and is
deterministic. With ``--without-misses`` it writes, under ``build/`` only,
the same files without the cases listed in ``signoff/pending``, for the
mutant and coverage checks, which need every run to pass. The sign-off tool
builds the bench with Verilator and runs each entry of the bench's plusargs
in ``design.json`` from the project's root.

Bench structure
---------------

core_clk is free-running from time 0 at ``+period_ns`` (8.333 ns unless the
sign-off tool appends another value). car_clk runs at 10.0 ns with an offset
of 3.1 ns and tck at 40.0 ns, each on a fixed grid from time 0. rst_n and
trst_n start low.

================= ==========================================================
part              behaviour
================= ==========================================================
carrier driver    one entry per car_clk edge at most, a carrier driven by
                  nonblocking assignments at the edge before the one that
                  samples it and idle data 3.0 ns after an edge (both inside
                  the 4.0 ns input delay), random data with car_valid low
                  between carriers (new data once per gap), parks at markers
SPI master        mode 0, 56-bit frame, SCK at core_clk / 16 (the maximum),
                  csn high for 6 core cycles between frames, spi_miso checked
                  to be 0 outside the data bits of a read
TAP master        TMS and TDI changed on the falling edge of tck, TDO sampled
                  on the rising edge, shifts least significant bit first
result monitor    samples on every rising edge of res_clk, once rst_n has
                  been low at a core_clk edge, and checks each word against
                  the expected list of its channel and kind
================= ==========================================================

A carrier is driven at the car_clk edge, not between edges, because every
change of the inputs between clock edges costs a simulation time step. The
carrier driver runs from an always block, since Verilator makes the
nonblocking assignments of an initial block blocking.

Most of the simulation time goes to clock edges, whether or not any logic
moves. In every run except ``workload`` and ``tap`` the bench therefore stops
car_clk and tck low where nothing needs them, and starts them again on their
grid, so every edge falls where a free-running clock's would:

* tck runs only for the TAP steps of the script (TAP_RESET, IDCODE and
  MBIST). It stops after the falling edge that follows the return to
  Run-Test/Idle, which also ends the one-period MBIST request.
* car_clk stops 16 edges after the last carrier before a gap of more than
  40 idle cycles and starts 8 edges before the next carrier. It also stops
  16 edges after the end of the stream.
* car_clk stops 16 edges after the stream parks at a marker and starts when
  the script releases it. The next carrier then comes at least four edges
  after the restart, because an ingress reset released while the stream was
  parked needs car_clk edges to pass its synchronizer. A release at the end
  of the self-test starts car_clk 48 core cycles early instead, and the next
  carrier keeps its own wait.

The interface gives car_clk as free-running. The stops come only when the
last carrier has reached the core, so the write side of the ingress, the
only logic on car_clk, holds still. ``workload`` keeps both clocks running
because it gives the activity for power, and ``tap`` uses tck throughout.

The script runs in order. Writes that must land at a given point of the
carrier stream are made while the stream is parked at a marker, so the
model sees them at the same point. The script steps are:

========== ==========================================================
step       action
========== ==========================================================
WRITE      SPI write frame
READ       SPI read frame, compared under a mask
READ_RANGE SPI read frame, one field compared against a range (signed or
           unsigned)
SPI_CUT    a frame cut short after a given number of bits
MARK_WAIT  wait until the carrier stream is parked at a marker
RELEASE    let the stream go on
WAIT       core cycles
DRAIN      wait until the model's result words so far have arrived, those
           that a reset may drop left out
CHIP_RESET rst_n low for a number of core cycles
TAP_RESET  trst_n low for half a tck period
IDCODE     IDCODE read through the TAP
MBIST      start the memory self-test through the TAP, or poll MBIST_STAT
           until done, or both. With arg1 bit 2 set it releases the parked
           stream on the core edge at which the run ends, as the interface
           counts it from the start, and closes the QUIET window. The next
           carrier, with a wait of w cycles, is then sampled on car_clk edge
           w + 2 after that core edge. With arg1 bit 3 set the test runs in
           test mode (see Self-test in test mode).
QUIET      open or close a window in which no result word may leave
WRITE_AT   SPI write whose frame is placed so that a SOFT_RESET write takes
           effect on core edge arg3[15:0] after the car_clk edge that
           follows the one that sampled the last carrier of symbol
           arg3[27:16] of channel arg2. The model does not see it.
KEPT       the number of flagged timing words that came so far must lie in
           arg1 to arg2
WATCHDOG   lengthen the watchdog to arg1 us. The generator puts it first in
           a run whose stream passes 2 ms, at 1.5 times the stream.
RESET_AT   rst_n falls arg3 ps before the core_clk edge that follows arg1
           core edges after the car_clk edge that samples carrier entry
           arg0, stays low for arg2 core cycles and rises as in CHIP_RESET.
           The entry and the one before it must be carriers with no wait.
========== ==========================================================

File formats, all ``$readmemh`` with a first comment line that names the
generator:

============ ======== ==========================================================
file         width    fields
============ ======== ==========================================================
script.hex   128 bits ``{op[7:0], arg0[23:0], arg1, arg2, arg3}``
carriers.hex 44 bits  ``{valid, sym, last, mark, chan[1:0], 2'b0, wait[11:0],
                      re[11:0], im[11:0]}``, ``wait`` idle car_clk cycles first,
                      ``last`` on the carrier that reaches the programmed count
expect.hex   36 bits  ``{flags[3:0], symbol[11:0], chan[1:0], kind[1:0],
                      data[15:0]}``, flag bit 0 for data the model does not
                      give, bit 1 for a word that a reset may drop
============ ======== ==========================================================

Symbols are numbered per channel by the car_sym edges that the bench has
sent since the start of the run, resets included. A carrier file ends with
``fffffffffff`` and an expected list with ``fffffffff``. A missing file or
end marker fails the run.

Checks in every run
-------------------

* Every result word matches the next expected word of its channel and kind
  (words of one kind leave in the order they were made), and every expected
  word arrives. A word with data that the model does not give (flag bit 0)
  fails the run as a comparison not made.
* No word of kind 3, no unknown bit on a valid word.
* The timing word of a symbol comes after its gain word, and per channel
  timing and depth words alternate, timing first. A channel's last timing
  word has its depth word by the end of the run.
* A channel's car_sym comes at least 13,440 core cycles after its previous
  car_sym, the minimum spacing of the interface.
* res_valid is low at every core_clk edge while rst_n is low.
* No high or low phase of res_clk is shorter than 0.95 core periods, around
  resets as well (DR-14).
* spi_miso is 0 outside the data bits of a read frame.
* A gain word that leaves after at least 10 idle res_clk edges is at most 18
  core cycles after the car_clk edge that sampled the symbol's last carrier
  (the ``last`` flag). The worst such value is printed as
  ``FIGURE agc_latency_cycles``.
* A watchdog of 3,000 us of simulated time (``+watchdog_us`` changes it), or
  the time of the run's WATCHDOG step where that is longer.

The RTL's assertions run in every run, and the first one that fails stops
the run:

========================== ============= ============================================
assertion                  module        fails when
========================== ============= ============================================
``bist_en_guard``          sram_sp512x32 an access is next to a BIST_EN change, except
                                         while the core reset is asserted
``bist_a_guard``,          sram_tp256x32 the same, for each port
``bist_b_guard``
``pins_clk_high``          sram_sp512x32 MEN, WEN, A, D or BM change in the high phase
                                         of CLK, outside test mode
``pins_clk_low``           sram_sp512x32 those pins change while CLK is low, outside
                                         test mode and after time 0
``write_after_deferred``   cp_fetch      a stage-3 CP write comes in the cycle of a
                                         deferred write
``peak_held_in_readout``   dp_engine     the peak changes during a readout
``groups_in_step``         mbist_ctrl    the last step of the single-port march is
                                         not the two-port march's last port B step
``request_pair_skew``      mbist_ctrl    a start arrives in the cycle after a clear
                                         was taken, where it would be lost
``bist_en_guard``          mbist_ctrl    a march access is next to a BIST_EN change
========================== ============= ============================================

``+verbose`` prints every word with its latency. ``+cases=DIR`` reads the run
files from another folder.

Symbol spacing and run length
-----------------------------

A channel's symbols start at least 13,440 core cycles apart (111,996 ns).
The generator places every car_sym of a channel at least 11,200 car_clk
cycles (112,000 ns) after the previous one. It counts only the carrier stream
and 740 car_clk cycles for each SPI frame made while the stream is parked
(a frame takes 752), so the real spacing is never shorter. Cases that need a
channel to fall behind do so by spreading its carriers, never by starting
symbols early.

With that spacing every symbol costs 112 us of simulated time, and an SPI
frame costs 7.5 us. On the build machine Verilator simulates the chip at
about 200 to 400 us per second, fastest while only core_clk runs and slowest
while the carriers of several channels flow, so the runs are kept short:

* Channels that do not test the Doppler estimator load only the first 8 or
  12 words of their CP table (CP_COUNT set to match).
* Registers that keep their reset value of 0 are not written by the set-up.
  A channel that makes no profile in its run also leaves FT_MARGIN,
  PATH_SHIFT and the rho thresholds at reset.
* Runs that only need profiles use PP2 (Dy = 2), whose first 1K profile comes
  with the fifth symbol instead of the seventh.
* Each run makes the fewest profiles that show its case, mostly one per
  channel.
* Where the channels of a run need different numbers of symbols (``agc``
  and ``patterns``), the later ones join the stream while it runs. Their
  set-up frames are sent while the running channels' symbols flow, and the
  stream parks at the next symbol start of those channels for the write to
  CONTROL that enables them (``join`` in the generator). If the set-up takes
  longer than a symbol period, the stream waits at that marker, which only
  spaces the symbols further apart.

Before frame counting the twelve runs took about 9 ms of simulated time. The
frame rules add two 1K symbols before the first profile of every run, the
FRAME and PN writes of every DVB-T2 channel and the longer ``p2`` and
``length`` cases, which brought the runs to 13.2 ms. The clock stops, the
joins, the shorter ``spi`` and ``resets`` cases and the compact symbols of
channel 3 in ``length`` bring them to 12.4 ms. The cases of mutant round 13
add 3.2 ms, 2.9 ms of it in ``p2`` (see Status). The cases of the RTL
mends (see Cases of the RTL mends) take the stream of the eleven runs with
files from 14.1 ms to 18.5 ms, as the generator counts it: ``isdbt`` from
669 us to 2,341 us, ``resets`` from 1,305 us to 3,839 us, ``echo`` from
843 us to 986 us and ``mbist`` from 509 us to 524 us, with about 0.24 ms
more of simulated time in ``mbist`` while the stream is parked. The
sign-off design check allows twelve runs, so these cases extend existing
runs instead of adding new ones. The case of the segment boundaries of
modes 2 and 3 takes ``isdbt`` from 2,341 us to 2,984 us.

Frames, PN chips and timing moves
---------------------------------

Every DVB-T2 channel is set up for frame counting as the interface document
asks. After the channel registers, ``configure()`` writes FRAME (P2 count and
frame length), then the frame PN chips of ``model/channel.py`` into bits
31:24 of the channel's SP memory, chip l in bit 24 + l mod 8 of word l/8
with zeros past the frame length, and last the CP table. ``mbist`` loads the
PN chips and CP entries 1 to 7 again after the self-test (entry 0 was
written while the test ran) and reads the first words back. The mode change
in ``patterns`` writes FRAME and the PN chips of the new mode while the
channel is held in reset.

Each DVB-T2 source starts at position 0 of a frame, sends the frame's P2
symbols (pilots on k mod 3 = 0) and then data symbols, and starts the next
frame after the frame length. The frame length is the shortest multiple of 8
that holds the P2 run and the symbols up to the first profile, so the table
takes one SP word for 1K and 8K and two for 2K and 4K. ``p2`` uses frames of
6 symbols on channel 2 and 4 on channel 1, and ``length`` of 16. Channel 1
of ``patterns`` runs past its frame length and so takes a P2 symbol of a
locked frame in mid-run, followed by a profile from the row kept across
it.

2K, 4K and 8K frames carry the standard's 8, 4 and 2 P2 symbols. 1K frames
carry one P2 symbol instead of 16, because a P2 run of 16 symbols costs
1.8 ms of stream in each of the eight 1K runs that make profiles, about
14 ms in all. The chip takes the count from FRAME and handles every count
the same way, and runs of several P2 symbols before and after the lock come
from the other sizes. We also generated the runs with 16 P2 symbols per 1K
frame, outside the repository, and ran them on the bench: see Status.

A locked channel gives its first profile at the end of frame position
N_P2 + Dy + 1: the lock symbol and the symbol after it write no SPs.

``length`` programs FT_APPLY = 1 on channel 1. The generator takes each
nonzero timing word of that channel from the model, counts the channel's
car_sym from then, and applies the move at the FT_APPLY-th one, as a phase
ramp on the received cells (see Carrier generator). The model makes the
word 3,500 car_clk cycles after the window was ready (``PROFILE_SPAN``),
later than the chip does, so the generator checks that the channel's next
car_sym comes after both.

Runs
----

All runs use DVB-T2 1K (853 carriers) with the register values of
``configure()`` in the generator (target 0x1900, loop shift 2, FT margin 8,
PATH_SHIFT 3, rho thresholds 0.5, 0.7 and 0.9) unless the table says
otherwise. The carriers pass a test channel of ``model/channel.py`` and are
quantized with a unit-power data cell at 256.

.. list-table::
   :header-rows: 1
   :widths: 10 52 26 12

   * - run
     - stimulus
     - checked beyond the common checks
     - case
   * - workload
     - Four channels of PP1, 7 symbols each (one P2, six data) at the
       minimum spacing, carriers of the four channels interleaved one by
       one, so all four symbols end together, with one profile each.
       Channels: static echo at 40 samples, still, two-path fading at
       50 Hz, 100 Hz offset. 30 dB SNR, 12 CP words each.
     - DOPPLER, DELAY, STEERING and STATUS;
       ``FIGURE profile_latency_cycles`` (fails above 13,440). This is
       the power workload.
     - DR-21
   * - agc
     - Channel 0: 4 symbols (one P2, three data) with the carrier scale
       stepping 256, 128, 512 and 90, gain word after reset -1.0, loop
       shift 1. Channels 1 and 2, with no CP entries and loop shift 0,
       2 symbols each: target 0xFFFF from +127.0, and target 0 from
       -127.0. Channels 1 and 2 are set up while channel 0's first symbol
       flows and send with its second and third.
     - every gain word, the gain word held at 0x7FFF and 0x8000, rho of a
       channel without CPs, GAIN and the other read-back registers
     - budget
   * - mbist
     - One P2 symbol on channel 0, then the self-test started through the
       TAP. While it runs, a second symbol is sent (it must be dropped, and
       no word may leave), channel 1 is set up and enabled through its
       registers and CONTROL is read, and the last SPI frame writes CP
       entry 0 of channel 0, which waits for the end of the run. The stream
       is released on core edge 20,496 after the start, so channel 1's
       car_sym comes on the third car_clk edge after it, the first that
       the ingress takes. MBIST_STAT is polled until done, CP entries 1 to
       7 and the PN chips are reloaded, and entries 0 and 7 and the first
       PN word are read back. Then 2 data symbols on channel 0. Channel 0
       has no noise, so rho saturates at 0x3FFF. The carriers come at scale
       254, which puts the normalized CP power within 2^14 of 2^18, where
       the divider's quotient bits give 0x3FF9 and only its overflow check
       gives 0x3FFF. Last, a self-test cut by rst_n and a second one (see
       Resets and the memories).
     - done, no fail bit, failing-macro map 0, exactly 20,491 cycles
       (``FIGURE mbist_cycles``); every poll while the test runs (see
       below); CONTROL read while the test runs; CP entry 0 keeps the word
       written while the test ran; the gain word of channel 1's symbol
       from the first allowed car_sym against the model; words after the
       test, GAIN, DOPPLER (rho uses entry 0); no guard assertion at the
       cut, the window access after it and the second self-test's result
     - DR-6, DR-18
   * - patterns
     - 2K PP2, 1K PP4, 4K PP5 and 8K PP2 on four channels, two-path
       channel, 8 CP words each. After five symbols, the first signed 8K
       symbol of channel 3, the host holds channel 3 in reset, changes it to
       1K PP2 and releases it, while the others go on. The 8K symbol wrote
       every other slot of all 512, the 1K symbols from the new frame start
       fill the first 143. Channels 0 and 3 start together, channel 2 joins
       one symbol period later and channel 1 two, so the run takes the 12
       symbols of channel 0. Channel 1 runs for 10 symbols, past the P2
       symbol of its second frame.
     - profiles of Dy = 2 and Dy = 4 patterns; the 1K profile of channel 3
       with the stale 8K slots loaded as zeros; DELAY, RMS_DELAY, STEERING
     - R2-4
   * - isdbt
     - ISDB-T mode 1 (1,405 carriers) on channel 1 with the 13 segment
       seeds and an echo of -3 dB at 0.15 Tu, 5 symbols (no frame counting).
       Then 12 symbol periods on the other channels (see Timing moves over
       a P2 run and dropped profiles): DVB-T2 2K PP2 with FT_APPLY 1 on
       channel 2, whose window move falls on a P2 run, and ISDB-T with
       FT_APPLY 3 on channels 3 and 0, which the host disables or resets
       while their first profile is under way. Channel 1 goes on for 13
       periods as ISDB-T with FT_APPLY 3, and the host resets it after its
       first timing word has left and releases it before the next car_sym.
       Last, after a chip reset, ISDB-T mode 2 in 700 carriers on channel 2
       and mode 3 in 1,000 carriers on channel 3, 5 symbols (see Segment
       boundaries of modes 2 and 3).
     - profiles through the per-segment PRBS restart, in modes 1, 2 and 3; maximum echo delay in
       226 to 236 bins and first path in -3 to 3 bins, independent of the
       model; channel 2: no profile with the first data symbol after the
       P2 run, and timing word 0 with the second; channels 3 and 0: no word
       while the channel is off, STEERING after it, and the next profile
       with symbol 9; channel 1: no profile until the eighth symbol after
       the word, and timing word 0 with it
     - DR-1, DR-17
   * - echo
     - DVB-T2 1K PP1 with an echo of -3 dB at 0.15 Tu: beyond
       Tu/(Dx·Dy) = Tu/12, inside the 1/4 guard. It belongs at bin
       512·Dx·0.15 = 230.4. A window of one symbol's pilots would alias it
       to bin 60. 7 symbols. Channel 1 runs ISDB-T mode 1 in 252 carriers
       with CP_COUNT 5 and CP gaps 8, 1, 0, 35 and 2 (CPs on carriers 8 and
       9, an escape, and two CPs beyond the count), so a gap of 1 is
       followed by an escape (see Cases of the RTL mends). Its 5 symbols
       come alone at one carrier per car_clk edge, one ahead of each of
       channel 0's first five.
     - maximum echo delay in 226 to 236 bins, first path in -3 to 3 bins,
       independent of the model; channel 1: CP entries 0 and 1 after the
       third symbol, the depth word, DOPPLER, STEERING and all five CP
       entries at the end
     - DR-1
   * - fading
     - PP2, a still channel with a 200 Hz offset against six Rayleigh paths
       at 1,900 Hz, for which J0(2π·fd·Ts) is about 0.3 with Ts = 140 us.
       The still channel comes at scale 512 with 13 CP words, so its CP
       power is normalized by a right shift of 5 and the odd CP count
       leaves an error in bit 22 of a CP term visible in rho. Channel 2 is a
       weak PP1 channel at scale 40 with 4 CP words, whose grid sums stay
       below 2^8. 5 symbols, one profile per PP2 channel. Then a sixth
       symbol on channel 0, whose profile is the engine's third, and a
       self-test in test mode while that profile is in its butterfly stages
       (see Self-test in test mode).
     - still channel: rho at least threshold 2, depth code 3; fading
       channel: rho below threshold 1, code 0 or 1, independent of the
       model; DOPPLER of the weak channel; the profile made during the
       self-test and channel 0's read-back registers; MBIST_STAT with fail
       set, all 12 macros in the map and 20,491 cycles
     - DR-2, R2-6
   * - p2
     - 8K PP2 on channel 2 in frames of 2 P2 symbols (pilots on
       k mod 3 = 0, amplitude √31/5) and 4 data symbols: the first frame,
       in which the channel locks and its last two data symbols give the
       first profile, then the P2 run and two data symbols of the second
       frame. Known words are written into SP slots 1 to 3 with the stream
       parked before the P2 run, and the stream is parked again after the
       P2 run and after the second data symbol. Channel 1 runs alongside
       with 1K PP2 in frames of 1 P2 symbol and 3 data symbols, 10 symbols.
       Channel 3 runs 1K PP2 without CPs in one frame of 40 symbols: its P2
       symbol, the lock symbol, the unsigned symbol and 32 good symbols in
       a row, 35 symbols alongside the others and then alone. After the
       case above the host disables channel 2 after 2,000 carriers of its
       next data symbol and enables it again before the next frame, whose
       first P2 symbol is then the first that the channel takes. Next the
       host disables channel 1, whose window holds a complete row, after
       300 carriers of its symbol 10 (the second data symbol of its third
       frame) and enables it again before symbol 11, a data symbol, which
       is then the first that the channel takes.
     - SP slots 0 to 3 after the P2 run (slots 1 to 3 keep the known words,
       so no P2 pilot was written); the profile of the first data symbol
       after the P2 run, from a window filled across it; DOPPLER after the
       second data symbol, exactly and at least threshold 2; STATUS (grid
       phase lost), rho at the end, independent of the model. Channel 1:
       no profile for the first data symbol after its first P2 run,
       profiles for the next two and for the first data symbol after its
       second P2 run. Channel 3: a profile for every good symbol from the
       second to the 32nd. Channel 2: no profile for the P2 symbol after the
       enable. Channel 1: a gain word and no profile for the data symbol
       after the enable
     - DR-3, R2-3
   * - length
     - PP2, frames of 16 symbols, 9 symbols. Channel 0: symbols of 853
       carriers and, where the first profile is due, 893 (long) and then
       600 (short); STATUS read, cleared and read. Channel 1 with
       FT_APPLY = 1: a front end that moves its window by each nonzero
       timing word at the first car_sym after the word. Channel 3, without
       noise: in the symbol of its first profile and the next one, carriers
       every 12th car_clk edge, so a symbol spans 91% of the spacing,
       ending just after channel 1. Its other symbols come one carrier per
       edge together with channel 0. Then channel 1 alone for six more
       symbols with FT_MARGIN 4 and CP_COUNT 0, the first with carriers
       every 12th edge and the second ending before the first one's timing
       word (see A profile behind a timing word).
     - length-error bit, no words for the short symbol, a gain word and no
       profile for the long one; channel 1: DOPPLER after the moved symbol
       and after the first symbol measured behind the move, exactly and at
       least threshold 2, and the first profile after the move; channel 3:
       DELAY and RMS_DELAY of the profile whose load overlaps its next
       symbol; DOPPLER of channel 0 after the symbol that follows the short
       one, which is still that of the long symbol; channel 1 alone: no
       word for 5,000 core cycles after the slow symbol's pair, and the
       next profile five symbols after the slow one, with timing word 0
     - DR-4, R2-1, R2-2
   * - spi
     - While one PP2 channel runs (5 symbols): CHIP_ID and CONTROL, all
       channel registers and two seeds of an idle channel written and read
       back, an unlisted address, CP gaps of the running channel, SP and CP
       memory words of an idle channel written and read back, frames cut
       after 40, 55 and 30 bits, two writes to one register.
     - every read; the cut frames write nothing; PATH_SHIFT 0, so no bin
       is a path and the profile gives first path and maximum delay 0
     - DR-16
   * - tap
     - IDCODE after trst_n, instruction capture 0001, Test-Logic-Reset by
       TMS, BYPASS for 1111 and for an unused code, an instruction load and
       an IDCODE read through both pause states, then with the clocks
       stopped: six SAMPLE captures with each input pad driven by a distinct
       6-bit code, and six EXTEST patterns on the remaining cells. Then
       test_mode high with scan_en low for 16 core cycles, and with rst_n
       high one capture and then ten with core_clk stopped, the carrier
       pads holding a carrier (see Capture pulses).
     - every input pad sampled by exactly one cell, every output pad driven
       by exactly one other cell, all 57 cells used; in test mode res_clk
       follows core_clk at the pin; two core tree pulses at res_clk after
       a shift; FIFO overflow clear after one capture and set after ten;
       IDCODE and CHIP_ID afterwards
     - DR-5, R2-5
   * - resets
     - Two PP2 channels sharing the engine. Channel 1 is reset in
       mid-symbol, which drops its frame lock. While it is held, GAIN is
       read, AGC_LOOP is written with a gain word after reset of 0x0180
       and GAIN is read again. The engines are reset while channel 0's
       first profile is under way, and the write that clears both bits is
       followed by channel 1's car_sym. trst_n is pulsed while carriers
       flow, with IDCODE right after. STATUS is cleared and the ingress is
       reset after 500 carriers of a symbol. Channel 1 sends the rest of
       that symbol while the ingress is held, and channel 0 sends it after
       the release, without car_sym. Both channels then send their next
       symbol. rst_n is pulsed in mid-symbol while carriers flow, with
       CHIP_ID read in the first allowed cycle, and STATUS is read just
       before. Channel 0 is then set up again for one symbol, with GAIN read
       after the set-up, and after the symbol AGC_LOOP is written with
       0x0180 and GAIN read. That set-up writes only CARRIERS, MODE and the
       AGC registers, because the symbol gives a gain word and nothing else.
       Then rst_n is pulsed again and the engine reset is swept across the
       records of three ISDB-T channels, and channel 0 sends a long symbol
       whose next symbol ends before its record (see Engine resets across
       a record).
       Last, rst_n falls 300 ps before a core edge in the middle of two
       channels' first symbols that write SPs (see Resets and the
       memories).
     - words after each reset, dropped profile; no words for either
       symbol cut by the ingress reset, length-error bits of both channels
       and a gain word from the next symbol; GAIN at AGC_LOOP[31:16] as
       last written, before the first gain word after a channel reset and
       after rst_n, and at the last gain word after a later AGC_LOOP write;
       CHIP_ID, CONTROL back to 0; every timing word of the swept profiles
       is 13 and is followed by its depth word, 1 to 26 of the 27 are kept;
       after the long symbol only the next symbol's pair, STATUS, DELAY
       and STEERING; CP gaps and PN chips after the last reset
     - DR-4, DR-14

Self-test status while the test runs
------------------------------------

The ``mbist`` run polls MBIST_STAT every 87 tck periods (3.48 us), 17
times before done. A word captured with done low must read 0 in bits 13 to
0, and its cycle count must trail the core cycles since the start by 2 to 9
cycles. The bench takes the start at the falling tck edge in Update-DR of the
MBIST_CTRL write, and the sample at the first rising tck edge of the scan,
because the status passes two tck flops before the capture. The RTL trails
by 5.4 to 6.6 cycles, which covers the request synchronizer, the start state
and the phase of the two clocks. An error of 8 or more in the count leaves
the window.

Without delays every status bit crosses on the same tck edge, so a word read
while the test runs is the count of one core cycle. With real delays the
word is coherent only once done is set (Test access, boundary scan and
memory self-test, section Clock-domain crossings). The check therefore
holds for the RTL and for netlists simulated without delays, and a
simulation with delays would have to drop it.

Capture pulses
--------------

``tap`` checks the capture gates (R2-5) at the pins. The RTL has no chains,
and the chains of the final netlist must keep their content for the rest of
the run, so every capture is a shift without a tck edge. tck stops low,
test_mode stays high, and scan_en rises and falls at least 1 ns from every
edge of the pad clocks. In test mode res_clk carries the core tree, so the
two core pulses are timed at the pin against the windows of the plan (Clock
trees, section Capture gates). The first must rise 16.7 to 25.0 ns after
the fall of scan_en, the second must end within 37.5 ns, and each must be
high for half a period, one period after the other.

The carrier tree clocks only the ingress. While the pads hold a carrier, the
pad register takes it at both pulses and the FIFO takes the pad register's
carrier at each pulse, so N captures put 2N - 1 carriers into the FIFO and
the first car_clk edge after test mode one more. The checks are:

* one capture with the pads held for 200 ns: STATUS shows no FIFO overflow,
  where a tree that passed every edge would have sent 20 carriers;
* ten captures with core_clk stopped low, so that nothing reads the FIFO:
  19 carriers for 16 entries, and STATUS shows the overflow.

Every channel is disabled, so the carriers go no further than the FIFO. In
test mode the register clock gates are open and every channel register loads
the SPI data word at each core edge, so a chip reset follows.

Self-test in test mode
----------------------

The wrappers hold BIST_EN low while test_mode is high (R2-6), and in test
mode mbist_hold holds no unit. ``fading`` starts a second self-test through
the TAP 1,100 core cycles after channel 0's sixth symbol has parked the
stream. The profile of that symbol is the engine's third, so it uses
transform buffer 0, and the self-test would raise BIST_EN while the
butterfly stages read that buffer. The bench raises test_mode between core
edges 3 and 4 after the start, after the request has passed its
synchronizer and before the hold reaches the units on edge 5. It lowers
test_mode 30 edges after the run has ended. Meanwhile the TAP is in reset,
and the result bus has no load slot, so no word may leave.

No macro takes the march through its BIST port, so MBIST_STAT must read
done, fail, all 12 macros in the map and 20,491 cycles. The engine's reads
and writes go on through the functional ports, so the profile's words and
channel 0's read-back registers must equal the model's. Because every
channel register loads the data word of the last SPI frame in test mode,
the last frames before the symbol write 3 into FT_MARGIN, DEPTH_THR0,
DEPTH_THR1 and PATH_SHIFT of channel 0, which are the fields that the
statistics and the steering take from that word. The rest of the
configuration is lost, and the run ends after the read-back.

With displays added to a copy of the RTL outside the repository, BIST_EN
rose 1,215 core cycles after the window became ready, and the butterfly
stages ran from cycle 584 to cycle 2,888.

Cases of the second review round
--------------------------------

* Mode change (R2-4): run ``patterns``, channel 3. The engine must load
  zeros for the 369 slots beyond the last 1K carrier, although they still
  hold 8K estimates. The generator checks that more than 150 of those slots
  are stale and non-zero when the 1K profile is made.
* PN sign across an engine load (R2-1): run ``length``, channel 3. With one
  engine a channel whose symbol ends just after another channel's waits
  about 2,900 cycles for its load. When its carriers are spread over the
  symbol period, its next symbol has begun by then and has rewritten the
  first slots of the next Dy phase. The channel has no noise, so each symbol
  writes the same estimates once its PN chip is removed, and the profile
  equals the model's, which takes the window as it was at the symbol end.
  DELAY and RMS_DELAY are read before the channel's next profile is done.
  The input keeps every rule of the interface.
* Timing moves (R2-2): run ``length``, channel 1. The generator moves the
  FFT window by each nonzero timing word at the FT_APPLY-th car_sym after
  the word, as a front end would. A timing word of T bins moves the window
  by T·N/(512·Dx) samples. The chip marks the moved symbol and the next
  one, so rho is first measured again on the third symbol, and the next
  profile comes Dy symbols later, from slots of the new timing.
* P2 run of a locked frame (R2-3): run ``p2``. Channel 2 has four data
  symbols per frame, so its first frame ends with a complete window, and
  the P2 symbols of the second frame must write no SP and keep the fill.
  The bench writes known words into SP slots 1 to 3 just before the P2 run
  and reads the slots of both phases after it. The first data symbol after
  the run completes a window with the SPs of the first frame. That symbol
  is not measured by the Doppler estimator, and DOPPLER after the second
  data symbol must equal the model's and show a still channel.
* Short row across a P2 run (R2-3): run ``p2``, channel 1. With three data
  symbols per frame the channel enters its first P2 run one signed symbol
  into a window, and the first data symbol after the run has the same grid
  phase. A fill kept across the run would complete a window whose other
  phase nothing has written since reset. The fill must start again
  instead, so the channel gives no profile for that symbol and one for
  each of the next two. Its second frame ends with a complete window,
  which the second P2 run keeps, so the first data symbol after that run
  gives a profile again. No profile depends on the memory's power-up
  content, and in RTL simulation the run passes from a zeroed start, from
  random starts and from all ones.

Cases of the RTL mends
----------------------

Eight faults of the RTL of commit 9764ce1 were mended up to commit eca03b5.
The sign-off design check allows twelve runs, so each case went into an
existing run or a unit testbench:

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - rule that the mend gives
     - tested in
     - described in
   * - A P2 symbol left out after a timing move restarts the window row.
     - ``isdbt``, channel 2
     - Timing moves over a P2 run and dropped profiles
   * - A channel reset or a cleared enable bit drops the channel's profile
       waiting or under way, and no word leaves while the channel is not
       live. The move count is kept through a channel reset (commit
       8d64377).
     - ``isdbt``, channels 3 (enable bit) and 0 (reset), and channel 1
       (move count)
     - Timing moves over a P2 run and dropped profiles
   * - The engine reset drops a record that ``steer`` has not sent.
     - ``resets``
     - Engine resets across a record
   * - The long-symbol mark belongs to the long symbol's own profile.
     - ``resets``
     - Engine resets across a record
   * - A CP read after an escape never takes the cycle of a due write.
     - ``echo``, channel 1
     - below
   * - A write of both MBIST_CTRL bits is one start, whichever request line
       resolves first.
     - ``mbist_ctrl_tb +request_skew``
     - Resets and the memories
   * - The core reset asserts at a core_clk edge.
     - ``pins_clk_high`` and ``pins_clk_low`` in every run, last case of
       ``resets``
     - Resets and the memories
   * - rst_n during a self-test does not fire the BIST_EN guards.
     - last case of ``mbist``
     - Resets and the memories

The MBIST request pair has no top-level case, because a zero-delay
simulation of the chip raises both request lines on one edge.

Channel 1 of ``echo`` carries the escape case. It runs ISDB-T mode 1 in 252
carriers with CP_COUNT 5 and the CP gaps 8, 1, 0, 35 and 2, that is, CPs on
carriers 8 and 9, an escape, and two CPs beyond the count. The read that
follows the escape can then meet the write-back of carrier 8's CP in one
cycle. A read that takes that cycle defers the write into the cycle of
carrier 9's write, which ``write_after_deferred`` of ``cp_fetch`` rejects,
and entry 1 is not written back. The channel sends 5 symbols, one ahead of
each of channel 0's first five, alone at one carrier per car_clk edge. The
host reads CP entries 0 and 1 after the third symbol, and DOPPLER, STEERING
and all five entries at the end. The channel's depth word is compared with
the model like every other word.

Timing moves over a P2 run and dropped profiles
-----------------------------------------------

``isdbt`` goes on after its echo case with three channels of its own, set
up while the stream is parked, and with channel 1 changed to a short ISDB-T
channel. Channel 0 joins one symbol period after channels 1, 2 and 3, so
that each dropped profile has a period to itself, and in every period the
ISDB-T symbols come before the DVB-T2 one, in the order 3, 0, 1.

* Left-out P2 symbols (channel 2). DVB-T2 2K PP2 with 1,300 carriers, FRAME
  of 3 P2 symbols in frames of 7, FT_APPLY 1, FT_MARGIN 4, PATH_SHIFT 3 and
  one path at bin 55.5. The channel locks at position 3 and gives its first
  profile at position 6, the last data symbol of the frame, with timing word
  49. The generator's front end moves the window at the next car_sym, so the
  two symbols that the chip leaves out are positions 0 and 1, both P2
  symbols. A left-out P2 symbol restarts the row like any other left-out
  symbol, so the channel must give no profile with position 3 and one with
  position 4, with timing word 0. A fill kept across the P2 run instead gives
  a profile with position 3 from slots of both timings, with timing word
  -256.
* Dropped profiles (channels 3 and 0). ISDB-T with 420 carriers (segments 0
  to 3), FT_APPLY 3, FT_MARGIN 6, PATH_SHIFT 5 and one path at bin 40, so
  each channel gives its first profile with symbol 4 and timing word 29,
  3,545 core cycles after the symbol's last carrier. With the stream parked
  behind that carrier, the host takes the channel off about 1,100 core
  cycles after it, channel 3 by clearing its enable bit (CONTROL 0x7) and
  channel 0 by its reset (SOFT_RESET 0x02), and brings it back about 4,700
  cycles after it, before the next car_sym. No result word may leave between
  the two writes (QUIET), and STEERING must read 0 after them, because the
  channel has sent no word yet. The first symbol after the channel is back
  only finds the grid phase, so the next profile comes with symbol 9, with
  word 29 again.
* Move count through a channel reset (channel 1). After its five echo
  symbols the channel keeps its mode, seeds and AGC set-up and takes 420
  carriers, FT_APPLY 3, FT_MARGIN 6, PATH_SHIFT 5 and one path at bin 40. It
  gives its first profile with the fifth symbol of the case (symbol 9 of the
  run), with timing word 29. The stream parks behind that symbol for 4,500
  core cycles, past the word and past the model's commit of it, and the host
  writes SOFT_RESET 0x04 and then 0. The generator's front end moves the
  window by 29 bins at the third car_sym after the word (symbol 12). The
  chip must keep its count through the reset and leave out symbols 10 to 13,
  so the next profile comes with symbol 17, from the new timing alone, with
  timing word 0. A count cleared by the reset takes symbol 10 for the grid
  phase and gives a profile with symbol 14 from the slots of symbol 11 (old
  timing) and symbols 12 to 14 (new timing).

The front end of the run follows the model's words. An RTL that sends the
dropped profile's words would have a real front end move its window by 29
bins at the third car_sym after them, while the chip leaves nothing out, so
the next profile would mix slots of both timings. The stream of the run makes
no such move, and the run catches the fault at the words themselves and at
STEERING.

The run parks for 4,500 core cycles after its last symbol before the drain.
The drain counts every word, so without the wait it could end before
channel 2's last profile when words leave that the model does not give.

Segment boundaries of modes 2 and 3
-----------------------------------

The last case of ``isdbt`` runs ISDB-T modes 2 and 3 over more than two
segments each, which no other case reaches: every other ISDB-T channel of
the bench runs mode 1. The chip is reset first (CHIP_RESET), so both
channels start from the reset values of their registers. Channel 2 takes
mode 2 in its first 700 carriers (segment positions 0 to 3, boundaries at
carriers 216, 432 and 648) and channel 3 mode 3 in its first 1,000
(positions 0 to 2, boundaries at 432 and 864), each with the seeds of the
positions that it reaches, no CP entry, a path at 0 and one of -8 dB at 12
samples, and 35 dB SNR. Five symbols give one profile on each channel,
whose words and read-back registers are compared with the model.

Each segment position starts the PRBS from its own seed, which is not the
state that the position before it ends in. A boundary counted one carrier
late or early therefore gives the SPs of every later position the signs of
another part of the sequence, and the profile changes. With the mode-3
boundary at 433 carriers in a copy of the RTL (the ``isdbt_mode3_segment``
fault, which sign-off plants), ``isdbt`` failed at the timing word of channel
3's profile (data 0xFEFD, model 0xFFF7), and with the mode-2 boundary at
217 carriers, in a copy outside the repository, at that of channel 2
(0xFEF9, model 0xFFF6). Both copies passed every other run. The bench of
commit 9ff747c, before this case, passed all twelve runs with either
change.

A profile behind a timing word
------------------------------

The last case of ``length`` checks that a timing word which starts the
count to the front end's move also drops the channel's profiles that wait
for the engine or are under way when it leaves. Their windows hold symbols
from before the move, and their words would have the front end apply the
same error twice.

After the run's other cases, with the stream parked, the host writes
CP_COUNT 0 and FT_MARGIN 4 for channel 1 (DVB-T2 1K PP2, FT_APPLY 1). The
front end's last move left the channel at timing word 0 with a margin of
8, so its next word is 4. Channel 1 then sends, alone:

* Symbol 9 with a carrier every 12th car_clk edge, so its last carrier
  comes about 12,270 core cycles after its car_sym.
* Symbol 10 at the minimum spacing, with its carriers on consecutive edges.
  It ends about 2,190 core cycles after symbol 9, while symbol 9's profile
  is in the engine. The engine takes symbol 10's profile about 2,900 cycles
  after symbol 9, so that profile is under way when symbol 9's word leaves,
  about 3,550 cycles after its last carrier.
* Symbols 11 to 14 at the minimum spacing. The generator's front end
  moves the window by 4 bins at symbol 11, the first car_sym after the
  word.

The stream parks after symbol 10 until symbol 9's pair has come, and then
no word may leave for 5,000 core cycles (QUIET), which covers the turn of
symbol 10's profile on the engine. Symbols 11 and 12 are left out, so the
next profile comes with symbol 14 from the new timing, with timing word 0.
The generator checks that symbol 10 ends less than 2,500 core cycles after
symbol 9.

CP_COUNT 0 holds rho at 0. Symbol 10 ends before symbol 9's record, so the
depth word of symbol 9 may carry the rho of symbol 10 (Interface of
pma_chip, section Carrier bus), and without CPs both are the same. The model
drops a profile of the channel whose window was ready before the model's
commit of the word, 3,500 car_clk cycles after its own window. That is later
than the chip's word, so symbol 10's window is placed well inside the span.

On the RTL of commit eca03b5 the run fails with two lines, the pair of
symbol 10 about 2,896 core cycles after that of symbol 9:

.. code-block:: text

   ERROR 1843701.7 ns: result word chan 1 kind 1 data 0004 while no word may leave
   ERROR 1843718.3 ns: result word chan 1 kind 2 data 0000 while no word may leave

The profile of symbol 14 still matches there, because the second word
reloads the count before symbol 11 and the front end of the run follows the
model's words, which move the window once. A real front end would also
move the window by the second word. With the ``rtl/`` of commit a7ab168,
whose ``steer`` and engine drop the profile when the word loads the count,
copied outside the repository and built with the bench check's Verilator
command, all twelve runs pass. The case has no profile that still
waits for the engine when the word leaves, which needs another channel's
profile on the engine at that time.

The case adds 672 us of stream to ``length``, which takes it to 2,149 us and
so gives the run a WATCHDOG step. In the bench checks of commit eca03b5 and
of commit 4e409c2, which adds the case, ``length`` took 5.0 s and 5.1 s of
wall time and the twelve runs 56 s and 52 s. The machine's load changed
between the two checks, so the sums do not compare. At the 450 us per second
of the second check the case costs about 0.7 s.

Known failures
--------------

Engine resets across a record
-----------------------------

After the GAIN cases ``resets`` starts again from a chip reset with three
static ISDB-T channels (mode 1, 420 carriers, FT_MARGIN 13, PATH_SHIFT 3,
paths at 30 and 70 bins), for which every profile gives the timing word 13.
The channels' symbols come a third of a symbol period apart (3,734 car_clk
cycles), so each profile has the engine to itself. From the first profile
on, each profile meets an engine reset (SOFT_RESET 0x20, then 0) that takes
effect a given number of core cycles after the car_clk edge that writes its
last carrier into the ingress FIFO (the edge after the one that samples
it). The count is 3,525 to 3,545, one cycle more for each profile in turn
over the channels, and then 3,536 to 3,541 once more. That span runs from
the statistics' arithmetic to the words on the bus. In a simulation of the
RTL of commit 9764ce1 with a probe on ``st_valid``, the statistics of a
profile ended 3,537 or 3,538 cycles after that edge, varying from profile
to profile, so the cycles around the record are swept twice, by profiles
of other channels. The release frame puts the engines out of reset about
4,450 cycles after the edge, before the next channel's last carrier.
The step WRITE_AT places the frame so that the interface puts the write
into effect on the given edge.

The model does not see these resets and keeps every profile, so their
timing and depth words are expected with flag bit 1. Such a word need not
come. If it comes, it must match the model, and a timing word must be
followed by its depth word. A word of the channel's latest symbol passes
over flagged words of earlier symbols, because a profile's words leave
before the channel's next car_sym. KEPT then requires between 1 and 26 of
the 27 timing words, which shows that the sweep covers both sides of the
record.

Channel 0 then sends a long symbol. Its carriers come every 25 car_clk
edges, so the count is reached about 12,570 core cycles after its car_sym,
and three extra carriers follow on the next edges. The next symbol starts
at the minimum spacing and ends about 1,370 cycles after that count, well
before the long symbol's record. The model withholds the long symbol's
pair, and the run waits 4,000 cycles after the next symbol's pair, so a
pair of the long symbol shows up as a word too many.

Resets and the memories
-----------------------

No reset may write the CP or SP memories, and rst_n stops a self-test on
the second core edge after it falls. In zero-delay simulation a reset that
clears the flops behind the memory pins between two edges leaves no trace
in the memory contents, so each wrapper of the CP and SP memories
(``sram_sp512x32``) carries two assertions on its functional pins MEN, WEN,
A, D and BM. Outside test mode they may change only in the time step of a
rising CLK edge.

* ``pins_clk_high`` is clocked by any change of those pins and fails when
  the sampled CLK is high, that is, for a change in the high phase.
* ``pins_clk_low`` sits in a block sensitive to the same pins and fails when
  CLK is low at the change, which is the case of a reset asserted shortly
  before an edge.

Time 0 is exempt, because the power-on reset clears the flops there.
Verilator runs both assertions. Icarus runs ``pins_clk_low`` only, since it
skips concurrent assertions. The chip resets of ``resets``, ``mbist`` and
``tap`` fall between core edges, so they check the core reset in every
bench check.

``resets`` ends with a chip reset, after which channels 0 and 1 are set up
again (1K PP2, 8 CP entries, frame counting) and run to the middle of their
fourth symbol, the first that writes SPs. The script step RESET_AT then
drops rst_n 300 ps before the core edge that follows 53 core edges after the
car_clk edge that samples channel 1's 300th carrier of that symbol. rst_n
stays low for 20 cycles. The host then reads bits 31:24 of CP entries 0 to
7 and SP slots 0 to 4 of both channels, which hold the CP gaps, the PN chips
and zeros beyond the frame, and compares them with the model.

The reset edge was chosen by a probe on the case's branch, where the case
followed the older cases of ``resets`` and the SP memory of channel 0 and
the CP memory of channel 1 took pipeline writes (mask 0x00FFFFFF) at that
edge. In the merged run the case comes after the record cases, at another
position of the stream, and whether a write is due at that edge was not
probed again. ``pins_clk_low`` catches a reset between edges wherever it
falls, but the read-back shows a written gap or PN chip only if a write is
due at the reset.

``mbist`` ends with a self-test started through the TAP, cut by rst_n about
5,000 core cycles into the run and held low for 10 cycles. A CP window
write and read follow at once, which pass only if the reset has dropped
mbist_hold. A second self-test through the TAP must then end with done, no
failing macro and 20,491 cycles. No result word may leave meanwhile. The
BIST_EN guards of the wrappers pause while the core reset is asserted, so
the cut must not fire them.

The unit testbenches of ``tb/unit/run_infra.sh`` cover the same rules:

================================= =========================================
run                               checks
================================= =========================================
``mbist_ctrl_tb``                 the existing checks (Test access,
                                  boundary scan and memory self-test,
                                  section Verification)
``mbist_ctrl_tb +request_skew``   MBIST_CTRL written 0b11 three times, with
                                  the request lines in step, the clear line
                                  one core edge ahead and the start line
                                  one core edge ahead. Each write must
                                  start a run within 12 core edges that
                                  ends with done, 20,491 cycles, no failing
                                  macro and the full count of operations.
``sram_wrap_tb +break_pins_low``  A moved between edges with CLK low must
                                  fire ``pins_clk_low``.
``sram_wrap_tb +break_pins_high`` A moved between edges with CLK high must
                                  fire ``pins_clk_high``.
================================= =========================================

``sram_wrap_tb`` applies its inputs through flops on the rising edge, and
``spi_regs_tb`` drops rst_n at an edge, as the chip's core reset does.

Failures on the RTL of commit 9764ce1
-------------------------------------

We ran the bench check (``signoff run signoff/pma_chip.toml --only
lock,design,bench``) with the testbench, run files and wrapper assertion
block of commit eca03b5 on the RTL of commit 9764ce1, in a scratch copy
outside the repository. Lock and design passed, and the bench failed on
five runs, each stopping at its first failure:

========== ============================================= ====================
run        first failure                                 case
========== ============================================= ====================
``mbist``  ``pins_clk_low`` of ``u_cp_mem[0]`` at        rst_n cutting the
           581.181 us                                    self-test
``resets`` ``pins_clk_low`` of ``u_cp_mem[0]`` at        the older chip reset
           1,212.873 us                                  in mid-symbol
``tap``    ``pins_clk_low`` of ``u_cp_mem[0]`` at        a step that the run
           65.423 us                                     had before
``echo``   ``write_after_deferred`` of                   escape after a gap
           ``g_chan[1].u_cp`` at 296.303 us              of 1
``isdbt``  the lines below                               left-out P2 symbols,
                                                         dropped profiles,
                                                         move count
========== ============================================= ====================

.. code-block:: text

   ERROR 1432368.7 ns: result word chan 3 kind 1 data 001d while no word may leave
   ERROR 1432385.4 ns: result word chan 3 kind 2 data c000 while no word may leave
   ERROR 1449735.0 ns: register 0424 reads 0003001d, expected 00000000 under mask 0003ffff
   ERROR 1595931.8 ns: result word chan 0 kind 1 data 001d while no word may leave
   ERROR 1595948.5 ns: result word chan 0 kind 2 data c000 while no word may leave
   ERROR 1613306.4 ns: register 0124 reads 0003001d, expected 00000000 under mask 0003ffff
   ERROR 2095088.4 ns: chan 1 kind 1 symbol 17: data ff02, model 0000
   ERROR 2095088.4 ns: chan 1 symbol 17: timing word before its gain word
   ERROR 2226032.2 ns: chan 2 kind 1 symbol 11: data ff00, model 0000
   ERROR 2226032.2 ns: chan 2 symbol 11: timing word before its gain word

The first six lines are the dropped profiles of channels 3 and 0, whose
words leave while the channel is off and then show in STEERING. The
channel 1 lines are the profile of symbol 14 (word -254), which a count
cleared by the reset gives right after that symbol's last carrier, compared
with the model's word for symbol 17. The last two are the profile of
position 3 on channel 2, compared with the model's word for position 4. The
other seven runs passed. On the RTL of commit eca03b5 every run passes (see
Status).

``mbist`` and ``resets`` stop at their first reset between edges. This
check therefore does not show the guard case of ``mbist``, whose reset
fails ``pins_clk_low`` first, nor the record cases of ``resets`` and its
reset in pipeline writes, which come after the failure. Before the merge
each case was seen to fail on its own on the old RTL and to pass with its
own mend, in builds of the case's branch with copies of the RTL outside
the repository:

* Record sweep and long symbol (``resets``). The run got the timing word
  0xFFF3 (-FT_MARGIN, a record of cleared statistics) for channel 1's
  symbol 17 and channel 2's symbol 11, and on channel 0 for channel 1's
  symbol 20, whose channel field was cleared as well. After the long symbol
  it got two pairs, the second one unexpected (0x000D and 0xC000). With the
  ``steer`` mend 8 of the 27 swept profiles kept their words, against 13 on
  the old RTL, three of them with cleared statistics.
* Escape after a gap of 1, written then as channel 0 of ``isdbt``. With
  ``+verilator+error+limit+1000`` the run went on past
  ``write_after_deferred`` and read CP entry 1 as 0x01000000 after the third
  symbol (model 0x010B9FC3), so the CP on carrier 9 was never written back,
  and gave the depth word 0xB239 (model 0xFE1B).
* Core reset at an edge. The reset step of ``resets`` alone failed through
  ``pins_clk_low`` at its own reset.
* BIST_EN guards. With the core reset at a core_clk edge but the guards
  unchanged, ``mbist`` failed through ``bist_b_guard`` of
  ``u_tb_mem[0].u_bank[0]`` at 581.201 us.
* MBIST request pair. ``mbist_ctrl_tb +request_skew`` failed in the write
  with the clear line ahead (no run 12 core edges after the write of 0b11,
  no done within 30,000 core edges).
* Move count. On the RTL of commit f21074a, which holds the other mends,
  ``isdbt`` failed on the two lines of channel 1 above alone, and passed
  with the ``pilot_extract`` of commit 8d64377.

Reference model
---------------

``model/chain.py`` joins the unit models (``pilots``, ``window``,
``doppler``, ``agc``, ``transform``, ``stats``, ``steer``) in the order of the
pipeline and adds the register file, the memory windows and the resets. It
works per carrier, not per cycle, so the generator keeps runs to the cases in
which the cycle order does not change a result:

* The CP accumulation of a carrier is applied before that carrier's symbol
  end, and a symbol that ends at car_sym ends before the new symbol's first
  carrier.
* A profile is computed from the SP memory when its window becomes ready.
  That is what the engine sees when its load ends before the channel's next
  SP write and the profile finishes before the channel's next symbol ends
  (the depth word takes the latest rho). At the interface's minimum spacing
  both hold for four channels whose carriers come one per car_clk edge. The
  R2-1 case in ``length`` breaks the first on purpose, on a channel without
  noise whose symbols write the same sign-free estimates.
* A profile counts as under way for 3,500 car_clk cycles after its window
  became ready (``PROFILE_SPAN``). An engine or channel reset, or a clear of
  the channel's enable bit, drops the profiles under way, and words that
  have left by then count before it. Runs with resets put every reset well
  inside or well outside that span, with at most two channels making
  profiles around it. The engine resets of the record sweep in ``resets``
  are not given to the model, and the words of their profiles carry flag
  bit 1.
* A channel reset or a clear of the enable bit keeps the count to the front
  end's window move, and every car_sym of the channel meanwhile counts.
  Only the chip reset clears the count.
* A channel reset clears the channel's DOPPLER register, as the RTL does
  and the interface says.
* A symbol that runs past its count withdraws the timing and depth words of
  its profile, as the interface says.
* After an ingress reset each channel drops carriers until its next
  car_sym. The symbol that the reset cut then ends at that car_sym, short of
  its count, as the interface document describes for any symbol that ends
  early. The generator parks the stream for 40 car_clk cycles before the
  ingress reset, so the FIFO is empty when it lands.
* MBIST resets every channel and the engines, and the CP memory words are
  unknown until the host writes them again. A window write made while the
  test runs lands after the march, so the model takes it at its place in the
  script.

Register fields that the model keeps are those of the interface document.
RW registers are written with values inside their fields only.

Carrier generator
-----------------

``model/channel.py`` builds each symbol from the standards and passes it
through a test channel. We typed in only the figures the runs need:

* DVB-T2, from ETSI EN 302 755: the reference sequence (clause 9.2.2: the
  11-bit generator x^11 + x^2 + 1 from all ones, ``w`` taken at k + Kext,
  and the first 128 chips of the frame PN sequence), the scattered pilot
  positions k mod (Dx·Dy) = Dx·(l mod Dy) and their amplitudes (clause
  9.2.3), the continual pilots of annex G for groups 1 to 3 of the patterns
  used, reduced modulo Kmod, with their amplitude per FFT size (clause
  9.2.4), the edge pilots at 0 and Kmax (clause 9.2.5), the P2 pilots on
  k mod 3 = 0 with amplitude √31/5 (clause 9.2.6), and Kmax and Kext
  (clause 9.5). Data cells are random 16-QAM of unit power. The generator
  puts no frame closing symbol and no reserved tones in a frame.
* ISDB-T, from ARIB STD-B31 (carrier arrangement and pilot signal clauses
  of chapter 3): mode 1 with 13 segments of 108 carriers and a continual
  pilot on the top carrier, SPs on i mod 12 = 3·(n mod 4) within each
  segment at amplitude 4/3, segment numbers 11, 9, ..., 1, 0, 2, ..., 12
  from the bottom up. The standard's table of PRBS initial values was not
  at hand, so the generator takes each segment's seed as the state of the
  reference generator advanced by 108 carriers per segment number. This
  rule gives 0b11011001111 for segment 1 and 0b01101011110 for segment 2,
  the values we know from the table. TMCC and AC carriers are sent as data.
* The test channel is a sum of paths, each with a delay in samples, a gain
  and an optional Jakes-like fading process (16 sinusoids with random
  angles and phases), a common frequency offset, and complex Gaussian
  noise. It is applied once per symbol, so fading inside a symbol is not
  modelled. Carriers are rounded and saturated to 12 bits.
* A front end that applies the chip's timing words is modelled by a phase
  ramp of exp(j2πkΔ/N) on the received cells, with Δ the window shift in
  samples (``Source.window_shift``).

Against ``model/pilots.py`` the generator agrees on the DVB-T2 and ISDB-T
generator, including the DVB-T2 reference bit at k + Kext in normal carrier
mode (since commit d7ef395), the SP grid, the SP and CP amplitudes, the SP
amplitude of a CP on an SP of the symbol (since commit a49b9b1), and the P2
pilot grid. One difference remains. ``SEG_SEED`` s is the seed of the
segment at frequency position s in ``pilots.py``, not of segment number s,
and the bench loads the seeds in that order.

Before commit a49b9b1 the chip scaled a CP on an SP by 1/A_CP, which held
rho of a still channel down where the two amplitudes differ. ``patterns``
(1K PP4 and 4K PP5) and ``p2`` (8K PP2) reach such carriers, and their
depth words and DOPPLER reads carry rho. The bench of commit a49b9b1 gives
these figures, against the bench of commit 06bb3e4 (before):

======== ======= ====== ====================== ======================
run      channel mode   rho before             rho after
======== ======= ====== ====================== ======================
patterns 1       1K PP4 15,809 to 15,854       16,380 to 16,382
patterns 2       4K PP5 16,262 and 16,181      16,383
p2       2       8K PP2 15,394 and 15,382      16,382
======== ======= ====== ====================== ======================

The profiles barely move. DELAY of ``patterns`` channel 1 gives a maximum
echo delay of 82 bins instead of 83, RMS_DELAY of channel 1 reads 0x1291
instead of 0x13E3 and that of channel 2 0x0446 instead of 0x0445. The
other runs use 1K and 2K with PP1 and PP2 or ISDB-T, where the two
amplitudes are equal, and their files did not change.

Not covered here
----------------

* The guard cycles around BIST_EN (DR-6) are inside the memory wrappers,
  which the bench cannot see. They are checked by the assertions in the
  wrappers, which in ``mbist`` judge a functional access two cycles after
  BIST_EN falls. The cycle of that access is not visible at the pins
  (Test access, boundary scan and memory self-test, section Open items).
* Scan shift, launch-on-capture, pad registration and the electrical checks
  (DR-5, DR-7 to DR-13) are checked by their own simulations and by the
  sign-off tool. The bench checks that res_clk follows core_clk in test
  mode and counts the capture pulses, but shifts no chain.
* DVB-T2 16K and 32K, PP6 and PP8 and ISDB-T modes 2 and 3 are not run, to
  keep the bench time down (see Status). The FIFO overflow is set only by
  the captures of ``tap`` with core_clk stopped, because at the carrier rate
  the FIFO never fills. 8K runs in ``patterns`` and ``p2``. In ``patterns``
  channel 3 changes to 1K after its first signed 8K symbol, so no 8K
  profile is made there. In ``p2`` the 8K still channel
  gives a first path of -1 bin, a timing word of -9 bins, a maximum echo
  delay of 2 bins, an RMS delay of 0.57 bins and rho 16,382 after the
  second data symbol behind the P2 run (bench of commit a49b9b1). The bench
  of commit 06bb3e4 gave rho 15,382, with the same first path, timing word
  and delays. Before commit d7ef395 took the reference bit at k + Kext, the
  same channel gave -255, -263, 510 and 159.3 bins and rho 15,379.
* The SPI window reads of a running channel's CP and SP values are checked
  on their fixed bits only, because the cycle of the access is not known to
  the model.
* The move-count case in ``isdbt`` sends no car_sym of channel 1 while the
  channel is in reset, so a count that does not go down while the channel
  is off passes it. The same case with a cleared enable bit is not run.
* The dropped-profile cases in ``isdbt`` clear the channel at one moment,
  about 1,100 core cycles after the window is ready. A clear just before the
  words leave, or while the profile waits behind another channel's, is not
  run.
* The record sweep in ``resets`` samples the cycles around the record with
  one profile per count (two for the counts 3,536 to 3,541), and is not
  exhaustive.
* ``pins_clk_high`` has been seen to fire only in ``sram_wrap_tb``. The
  script's resets (CHIP_RESET and RESET_AT) drop rst_n while core_clk is
  low.
* Whether a pipeline write is due at the reset edge of the last case in
  ``resets`` was probed on the case's branch, not in the merged run (see
  Resets and the memories). If none is due, only ``pins_clk_low`` checks
  that reset.
* The skew of the two MBIST request lines is run only in ``mbist_ctrl_tb``,
  because the chip's zero-delay simulation raises both lines on one edge.
  That bench runs in Icarus, which skips concurrent assertions, so
  ``request_pair_skew`` is never exercised; the bench checks the start
  itself.

Points settled in the interface
-------------------------------

These points were left open by the interface document, and the bench
settled them by assumption. The document now gives each of them as the RTL
and the model agree on it, and we note for each what checks it.

* First profile after a reset. The first symbol that a channel takes after
  a reset or an enable only finds the grid phase, so an ISDB-T channel gives
  its first profile with symbol Dy, not Dy - 1. ``isdbt`` checks this
  (Dy = 4, one profile from five symbols, with symbol 4), and every DVB-T2
  run that makes a profile checks position N_P2 + Dy + 1 after the lock.
  After a DVB-T2 symbol that ends early the next symbol has no PN chip, and
  ``length`` checks that channel 0 gives no profile before the third symbol
  after its short one and one with it (Dy = 2). The open point also said
  that a P2 run that meets an incomplete row costs two more symbols. The
  RTL and the model start the row again with the first data symbol after
  the run, as the interface already said, and ``p2`` checks this on
  channel 1. That an ISDB-T symbol after one that ends early counts as good
  holds in the RTL and the model, but no run has such a symbol.
* The power of a symbol that ends early. Since commit ad8b8dc the RTL and
  the model start the AGC sum afresh at each symbol's first carrier, so the
  open point was out of date. ``length`` compares the gain word of the
  symbol after channel 0's short symbol with the model, which would differ
  by the power of 600 carriers otherwise.
* DOPPLER under a channel reset. The RTL and the model clear it and keep
  DELAY, RMS_DELAY and STEERING. No run reads DOPPLER between a channel
  reset or a self-test and the channel's next measurement, so the bench
  only assumes it.
* Reset values. Every RW register resets to 0 (``spi_regs.sv``, and
  ``chip_reset`` in the model). The set-up writes only nonzero values, so
  every run relies on the value 0 of the registers it leaves alone, and
  ``resets`` reads CONTROL as 0 after rst_n. A different reset value of
  CONTROL, SOFT_RESET, SP_START or FT_APPLY would change words that the runs
  compare. Those of the seeds of a DVB-T2 channel and of the profile
  settings of a channel without profiles are never seen. This is reasoned;
  no run was made with other reset values. The unit testbench of
  ``spi_regs`` checks the reset of its configuration outputs and reads
  CARRIERS as 0 after a reset.
* Release latencies. The unit testbench of ``clk_rst`` checks the
  synchronizers: the core leaves reset on the second core_clk edge after
  rst_n, the units one edge later, the carrier side on the second car_clk
  edge after the units and the result logic on the second res_clk edge.
  At the top level the bench starts its first SPI frame on core edge 3
  after rst_n (``resets`` reads CHIP_ID there), and ``mbist`` checks the
  gain word of a symbol whose car_sym comes on the third car_clk edge after
  the release at the end of the self-test. The TAP steps after trst_n use
  the first rising tck edge (``tap`` and ``resets``). Every run keeps the
  carriers of a unit that it resets well away from the SOFT_RESET write, so
  the fifth edge after the write is only assumed there. A probe outside
  the repository (``pma_chip`` of commit 11e9b96's RTL in Verilator, with
  the bench's cell and macro models) showed the units entering and leaving
  reset on that edge, the rst_n events on edges 2, 3, 5 and 7, the carrier
  side of the ingress leaving reset on the second car_clk edge after the
  units, and res_clk held low from the third core_clk edge after rst_n
  falls. The 50 ns window for a car_sym at a channel's release is
  reasoned from the ingress path and was not run.
* Boundary-scan order. The table of the interface is that of ``bsr.sv`` and
  of the plan (Test access, boundary scan and memory self-test, section
  Boundary-scan register). ``jtag_tap_tb`` checks SAMPLE/PRELOAD and EXTEST
  against every cell in that order, and passed on the RTL of commit 11e9b96
  (Icarus, with the commands of that section). ``tap`` still decodes the
  order and checks only that every pad has exactly one cell, so at the top
  level the order itself is not checked.
* Disabled channel. A channel that the host disables through CONTROL loses
  its frame lock, and since commit 11e9b96 its window row starts again too,
  in the RTL and the model. ``p2`` checks this on channel 1: the channel is disabled with
  a complete row and an SP of the cut symbol in its window, and the first
  symbol after the enable is a data symbol, which must give a gain word
  and no timing or depth word. With ``pma_core.sv`` from before that
  commit, in a copy outside the repository, the run fails with
  ``unexpected result word chan 1 kind 1 data fff4`` and on the depth word
  after it (fffc). The drain counts those two words among the words it
  waits for, so it ends before channel 3's last profile, which that run
  also reports as missing. ``p2`` also checks the case where the first
  symbol after the enable is a P2 symbol (channel 2).
* Ingress reset in mid-symbol. After a reset of the ingress every channel
  drops carriers until its own next car_sym, so a symbol that the reset cut
  ends early at that car_sym, with a length error and no words. The model of
  commit ab5d6d7 already did this. The RTL of that commit reset only the
  FIFO and took the carriers after the release as the rest of the cut
  symbol, and the merge b27b248 brought the RTL in line. ``resets`` checks
  it with the ingress reset after 500 carriers of a symbol on both channels.
  Channel 0 sends its other 353 carriers after the release without car_sym,
  and channel 1 sends its own while the ingress is held. The run expects no
  words for either cut symbol, a gain word from each channel's next symbol
  and STATUS 0x3 (the length-error bits of both channels) after those
  symbols. With ``pma_core.sv`` of commit ab5d6d7, in a copy outside the
  repository, the run fails first with ``ERROR 1012351.8 ns: chan 0 kind 0
  symbol 7: data ff9c, model ff9a``. That is the gain word of channel 0's
  cut symbol, which the old RTL completes at the count, compared with the
  model's word for the next symbol. The run then reports timing and depth
  words that the model does not give (fff4 and fffd) and STATUS reading 0x2.
  The drain counts the extra words and ends early, and the later steps fail
  as well. The other eleven runs pass on that copy.
* GAIN before the first gain word. Until a channel's first gain word after a
  channel reset or rst_n, GAIN reads AGC_LOOP[31:16] as it stands, and from
  then on it holds the last gain word whatever AGC_LOOP is written to. The
  RTL of commit ab5d6d7 already did this. The model of that commit kept the
  value of AGC_LOOP from the time of the reset, and 0 after rst_n.
  ``resets`` writes AGC_LOOP of channel 1 while the channel is held in reset
  and reads GAIN as 0x0180, reads GAIN of channel 0 as 0x0100 after its
  set-up following rst_n, and after that channel's gain word writes AGC_LOOP
  again and reads the gain word (0x00D1). We regenerated the run's files
  with ``model/chain.py`` of commit ab5d6d7 in a copy outside the
  repository. Only the two reads before a gain word changed, and against the
  current RTL the run fails on both, first with ``ERROR 780480.2 ns:
  register 0220 reads 00000180, expected 00000100 under mask 0000ffff`` and
  then with ``register 0120 reads 00000100, expected 00000000``. Both models
  agree on the read after the gain word. A copy of the current RTL whose
  GAIN always reads AGC_LOOP[31:16] fails that read with ``register 0120
  reads 00000180, expected 000000d1`` (and eight other runs on their GAIN
  reads).

Open points of the interface
----------------------------

None at present.

Status
------

All twelve runs pass on the RTL with Verilator 5.046, in run 40's sign-off
run and in the CI run on commit 7f7ad62 (the design and bench of 2ab4730),
for 12.4 ms of simulated time, and in the bench checks of commit b4341b9,
for 15.6 ms. They also pass in the bench check of commit eca03b5
(``signoff run signoff/pma_chip.toml --only lock,design,bench``, 17 of 17
items). The bench's run time (``rtl_simulation_s``) is the sum of the times
of its twelve runs, so it follows the load of the build machine. The
sign-off tool asks for 40 s and notes a longer bench without failing it.
With the cases of the RTL mends the sum is above that: 51 to 66 s in bench
checks of commits a1cfd16 and eca03b5 at loads of 10 to 20 on the build
machine's 15 cores, and 56 s in the second sign-off run of run 56, with the
tool's other checks running beside it. A figure on an idle machine was not
measured.

On commit a49b9b1 the twelve runs pass in the CI check (the command of
``make ci-bench`` with ``-j 3``), in 32.3 s, and in a check of design and
bench alone, in 37.6 s.

========================================================== ========
check                                                      run time
========================================================== ========
CI on commit 7f7ad62 (``make ci-bench``)                   25.3 s
the twelve runs one after another on run 40's bench build, 26.9 s
at a light load
run 40's full sign-off run, with 12 jobs running beside it 38.3 s
========================================================== ========

The accesses at the end of the self-test (commit e1c7f77) shortened
``mbist`` from 548 us to 539 us of simulated time, and its run time stayed
at about 1.4 to 1.6 s. On the tree before that commit a bench check with
``-j 3`` measured 36.1 s. On the commit itself the bench check
(``signoff run signoff/pma_chip.toml --only design,bench -j 3``) passed all
twelve runs with 37.1 s, and the CI command with ``-j 3`` passed them with
39.2 s beside its coverage and mutant checks, on the build machine at a
load of 12 to 16. An earlier bench check of the same run files measured
33.2 s.
The sum is close to the limit under such a load.

The clock stops and joins of commit 2593124 (see Symbol spacing and run
length) were measured in two bench checks side by side, on the build
machine at a load of about 16 on its 15 cores. The runs took 45.5 s for
12.4 ms of simulated time, against 59.6 s for 13.2 ms on the tree of commit
0944a97 with free-running clocks. A second pair half an hour later, at a
load of about 12, took 44.4 s and 57.6 s. The run times on this machine vary
by a quarter or more with its load, so only checks made side by side
compare. The figures of a run are unchanged where its reads are.

Driving each carrier at the car_clk edge, without the step 3.0 ns after it,
later cut the bench time by about 5%. Ten serial passes of the twelve runs
each way, on the build machine, gave a median sum of 36.2 s before and 34.4 s
after. Every run printed the same lines, and a probe of the ingress pin
registers at every falling car_clk edge gave identical files for all twelve
runs. Coverage and the mutant counts did not change. The sign-off run of run
34 then measured 33.9 s for the twelve runs (``rtl_simulation_s``), and run
33's, at a load of about 14 with the bench from before, 50.7 s. Run 35's
sign-off run, with a second flow of eight threads beside it, measured
38.9 s.

The table gives each run's simulated time and run time in the first pair of
checks of commit 2593124, against the tree of commit 0944a97 (was). Run 40
gives the same simulated times and the same latency and MBIST figures.

========== ====== ========= ========= ====== ====== ==================================
run        result simulated was       time   was    figures
========== ====== ========= ========= ====== ====== ==================================
workload   pass   1,585 us  1,585 us  7.3 s  8.0 s  profile latency 12,232 core
                                                    cycles, AGC latency 16
agc        pass   508 us    659 us    2.8 s  2.7 s
mbist      pass   548 us    578 us    2.0 s  3.1 s  MBIST 20,491 cycles, no failure,
                                                    rho 0x3FFF, 17 polls while the
                                                    test runs
patterns   pass   1,902 us  2,195 us  8.7 s  13.0 s
isdbt      pass   761 us    761 us    4.5 s  4.3 s  maximum echo delay 232 bins,
                                                    first path -1
echo       pass   934 us    934 us    3.0 s  5.3 s  maximum echo delay 234 bins,
                                                    first path -2
fading     pass   1,085 us  1,115 us  3.7 s  5.6 s  rho 16,381 and depth code 3
                                                    (still), rho 7,480 and code 0
                                                    (fading), rho 16,381 (weak
                                                    channel)
p2         pass   1,460 us  1,460 us  6.7 s  9.0 s  rho 15,379 of channel 2 after
                                                    the second data symbol behind
                                                    the P2 run, SP slots 1 to 3
                                                    keep the words written before
                                                    the run; channel 1 gives
                                                    profiles for symbols 6, 7 and 9
length     pass   1,584 us  1,611 us  5.4 s  8.5 s  rho of channel 1 16,381 after
                                                    the moved symbol and 16,380
                                                    after the first measured one,
                                                    RMS_DELAY of channel 3 0x01EB
spi        pass   679 us    896 us    2.2 s  4.4 s
tap        pass   55 us     55 us     0.2 s  0.2 s
resets     pass   1,341 us  1,399 us  4.1 s  6.9 s
========== ====== ========= ========= ====== ====== ==================================

In those checks the runs went three at a time, and under that load a single
run's time moved by a quarter or more between checks (``isdbt``, whose clocks
stop and whose case was unchanged, came out slower). Most of the gain came
from the clock stops, because the simulated time fell by only 6%.
``workload`` keeps its clocks and its case, and at about 7 s it was the
second longest run.

We also wrote eight of the runs (``workload``, ``agc``, ``mbist``, ``echo``,
``p2``, ``length``, ``spi`` and ``resets``) with the standard 16 P2 symbols
in every 1K frame, outside the repository, with drain limits of 700,000
cycles and ``+watchdog_us=8000``, and ran them on the same bench build. All
eight pass, with 18.3 ms of stream and 64 s of run time between them. Written
that way, ``patterns`` needs more carrier entries than the bench holds, and
the Rayleigh channel of ``fading`` gives depth code 2, which its own check
rejects, so neither of the two was run.

The new checks were seen to fail on altered copies of the RTL, built outside
the repository with the bench check's Verilator command, with all eleven
generated runs on each:

* P2 symbols writing SPs (``sp_allowed`` in ``pilot_extract`` without the P2
  term): ``p2`` fails on the SP slots read after the P2 run (slot 1 reads
  0x000D1FFC where the model has no estimate). Every other run passes.
* The PN chip of the following position in every carrier (``pn_cur`` taken
  from the prefetch): ``length`` fails on the timing words of channels 1 and
  3 and on DELAY of channel 3 (0x01FF0300 against 0x000803FC), and so do
  eight other runs. ``mbist`` and ``isdbt`` pass.
* A P2 run keeping a row shorter than Dy (``skip`` in ``sp_window``
  without ``fill >= dy``): ``p2`` fails on channel 1, which gives a profile
  for the first data symbol after its first P2 run (timing word 0xFEF8
  where the model's next word is 0xFFF4) and 34 result words against 32.
  It fails alike from a zeroed start, from three random starts and from
  all ones (Verilator's own initialization, which also fills the
  memories). Every other run passes.
* The window ignoring ``sym_fresh`` (``sp_window``): ``length`` fails on
  channel 1's first profile after the move (timing word 0xFEF8 where the
  model gives 0). Every other run passes.
* The Doppler estimator measuring across the move (``doppler_est`` without
  the fresh term): ``length`` fails on rho of channel 1 after the moved
  symbol, 9,577 against the model's 16,381. Every other run passes.
* Every CP at the CP amplitude, as before commit a49b9b1 (``s1_gain`` in
  ``pilot_extract`` without the ``sp_grid`` term): ``patterns`` fails on the
  seven depth words of channels 1 and 2 (rho 15,809 where the model gives
  16,381 in the first), on DELAY and RMS_DELAY of channel 1 and on
  RMS_DELAY of channel 2, and ``p2`` fails on the three depth words and both
  DOPPLER reads of channel 2 (0x00053C16 against 0x00293FFE). Every other
  run passes.

Each check of the bench was seen to fail once on a bad input: a changed
expected word, an extra and a missing expected word, a timing word moved to
a later symbol, the ``last`` flag moved 40 carriers early (AGC latency of
63 cycles), missing run files, the watchdog, and a stand-in core that drives
res_valid in reset, spi_miso high, a 1 ns pulse on res_clk, a depth word
before its timing word and a word of kind 3. The TAP checks failed against
a stand-in core whose tdo is tied low. The symbol-spacing check failed on
``agc`` files written with a spacing of 5,000 car_clk cycles (6,000 core
cycles). The checks of the MBIST count, the pause walk and the test-mode
res_clk failed with their expected values changed, and the test-mode check
failed on mutant 26 below. The cases added in round 5 of the mutants failed
on their mutants: DOPPLER of the weak channel in ``fading`` read 0, rho in
``mbist`` read 0x3FF9, and the depth words and DOPPLER of channel 0 in
``fading`` read 0xFFFF and 0x3FFF where the model gives 0xFFFC and 0x3FFD.
The check of the running MBIST count failed on mutant 11 (four polls), and
with a window of 2 to 5 cycles it failed on 7 of the 17 polls of the mutant
build with no mutant on.

The accesses at the end of the self-test in ``mbist`` were tried on altered
copies of ``pma_core`` and of the run files, outside the repository, built
with the bench check's Verilator command:

* Without the mbist_hold gate on the SPI requests, the waiting write reaches
  the macros during the march and is lost. ``mbist`` fails with ``register
  4000 reads 0f0f0f0f, expected 1e000000 under mask ffffffff`` and on
  DOPPLER of channel 0. The run files from before these accesses pass on
  this copy.
* With the gate taken from BIST_EN, the waiting access comes in the cycle
  after BIST_EN falls, and the assertion ``bist_en_guard`` of
  ``u_cp_mem[0]`` fails.
* With the gate held one cycle longer than mbist_hold, ``mbist`` passes.
  The cycle of the access is not visible at the pins.
* With channel 1's car_sym one car_clk edge earlier, on the edge that
  releases the ingress reset, the symbol is dropped, and ``mbist`` fails
  because channel 1's gain word never arrives.

The cases of mutant round 13 (commits bfd8e59 to b4341b9) bring the runs to
15.6 ms of simulated time. Two bench checks each way, made one after the
other (``signoff run signoff/pma_chip.toml --only design,bench -j 6``) on the
build machine at a load of 7 to 9, gave 21.8 s and 22.2 s for commit 17a1d7e
and 25.9 s and 26.3 s for commit b4341b9. Run 45's sign-off run measured
29 s at ``-j 12`` for the bench of 17a1d7e, so we expect about 34 s there for
the new one. That is within the 40 s, with less room than before.

Most of the increase is in ``p2``, whose channel 3 needs 35 symbols at the
minimum spacing, 25 more than the other channels of the run. The interface
lets a channel's symbols come faster, but then a profile may be skipped, and
the profile of the 32nd good symbol would depend on the engine's load rather
than on the interface. We kept the spacing and the bench's check of it.
Runs not listed kept their files, simulated times and figures.

========== ========= ========= ======= ======= ================================
run        simulated was       time    was     figures
========== ========= ========= ======= ======= ================================
tap        73 us     55 us     0.13 s  0.09 s
fading     1,408 us  1,085 us  2.10 s  1.79 s  MBIST in test mode 20,491
                                               cycles, all 12 macros failed
p2         4,316 us  1,461 us  6.81 s  2.75 s  31 profiles of channel 3
length     1,584 us  1,584 us  2.57 s  2.66 s
all twelve 15,629 us 12,433 us 25.89 s 21.86 s
========== ========= ========= ======= ======= ================================

The times are those of the first check of each commit. The new checks were
seen to fail:

* On the mutated RTL of round 13 (the sign-off tool's ``mutated.v``, with
  the bench of commit b4341b9, built outside the repository with the mutant
  check's Verilator command), each on its mutant: ``tap`` on mutant 18
  (STATUS reads 00000000 after ten captures, overflow expected) and on
  mutant 98 (STATUS reads 00000010 after one capture), ``fading`` on mutant
  30 (timing word 0xFF22 where the model gives 0xFFF9) and on mutant 103
  (failing macros 000011111111), ``length`` on mutant 99 (DOPPLER of channel
  0 reads 0x00293FFE against 0xFFB73FFC), and ``p2`` on mutant 108 (a timing
  word 0xFFF7 of channel 2 that the model does not give) and on mutant 15
  (128 of 130 words, channel 3's 32nd profile missing). The same build
  with no mutant passes all four runs.
* A capture gate whose enable leaves out ``passed_q`` (copy outside the
  repository): ``tap`` fails with 22 core tree pulses.
* A bench that raised test_mode one core edge late failed the timing check
  of the self-test in test mode (4 edges after the start). ``p2`` without
  its WATCHDOG step stops at the bench's 3,000 us.

The case on channel 1 in ``p2`` (commit 5b04c80) adds two 1K symbols (1,706
carriers) and two SPI frames made while the stream is parked. Its symbols
fall inside the spacing of channel 3's row, so the run's simulated time stays
at 4,316 us, and the run now fills 121,947 of the bench's 131,072 carrier
entries. Bench checks (``signoff run signoff/pma_chip.toml --only bench -j
4``) on the build machine at a load of about 4 gave these times:

======= ====== =================================
commit  ``p2`` all twelve (``rtl_simulation_s``)
======= ====== =================================
11e9b96 7.58 s 27.9 s
5b04c80 7.45 s 28.3 s
======= ====== =================================

Two passes of ``p2`` alone on the bench build of 5b04c80, one after the
other, took 7.33 s and 6.65 s with the run files of 11e9b96 and 7.45 s and
6.97 s with the new ones.

The generator's checks of the new case were seen to fail on altered copies
of the generator outside the repository: a disable and enable of channel 1
just before the case (no complete row when the channel is disabled), and a
source symbol skipped so that the first symbol after the enable is a P2
symbol. With ``model/chain.py`` from before commit 11e9b96 the generator
stops because channel 1 gives profiles for symbols 6, 7, 9 and 11.

The ingress and GAIN cases of ``resets`` add five SPI frames and send
channel 0's rest of the cut symbol alone, which takes the run from 1,341 us
to 1,350 us of simulated time (160,933 and 161,957 core_clk edges). Two
bench checks each way, one after the other (``signoff run
signoff/pma_chip.toml --only design,bench -j 4``, build machine at a load
of about 8), gave these times for the tree before the cases (commit
f6506d0) and with them:

========== ========== =======================================
check      ``resets`` all twelve (``rtl_simulation_s``)
========== ========== =======================================
before, 1  2.01 s     25.4 s
with, 1    2.06 s     26.2 s
before, 2  1.97 s     25.1 s
with, 2    2.03 s     26.1 s
========== ========== =======================================

Only the files of ``resets`` changed, and that run gained 0.05 s, so we take
most of the 0.9 s in the sum to be the load of the machine. Every run passed
in all four checks.

Gate level
----------

The gate-level check (``signoff run signoff/pma_chip.toml --only gatesim``)
runs every bench run on the synthesized netlist (``build/flow/1_synth.v``)
and on the final one (``build/flow/6_final.v``), each from three random
starts and from all ones. In run 40 all 12 runs passed on both netlists from
all four starts, in 17.7 minutes on 12 cores beside the other checks. The
``mbist`` run on the final netlist printed ``FIGURE mbist_cycles 20491``
from every start, the same count as on the RTL.

The bench and run files of commit b4341b9 also ran in the gate-level check
on run 45's netlists and final database (commit 4b070a3, whose RTL is the one
before 11e9b96), copied into our build folder. All 12 runs passed on both
netlists from all four starts, in 732 s on 6 cores. In run 47 (RTL of
commit bcb51e6, which holds 11e9b96, and the bench of commit 9c6e3ac) all 12
runs passed on both netlists from all four starts, in 994 s on 12 cores
beside the other checks.

Before the flow reached a final database, the check ran on the synthesized
netlist alone. Two such runs, on netlists of commits 87cbb30 and c7b4b4e,
passed 11 of the 12 runs from all four starts, and ``length`` failed there
as it did on the RTL at the time (cases R2-1 and R2-2 of the design review,
since fixed).

Mutants
-------

The mutant check (``signoff run ... --only mutants``) needs every run to
pass. Rounds 1 to 9 therefore ran on the bench files written with
``--without-misses``, which left the failures of ``length`` out and changed
nothing else. The frame rules removed those failures (R2-1 and R2-2 of the
design review), and ``signoff/pending`` now lists no case, so those files
equal the committed ones. Rounds 1 to 3 ran with one row beyond
``signoff/pma_chip.toml``, ``[[mutants.keep]]`` for ``steer``, because the
tool's Yosys output of the earlier ``steer`` wrote its per-channel
part-select stores as part-selects that start below bit 0, which Verilator
5.046 reads differently from the standard (``workload`` failed with no
mutant on). Since ``steer`` keeps a store per channel, the check runs
without that row. With no mutant on every run passes, and the draw now holds
one mutant of ``steer`` (6, caught by ``spi``), which moves the numbers of
the mutants after it up by one.

Every round used the sign-off tool's own draw. Rounds 8 and 9 ran on copies
of ``rtl/`` and ``model/`` as committed in the commits named, with the bench
of this document and the run files of ``--without-misses``. The draw of 30
over all modules leaves out one more mutant that the tool proved equivalent
(8, ``dp_stats.sv:144``, the path condition of the first-path position
stuck at 1).

===== ============ ============================================= ========== ==========
round RTL          bench                                         all (26)   control
                                                                            (14)
===== ============ ============================================= ========== ==========
1     87cbb30 and  symbol spacing fixed, no new cases            21 of 30   15 of 20
      later RTL
2     87cbb30 and  noiseless channel in ``mbist``, P2 on         21 of 30   15 of 20
      later RTL    channel 2, exact MBIST count
3     87cbb30 and  test-mode res_clk, TAP pause walk, AGC        22 of 30   15 of 20
      later RTL    limits, PATH_SHIFT 0
4     16dc8af      as round 3, no ``steer`` row                  22 of 30   15 of 20
5     c7b4b4e      ``fading``: still channel at scale 512 with   25 of 30   15 of 20
                   13 CPs, weak PP1 channel 2; ``mbist`` at
                   scale 254
6     c7b4b4e      long symbol of ``length`` kept                25 of 30   15 of 20
7     5057d90      as round 6                                    25 of 30   15 of 20
8     8b37784      MBIST_STAT checked while the test runs        26 of 30   15 of 20
9     f9ab799      as round 8                                    26 of 30   14 of 20
10    2593124      clock stops, joins in ``agc`` and             26 of 30   14 of 20
                   ``patterns``, shorter ``spi``, ``resets`` and
                   ``length``
11    e1c7f77      accesses at the end of the self-test in       26 of 30   14 of 20
                   ``mbist``
12    565d470      as round 11                                   26 of 30   14 of 20
13    b4341b9      captures in ``tap``, self-test in test mode   29 of 30   18 of 20
                   in ``fading``, DOPPLER after the short
                   symbol in ``length``, channel 3's row and
                   channel 2's disable in ``p2``
14    5b04c80      channel 1's disable in ``p2``                 29 of 30   17 of 20
15    d759f90      ingress reset in mid-symbol and GAIN before   28 of 30   17 of 20
                   the first gain word in ``resets``
16    68fbd38      cases of the RTL mends (section Cases of the   29 of 30   16 of 20
                   RTL mends)
17    392060b      MBIST_STAT read after a clear alone           29 of 30   17 of 20
18    5f1be2e      as round 17, peak compares side by side       28 of 30   17 of 20
===== ============ ============================================= ========== ==========

Round 15 is the mutant check of run 49's sign-off run. Mutant 8, which the
tool had proved equivalent, stayed undecided within its time for a proof,
in that run and in the CI runs of commits e1c56e6 and 2804ecf (the last
with no other job on the machine), so it counts as a survivor. We have not
found why the proof no longer ends in time on this RTL. Run 50 on the same
RTL gave the same result. On the RTL with a three-state tdo (branch
``tdo-three-state``, one more flop in the TAP) the proof ended and replaced
mutant 8 in all three mutant runs made, 29 of 30 and 17 of 20 each. With 8 a survivor,
the draw no longer takes mutant 30 (``sram_tp256x32.sv:49``, caught by
``fading``) in its place. The other 29 mutants of the draw over all modules
and the 20 in control are those of round 14, under the same numbers. The
other survivors are those of round 14 (9, and in control 92, 105 and 108).
Since commit 3791826 the engine asserts in every bench run that its peak
holds through each readout, which is the condition under which mutant 105
equals the design, and the planted fault ``peak_cleared_in_readout`` shows
that assertion failing (section Planted faults). Mutants run without
assertions, so 105 still survives.

Rounds 16 to 18 are the CI runs of those commits. In round 16 a new
survivor in control, 90 (``mbist_ctrl.sv:116``, a clear request never
acting), showed that no run checked a clear alone, because every start
clears the result as well. The bench now writes MBIST_CTRL = 0b10 after
each self-test that it polls to done and requires MBIST_STAT to read 0,
which fails ``mbist`` and ``fading`` on a copy of the RTL with that mutant,
and round 17 catches it. In round 17 the tool proved mutant 8 equivalent
again, and in round 18, after the peak change, it left it undecided once
more. The survivors of rounds 17 and 18 are otherwise 9, and in control 93,
106 and 109, the mutants 92, 105 and 108 of round 15 under new numbers.

Since round 8 both bars are met. In rounds 9 to 11 neither has a mutant to
spare. Round 10 (``signoff run signoff/pma_chip.toml --only mutants``) ran on
the RTL, bench and run files of commit 2593124 and drew the same 50 mutants
as the last mutant check on the bench before that commit. The survivors are
the same (9, 15, 18 and 30, and in control 92, 98, 99, 103, 105 and 108).
Mutant 22 now hangs the ``mbist`` run where it failed it, and ``length`` is
now the first run to catch mutant 10. Which run reports first and whether a
run fails or hangs first can change between two checks of the same bench:
an earlier check of this round, on the bench
before its last change (the failure message of a marker that the stream never
reaches), gave the same survivors with four such differences. The RTL did
not change from 2593124 to 2ab4730, and run 40 and the CI run on commit
7f7ad62 (the design and bench of 2ab4730) give the counts and survivors of
round 10.

Round 11 is the CI command (``signoff run signoff/pma_chip.toml --only
lock,design,bench,coverage,mutants -j 3``) on commit e1c7f77, whose RTL is
that of commit d7ef395. It drew the 50 mutants of round 10 and run 40 (in
``pilot_extract`` at line numbers moved by that commit) and left the same
survivors.

Round 12 is the CI command on commit 565d470 (the RTL of d7ef395 with the SP
amplitude of a CP on the SP grid). It left the survivors of round 11 under
the same numbers, and runs 43 and 44 gave the same counts.

Round 13 (``signoff run signoff/pma_chip.toml --only mutants --out
build/so_mut13 -j 6``) ran on commit b4341b9, whose RTL is that of 565d470,
and drew the 50 mutants of round 12 under the same numbers. It catches 29 of
30 and 18 of 20 in control. The seven survivors of round 12 that it catches
are answered by these checks:

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - mutant
     - change
     - run
     - check that fails
   * - 15
     - ``sp_window.sv:84``, fill count of channel 3 not held at 16
     - ``p2``
     - the profile of the 32nd good symbol in a row, which the wrapped
       count does not give
   * - 18
     - ``capture_pulse.sv:35``, ``armed`` stuck at 0 in the carrier gate's
       enable, so no pulse after a shift
     - ``tap``
     - FIFO overflow after ten captures with core_clk stopped
   * - 30
     - ``sram_tp256x32.sv:49``, BIST_EN of port A of ``u_tb_mem[0]`` bank
       1 not held low in test mode
     - ``fading``
     - the words of the profile made during the self-test in test mode,
       whose reads of buffer 0 return march data
   * - 98
     - ``capture_pulse.sv:44``, the carrier gate's test enable stuck at 1,
       so the gate never closes
     - ``tap``
     - no FIFO overflow after one capture with the pads held for 200 ns
   * - 99
     - ``doppler_est.sv:113``, ``s2_ok`` stuck at 1, so a symbol that ends
       early is measured
     - ``length``
     - DOPPLER of channel 0 after the symbol that follows its short one
   * - 103
     - ``mbist_march.sv:56``, ``!active`` inverted in the two-port march's
       start, so that march never runs
     - ``fading``
     - the four two-port banks in the failure map of the self-test in test
       mode
   * - 108
     - ``sp_window.sv:82``, channel 2 takes a P2 symbol as good
     - ``p2``
     - no profile for the P2 symbol that channel 2 takes first after the
       host enables it again

Mutant 108 needs an SP that the window has seen and no symbol end has taken
when a P2 symbol ends with the right length. A DVB-T2 channel writes SPs only
in signed symbols outside the frame's P2 positions, and an ISDB-T channel
never reports P2, so only a channel that the host disables in mid-symbol
leaves such an SP behind (see Points settled in the interface). Commit 11e9b96
clears the window of a disabled channel as well, and mutant 108 survives
round 14 (see below).

These survive round 13:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no run catches it
   * - 9
     - ``cp_fetch.sv:91``, ``held`` of channel 1 not cleared while the
       channel is idle
     - As in round 8. The channel then reads one CP entry ahead of its
       first car_sym instead of two, and the restart at that car_sym
       discards both. The memory is not written meanwhile, so an SPI read
       of the window returns the same word, at most a cycle earlier within
       its frame. No pin shows it. Reasoned, not proved.
   * - 92
     - ``mbist_march.sv:38``, ``!write_phase`` inverted in the two-port
       march's ``last``
     - ``last`` never rises, because element 5 has no write phase, so the
       march of port B never runs and that of port A runs once per
       background. The count stays 20,491, and a fault-free bank passes.
       In test mode the reads of port A fail every bank as before. Only a
       fault that port B alone reads shows it. The bench may not reach
       inside the design to place one (a rule of the sign-off tool), the
       RTL's assertion ``groups_in_step`` is not part of a mutant run, and
       no pin corrupts port B alone: scan_en gates the enables of every
       wrapper at once, and on the final netlist it would also shift the
       chains.
   * - 105
     - ``dp_engine.sv:812``, peak taken at every bin instead of bin 256
     - Bin 256 is the first bin of the readout. The peak is cleared only in
       the last butterfly stage of the next profile, which comes at least
       512 + 8 x 256 cycles after the hand-over, while the readout takes 515
       cycles, so every bin loads the same peak. Reasoned, not proved.

Round 14 (``signoff run signoff/pma_chip.toml --only mutants --out
build/so_mut -j 4``) ran on commit 5b04c80, whose RTL is that of 11e9b96,
and drew the 50 mutants of round 13 under the same numbers. It catches 29 of
30 and 17 of 20 in control. Against round 13 only one verdict changes:
mutant 108 (``sp_window.sv:82``, channel 2 takes a P2 symbol as good)
survives again, beside 9, 92 and 105. Commit 11e9b96 holds the window of a disabled channel in
reset, so the P2 symbol that channel 2 of ``p2`` takes after the enable
finds no SP left from the cut symbol. We found no other way to that state:

* A locked DVB-T2 channel writes SPs only in signed symbols outside the
  frame's P2 positions, and the P2 flag of its symbol end is the one fixed
  at the symbol's start.
* An unlocked DVB-T2 channel writes no SPs, and an ISDB-T channel never
  reports P2.
* Every symbol end clears the SP flag, and so do a channel reset, a disable
  and the self-test.

Only a change of MODE from ISDB-T to DVB-T2 in mid-symbol, without a channel
reset, could leave the flag set at a P2 end. The interface does not define
that, and we wrote no case for it. Reasoned, not proved. The new case on
channel 1 answers the fault that 11e9b96 fixed, which no mutant of the draw
makes.

Run 47 (the bench of commit 9c6e3ac) drew the same 50 mutants and gave the
counts and survivors of round 14.

Round 8 added this check for a survivor of round 7:

* ``sync_2ff.sv:21``, stage 2 of MBIST_STAT bit 18 (bit 4 of the cycle
  count) on the falling tck edge (11). The bit is sampled one tck period
  later than the rest of the word, so a count read while the test runs is
  off by 16 whenever bit 4 changes in those 4.8 core cycles. The check of
  the running count in ``mbist`` (see the self-test status above) fails on
  4 of the 17 polls: three counts 16 low and one 16 high.

These cases were added in round 5 for survivors of round 4:

* ``seq_divider.sv:67``, rho saturation stuck off (13). With the noiseless
  channel of ``mbist`` at scale 254 the normalized CP power is 258,064,
  within 2^14 of 2^18, and the restoring division of the quotient bits
  overflows its 18-bit remainder. The mutant reads DOPPLER rho 0x3FF9 where
  0x3FFF is expected.
* ``grid_power.sv:45``, bit 8 of the ring read ``ring[2]`` of channel 2
  stuck at 1 (16). Dy = 2 overwrites ``ring[1]`` with the new sum, so only
  Dy = 4 and Dy = 16 use this read. The weak channel 2 of ``fading`` has grid sums below 256, so the mutant lifts
  every sum by 256, the lowest sum reaches 3/4 of the highest, and every
  symbol is taken as P2. DOPPLER of the channel stays 0.
* ``doppler_est.sv:170``, bit 22 of a CP's imaginary term inverted (4). The
  normalization into 18 bits drops the error unless the CP power is shifted
  right by 5 or more and the number of CPs is odd. The still channel of
  ``fading`` at scale 512 with 13 CPs meets both, and its depth words and
  DOPPLER differ with the round-4 mutant build. Commit c7b4b4e rewrote the
  accumulators of ``doppler_est`` and this mutant left the draw. Its place
  went to mutant 3 (a channel select of the accumulators), which
  ``workload`` catches as well as ``fading``.

These survive round 8, as in rounds 5 to 7:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no run catches it
   * - 9
     - ``cp_fetch.sv:91``, ``held`` of channel 1 not cleared while the
       channel is idle
     - After the channel leaves idle its carriers are dropped until its
       next car_sym, whose restart clears ``held`` before a carrier is
       compared. Before that car_sym the walk differs only in the CP entries
       it prefetches, which the restart discards, and an SPI window access
       can wait a cycle longer for the memory port. No pin shows it.
       Reasoned, not proved.
   * - 15
     - ``sp_window.sv:92``, fill count of channel 3 not held at 16
     - The count wraps to 0 on the 32nd sign in a row and the 33rd good
       symbol gives no profile. 33 symbols at the minimum spacing need
       3.7 ms in one run, 1.8 ms more than the longest run (``patterns``).
       At about 250 us per second that adds about 7 s to a bench that took
       38.3 s in run 40 (see Status).
   * - 29
     - ``sram_tp256x32.sv:49``, BIST_EN of port A not held low in test mode
     - Shows only with test_mode high while MBIST runs. The interface holds
       test_mode low in functional use, and MBIST is started through the
       TAP in functional use. A bench that raises test_mode during the
       march changes BIST_EN next to an access in the single-port
       wrappers, whose march never pauses, and their guard assertions
       reject that on the correct design. In the drain cycles, where no
       access comes, the earlier fall of BIST_EN changes nothing.
       Reasoned, not tried.
   * - 30
     - ``rst_sync.sv:19``, the result-domain reset bypasses its
       synchronizer in function and is synchronized in test mode
     - In function the result flops leave reset before the first res_clk
       edge, because the divider starts four core cycles after rst_n
       rises. In test mode they leave reset two core_clk edges late. Both
       times they copy core-domain registers that are 0 after reset, so no
       pin changes. Reasoned, not proved.
   * - 92, 101
     - ``mbist_march.sv:38`` and ``:56``, last and active of the two-port
       march
     - The count stays 20,491 and fault-free macros pass. Only an injected
       fault shows it, which the unit testbench does and the top-level
       bench cannot.
   * - 99
     - ``sp_window.sv:90``, channel 2 takes a P2 symbol as good
     - The Doppler estimator gives a P2 symbol no sign, so the window drops
       it at the next symbol end, where the fill starts again as it does
       without the mutant. ``p2`` runs P2 on channel 2 and passes.
   * - 103
     - ``sp_window.sv:122``, pending phase of channel 0 loaded in every
       cycle in which its good condition holds, not only at its symbol end
     - Channel 0's pending phase then takes the phase on the symbol bus,
       which may be another channel's, but only after channel 0 has seen
       an SP of its next symbol and before its sign arrives, a window of a
       few cycles. A symbol that ends that close to the next car_sym also
       has its engine load overlap the next symbol's SP writes, the case of
       R2-1, where the model no longer gives the profile. Reasoned, not
       tried.
   * - 104
     - ``dp_engine.sv:812``, peak taken at every bin instead of bin 256
     - The peak is fixed before the readout starts. Reasoned, not proved.

Round 9 draws from the RTL with the capture gates (``capture_pulse``), so
its numbers differ. The draw changed in two places. Mutant 30 of round 8
(``rst_sync.sv:19``) gave way to 18, and a control mutant that ``length``
caught (``cp_fetch.sv:116``, the escape condition of channel 3) gave way to
97. Both new mutants sit in the carrier-clock capture gate ``u_car_pulse``
and survive:

* 18, ``capture_pulse.sv:35``, ``armed`` stuck at 0 in the gate enable, so
  the gate passes no pulse after a shift.
* 97 (control), ``capture_pulse.sv:44``, the gate's test enable stuck at 1,
  so the gate never closes.

Both change only the pulses of the carrier tree in capture after a shift.
The RTL has no scan chains to unload what those pulses capture, and the
interface holds test_mode and scan_en static in functional use, so the
top-level bench makes no shift. Reasoned, not tried. The unit testbench of
``clk_rst`` counts the capture pulses of both trees (not run here).

The other survivors of round 9 are those of round 8 under new numbers: 9,
15 and 30 (29 of round 8), and in control 92, 100, 102, 104 and 105 (92,
99, 101, 103 and 104).

Mutant 26 (``clock_mux.sv:9``, the result clock mux's test input inverted,
25 before the ``steer`` mutant entered the draw) survived rounds 1 and 2 and
is caught by the test-mode check in ``tap``.

Planted faults
--------------

Eight faults of this design stand under ``[[fault]]`` in the sign-off
configuration. The sign-off tool plants each one in a copy of the project
and its build, and the named bench run or command must fail there while it
passes on a clean copy. Five patches in ``tests/cases/faults/`` damage the
memories, the self-test, the engine or the pilot extraction. The other three damage a copy of a
built netlist with the generators of the project checks' bad inputs
(Project checks).

======================== ================================================ ==========================
fault                    planted                                          caught by
======================== ================================================ ==========================
sp_cell_stuck            bit 5 of word 37 of every 512x32 memory reads 1  ``mbist``: MBIST_STAT reads
                         (a stuck-at-1 cell, on both access paths)        0d2dc3fe, failing macros 0
                                                                          to 7
tp_port_b_bit            bit 3 of port B's read data of every 256x32      ``mbist``: MBIST_STAT reads
                         memory stuck at 0                                0d2dfc02, failing macros 8
                                                                          to 11
bist_en_guard            BIST_EN falls in the cycle after the last march  ``mbist``: the assertion
                         read (DRAIN_WAIT of 0)                           ``bist_b_guard`` of
                                                                          ``u_tb_mem[0]``
peak_cleared_in_readout  the engine clears its peak at readout bin 100,   ``workload``: the assertion
                         after dp_stats has taken it, so no result word   ``peak_held_in_readout``
                         changes                                          of the engine
isdbt_mode3_segment      ISDB-T mode-3 segments end at carrier 432 of     ``isdbt``: the timing word
                         the segment, not 431                             of channel 3's profile in
                                                                          the segment case
pad_inverter             an inverter after the car_valid pad in           ``check_pads.py``: passes
                         ``1_synth.v``                                    sg13g2_inv_1 u_bad_inverter
shift_disturb            RESET_B of flop 600 of chain 0 on the core       ``sim_scan_shift.py``: A_MEN
                         tree, A_MEN of ``u_cp_mem[0]`` tied to 1, in     = 1 during shift, RESET_B at
                         ``6_final.v``                                    0, chain 0 broken
capture_gate_open        the core capture gate's GATE tied to 1 in        ``sim_capture.py``: core and
                         ``6_final.v``                                    result trees see 16 edges
======================== ================================================ ==========================

The table comes from ``signoff run signoff/pma_chip.toml --only faults`` on
the configuration and patches of this section, with the synthesized
netlist, final netlist and chain view of run 48 in the build folder. All six
were caught, in 553 s with 8 jobs, and with the seventh added all seven, in
678 s with 4 jobs. Runs 57 and 58 caught all eight in ``make signoff``
(597 s and 761 s beside the other checks). The port B fault is the defect that
control mutant 92 (a march that skips port B) would let through. The bench
catches the defect with the design as it stands, but it still cannot tell
that mutant from the design, because a good memory reads the same on both
ports.

Coverage
--------

Coverage (``signoff run ... --only coverage``) also needs every run to pass,
so rounds 1 to 3 ran on the same ``--without-misses`` files. Rounds 1 and 2
ran on the working tree on top of commit 87cbb30. Round 3 ran on commit
c7b4b4e and again on commit 5057d90, with the same figures. Round 4 ran on
commit 2593124 and on the tree of commit 0944a97 with the run files from
before 2593124. Both give the figures of round 4 and the same ten points
left uncovered, so the shorter runs lose no line or branch. Run 40 and the
CI run on commit 7f7ad62 give the figures of round 4 as well.

===== ===================================================== =============== ===============
round bench                                                 lines           branches
===== ===================================================== =============== ===============
1     symbol spacing fixed, no new cases, no exclusions     98.8% (2,247 of 96.9% (1,157 of
                                                            2,274)          1,194)
2     round 3 of the mutants, four exclusions               99.5% (2,255 of 99.4% (1,182 of
                                                            2,267)          1,189)
3     round 6 of the mutants, four exclusions               99.6% (2,289 of 99.5% (1,189 of
                                                            2,299)          1,195)
4     round 10 of the mutants, three exclusions             99.2% (2,373 of 99.2% (1,229 of
                                                            2,391)          1,239)
5     round 11 of the mutants, three exclusions             99.2% (2,376 of 99.0% (1,231 of
                                                            2,396)          1,243)
6     round 13 of the mutants, three exclusions             99.4% (2,381 of 99.4% (1,235 of
                                                            2,396)          1,243)
7     round 14 of the mutants, three exclusions             99.4% (2,381 of 99.4% (1,235 of
                                                            2,396)          1,243)
===== ===================================================== =============== ===============

Round 5 leaves twelve points: the ten of run 40's list below, and the 16K
and 32K arms of the PRBS start that commit d7ef395 added to
``pilot_extract``, which no run reaches because none uses those sizes.

Round 6 (``signoff run signoff/pma_chip.toml --only coverage --out
build/so_cov13 -j 6`` on commit b4341b9) leaves eight. The captures of
``tap`` reach the clear of the capture gate's flops
(``capture_pulse.sv:26``) and the FIFO overflow (``car_ingress.sv:97``), and
channel 3 of ``p2`` reaches the fill count held at 16 (``sp_window.sv:84``)
and rho of a measurement whose CP power is zero (``doppler_est.sv:477``),
since it has no CPs. The other eight points of round 5 remain.

Round 7 (``signoff run signoff/pma_chip.toml --only coverage --out
build/so_cov -j 4`` on commit 5b04c80) leaves the same eight points.

The new cases reach the saturation of the AGC gain word, rho of a channel
with no CPs, a profile with no path, every pause state of the TAP and the
test-mode resets. The sign-off configuration holds three exclusions, each
for code that no input reaches: the default arms of the state machines of
``doppler_est`` and ``mbist_ctrl`` (enumerated states written only with
their members) and the default arm of ``twiddle_rom`` (addressed with 0 to
128 only). The fourth exclusion of rounds 2 and 3, the overflow branch of
``car_ingress``, is not in the configuration, and it counts as uncovered in
round 4 and in run 40.

Run 40's list of uncovered code holds these ten points:

* ``capture_pulse.sv:26``, the clear of the capture gate's flops by the
  shift select. The top-level bench never raises scan_en with test_mode, so
  it makes no shift.
* ``car_ingress.sv:97``, the FIFO overflow. The FIFO is read in every core
  cycle in which it is not empty, faster than the carrier bus can fill it,
  and both sides share every reset.
* ``cp_fetch.sv:167``, a deferred table fetch. We did not find the input.
* ``doppler_est.sv:435``, a channel reset in the 40 or so cycles of a
  running rho measurement. The SPI write cannot be placed that closely.
* ``doppler_est.sv:477``, rho of a measurement whose CP power is zero. We
  have not traced which input reaches it.
* ``dp_engine.sv:211`` and ``:218``, a profile with no valid slot. A window
  becomes ready only after an SP write, which needs SP_START below
  CARRIERS, so only a host that changes the configuration of a running
  channel reaches it.
* ``dp_engine.sv:234``, an engine that waits for a free buffer. With one
  engine the readout (515 cycles) ends long before the next load needs its
  buffer.
* ``dp_engine.sv:370``, a loaded SP value negated by the held PN chip
  (``pn_hold``). We have not traced which input reaches it.
* ``sp_window.sv:84``, the fill count held at 16, which needs seventeen
  signs of a channel in a row.

Carriers past the count (``pilot_extract.sv:338``) and the long-symbol rule
of ``steer`` are reached again in round 3, since ``--without-misses`` keeps
the long symbol of ``length``.
