Pilot extraction and SP window
==============================

``pilot_extract`` is one pipeline shared by the four channels. Each carrier
picks up its channel's context (carrier index, PRBS state, ISDB-T segment,
Dx and Dy counters, grid sums, window slot, predicted grid phase, CP table
pointer, frame position and PN chip), updates it in the cycle it enters, and
flows through four register stages. The pipeline gives every carrier's power
to the AGC, the scattered pilots (SPs) of the predicted grid phase to
``sp_window``, the continual pilots (CPs) with their previous-symbol values
to ``doppler_est``, and one symbol-end pulse per symbol. ``sp_window`` writes
the SPs into the channel's SP memory and tells the engines when a window is
complete.

Every SP is written with its reference sign, its amplitude and, for
DVB-T2, the frame PN chip of its own symbol removed. The window therefore
holds sign-free estimates in every slot, whichever symbol wrote it, and an
engine may load it while the next symbol overwrites it.

The bit-exact references are ``model/pilots.py`` and ``model/window.py``.
Carriers arrive at most one per cycle, so the pipeline never stalls and has
no back-pressure.

Symbols and carriers
--------------------

A channel is live while its reset is released and ``cfg_enable`` is set. A
channel that is not live drops its carriers and its context, except the move
counter (section Timing moves), returns to the reset state. A live channel
takes carriers as follows.

====================================== ===================================================
carrier                                action
====================================== ===================================================
``in_sym``                             starts a symbol at index 0; if the channel's
                                       previous symbol had not reached its count, that
                                       symbol ends here with ``sym_ok = 0`` and a
                                       ``len_error`` pulse
no ``in_sym``, symbol running          takes index ``k`` (one more than the last)
no ``in_sym``, count reached           dropped; the first one gives a ``len_error`` pulse
no ``in_sym``, no symbol since reset   dropped
====================================== ===================================================

The carrier with ``k = cfg_carriers - 1`` ends the symbol with ``sym_ok = 1``
and carries ``pw_last``. A symbol that runs past its count has therefore
already given its ``sym_end`` with ``sym_ok = 1``, and its ``len_error``
pulse follows with the first extra carrier.

Pipeline
--------

Stage 0 is the cycle in which ``in_valid`` is high. Outputs are registers.

======= ===================================================================
stage   work
======= ===================================================================
0       context read and update, symbol start and end, reference bit, grid,
        slot and CP decisions; carrier squares split into 6-bit halves
1       power sum; reference sign applied to the carrier
2       ``pw_*`` out (two cycles after ``in_valid``), with ``pw_first`` on
        the carrier that started the symbol; grid sums; partial products of
        the amplitude scaling
3       estimate rounded; CP value write request
4       ``cp_*``, ``sp_*``, ``sym_*``, ``len_error``, ``phase_lost`` out
======= ===================================================================

The power is ``pw_power = re^2 + im^2``, exact in 24 bits. Each component is
split as ``x = 64*h + l`` (``h`` signed 6 bits, ``l`` unsigned 6 bits), so no
product in stage 0 is wider than 6 by 6 bits.

Reference sequence and amplitudes
---------------------------------

The reference bit ``r_k`` of carrier ``k`` comes from the PRBS
``x^11 + x^2 + 1``, one step per carrier index. With ``D1`` in bit 10 and
``D11`` in bit 0 of the state, the output is bit 0 and the feedback
``bit 2 xor bit 0`` enters at bit 10.

* DVB-T2 (ETSI EN 302 755, clause 9.2.2, Definition of the reference
  sequence): ``r_k`` is ``w_(k+K_ext)``, as the standard has it for
  normal carrier mode, where ``w`` starts from all ones and ``K_ext`` is 48,
  144 and 288 for 8K, 16K and 32K and 0 below 8K. At a symbol start the
  state is loaded with the state after ``K_ext`` steps, chosen by
  ``cfg_fft``: 0x37F for 8K, 0x1D1 for 16K, 0x7BD for 32K and 0x7FF (all
  ones) for every other code. The rule and the values of ``K_ext`` are typed
  from the standard and have not been checked against a copy of the text.
  In a signed symbol (see Frame position and PN chip) the symbol's chip of
  the frame-level PN sequence of the same clause is XORed into ``r_k`` for
  every carrier, so SPs and CPs leave without it.
* ISDB-T (ARIB STD-B31, clause 3.13, Pilot signals): the state is loaded from
  ``cfg_seg_seed`` segment ``s`` at the first carrier of segment ``s``, where
  ``s`` counts segments in frequency order from the lowest carrier. SEG_SEED
  ``s`` is therefore the seed of the ``s``-th segment from the bottom of the
  band, not of the segment numbered ``s`` in the standard, and the host
  loads the standard's seed of each segment at its frequency position. A segment is 108,
  216 or 432 carriers (``cfg_fft`` 1, 2, 3; any other code is taken as 108).
  The carriers after segment 12 (the upper band-edge CP) continue the
  sequence of segment 12.

