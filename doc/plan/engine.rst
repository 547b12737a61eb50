Delay-profile engine
====================

The engine turns one channel's scattered-pilot window into a power delay
profile. It loads the 512 slots of the channel's SP memory, removes the PN
sign of each Dy phase, applies a raised-cosine window fitted to the slots that
hold carriers, runs a 512-point inverse transform in place on a transform
buffer, and streams the power of every bin to ``dp_stats``. There are
``N_BFLY`` engines (``pma_pkg``), and engine ``ENGINE`` serves the channels
``c`` with ``c mod N_BFLY == ENGINE``. The bit-exact reference is
``model/transform.py``.

Scheduling
----------

A pulse on ``win_ready[c]`` marks channel ``c`` pending. When the engine is
idle it takes the next pending channel after the one it served last, in
channel order (round robin), and clears its pending bit. A pulse that arrives
while the channel is pending is absorbed. A pulse in the cycle the channel is
taken, or later, leaves it pending again, so it will be served once more.
A channel that is not live (``chan_live`` low, in reset or disabled) loses
its pending bit, and so does a channel whose ``moved`` bit from ``steer`` is
high (for seven cycles after a timing word loaded its move counter). A
``win_ready`` pulse in those cycles does not set the bit. ``queued`` shows the
pending bits and ``started`` the channel taken in the cycle, for ``steer``,
which drops the records of profiles whose channel was not live, or moved,
after they were taken.

``pn_sign[c]`` is sampled when the channel is taken. In ``pma_core`` it is
tied to zero, because the pipeline writes every slot with its symbol's frame
PN chip already removed, so the sign step of the load below leaves every
value as it is. The sign path, and the base division that only serves it,
stay in the engine because removing them changes the setup cycles that the
unit testbench and the workload figures count. An engine may therefore load
a window while the next symbol overwrites it: the slots of that phase then
hold two symbols of one timing, each without its PN chip. The configuration
(``cfg_std``, ``cfg_pp``, ``cfg_carriers``, ``cfg_sp_start``) is read while
the engine sets up and loads, and the host holds it stable while the channel
runs.

Setup
-----

With ``Dx`` and ``Dy`` from the channel's pattern, slot ``s`` holds carrier
``k = cfg_sp_start + s*Dx``. Three unsigned divisions on one restoring divider
(one quotient bit per cycle) give the numbers the load needs:

======== =========================================== ========== ==========
name     value                                       quotient   cycles
======== =========================================== ========== ==========
base     floor(cfg_sp_start / Dx)                    16 bits    16
Nv       ceil((cfg_carriers - cfg_sp_start) / Dx),   16 bits    16
         0 if cfg_carriers <= cfg_sp_start,
         512 if larger
step     floor(2^24 / Nv), 0 if Nv is 0              25 bits    25
======== =========================================== ========== ==========

Nv is the number of valid slots, those with ``k < cfg_carriers``. They are
always the first Nv slots. The Dy phase of slot ``s`` is
``p = (base + s) mod Dy``, which equals ``(k / Dx) mod Dy`` for any start,
because Dy is a power of two.

Load
----

The engine reads slots 0 to 511 in order through ``spl_req[c]``,
``spl_addr[c]``. A request stays unchanged until a cycle in which
``spl_gnt[c]`` is high, and its data is taken from ``spl_rdata[c]`` two cycles
after the edge that ends that cycle's grant. The engine drives the load ports
of its own channels only.

Each returned word gives ``e = word[23:12]`` (real) and ``word[11:0]``
(imaginary), signed 12 bits, and each part goes through the same steps:

================ ======================================================= =======
step             definition                                              format
================ ======================================================= =======
sign             ``x = 0`` if ``s >= Nv``, ``x = -e`` if                 s13
                 ``pn_sign[c][p]`` is 1, else ``x = e``
window phase     ``phi(s) = (s*step + floor(step/2)) mod 2^24``          u24
window index     ``q = phi[23:15]``, ``j = q[7:0]`` if ``q[8]`` is 0,    u8
                 else ``255 - q[7:0]``
window value     ``w = W[j]``                                            u15
transform input  ``v = (x*w + 2^11) >> 12`` (arithmetic shift)           s16
================ ======================================================= =======

The window table is
``W[j] = min(32767, floor(32768 * sin^2(pi*(j + 0.5)/512) + 0.5))`` for
``j = 0..255``, a Hann window sampled at segment centres and mirrored about
the middle of the valid span. ``phi`` steps by ``step`` from one slot to the
next. The largest input part is ``(2048*32767 + 2048) >> 12 = 16384``, so the
input magnitude is at most ``16384*sqrt(2) = 23170``.

