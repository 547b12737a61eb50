Doppler estimator and AGC loop
==============================

Both units sit behind ``pilot_extract`` and serve the four channels from one
datapath each. ``doppler_est`` correlates every continual pilot (CP) with the
same CP of the previous symbol and reduces the sum to a normalized magnitude
and an angle. ``agc_loop`` sums the carrier power of every symbol, takes its
log2 and runs a first-order loop per channel. The AGC path is short and fixed
in length because it is part of the pin-to-pin gain latency. The Doppler path
is long and iterative because one measurement per symbol is plenty.

Doppler estimator
-----------------

What it measures
~~~~~~~~~~~~~~~~

For channel ``c`` and one symbol we form, over the symbol's CPs,

* ``C = sum conj(prev) * cur`` (complex)
* ``Q = sum (|cur|^2 + |prev|^2)``, so that ``P = Q / 2``

and report ``rho = |C| / P`` and the angle of ``C^2``.

* ``rho`` measures the fading rate. A still channel keeps every CP from one
  symbol to the next and gives ``rho`` near 1, while fast fading decorrelates
  them and lowers it. ``|C| <= P`` always holds, so ``rho`` only reaches 1 when
  every CP repeats with one common phase step. ``steer`` takes ``rho`` for the interpolation-depth
  decision.
* The angle of ``C`` is the common phase step from one symbol to the next, so
  it measures the residual frequency offset. It is reported only. We take it
  from ``C^2`` because a DVB-T2 symbol whose frame position is not known
  still carries its PN chip, which flips ``C`` but not ``C^2``.
* The sign of ``Re(C)`` leaves as ``cp_sign_neg``. The core does not use it,
  because the pipeline removes the PN chip of every signed symbol and the
  window no longer needs a relative sign.

``cur`` and ``prev`` are channel estimates. ``pilot_extract`` removes the
reference sign and the amplitude that the CP had in its own symbol, which is
the SP amplitude where the CP was an SP of that symbol (Pilot extraction and
SP window, section Reference sequence and amplitudes). A CP that is an SP in
one of two symbols therefore gives ``conj(prev) cur = |H|^2`` on a still
channel with response ``H`` at that carrier, as every other CP does. If the
SP symbol's value were divided by the CP amplitude instead, it would be
``r = A_SP/A_CP`` times too large, and that CP would add ``r |H|^2`` to
``|C|`` but ``(1 + r^2) |H|^2 / 2`` to ``P``, which holds ``rho`` below 1 on
a still channel. This still happens in a DVB-T2 symbol that sends no SPs,
where every CP keeps the CP amplitude (see Pilot extraction and SP window,
section Open points).

Ports
~~~~~

================================ ===== === ============================================
signal                           width dir meaning
================================ ===== === ============================================
``clk``, ``rst_n``               1     in  core clock, core reset
``chan_rst_n``                   4     in  channel resets, active low
``cp_valid``                     1     in  a CP this cycle
``cp_chan``                      2     in  its channel
``cp_cur_re``, ``cp_cur_im``     12    in  CP value of this symbol, signed
``cp_prev_re``, ``cp_prev_im``   12    in  CP value of the previous symbol, signed
``sym_end``                      1     in  end of a symbol of ``sym_chan``
``sym_chan``                     2     in  its channel
``sym_ok``                       1     in  the symbol had the right length
``sym_p2``                       1     in  the symbol was a DVB-T2 P2 symbol
``sym_phase``                    4     in  SP grid phase (not used here)
``sym_fresh``                    1     in  the symbol must not be compared with the
                                           previous one (timing move)
``cp_sign_valid``                1     out sign of a measured symbol, one cycle
``cp_sign_chan``                 2     out its channel
``cp_sign_neg``                  1     out ``Re(C) < 0``
``dop_valid``                    1     out measurement done, one cycle
``dop_chan``                     2     out its channel
``dop_rho``                      14    out ``rho``, unsigned Q0.14
``dop_angle``                    16    out angle of ``C^2``, signed, pi = 2^15
================================ ===== === ============================================