A pilot carries ``A * (1 - 2 r_k)``. The estimate removes sign and amplitude:

``est = floor((s * x * G + 1024) / 2048)``, ``s = 1 - 2 r_k``,

for each of ``re`` and ``im``, where ``G = round(2048 / A)``. The sign is
applied first, as a 13-bit value, so rounding is half up on the signed
product. Because ``|x| <= 2048`` and ``G <= 1536``, ``|est| <= 1536``, so no
saturation is needed.

========================== ============= ======== =============================
pilot                      A             G        clause
========================== ============= ======== =============================
DVB-T2 SP, PP1 and PP2     4/3           1536     EN 302 755, 9.2.3 (amplitudes)
DVB-T2 SP, PP3 and PP4     7/4           1170     EN 302 755, 9.2.3
DVB-T2 SP, PP5 to PP8      7/3           878      EN 302 755, 9.2.3
DVB-T2 CP, 1K and 2K       4/3           1536     EN 302 755, 9.2.4 (amplitudes)
DVB-T2 CP, 4K              4 sqrt(2)/3   1086     EN 302 755, 9.2.4
DVB-T2 CP, 8K and above    8/3           768      EN 302 755, 9.2.4
ISDB-T SP and CP           4/3           1536     STD-B31, 3.13
========================== ============= ======== =============================

A carrier listed in the CP table is scaled with the CP amplitude unless it
is an SP of the symbol. EN 302 755 sends a CP that falls on an SP position
at the SP amplitude, so the chip scales such a carrier with the SP
amplitude. A carrier counts as an SP of the symbol when it would go out as
an SP by the rules of SP output below, with the window limits left out. Its
SP estimate and its CP value are one estimate, so the same scaling reaches
the SP window, ``doppler_est`` and the CP memory. In a symbol that sends no
SPs every CP keeps the CP amplitude. These are the symbols of an acquiring
channel and, for DVB-T2, unsigned symbols, P2 symbols by position and every
symbol of an unlocked channel.

Every CP value is therefore the channel at its carrier, with the reference
sign and the amplitude of its own symbol removed. The value written back for
the next symbol was divided by ``A_SP`` where the carrier was an SP, and the
next symbol, whose grid differs, divides the same carrier by ``A_CP``. Both
values estimate the same channel, so their product is the correlation that
``doppler_est`` forms (see Doppler estimator and AGC loop, section What it
measures).

Grid phase
----------

A grid carrier has ``k mod Dx = 0``; its grid is ``j = (k / Dx) mod Dy``. The
SPs of symbol ``l`` are the grid carriers with ``j = l mod Dy`` (EN 302 755,
clause 9.2.3: ``k mod (Dx*Dy) = Dx*(l mod Dy)``). Until it has found the
frame start the chip does not know ``l``, and it finds ``j`` from boosted
power. Once locked it still finds ``j`` and checks it against the frame
position.

Sums. Per channel, 16 unsigned 20-bit sums in a ring whose head is always the
grid of the next grid carrier. Each summed grid carrier adds
``pw_power >> 10`` (at most 8192) to its grid, except carriers in the CP
table. The ring is never cleared. In the symbol's first round each grid
carrier writes its own value instead of adding, and every symbol sums at
least one round, so no sum of an earlier symbol reaches the scan. The ring
shifts only on a summed grid carrier or during the scan, and one clock gate
per channel (``clock_gate``, test enable on ``test_mode``) takes the place of
an enable multiplexer on its 320 flops. Summing runs in whole rounds of Dy grid carriers, and stops at the
first round start ``k`` where 64 rounds are summed or
``k + Dx*Dy + 24 > cfg_carriers``. The largest sum is ``64 * 8192 = 2^19``,
so the sums never overflow. Because the grids interleave, the 64 rounds see
the same part of the band on every grid.

Decision. At the stop the ring rotates Dy times and the scan keeps the
largest sum (the lowest grid on a tie) and the smallest. The found phase is
the grid of the largest sum. For DVB-T2 the symbol is a P2 symbol when
``min >= max - (max >> 2)``, that is every grid within 25 % of the largest.
A data symbol gives about 16/9 (PP1, PP2) or more on the SP grid against 1 on
the others, a min/max near 0.56, while a P2 symbol has pilots on every
grid. ISDB-T never reports P2.

Timing margin. The scan result is ready ``Dy + 4`` cycles after the stop
carrier's stage 0, at most 20 cycles. The stop carrier is at most
``cfg_carriers - 24``, so the last carrier enters at least 23 cycles later
and reads the result. ``cfg_carriers`` must be at least ``Dx*Dy + 24``.

Prediction, at the end of each symbol:

=========================================== =============== ============== ==============
symbol end                                  next prediction ``sym_phase``  ``phase_lost``
=========================================== =============== ============== ==============
first after reset or enable, data (acquire) found + 1       found          0
P2, first after reset or enable included    ``N_P2``        found          0
data, found = predicted                     found + 1       found          0
data, found /= predicted                    found + 1       found          1
early end (``sym_ok = 0``)                  predicted + 1   predicted      0
=========================================== =============== ============== ==============

All additions are modulo Dy, and ``N_P2`` is ``cfg_p2_count`` modulo Dy. The
first symbol after a reset sends no SPs. An early end during acquisition
leaves the channel acquiring. ``l`` counts the symbols of a T2 frame from its
first P2 symbol, as the chip-level carrier generator does, so the first data
symbol has ``l = N_P2``. The earlier plan set the prediction to 0 after a P2
symbol, which disagrees with that count for 8K with Dy 4 and for 16K and
32K. In a locked frame the P2 row applies to the symbol type given by the
frame position, not to the detector (see below).

Frame position and PN chip
--------------------------

A DVB-T2 channel with ``cfg_p2_count`` above 0 counts symbols through the
frame once it has found the frame start. The host programs the number of P2
symbols ``N_P2`` and the frame length ``L_F`` (P2 symbols included) in the
FRAME register, and loads the frame PN chips into bits 31:24 of the
channel's SP memory. Chip ``l`` is bit ``24 + l mod 8`` of word ``l / 8``,
so the 512 words hold positions 0 to 4,095. The pipeline writes SPs under
mask ``0x00FFFFFF`` and never disturbs the table.

Lock. The channel locks at the count end of a data symbol that follows a
detected P2 symbol and shows the predicted grid phase (``N_P2`` modulo Dy).
That symbol has position ``N_P2``. While locked, every ``in_sym`` advances the
position by one, from ``L_F - 1`` back to 0, and the symbol type comes from
the position: a P2 symbol when it is below ``N_P2``, else data.

========================================= ================================================
count end of a locked channel             result
========================================= ================================================
P2 by position, detector agrees           ``sym_p2 = 1``, prediction ``N_P2``
P2 by position, detector finds data       ``phase_lost``, lock dropped
data by position, found = predicted       ``sym_p2 = 0``, prediction found + 1
data by position, detector finds P2 or    ``phase_lost``, lock dropped, prediction
another phase                             found + 1
========================================= ================================================

An unlocked channel follows the detector as before, and a channel reset
drops the lock. An early end keeps the lock, because ``car_sym`` still marks
a symbol.

PN chip. At each ``in_sym`` of a locked channel the chip of the following
position is read from the SP memory. The read leaves from a request flop, is
granted in any cycle without a pipeline SP write of the channel, and the
byte returns two cycles after the grant. The channel's SPs are at least Dx
carriers apart, so the chip is held at most five cycles after ``in_sym``,
long before the count end of any symbol of ``Dx*Dy + 24`` carriers or more.
The new symbol is signed when its chip was held at its ``in_sym``:

* the symbol after the lock symbol is never signed, because no read was
  made for it;
* the symbol after an early end is never signed, because its read may still
  be under way;
* any other symbol of a locked channel is signed.

SPs. A DVB-T2 symbol sends SPs only when it is signed and is a data symbol
by position. An unlocked DVB-T2 channel, or one with ``cfg_p2_count = 0``,
therefore writes no SPs and never gives a window. A P2 symbol of a locked
frame writes no SPs, so a window filled before the P2 run stays valid
across it. A row shorter than Dy starts again after the P2 run, because
when the data symbols of a frame are not a multiple of Dy, the row across
the run repeats a phase, and the phase that it misses would hold slots from
before the lock or the last reset. ISDB-T carries no frame PN sequence, and its
channels write SPs as before.

CPs are scaled with the same reference bit, so a signed symbol's CP values
are sign-free too. ``doppler_est`` does not use the sign of the correlation
any more, and nothing depends on it.

Timing moves
------------

The front end moves a channel's FFT window only at a symbol start, by
exactly the value of a nonzero timing word, at the ``D``-th ``car_sym`` it
sends after the word has reached it (``D`` = ``cfg_ft_apply``, 1 to 3; 0
means the front end never moves). Each carrier of the first moved symbol
turns by a phase linear in ``k`` against the same carrier before, so no slot
or CP of an earlier symbol may be compared with it.

``steer`` pulses ``ft_step[c]`` with every nonzero timing word that leaves,
and a word leaves only in a cycle in which its channel is live. The channel
then loads ``D + 1`` into a move counter, and every ``in_sym`` while the
counter is above 0 marks its symbol as moving and counts down. With
``D = 0`` nothing is loaded, so no symbol is left out. The counter is kept
through a channel reset or a cleared enable bit and counts every ``in_sym``
of the channel then too, because the front end still makes the move at its
own count. A pulse in the cycle of an ``in_sym`` loads the counter, and that
symbol is not counted. The word reaches the front end some cycles after
``ft_step``, so the front end's ``D``-th symbol is the chip's ``D``-th or
``(D+1)``-th, and both are marked. ``sym_fresh`` is set at the end of a
symbol that was moving or that ends while the counter is above 0. A fresh
symbol is not correlated with its predecessor by ``doppler_est`` and
restarts the window fill, so:

* no profile is made from a window that holds slots of both timings, and
  none from a window that may be loaded after the move,
* the profile resumes Dy good symbols after the last marked symbol, from
  slots written at the new timing only, and
* rho is not measured across the move.

A word that loads the counter also drops every other profile of its
channel whose window was ready in or before the word's cycle, because those
windows measured the same error and may be loaded after the move.
``pilot_extract`` gives the load condition as ``move_load``, and ``steer``
and ``dp_engine`` drop the profiles (section Steering of the statistics
plan). The dead time also keeps the timing loop from acting twice on one error.
With ``D = 2`` a move costs ``D + 1 + Dy`` symbols without a timing word,
seven for Dy 4.

SP output
---------

An SP goes out when the channel is not acquiring, the carrier is a grid
carrier with ``j`` equal to the prediction, it lies in the window
(``k >= cfg_sp_start`` and ``sp_slot = (k - cfg_sp_start) / Dx < 512``),
and, for DVB-T2, the symbol is signed and a data symbol by position.
``cfg_sp_start`` must be a multiple of Dx. The slot is counted per grid
carrier from ``k = cfg_sp_start``, so no divider is needed.

CP table walk
-------------

The CP memory word and the escape code are those of the interface document.
The table of a channel is walked once per symbol, starting at entry 0 on
``in_sym``. ``cp_fetch`` holds two entries: the current one (its position,
the running sum of gaps with 255 per escape, its entry number and its
previous value) and the next one (its previous value). The carrier at the
current position is the CP. Every entry is read once and written once per
symbol.

Each channel compares its own carrier index with its current position, so
the hit is known early in stage 0. On a hit the next entry becomes current
and the read of the entry after it is requested in the same cycle. The CP
goes out on the CP stream in stage 4 with ``cp_prev`` carried down the
pipeline from the hit, and its estimate is written back with mask
``0x00FFFFFF``.

====================== ======================================================
cycle (hit in ``t``)   port of the channel
====================== ======================================================
``t``                  read of entry ``i + 2`` decided
``t + 1``              read on the port
``t + 3``              word in the read register; an escape adds 255 and
                       requests the following entry
``t + 4``              entry ``i + 2`` held (current or next)
``t + 4``              write of CP ``i`` (its stage 3 is ``t + 3``)
``t + 5``              the same write, if a read took ``t + 4``; it is sent
                       from the stage-4 registers
====================== ======================================================

Port rules, which every request follows:

* reads go first; a write that meets a read leaves one cycle later, and no
  read starts in that cycle;
* at most two entries are held or in flight, and a hit frees one slot in its
  own cycle;
* the first reads of a symbol are requested in the ``in_sym`` cycle, but
  wait while a CP write of the channel is in stages 1 to 3, because with a
  table of one or two entries they read an entry just written;
* a read after an escape waits for a cycle in which the port is idle and no
  stage-3 write is due, so it never defers a write. The next CP is then at
  least 255 carriers away, and the SPI window keeps its share of the port.

The CP of entry ``i + 2`` is held from ``t + 4``, so two gaps in a row must
add up to at least 4 carriers. A gap in these rules is the carrier distance
from one CP to the next, so an escape adds 255 to the gap in which it lies.
The table must keep these distances, at any carrier rate up to one carrier
per cycle:

================================== ===========================================
rule for the CP table              reason
================================== ===========================================
every gap at least 2 carriers      entry ``i + 2`` is held 4 cycles after the
                                   hit of CP ``i``
a gap of 1 only between gaps of at with 1 and 2 the deferred write of one CP
least 4                            meets the write of the next
first CP position at least 4       entry 0 is held 4 cycles after ``in_sym``
first CP position at least 7 when  the first read waits until that CP's write
the previous symbol has a CP in    has left stage 3
its last three carriers
================================== ===========================================

A CP that arrives before its entry is held is missed, and the rest of the
table is skipped until the next symbol. The first symbol after a reset sends
whatever value bits the memory holds as ``cp_prev``.

The 1K PP1 table of the chip-level carrier generator has its closest CPs at
546 and 549 and starts at 30. Of the tables that generator builds (groups 1
to 3 of the patterns it uses, reduced to the FFT size), the 8K PP7 table has
a gap of 1 (1368 and 1369) between gaps of 72 and 126, the 2K PP5 table
starts at 4, and every other gap is 2 or more. We did not have the full
tables of the standard, so the rules are not checked against every mode.

