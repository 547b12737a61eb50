Interface of pma_chip
=====================

The chip takes OFDM carriers for up to four channels on the carrier bus and
returns a gain word, a fine-timing word and an interpolation-depth word per
channel and symbol on the result bus. A host sets it up over SPI. The TAP
gives boundary scan and the memory self-test. This document is what the
testbench is written from.

Pins
----

All signal pads are 3.3 V IO cells. Inputs are ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut30mA``, rated for a board load of 8 pF.

============== ===== ====== =======================================================
pin            dir   side   function
============== ===== ====== =======================================================
car_clk        in    west   carrier clock, 100 MHz, free-running
car_valid      in    west   a carrier on this edge
car_sym        in    west   first carrier of a symbol (with car_valid)
car_chan[1:0]  in    west   channel of the carrier
car_re[11:0]   in    west   real part, two's complement; bits 3:0 are scan_in[3:0] in test mode
car_im[11:0]   in    north  imaginary part, two's complement
res_clk        out   north  result clock, core_clk / 2 (60 MHz)
res_valid      out   north  a result word on this edge
res_chan[1:0]  out   north  channel of the word
res_kind[1:0]  out   n/e    kind of word (table below)
res_data[15:0] out   east   the word; bits 3:0 are scan_out[3:0] in test mode
core_clk       in    south  core clock, 120 MHz (southwest corner)
rst_n          in    south  chip reset, active low
test_mode      in    south  1 selects scan and at-speed test; static
scan_en        in    south  1 shifts the scan chains; its fall starts a capture of two pulses
spi_sck        in    south  SPI clock, at most 7.5 MHz
spi_csn        in    south  SPI select, active low
spi_mosi       in    south  SPI data in
spi_miso       out   south  SPI data out
tck            in    south  TAP clock, at most 25 MHz
tms            in    south  TAP mode select
tdi            in    south  TAP data in
tdo            out   south  TAP data out
trst_n         in    south  TAP reset, asynchronous, active low
============== ===== ====== =======================================================

test_mode and scan_en are held low in functional use.

Carrier bus
-----------

The chip samples car_valid, car_sym, car_chan, car_re and car_im on the
rising edge of car_clk. Inputs must be stable from 4.0 ns after the rising
edge at the car_clk pin until the next rising edge (input delay 0.0 to 4.0 ns
against car_clk at the pins). car_clk must keep running after the last
carrier, because the word needs further car_clk edges to reach the core.

Each channel's carriers arrive in ascending carrier index, starting at index
0 with car_sym set. A channel's symbols start at least 13,440 core_clk cycles
apart, the useful part of a 1K symbol in an 8 MHz channel. The chip makes
every profile of four such channels when each channel's symbols also end (at
their last carriers) at least 11,600 core_clk cycles apart, the time of four
profiles on the one delay-profile engine. Each cycle in which a load of the
SP memory waits (section Where requests meet) adds a cycle to that spacing,
at most 170 in all at the highest carrier rate. Below it, and for symbols that
start closer together, symbols are processed, but a channel's profile may be
skipped, and a depth word may carry the rho of a later symbol. Carriers of
different channels may be interleaved in any way, at most one carrier per
car_clk edge. A channel's symbol ends when its
programmed carrier count has arrived, or at its next car_sym, whichever comes
first. A symbol that ends at car_sym before the count, or that runs past the
count, sets the channel's length-error bit and gives no timing or depth
word. A symbol that ends early gives no gain word either, and its power is
left out of the next symbol's gain word. The gain word of a
symbol that runs past its count has already left at the count, because the
AGC takes its symbol end from the count. The timing and depth words of a
symbol that runs past its count are withheld when its first extra carrier
arrives before its profile is done, at least 3,400 core cycles after the
count. When the channel's symbol ends keep the spacing above, only that
symbol's words are withheld, even when the next symbol ends before the long
symbol's profile is done.
Carriers past the count are dropped until the next car_sym.

After a reset of the chip, of the ingress or of the channel, the channel
drops all carriers until its first car_sym.

A channel whose enable bit in CONTROL is 0 takes no carriers. Clearing the
bit drops the channel's frame lock and starts its window row again, and a
symbol cut by it gives no words. It also drops the channel's profile that
is waiting for the engine or under way, so no timing or depth word is made
from a window that was ready before the bit was cleared. Once the bit is set
again the channel drops carriers until its first car_sym, and it gives a
profile only after it has found the frame start again and seen Dy good data
symbols in a row. The enable bit clears neither the channel's registers and
memories nor its AGC loop and DOPPLER. DOPPLER from the first symbol after
an enable is not defined, because that symbol is correlated with the CP
values left from before the clear.