Which symbols are measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every symbol end clears the channel's sums. A symbol is measured, and gives
one ``cp_sign`` word and one ``dop`` word, when all of these hold:

* ``sym_ok`` is high and ``sym_p2`` and ``sym_fresh`` are low,
* the channel's previous symbol end had ``sym_ok`` high and ``sym_p2``
  low,
* the channel was not reset since that previous symbol end.

The second rule covers two cases. The first symbol after a reset has no
previous value, and the first data symbol after a P2 symbol or a symbol of
wrong length would be correlated against values that are not data-symbol CPs.
Such a symbol only arms the next one. A fresh symbol also arms the next one,
because its own CPs are valid at the new FFT window position.

A CP presented in the same cycle as the ``sym_end`` of its own channel counts
in the ending symbol. A CP in any later cycle counts in the next symbol.

Fixed point
~~~~~~~~~~~

Per CP, with all four inputs 12-bit signed:

==================================== ========== =====================================
quantity                             format     bound
==================================== ========== =====================================
``Re``, ``Im`` of ``conj(prev) cur`` 25 signed  magnitude at most 2^23
``|cur|^2 + |prev|^2``               25         at most 2^24
``C`` accumulators                   34 signed  512 CPs: magnitude at most 2^32
``Q`` accumulator                    34         512 CPs: at most 2^33
==================================== ========== =====================================

The products are exact. ``Re`` and ``Im`` come from three products,
``k1 = cur_re (prev_re - prev_im)``, ``k2 = prev_re (cur_im - cur_re)`` and
``k3 = prev_im (cur_re + cur_im)``, with ``Re = k1 + k3`` and
``Im = k1 + k2``. The power term is ``|cur + prev|^2 - 2 Re``. The
accumulators are wide enough for 512 CPs of full scale, which is the size of
the CP memory.

At a measured symbol end the engine works on ``(C_re, C_im, Q)`` in these
steps, with ``>>`` an arithmetic shift (rounding towards minus infinity):

#. Normalize, 16 steps. In each step, if ``Q >= 2^18`` all three are shifted
   right by one, else if ``0 < Q < 2^17`` all three are shifted left by one.
   Afterwards ``Q'`` lies in ``[2^17, 2^18)`` for every ``Q >= 2``, and
   ``C'_re``, ``C'_im`` fit 18 bits signed because ``|C| <= Q / 2``.
#. Vectoring CORDIC on 22-bit signed ``x``, ``y`` with a 16-bit angle ``z``
   that wraps at 2^16:

   * ``x = 4 C'_re``, ``y = 4 C'_im`` (two guard bits), ``z = 0``
   * if ``x < 0``: ``x = -x``, ``y = -y``. This adds pi to the angle of ``C``
     and 2 pi to the angle of ``C^2``, so ``z`` is left as it is.
   * for ``i = 0 .. 15``: if ``y >= 0`` then ``x += y >> i``,
     ``y -= x >> i``, ``z += A[i]``, else ``x -= y >> i``, ``y += x >> i``,
     ``z -= A[i]``, all from the values before the step.
   * ``A[i] = round(atan(2^-i) * 2^16 / pi)`` =
     16384, 9672, 5110, 2594, 1302, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1.

   ``z`` is then the angle of ``C`` modulo pi in units of pi / 2^16, which is
   the angle of ``C^2`` modulo 2 pi in units of pi / 2^15, so
   ``dop_angle = z``.
#. Scale by the inverse CORDIC gain: ``M = x * 39797`` (37 bits), where
   39797 = round(2^16 / K) and K = 1.646760 is the gain of 16 iterations.
#. Divide: ``rho = min(floor(floor(M / 8) / Q'), 16383)``, and ``rho = 0``
   when ``Q = 0``.