SPI share. The port is busy at most ``max(4, 2m + 2)`` cycles in a row,
where ``m`` is the longest run of consecutive gaps of exactly 2 carriers.
The SPI window needs a free cycle within 128 cycles of its request, which
holds up to ``m = 62``. The tables above have ``m <= 1``, so the port is
free at least once in every 5 cycles. We found the rules and this bound with
a cycle model of the schedule, run on every sequence of up to 8 CPs with
spacings of 1 to 7 cycles after a symbol start; the model is scratch work
and not part of the repository. The unit testbench asserts a busy run of at
most 8 cycles, the bound for its densest table (``m = 3``).

Channel reset
-------------

A carrier in flight is killed at every stage boundary where its channel is
not live, so nothing of it leaves once the reset is seen: ``pw_*`` of the
carrier that entered in the last cycle before the reset, and the CP, SP,
symbol-end and error outputs of the last three. This holds for a reset of a
single cycle. The grid scan, the CP walk with a deferred CP write, the frame
lock with its PN read, and the whole ``sp_window`` state of the channel
clear, and the channel waits for ``in_sym``. The grid sums keep their
values, which the next symbol's first round overwrites, and the move counter
keeps counting (section Timing moves).

Outputs and added ports
-----------------------

================ ===== =====================================================
port             width meaning
================ ===== =====================================================
test_mode        1     test enable of the grid-sum clock gates (new port)
cfg_p2_count     5     per channel: FRAME[4:0]
cfg_frame_length 12    per channel: FRAME[27:16]
cfg_ft_apply     2     per channel: FT_APPLY[1:0]
ft_step          4     pulse per channel: a nonzero timing word was made
move_load        4     pulse per channel: ``ft_step`` loads the move counter
                       (live channel, ``cfg_ft_apply`` above 0)
pn_req           1     per channel: read of a PN table word, held until
                       ``pn_gnt``
pn_addr          9     per channel: word of the read
pn_gnt           1     per channel: the read takes the SP memory this cycle
pn_rdata         8     per channel: bits 31:24 of the SP memory read
                       register, two cycles after the grant
pw_first         1     with ``pw_valid``: the carrier started the symbol
                       (new port, for ``agc_loop``)
sym_end          1     one pulse per symbol end, with the fields below
sym_chan         2     channel
sym_ok           1     the symbol reached its count
sym_p2           1     a P2 symbol (only with ``sym_ok``)
sym_phase        4     found phase, or the predicted phase on an early end
sym_fresh        1     the symbol was moving or a window move was pending at
                       its end (see Timing moves)
len_error        4     pulse per channel: early end or first extra carrier
phase_lost       4     pulse per channel with ``sym_end``: found differs from
                       the prediction (new port, for STATUS[11:8])
================ ===== =====================================================

``sp_window`` takes ``cfg_std`` and ``cfg_pp`` (for Dy), ``phase_lost`` and
``sym_fresh`` beyond the unit table.

SP window
---------