The front end applies the chip's timing words as follows. It moves a
channel's FFT window only between two symbols, by exactly the value of a
nonzero timing word (in profile bins), and it makes the move at the
FT_APPLY-th symbol whose car_sym it sends after the word has arrived on the
result bus. A positive word moves the window later, so every path delay drops
by the word. FT_APPLY is 1 to 3, and 0 tells the chip that the front end never
moves the window. The front end makes no other move of the window while
FT_APPLY is above 0. The chip leaves out of its Doppler and profile
measurements every symbol from the word up to and including the
(FT_APPLY + 1)-th symbol start after it. With FT_APPLY = 0 no symbol is left
out. A timing word is made only in a core cycle in which its channel is
enabled and out of reset, and the chip starts this count in that cycle for
every word it makes. The count goes on through a channel reset or a cleared
enable bit, at every car_sym of the channel that enters the FIFO. A word
that starts the count drops every other profile of its channel whose symbol
ended before the word, waiting for the engine or under way, so no further
timing or depth word is made from a window measured before the move. With
FT_APPLY = 0 no profile is dropped. rst_n clears the count, so after rst_n
rises the host keeps each channel disabled for FT_APPLY + 1 of its symbol
periods, with the FT_APPLY in use before the reset, unless the front end has
dropped its pending moves. While the
FIFO is full a carrier
is dropped and the overflow bit is set. At the architecture's carrier rate
(at most one per car_clk edge, 100 MHz, against a core of 120 MHz) the FIFO
never fills.

Result bus
----------

res_clk is core_clk divided by two. The chip changes res_valid, res_chan,
res_kind and res_data after a rising edge of res_clk, and the receiver samples
them on the next rising edge of res_clk. At the pins, into a load of up to
8 pF, the outputs change no earlier than 0.0 ns after the rising edge of
res_clk that launches them and settle at least 7.5 ns before the next rising
edge. The receiver therefore sees them valid from 7.5 ns before each rising
edge of res_clk until 0.0 ns after it (7.5 ns of setup and 0.0 ns of hold).
Every word is on the bus for exactly one res_clk cycle.

================ ========== ===========================================================
res_kind         word       res_data
================ ========== ===========================================================
0                gain       gain word of the channel's AGC loop, signed Q8.8 in log2 units
1                timing     fine-timing correction, signed, in profile bins
2                depth      [15:14] interpolation depth code, [13:0] Doppler rho (Q0.14)
================ ========== ===========================================================

Each symbol that ends without error gives one gain word. Each symbol whose
delay profile is computed gives one timing word followed by one depth word. A
profile is computed for every good data symbol from the Dy-th of a row of the
channel on, where a good symbol has the right length and the predicted grid
phase and is not left out after a timing word. The first
symbol that a channel takes after a reset or an enable only finds the grid
phase and is not good. A DVB-T2 symbol is good only when the channel has
found the frame start (FRAME) and knows the symbol's PN chip. The lock
symbol and the symbol after it are not good, and neither is the symbol
after one that ends early, because its chip is not known in time. An
ISDB-T symbol after one that ends early is good if it has the predicted
grid phase. P2 symbols of a found frame neither count nor break a row that
has reached Dy, and a shorter row starts again after them. A P2 symbol that
is left out after a timing word starts the row again like any other
left-out symbol. A DVB-T2 channel
with FRAME[4:0] = 0 gives no timing or depth words.

An ISDB-T channel therefore gives its first profile with the symbol that has
index Dy, counting the first symbol taken after the reset as 0. A DVB-T2
channel locks on the first data symbol after a P2 symbol that it has taken,
which is frame position N_P2 (FRAME[4:0]), and gives its first profile with
position N_P2 + Dy + 1. After a DVB-T2 symbol that ends early, the next
profile comes with the (Dy + 1)-th symbol after it.

Gain words are sent before timing and depth words. When the bus is idle a
gain word goes out on the first res_clk edge after it is ready, at most 18
core_clk cycles after the car_clk edge that sampled the symbol's last carrier.
Words of one kind leave in the order they were made. res_valid is low while
the result logic is in reset. rst_n clears the bus at once, at any point of a
res_clk cycle, so the receiver ignores the bus from the fall of rst_n until
the result logic has left reset (section Resets).