The factor 8 in the last step follows from ``rho = 2 |C'| / Q'`` with
``|C'| = x / (4 K)`` and 14 fraction bits: ``2^14 * 2 x / (4 K Q') =
x (2^16 / K) / (8 Q')``.

Against floating point, ``python3 model/doppler.py`` (3,000 random symbols of
1 to 512 CPs, seed 1) gives a largest ``rho`` error of 1.12 LSB and a largest
angle error of 4.04 LSB for ``rho >= 0.1``. Without the left shifts in step 1
weak symbols lost up to 627 LSB of ``rho``.

Pipeline and engine
~~~~~~~~~~~~~~~~~~~

The CP path takes one CP per cycle without stalls:

========= ================================================================
stage     work
========= ================================================================
1         input registers and the five pre-adders
2         ten partial products, each product split at bit 6 of its
          second operand
3         ``Re``, ``Im`` and ``|cur + prev|^2`` as four-operand sums
4         accumulate into the channel's sums
========= ================================================================

The symbol end runs one cycle behind the CPs that entered with it. At stage 4
it copies the channel's sums into the channel's slot, clears the sums and,
if a CP of the same channel of the next symbol arrives there in the same
cycle, starts the new sums with it. ``cp_sign_valid`` rises 5 cycles after
``sym_end``.

One engine serves the four slots in round-robin order, starting after the
channel it served last. A measurement takes 83 cycles from the pick to
``dop_valid``: 1 load, 16 normalization steps, 1 CORDIC start, 32 cycles of
CORDIC (two per iteration, so the barrel shifter and the adder are in
different cycles), 1 cycle for the result, 16 scaling steps, 1 divider start,
14 divider steps and the output register. The divider is ``seq_divider``.

Latency from ``sym_end`` to ``dop_valid``:

* alone: 5 cycles to the slot plus 83, so 88 cycles,
* worst case: the engine picked another channel one cycle before our slot
  filled and two more channels are ahead in the round robin, so
  ``4 + 4 * 83 = 336`` cycles, 2.5% of the 13,440 cycles of a 1K symbol.

The testbench case of four channels ending in consecutive cycles measures
334 cycles for the last one.

A slot holds one symbol. If a channel ends a second measured symbol before
the engine has taken the first, the newer one replaces it. With symbols of
more than 336 cycles this cannot happen.

Resets
~~~~~~

``rst_n`` and ``chan_rst_n[c]`` clear channel ``c``'s has-previous flag and
its slot, and a measurement of ``c`` under way gives no ``dop_valid``. A
symbol end of ``c`` is dropped if ``chan_rst_n[c]`` is low in any cycle from
its input to stage 4 (cycles ``t`` to ``t + 4``). The accumulators are not
cleared by either reset, and CPs are not dropped: the first symbol after a
reset is never measured and its end clears the sums, so nothing of the old
state can reach an output.

AGC loop
--------

Loop
~~~~

Per channel and symbol the loop computes:

#. ``S``, the sum of ``pw_power`` over the symbol's carriers, from the
   carrier with ``pw_first`` up to and including the carrier with
   ``pw_last``. A carrier with ``pw_first`` restarts the sum, so the carriers
   of a symbol cut short by ``car_sym`` never reach a gain word. ``S`` has
   39 bits, enough for 32,767 carriers of 2^24 - 1.
#. ``L = log2(S)`` in unsigned Q8.8. The integer part ``p`` is the position
   of the leading one (0 to 38), the fraction is the 8 bits below it, with
   zeros below bit 0 when ``p < 8``. ``L = 0`` for ``S = 0``. This is linear
   interpolation between powers of two, so ``L / 256`` is between 0.09 below
   and exactly ``log2(S)`` (at most 0.27 dB of power).
#. ``E = cfg_agc_target - L``, 17 bits signed.
#. ``G = sat16(G + (E >> cfg_agc_shift))``, with ``>>`` arithmetic and
   ``sat16`` clamping to -32768 .. 32767. ``G`` is ``cfg_agc_init`` (signed)
   before the first update after a reset.
#. ``gain_word = G``.

The gain word rises when the symbol is weaker than the target, in log2 units
(Q8.8), as the result bus defines it.

Ports
~~~~~

=================== ===== === ===============================================
signal              width dir meaning
=================== ===== === ===============================================
``clk``, ``rst_n``  1     in  core clock, core reset
``chan_rst_n``      4     in  channel resets, active low
``pw_valid``        1     in  a carrier this cycle
``pw_chan``         2     in  its channel
``pw_power``        24    in  ``re^2 + im^2``, unsigned
``pw_last``         1     in  last carrier of the symbol by the count
``pw_first``        1     in  first carrier of the symbol (``in_sym``)
``cfg_agc_target``  4x16  in  target ``L``, unsigned Q8.8
``cfg_agc_shift``   4x4   in  loop gain as a right shift
``cfg_agc_init``    4x16  in  gain word after reset, signed Q8.8
``gain_valid``      1     out one cycle per symbol
``gain_chan``       2     out its channel
``gain_word``       16    out ``G``, signed Q8.8
=================== ===== === ===============================================

Latency
~~~~~~~

``gain_valid`` rises exactly 4 cycles after the cycle in which ``pw_valid``
and ``pw_last`` are presented. This is the unit's share of the 18-cycle
pin-to-pin limit.

===== ========================================================================
cycle work
===== ========================================================================
0     add the last carrier to the channel's sum, register ``S``
1     leading-one detection and fraction, register ``L``
2     error and shift, register the step (reads ``cfg_agc_target``, ``cfg_agc_shift``)
3     integrator add and saturation, register ``gain_word`` (reads ``cfg_agc_init``)
4     ``gain_valid``
===== ========================================================================

Every stage takes a new symbol each cycle, so one-carrier symbols may follow
each other back to back on one channel. The configuration must be stable
from cycle 0 to cycle 3 of a channel's symbol end.

Resets
~~~~~~

``chan_rst_n[c]`` clears channel ``c``'s sum and returns its integrator to
``cfg_agc_init``. While it is low, carriers of ``c`` are dropped, and a
``pw_last`` of ``c`` gives no gain word if ``chan_rst_n[c]`` is low in any of
cycles 0 to 3 above. ``rst_n`` does the same for every channel.

The reusable divider
--------------------

``seq_divider`` is a generic restoring divider for other units as well
(parameters ``DIVIDEND_W``, ``DIVISOR_W``, ``QUOTIENT_W``). ``start`` samples
both operands. ``done`` is high for one cycle, exactly ``QUOTIENT_W + 1``
cycles after ``start``, with ``quotient = min(floor(dividend / divisor),
2^QUOTIENT_W - 1)``. A zero divisor gives all ones. ``busy`` is high from the
cycle after ``start`` until ``done``, and a ``start`` while ``busy`` is high
restarts the division with the new operands. ``seq_divider_tb`` takes the three widths as
parameters. It passes with the defaults used here (34, 18, 14) and with the
widths of ``dp_stats`` (37, 21, 16), set with ``-G`` under Verilator.

Verification
------------

``scripts/gen_dopagc_vectors.py`` drives the two models, ``model/agc.py``
and ``model/doppler.py``, with random streams of four interleaved channels
and directed cases, and writes the stimulus and the expected words with
their cycle numbers to ``tests/cases/dopagc/``. The testbenches replay the
stimulus and compare every output word, channel and cycle exactly.

=================== ==================================================================
testbench           cases
=================== ==================================================================
``agc_loop_tb``     random symbol lengths (1 to 160 carriers) and levels, with
                    ``pw_first`` on every first carrier; symbols 5 and 9 of every
                    channel cut short without ``pw_last``; a zero-power symbol; one 32,767-carrier symbol at full power; one-carrier
                    symbols back to back; both saturation limits and steps that land
                    exactly on them; new settings; channel resets in mid-symbol, in
                    each of the 6 cycles after ``pw_last``, in the first cycle after
                    release and all at once
``doppler_est_tb``  random channels with offset, fading, noise and PN sign; P2 and
                    bad symbols; fresh symbols (after P2, on a bad symbol, and two
                    in a row); ends in the same cycle as a CP of the same or
                    another channel; 512 CPs of -2048 (widest sums); ``rho`` of
                    exactly 1; no power; negative ``Re(C)``; weak symbols down to a
                    power of 1; four channels ending together (latency, checked
                    against 336); round-robin order; resets while a slot waits,
                    during a measurement, in the cycle of a symbol end and 2 to 5
                    cycles after it, and with a CP in the reset cycle
``seq_divider_tb``  20,008 divisions against integer division: zero divisor,
                    saturation at the limit and one below, exact quotients, random
=================== ==================================================================

Commands, from the repository root:

.. code-block:: sh

   python3 scripts/gen_dopagc_vectors.py
   verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style \
     --top-module agc_loop_tb -Mdir build/dopagc/agc_obj \
     rtl/pma_pkg.sv rtl/agc_loop.sv tb/unit/agc_loop_tb.sv
   build/dopagc/agc_obj/Vagc_loop_tb

and likewise for ``doppler_est_tb`` (with ``rtl/seq_divider.sv`` and
``rtl/cordic_vector.sv``) and ``seq_divider_tb``. ``+cases=DIR`` reads
another vector folder. Each testbench builds in about 10 s and runs in under
1 s. Under Icarus (``iverilog -g2012``) the same benches pass and also flag
an unknown valid output, but ``agc_loop_tb`` takes about 50 s there.

Results of these runs on the committed vectors (seed 2): ``agc_loop_tb``
76 gain words (after the cut symbols were added; the Icarus run and seeds 3
to 12 were not repeated for it), ``doppler_est_tb`` 79 sign words and 75
measurements after the fresh symbols were added (Verilator only; the Icarus
run and seeds 3 to 12 were not repeated for it), and before that 81 and 77,
``seq_divider_tb`` 20,008 divisions, all passing under Verilator and
Icarus. Seeds 3 to 12, generated into ``build/``, pass as well. The checks were seen to fail on bad input:
one changed word in each of the three expected files, a missing vector
folder, a truncated stimulus and expected file, and (under Icarus) a run
without reset, which leaves the valid outputs unknown.

We also ran 33 mutants made by hand (one changed line each, in ``build/``)
against the unit benches. All were killed except three that cannot change an
output: moving either saturation bound of the AGC integrator by one, which
clamps to the same value, and writing the leading-one position by assignment
instead of OR. Two divider mutants that ``doppler_est_tb`` missed are killed
by ``seq_divider_tb``. With the ``pw_first`` restart removed from
``agc_loop``, ``agc_loop_tb`` fails with 7 errors on the cut symbols. With ``sym_fresh`` left out of the
measured condition, ``doppler_est_tb`` fails with 144 errors.

Area and timing
---------------

A scratch synthesis of each unit alone (Yosys ``synth -booth`` with the
flow's Kogge-Stone adder map, ABC at 8.333 ns on the slow Liberty) gave
1,978 cells for ``agc_loop`` and 11,744 cells for ``doppler_est``. The
Doppler figure is three times the 3,500 cells of the architecture estimate.
Most of it is the five 12x13-bit products at one CP per cycle (about 4,500
cells) and 816 bits of accumulators and slots with their multiplexers (about
2,000 cells). These figures are estimates from a run outside the project
flow. The ``pw_first`` restart adds a 39-bit multiplexer in front of the
sum. With a plainer script (``synth -flatten``, ``abc`` against the slow
Liberty) ``agc_loop`` goes from 1,927 to 1,998 cells; we did not repeat the
synthesis above or the placement below for it.

A placement of each netlist alone (OpenROAD global placement,
``repair_design`` and ``repair_timing``, slow corner, 250 ps uncertainty,
5% late derate, 1 ns of input and output delay) closed both: worst slack
+0.01 ns for ``agc_loop`` and +0.02 ns for ``doppler_est``. Two changes came
from this run. The CORDIC iteration was split over two cycles (the path from
the index through the barrel shifter into the adder was -0.12 ns), and the
symbol end was moved one cycle behind the CPs, so that the snapshot and the
sign no longer wait for the accumulator adder. This is no sign-off figure.

Open points
-----------

* The Doppler area is well above its estimate (see above).
* The unit tests do not cover a slot overwritten by a second symbol of the
  same channel, which needs symbols of fewer than 336 cycles.
* The sign output and its path are kept for the unit testbench, but the
  core leaves them unconnected, so synthesis removes them.