Every SP is written to slot ``sp_slot`` of its channel's SP memory one cycle
after ``sp_valid``, as ``{8'h00, re, im}`` under mask ``0x00FFFFFF``. One
address and data register serves the four write ports.

At a symbol end ``sp_window`` updates the channel's fill:

============================================== ==================================
symbol end                                     fill
============================================== ==================================
good: ``sym_ok``, not P2, no ``phase_lost``,   fill + 1 (at most 16), and
no ``sym_fresh``, at least one SP sent         ``win_ready`` when it reaches Dy
P2 with ``sym_ok``, no ``phase_lost`` and no   unchanged once it has reached
``sym_fresh``                                  Dy, else 0
any other                                      0
============================================== ==================================

``win_ready[c]`` pulses in the cycle after the symbol end. A reset clears
the fill. The slots hold sign-free estimates, so ``pn_sign`` to the engines
is tied to zero in ``pma_core``.

Consequences of these rules: the lock symbol and the symbol after it send
no SPs, so after a reset a DVB-T2 window is first ready at the end of
position ``N_P2 + Dy + 1`` of the first frame whose P2 run the channel sees.
An ISDB-T window is first ready at the end of symbol ``Dy + 1``.
A P2 run does not interrupt the windows of a locked channel unless one of
its symbols is left out after a timing word. After a phase loss, an early end
or a left-out symbol the fill starts again.

Size and timing
---------------

We synthesized ``pilot_extract`` alone with Yosys (``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` against the slow Liberty,
``stat``), on the unit as committed before these changes and on the working
tree, with these results:

============================================ ======== ======= ============
step                                         cells    flops   area (um2)
============================================ ======== ======= ============
before (prefetch only after a hit)           14,151   2,617   237,148
CP prefetch, ``pw_first``                    16,198           267,088
grid ring without clear (first round writes) 14,292           262,172
one clock gate per grid ring                 12,685           239,890
per-channel CP compare, final                12,740   2,941   239,793
============================================ ======== ======= ============

``grid_power`` alone goes from 1,716 to 954 cells per channel. The CP
prefetch costs 324 flops, mostly the next entry's value (24 bits per
channel), the previous value carried down stages 1 to 3 (72 bits), and the
table tail and entry count per channel.

A trial placement of the unit alone in OpenROAD (flow synthesis script with
the top set to ``pilot_extract``, 50 % utilization, ``global_placement``,
``repair_design``, ``repair_timing``, ideal clock, 0.25 ns uncertainty, 5 %
late derate, 1 ns input and output delay, slow corner) gave a setup slack of
+0.01 ns, against 0.00 ns for the unit before these changes. The first
version of the prefetch, with one compare behind the channel multiplexer,
gave -0.16 ns from ``cfg_enable`` through the hit into the read request.
These trials are not part of the flow, and both figures are estimates until
the chip's synthesis runs.

The frame position, PN chip and timing moves were costed at chip level with
the flow's synthesis (``make synth``) on the committed RTL and on the same
RTL with the changed pipeline, window, Doppler, register and core files:

======================== ======== ====== ============
run                      cells    flops  area (um2)
======================== ======== ====== ============
before                   56,132   10,183 959,956
after                    56,410   10,240 966,339
======================== ======== ====== ============

The 278 cells are the per-channel frame state (about 28 flops each), the
two new registers and the PN read path, less the window's per-phase signs
and their wait for the Doppler sign. Synthesis also removes the unused sign
outputs of ``doppler_est`` and the engine's constant sign step (no
``pn_hold`` or ``cp_sign`` cell is left in the netlist).

We timed both netlists in OpenSTA before placement (slow corner, ideal
clock, 0.25 ns uncertainty, 5 % late derate, no wires). The worst endpoint
in ``pilot_extract`` has 1.71 ns of slack before and 1.83 ns after, and the
SP memory address, now muxed with the PN read, 7.21 ns before and 5.27 ns
after. A first version, which wrote the frame position at the lock, gave
0.85 ns through the count-end compare, so an unlocked channel now holds the
position of the lock symbol instead. These figures come without placement
and are no sign-off numbers.

Open points
-----------

**Frame closing symbol.** A T2 frame may end with a frame closing symbol,
whose pilots sit on every Dx carrier. A locked channel treats it as a data
symbol of its position. Its carriers on the predicted grid are pilots, but we
have not checked their amplitude against the standard, and its grid sums
look like a P2 symbol's, which drops the lock. Until this is settled the
host must not enable frame counting for a mode with a closing symbol.

**Lock on a false P2.** One P2 decision against the frame position drops the
lock, and the channel then writes no SPs until the next frame start. A deep
notch that hides one P2 symbol therefore costs up to a frame of profiles.

**CPs on the grid of a symbol without SPs.** The transmitter sends every
SP at the SP amplitude, but the chip takes a CP on the SP grid at that
amplitude only in symbols that send SPs. In the lock symbol, in the unsigned
symbol after it and in the unsigned symbol after an early end, such a CP
keeps the CP amplitude, although the chip predicts the grid of each of
them. The first two rho measurements after a lock therefore stay low. In
the model's run of the bench cases of commit a49b9b1 they are 15,795 and
15,931 for ``patterns`` channel 1 and 15,378 and 15,615 for ``p2`` channel
2, against 16,380 to 16,382 afterwards. A copy of the model made outside the repository, which
also took the SP amplitude on the predicted grid of every symbol that is not
a P2 symbol by position, gave 16,382 or 16,383 for all four. A DVB-T2
channel without frame counting never sends SPs, so its CPs on SP positions
keep the CP amplitude in every symbol.

**Timing word and symbol start in one cycle window.** The chip marks one
symbol more than the front end needs, which covers a word that reaches the
front end after a ``car_sym`` that the chip counted. It does not cover a
front end that applies a word later than its ``D``-th symbol, or that moves
its window by any other amount.

**Other limits.** The P2 margin of 25 % assumes that the channel changes
little over Dx*Dy carriers; a deep notch on one grid can hide a P2 symbol.
The DVB-T2 extended carrier mode (an index offset of ``K_ext``) is not
supported. The figures and clause numbers above are typed from the
standards named; they have not been checked against a copy of the text.
The ``held`` term in the per-channel CP compare is needed only when the host
lowers ``cfg_cp_count`` of a channel that has run, and for four-state
start-up. No vector set reconfigures a channel, so removing it goes
unnoticed by the unit testbench.

Verification
------------

``tb/unit/pilot_extract_tb.sv`` runs ``pilot_extract`` and ``sp_window``
together, with behavioural CP memories of two-cycle read latency and a
behavioural PN table that grants a read in any cycle without an SP write of
the channel and returns the byte two cycles later, as ``pma_core`` does. It
compares, in order, every ``pw_*``, CP, SP, symbol end (with ``sym_fresh``),
length error, CP memory write, SP memory write and ``win_ready`` against the
models, checks the output counts at the end, and asserts that no CP port is
busy for more than 8 cycles in a row. A vector file longer than its array
fails the run. CP writes are compared in order per channel, because a
deferred write may leave after a later write of another channel.
``cp_fetch`` asserts that no stage-3 write meets a deferred one.
``scripts/gen_pilot_vectors.py`` writes the vectors to ``tests/cases/pilots/``
(seed 2755), with a random PN table per channel and ``ft_step`` pulses in the
stimulus, and ``tb/unit/run_pilots.sh`` builds and runs the five sets in
Verilator, with the kit's cell models for the clock gates.

====== =========================================================================
set    content
====== =========================================================================
basic  DVB-T2 1K PP1 with frames of 2 P2 and 7 data symbols (the end of a
       frame before the lock, the lock, a locked P2 run that keeps the window,
       a short symbol and the unsigned symbol after it, a timing word with
       ``D = 2``, a wrong grid phase that drops the lock, the lock again),
       DVB-T2 1K PP2 without frame counting (no SPs; tail before the first
       ``in_sym``, a lost phase, a long symbol, a round-limit probe for Dy 2),
       ISDB-T mode 1 twice (escapes to the upper edge CP, five-cycle and
       one-cycle channel resets right after an SP); 84,311 cycles, 70,496
       carriers
modes  one P2 symbol and then data, frame length 60, on every channel: DVB-T2
       2K PP1 (window past slot 511, round-limit probe with spikes on CPs),
       1K PP3 and PP5 with the 4K CP amplitude (margin stop, one-cycle resets
       two and three cycles after an SP, which drop the lock; PP5 also takes
       a timing word with ``D = 1`` in the cycle of a symbol start), PP8 with
       the 8K CP amplitude and PRBS start and 874 carriers (Dy 16, margin
       stop with the channel alone at the end); CPs on the SP grid of signed
       PP3, PP5 and PP8 symbols, two of them below ``cfg_sp_start``, and on
       the predicted grid of PP3 and PP5 symbols that send no SPs
short  DVB-T2 1K PP1 in 100-carrier symbols after one P2 symbol, one CP on
       the last carrier, and a disabled channel receiving carriers; DVB-T2 1K
       PP4 with SP_START 96 in frames of 1 P2 and 3 data symbols (the first
       frame has one signed symbol, so the row starts again after its P2
       symbol) and 2K PP2 in frames of 2 P2 and 7 data symbols (the end of a
       frame before the lock, a row that repeats a phase across each P2
       run), both with the CP tables of the chip-level carrier generator;
       55,201 cycles, 45,880 carriers, 1,752 SPs, 1,055 CPs, 49 windows
dense  one channel at a time at one carrier per cycle: the 1K PP1 table of the
       chip-level carrier generator (546 and 549) in frames of 1 P2 and 6 data
       symbols; runs of three gaps of 2 with gaps of 3 between them, a CP on
       the last carrier and the next symbol's first CP on carrier 7; the first
       CP on carrier 4, gaps of 1 between gaps of 4, runs of gaps of 3;
       200-carrier symbols whose second and last entry is on the last carrier,
       with the first CP on carrier 7; 18,607 cycles, 31 symbols, 389 CPs
wide   DVB-T2 16K PP7 in frames of 1 P2 and 8 data symbols (the lock, six
       signed symbols, a locked P2 symbol, two more), with CPs on two of
       every five carriers up to carrier 48 ahead of the 16K PP7 table of the
       chip-level carrier generator; DVB-T2 32K PP6 with 1 P2 and 6 data
       symbols, CPs from carrier 7 and on the last carrier; both cut to about
       3,000 carriers, with SPs from carrier 0 on every grid. ISDB-T mode 2
       with SP_START 1275, so that slot 511 is the upper edge CP, and mode 3
       from slot 0, both at full width with the standard's segment seeds and
       CPs 5 and 1 carriers below, on and 4 above every segment boundary;
       133,314 cycles, 113,349 carriers, 2,040 SPs, 1,341 CPs
====== =========================================================================

Every set of commit 00d680a passes in Verilator 5.046 and in Icarus 13.
The longest busy run of a CP port is 3 cycles in ``basic``, 4 in ``modes``,
4 in ``short``, 8 in ``dense`` and 4 in ``wide``. The PN table is read 26,
35, 63, 7 and 15 times, and a read waits for an SP write in 1, 0, 4, 1 and 0
cycles. On a machine shared with other jobs the five sets took 0.30, 0.22,
0.19, 0.10 and 0.63 s in Verilator and 17, 13, 10, 3 and 27 s in Icarus. The
busy-run check failed once on the first version of the prefetch, whose
escape reads extended a run of writes to 10 cycles, which is why reads after
an escape now wait for an idle port.

Before ``wide``, the 16K and 32K start states were checked only with two
copies of ``modes``, written outside the repository, whose 8K channel was
set to 16K and to 32K. Both passed, and both failed on the RTL with an
all-ones start at every FFT size (228 and 262 mismatches, against 218 for
``modes`` as it was before the CP on an SP took the SP amplitude).

For ``wide`` we ran nine altered copies of the RTL of commit 0ffdbf7. Each
failed ``wide`` and passed the other four sets: the 16K start at all ones
(836 mismatches), the 32K start at all ones (474) and at the 16K value
(418), 108-carrier segments in mode 2 (1,248) and 216-carrier segments in
mode 3 (892), Dx 12 for PP6 (2,916) and for PP7 (3,474), Dy 4 for PP6
(2,914) and Dy 2 for PP7 (3,902). The first mismatch of a wrong start is the
third CP table entry of the first symbol (carrier 9 in 16K, 12 in 32K).

PP4 and the SPs of PP2 run in ``short``, on its two channels that had no
carriers before. We took 1K PP4 and 2K PP2 because the carrier generator
holds every CP group that the two sizes use (group 1, and group 2 for 2K).
The PP4 channel has 16 of its 20 CPs on an SP grid, where the SP amplitude
of 7/4 differs from the 1K CP amplitude of 4/3. A copy of the RTL that
scales every CP with the CP amplitude fails ``short`` with 340 mismatches,
the first of them on that channel. PP2 has equal amplitudes, so its CPs on
the grid check only the walk.

We ran six altered copies of the RTL of commit 00d680a. Each of them passed
all five sets as they were before and now fails ``short`` alone: Dx 6 for
PP4 (2,947 mismatches), Dy 4 for PP4 (2,944), the 7/3 SP gain for PP4
(784), a window Dy of 4 for PP4 (8) and for PP2 (1), and a P2 symbol that
keeps a fill below Dy (3). Window pulses are compared in channel order only,
so the PP2 window copy shows up in the window count alone (47 against 49).
Two copies of ``short`` with one expected SP changed by one LSB, one on the
PP4 channel and one on the PP2 channel, each fail with one ``sp`` and one
``sp_write`` mismatch.

Channel 0 of ``short`` now shares the pipeline with two busy channels, so
its next symbol follows a CP on the last carrier closely less often. The
copy without the wait for the last symbol's writes still fails ``short``,
with 20 mismatches against 37 before.

For the amplitude of a CP on an SP we ran three altered copies of the RTL,
and ``modes`` caught each of them: every CP at the CP amplitude, as before
(46 mismatches), the SP amplitude only for a CP inside the window (6), and
the SP amplitude also on the predicted grid of a symbol that sends no SPs
(34). The other three sets pass on all three copies, because their SP and
CP amplitudes are equal.

For the frame logic we ran these altered copies of the RTL, each caught by
the sets named: no PN chip in the reference bit (every set), SPs without the
signed and P2 conditions (every set), the symbol after an early end signed
(``basic``), no lock loss (``basic``, ``modes``), a lock without a P2 symbol
before it (``basic``, ``modes``), the prediction after P2 set to 0 (every
set), ``sym_fresh`` without the pending count (``basic``, ``modes``), a move
count of ``D`` instead of ``D + 1`` (``basic``, ``modes``), the PN bit taken
from the current position (every set), no wrap of the frame position
(``basic``, ``dense``), the PN byte taken one cycle early (every set), P2
symbols clearing the fill (``basic``, ``dense``) and the window ignoring
``sym_fresh`` (``basic``, ``modes``). One copy survived: the frame type set
without the lock term, which cannot change an output because an unlocked
channel neither signs a symbol nor reads the type. We removed the term.

The earlier list of 29 altered copies of the RTL, each caught by at least
one set, was made on the previous ``cp_fetch``, and we did not run it again.
For the new walk we ran these altered copies, each caught by the set named:
no deferred write (``basic``, ``modes``, ``dense``), the read not
requested in the hit cycle (``dense``), no wait for the last symbol's writes
(``short``, ``dense``), no first read in the ``in_sym`` cycle (``dense``),
escape reads not waiting for an idle port (``dense``, busy run), the
deferred write not sent first (``basic``, ``modes``, ``dense``), ``cp_prev``
taken from the held entry in stage 3 (``basic``, ``modes``, ``dense``),
``pw_first`` tied low (every set), the first round limited to its first grid
carrier (every set) and the ring clock gate enabled without the scan (every
set). One altered copy survives, the compare without the ``held`` term (see
Open points).

At chip level the bench programs FRAME and loads the PN table for its
DVB-T2 channels (a channel that only gives gain words goes without them),
and ``length`` sets FT_APPLY to 1 on channel 1, whose front end applies each
timing word at the next ``car_sym``. The frame cases of the design review
run there: R2-1 and R2-2 in ``length`` and R2-3 in ``p2``. All twelve bench
runs pass in run 47, on the RTL and on both netlists. Until the bench cases
were regenerated with these registers, three cases made outside the
repository with the bench's generator stood in for them.