Slot ``s`` is written to buffer address ``s``.

Transform
---------

The transform is a 512-point radix-2 decimation in frequency with the
positive exponent, done in place in 9 stages of 256 butterflies. Stage
``t = 0..8`` has span ``h = 256 >> t``. Butterfly ``r = 0..255`` of the stage
takes the lower address ``i`` made by inserting a 0 at bit ``8 - t`` of ``r``,
and the upper address ``i + h``. Its twiddle index is
``m = (r mod h) << t``, in 0 to 255. Butterflies are issued in the order of
``r``.

With ``a`` at ``i`` and ``b`` at ``i + h`` (16-bit parts), the butterfly
writes

* ``A = (a + b + 1) >> 1`` per part, to ``i``,
* ``d = a - b`` (17 bits per part), and to ``i + h`` the word
  ``B.re = (d.re*C - d.im*S + 2^14) >> 15`` and
  ``B.im = (d.re*S + d.im*C + 2^14) >> 15``,

where ``C + jS`` is the twiddle ``exp(+j*2*pi*m/512)`` in Q2.14
(``16384`` is 1.0). Every stage so divides by 2 with rounding half up, and
the transform gives ``X[n] = (1/512) * sum v[s] * exp(+j*2*pi*s*n/512)`` up
to rounding, at address ``bitrev9(n)``. A path with a delay of ``L`` bins,
one bin being ``Tu/(512*Dx)``, appears at bin ``L mod 512``. In the last stage ``m`` is 0, and ``B`` reduces to
``(d + 1) >> 1``.

The twiddles come from a quarter-wave table
``Q[q] = floor(16384 * sin(2*pi*q/512) + 0.5)``, ``q = 0..128``, 15 bits
unsigned. For ``m <= 128``, ``C = Q[128 - m]`` and ``S = Q[m]``. For
``m > 128``, ``C = -Q[m - 128]`` and ``S = Q[256 - m]``.

No stage can overflow. With ``|W| <= 1 + 2^-14``, a butterfly output has a
magnitude of at most ``max(|a|, |b|)*(1 + 2^-14) + 1``. From 23170 at the
input, nine stages reach at most 23210, well inside 32767, so no saturation
is built.

The last stage writes powers instead of values. For every result ``A`` and
``B`` it writes ``re^2 + im^2`` as an unsigned 32-bit word (at most
``2*32768^2 = 2^31``) and keeps the largest as the peak.

Buffer and banks
----------------

A transform buffer is two banks of 256 words on ``sram_tp256x32``, each with
one read and one write port. Address ``a`` (9 bits) is in bank
``parity(a)`` (XOR of its bits) at in-bank address ``a[8:1]``. The two
addresses of a butterfly differ in one bit, so they are always in different
banks. Every cycle of a stage reads one word from each bank and writes one
word to each bank.

Word formats: a value word holds the real part in ``[31:16]`` and the
imaginary part in ``[15:0]``, both signed. A power word is unsigned.

Transform buffer ports are flattened with buffer ``b`` and bank ``k`` at
index ``2*b + k`` (``tb_rd_addr[8*(2*b + k) +: 8]`` and so on).

Pipeline and hazard
-------------------

The butterfly issues one pair of reads per cycle. With edge 0 the edge that
sets the read requests:

===== =====================================================================
edge  event
===== =====================================================================
0     read requests and twiddle index set
1     banks sample the reads, twiddle ROM addresses set
2     read data in the wrapper registers, twiddle magnitudes set
3     operands in butterfly order, signed twiddles set
4     ``A``, ``d`` and the multiplier operands set (last stage: the parts
      of ``A`` and ``B`` to be squared)
5     partial products set (each 17x16 product in two 17x8 halves)
6     products summed, rounding constant added
7     write requests set (value or power words)
8     banks sample the writes, peak updated
===== =====================================================================

The load shares the multipliers and the write path. A returned SP word sets
the sign, slot and window index registers, and one edge later the two
multiplier operand pairs ``(x.re, w)`` and ``(x.im, w)``. The rounding
constant is then ``2^11`` and the result is taken from product bits
``[27:12]``. Load and transform never overlap.

A read in stage ``t + 1`` can target an address that a late butterfly of
stage ``t`` writes. The bank must sample that write (edge 8) before it
samples the read (edge 1 of the later butterfly), so the read must be issued
at least 8 cycles after the write's butterfly. Address ``x`` is written by
butterfly ``r(t, x)`` of stage ``t`` and read by butterfly ``r(t + 1, x)`` of
the next stage, which is issued ``256 + r(t + 1, x) - r(t, x)`` cycles later.
With the butterfly order above the largest ``r(t, x) - r(t + 1, x)`` over all
addresses is 128 (stage 0 to 1, halving with every stage), so every read
comes at least 128 cycles after the write it needs. We therefore run the 9
stages back to back, without a drain. ``stage_margin`` in the model computes
this figure, and the vector generator stops when it is below 8.