SPI
---

The SPI port is a slave in mode 0 (clock idle low, data sampled on the rising
edge and changed on the falling edge), most significant bit first. spi_sck
may run at most at core_clk / 16 (7.5 MHz), and spi_csn must stay high for at
least 4 core_clk cycles between frames.

A frame is 56 bits: a read bit (1 read, 0 write), a 15-bit word address, 8
turnaround bits (ignored), and 32 data bits. In a read frame the chip drives
the register or memory word on spi_miso during the 32 data bits. In a write
frame the chip takes the 32 data bits and writes them when the last bit has
been sampled. A frame cut short by spi_csn writes nothing. spi_miso is 0
outside a read's data bits.

While the core is in reset, reads return zeros and writes are ignored.

Registers
---------

Addresses are word addresses. Unlisted addresses read as 0 and ignore
writes. RW registers read back their fields as written and 0 in the other
bits. rst_n sets every register
to the value in its reset column. A channel reset, which the self-test also
applies, changes only GAIN and DOPPLER of the channel (section Resets).

Global registers:

======= =========== ==== ========== ====================================================
address name        type reset      fields
======= =========== ==== ========== ====================================================
0x0000  CHIP_ID     RO   0x504D4101 chip identifier
0x0001  CONTROL     RW   0          [3:0] channel enable
0x0002  SOFT_RESET  RW   0          [0] ingress, [4:1] channel 0 to 3, [5] delay-profile
                                    engines; a unit is held in reset while its bit is 1
0x0003  STATUS      W1C  0          [3:0] length error per channel, [4] FIFO overflow,
                                    [11:8] grid phase lost per channel
======= =========== ==== ========== ====================================================

Channel registers, at base 0x0100 for channel 0, 0x0200 for channel 1,
0x0300 for channel 2 and 0x0400 for channel 3:

====== ============= ==== ===== ==========================================================
offset name          type reset fields
====== ============= ==== ===== ==========================================================
0x00   MODE          RW   0     [0] standard (0 DVB-T2, 1 ISDB-T), [3:1] FFT size code,
                                [6:4] pilot pattern (0 PP1 to 7 PP8)
0x01   CARRIERS      RW   0     [14:0] active carriers per symbol
0x02   SP_START      RW   0     [14:0] carrier of window slot 0, a multiple of Dx
0x03   CP_COUNT      RW   0     [9:0] CP memory entries in use, 0 to 512
0x04   AGC_TARGET    RW   0     [15:0] target of log2 of the symbol power, Q8.8
0x05   AGC_LOOP      RW   0     [3:0] loop gain shift, [31:16] gain word after reset
0x06   FT_MARGIN     RW   0     [9:0] fine-timing margin in bins
0x07   PATH_SHIFT    RW   0     [4:0] a bin is a path above peak / 2^PATH_SHIFT
0x08   DEPTH_THR0    RW   0     [13:0] rho threshold 0, [29:16] rho threshold 1
0x09   DEPTH_THR1    RW   0     [13:0] rho threshold 2
0x0A   FRAME         RW   0     [4:0] DVB-T2 P2 symbols per frame (0 turns frame counting
                                off), [27:16] symbols per frame, P2 symbols included
0x0B   FT_APPLY      RW   0     [1:0] symbol starts from a timing word to the front end's
                                window move, 0 when the front end never moves it
0x10   SEG_SEED0     RW   0     [10:0] ISDB-T PRBS seed of the lowest segment in
                                frequency
...    ...                      the segments above it, in frequency order
0x1C   SEG_SEED12    RW   0     [10:0] ISDB-T PRBS seed of the highest segment
0x20   GAIN          RO   0     [15:0] last gain word, and AGC_LOOP[31:16] as it
                                stands until the first gain word after a reset
0x21   DOPPLER       RO   0     [13:0] rho, [31:16] angle of the squared correlation
                                (pi = 2^15)
0x22   DELAY         RO   0     [9:0] first path (signed bins), [25:16] maximum echo
                                delay (bins)
0x23   RMS_DELAY     RO   0     [15:0] RMS delay in bins, Q8.8
0x24   STEERING      RO   0     [15:0] last timing word, [17:16] last depth code
====== ============= ==== ===== ==========================================================

Memory windows, one 32-bit word per address:

=============================== =====================================================
addresses                       memory
=============================== =====================================================
0x4000 + 0x200*c + i, i < 512   CP memory of channel c, entry i
0x6000 + 0x200*c + i, i < 512   SP window memory of channel c, slot i
=============================== =====================================================

CP memory entry: [31:24] distance to the previous CP position (entry 0: the
position itself), where 0 is an escape that advances the position by 255 and
holds no CP; [23:12] and [11:0] the previous symbol's CP value. Every
position of the table must be below 32,768. The host writes the gaps of the
standard's CP table before enabling the channel.

SP memory slot ``i``: [31:24] chips ``8i`` to ``8i + 7`` of the DVB-T2 frame
PN sequence, chip ``8i + b`` in bit ``24 + b``, where chip ``l`` belongs to
the symbol at position ``l`` of the frame counted from its first P2 symbol;
[23:12] and [11:0] the SP estimate of window slot ``i``. The host writes the
PN chips of the standard (ETSI EN 302 755, clause 9.2.2) for the frame
length in use before enabling a DVB-T2 channel with FRAME set. The chip
writes only bits 23:0 of a slot.

The memory self-test overwrites every entry of both memories, so the host
loads the CP table and the PN chips again after it. A window write made
while the test runs lands after the march and is kept (section Memory
self-test).

Where requests meet
-------------------

* SPI against the pipeline on a CP or SP memory: the pipeline goes first and
  the SPI access waits for a free cycle, which always comes within half an
  SCK period. A read returns the word as it was in the cycle of the access. A
  write to a CP entry's value bits while the channel runs is overwritten at
  that CP's next carrier. The Doppler correlation of the symbol during which
  it is written may use the old or the new value.
* An engine's load against pipeline writes, PN chip reads and SPI accesses
  to the SP memory: the pipeline write goes first, then the PN read (at most
  one per symbol and channel), then the SPI access, and the load waits a
  cycle for each.
* Two SPI writes to one register: the later frame wins.
* A soft reset against traffic: the unit drops what it holds, and its
  outputs are idle while it is in reset. A channel takes carriers again from
  the first car_sym that reaches it after it leaves reset (section Resets).
  A car_sym sampled on a car_clk edge after that core_clk edge always
  reaches it in time, and one sampled 50 ns or more before that edge never
  does. The first SPI access after the bit clears is served.
* MBIST against function: MBIST holds the pipeline and engines in reset for
  its whole run, so carriers are dropped, and no result word leaves.
  Register accesses are served as usual. An SPI access to a memory window
  waits until the self-test ends, so the host must not read a window while
  the test runs (the read data would be late). A window write may be made,
  and it lands in the first cycle after the run (section Memory self-test).

Resets
------

============ ======================================================================
reset        effect
============ ======================================================================
rst_n        the whole chip but the TAP; registers go to their reset values
trst_n       the TAP alone; IDCODE is selected and the BSR update flops are cleared
ingress      both sides of the carrier FIFO, which is emptied, and every channel
             then drops carriers until its own next car_sym
channel c    channel c's pipeline context with its frame lock, Doppler and AGC
             state, its window fill, and its profile waiting for the engine
             or under way, so no timing or depth word is made from a window
             that was ready before the reset; GAIN returns to
             AGC_LOOP[31:16] and DOPPLER to 0, while DELAY, RMS_DELAY and
             STEERING keep their values
engines      every delay-profile engine and the statistics; profiles under way
             or pending are dropped
============ ======================================================================

No reset clears or writes the CP or SP memory.

trst_n takes effect at once. The TAP follows tms from the first rising edge
of tck after trst_n rises.

rst_n clears the result logic at once. It reaches the core through a
two-flop synchronizer on core_clk in both directions, so the core enters
reset on the second rising core_clk edge after rst_n falls (the third when
the synchronizer resolves late). From the next edge until the core leaves
reset, the CP and SP memories take no access. core_clk must run while rst_n
is low, and rst_n must stay low for at least five core_clk periods, so that
the last rising edge of res_clk before it is held low comes before rst_n
rises. The events
below are counted in rising core_clk edges after rst_n rises, and when the
synchronizer resolves late every event comes one edge later.

===== ======================================================================
edge  event
===== ======================================================================
2     the core leaves reset, and the SPI port samples its pins from edge 3
      on, so a frame may start there
3     the ingress, the channels and the engines leave reset
5     first rising edge of res_clk. The result logic leaves reset at its
      second rising edge (edge 7).
===== ======================================================================

While rst_n is low, res_clk is held low from the fifth rising core_clk edge
after rst_n falls (the sixth when the synchronizer resolves late), and none
of its phases is cut short.