The readout starts only when the butterfly pipeline is empty, so the last
power has been written and the peak is final before the first profile word.
The first read of stage 0 is issued the cycle after the last load write is
set, so the bank samples that write one edge before the read.

A read and a write of one address at the same edge never occur, and the unit
testbench asserts this.

Readout
-------

After the last stage the buffer is handed to the readout, which reads one
word per cycle and drives the profile stream:

=========== ===== =======================================================
signal      width meaning
=========== ===== =======================================================
pdp_valid   1     a bin this cycle
pdp_chan    2     channel
pdp_bin     9     bin number, 256 to 511 first, then 0 to 255
pdp_power   32    ``re^2 + im^2`` of the bin, unsigned
pdp_peak    32    largest ``pdp_power`` of the profile, constant during it
pdp_last    1     final bin (bin 255)
=========== ===== =======================================================

The 512 words come on 512 consecutive cycles. Bin ``n`` is read from address
``bitrev9(n)``.

With ``NBUF = 1`` the next profile runs its setup during the readout and
starts its load once the readout has finished. With ``NBUF = 2`` the engine
alternates between two buffers, so the next load and transform run while the
readout streams the other buffer.

Cycle counts
------------

With every grant high, a profile takes:

==================================== ========
phase                                cycles
==================================== ========
take after the ``win_ready`` pulse   1
setup, three divisions               63
buffer check                         1
load, 512 requests and pipeline      518
transform, 9 x 256                   2,304
pipeline empty, hand-over            9
readout to ``pdp_last``              515
==================================== ========

That is 2,896 cycles from one take to the next and 3,411 cycles from the
``win_ready`` pulse at an idle engine to ``pdp_last``. Every cycle with the
load's grant low adds one cycle. With ``NBUF = 2`` the readout overlaps the
next profile, so an engine serves one channel every 2,896 cycles, and four
channels on one engine end their last stream 4 x 2,896 + 515 = 12,099 cycles
after the first take, within the 13,440 cycles of a 1K symbol. With
``NBUF = 1`` the next load waits for the readout, and a channel takes 3,347
cycles, which suits two engines but not one.

These counts are those of the unit testbench runs with
``GRANT_PERCENT=100`` (2,896 cycles between ``pdp_last`` pulses with
``NBUF = 2``, 3,347 with ``NBUF = 1``, 3,413 cycles from the stimulus pulse
task to ``pdp_last``, which includes two testbench cycles).

Area and timing
---------------

A stand-alone synthesis of ``dp_engine`` with the settings of the flow's
synthesis script (abc delay target 6,500 ps, slow corner library), timed
with OpenSTA at the slow corner without placement, wires or clock tree
(8.333 ns, 250 ps uncertainty, 5% late derate), gave:

====== ======= ========== ===== =============
NBUF   cells   area um2   flops setup slack
====== ======= ========== ===== =============
1      13,235  183,429    1,354 not run
2      13,293  187,492    1,376 +0.60 ns
====== ======= ========== ===== =============

These are estimates. A separate synthesis of one 17x16 multiplier gave
about 1,200 cells, so the four multipliers are over a third of the engine.
At about 13,000 cells the engine is twice the 6,000 cells estimated for it
before synthesis, which favours ``N_BFLY = 1`` with ``NBUF = 2``.

Verification
------------

The unit testbench ``tb/unit/dp_engine_tb.sv`` runs the engine with
behavioural models of the SP memories (random grants, two-cycle read data)
and of the transform banks (two-cycle read data, an error on a read and a
write of one address at one edge). ``scripts/gen_engine_vectors.py`` writes
16 channel cases from ``model/transform.py`` into ``tests/cases/engine``:
echoes at bins 0 to 511 with noise, PN signs, Nv of 0, 1, 2, 70, 143, 145,
285 and 512, starts that are not a multiple of Dx, old contents beyond Nv,
and full-scale inputs of either sign. With ``N_BFLY = 2`` a run of engine 0
sees the 8 cases of channels 0 and 2, and a run of engine 1 the other 8.
Every profile word, the peak, the bin
order, ``pdp_last`` and the gap-free stream are compared. The testbench also
checks the grant rule, round robin between two pending channels, a reset in
mid-profile, and that no control output is unknown after reset (under
Icarus). ``scripts/gen_engine_roms.py`` writes the two ROM modules from the
same model.