A write of SOFT_RESET puts a unit into reset, or releases it, on the fifth
rising core_clk edge after the rising spi_sck edge that samples the frame's
last bit (the sixth when the SCK synchronizer resolves late).

Whichever reset it leaves, the ingress takes carriers from the third rising
car_clk edge after the core_clk edge on which it leaves reset (the fourth
when its own synchronizer resolves late). Carriers sampled earlier are
dropped.

TAP
---

IEEE 1149.1 TAP with a 4-bit instruction register that captures 0b0001.

========== ========== ============ ==================================================
code       name       register     use
========== ========== ============ ==================================================
0000       EXTEST     BSR (57)     drive the output pads from the BSR
0001       SAMPLE     BSR (57)     sample and preload
0010       IDCODE     32           0x1504D001 (after reset)
1000       MBIST_CTRL 2            [0] start the self-test, [1] clear its result
                                   (a start clears it as well)
1001       MBIST_STAT 32           [0] done, [1] fail, [13:2] failing macros,
                                   [31:14] core cycles from start to done
1111       BYPASS     1            and every other code
========== ========== ============ ==================================================

The boundary-scan register covers every signal pad except tck, tms, tdi, tdo,
trst_n, test_mode and scan_en. Its cells are numbered from tdo, so cell 0 is
the first bit shifted out and cell 56 is next to tdi. An input cell samples
its pad. An output cell captures the core's output and, in EXTEST, drives
the pad from its update flop.

======== ====================== ======
cell     pad                    kind
======== ====================== ======
0 to 15  res_data[0] to [15]    output
16, 17   res_kind[0], [1]       output
18, 19   res_chan[0], [1]       output
20       res_valid              output
21       res_clk                output
22 to 33 car_im[0] to [11]      input
34 to 45 car_re[0] to [11]      input
46, 47   car_chan[0], [1]       input
48       car_sym                input
49       car_valid              input
50       car_clk                input
51       core_clk               input
52       rst_n                  input
53       spi_sck                input
54       spi_csn                input
55       spi_mosi               input
56       spi_miso               output
======== ====================== ======

Within a row the cell numbers and the pad bits rise together, so
res_data[k] is cell k.

tms and tdi are sampled on the rising edge of tck and must be stable from
10 ns after the preceding rising edge; tdo changes on the falling edge and
is valid 10 ns after it. In test mode the scan outputs on res_data[3:0]
follow the timing of tdo. The tester drives the scan
inputs on car_re[3:0] on the falling edge of tck, so they change 20 ns after
a rising edge and are stable from 30 ns after it until the next falling edge.
The test clock reaches the first flop of each chain through the core or
carrier tree, about 2 ns after the pin edge at the fast corner, and an input
launched on the rising edge would race it.

Memory self-test
----------------

A write of MBIST_CTRL with bit 0 set starts a run, whether or not bit 1 is
set. The events of the run below are counted in core_clk edges from the
falling tck edge in Update-DR of that write. The request passes a two-flop
synchronizer on core_clk, and when it resolves late every event comes one
edge later.

========= ======================================================================
edge      event
========= ======================================================================
4         memory-window accesses wait from this edge on, and the ingress, the
          channels and the engines are held in reset from edge 5
20,495    the run ends, after the 20,491 cycles that MBIST_STAT counts
20,496    done rises, and the ingress, the channels and the engines leave
          reset. A window access that waited is made in the cycle that ends
          at this edge.
========= ======================================================================

That cycle is the first after the run in which a window access may reach a
memory. A window write that arrives while the test runs is made there, after
the march, so the word keeps the written value. Only one window access can
wait. The next SPI frame replaces it, and if the run ends while that frame
is under way, the waiting write can land at the word that the new frame
addresses. After a window write the host therefore sends no further frame
until MBIST_STAT reads done.

A start that arrives while the core is in reset is lost, and rst_n stops a
run, so in both cases done stays 0. The core must therefore be out of reset
at the write that starts a run, and rst_n must stay high until MBIST_STAT has
been read with done set.

The ingress leaves reset on edge 20,496 and takes carriers again as after
any release of its reset (section Resets). Each channel starts again at the
first car_sym taken from then on. Until its CP table and PN chips are loaded
again, a DVB-T2 channel would lock and make profiles from the test pattern,
and with FT_APPLY above 0 the front end would move its window by their
timing words. The host therefore clears CONTROL before a self-test and sets
it again after reloading the tables.
