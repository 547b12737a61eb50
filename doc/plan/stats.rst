Profile statistics, steering and result bus
===========================================

Every delay-profile engine feeds its own ``dp_stats``, which reduces the
512-bin power delay profile to the first path, the maximum echo delay and the
RMS delay spread in one pass. ``steer`` turns each set of statistics into a
fine-timing word and an interpolation-depth word, and ``res_tx`` puts those
and the gain words on the result bus. The bit-exact references are
``model/stats.py`` (``dp_stats``) and ``model/steer.py`` (``steer`` and the
result words).

Profile statistics
------------------

The profile arrives one bin per cycle on 512 consecutive cycles, in ascending
signed bin order. We write ``b`` for the bin as a signed 9-bit number
(``pdp_bin`` 256 to 511 is ``b`` = -256 to -1) and ``p = b + 256`` for its
position in the stream (0 to 511).

Paths
~~~~~

The threshold is ``T = pdp_peak >> s``, with ``s`` the 5-bit
``cfg_path_shift`` field of ``pdp_chan``. A bin is a path when
``pdp_power > T`` (strictly). With ``s = 0`` no bin is a path, and a profile
of all zeros has none either.

============ ====== =============================================================
output       width  value
============ ====== =============================================================
st_first     10     ``b`` of the first path, signed (-256 to 255)
st_max       10     ``p`` of the last path minus ``p`` of the first (0 to 511)
st_rms       16     RMS delay spread in bins, unsigned Q8.8, truncated
st_chan      2      ``pdp_chan`` of the profile
============ ====== =============================================================

A profile without a path gives 0 in all three fields.

Weights
~~~~~~~

Powers are scaled to 12-bit weights against the peak, so that the sums have
fixed widths whatever the gain of the channel:

* ``e = max(0, msb(pdp_peak) - 11)``, where ``msb`` is the index of the
  highest set bit (``e = 0`` for a peak of 0),
* ``w = pdp_power >> e`` for a path bin, and 0 otherwise.

The peak bin gets a weight between 2048 and 4095 (or the peak itself when it
is below 4096). No bin exceeds ``pdp_peak``, so every weight fits in 12 bits.
A path far below the peak can have a weight of 0. It still counts for
``st_first`` and ``st_max``, but not for the RMS delay.

RMS delay
~~~~~~~~~

With the delay ``d`` of a bin counted in bins from any fixed origin, the sums
``S0 = sum(w)``, ``S1 = sum(w*d)`` and ``S2 = sum(w*d*d)`` give

``V = S0*S2 - S1*S1``  and  ``st_rms = floor(isqrt(V * 2^16) / S0)``

(``st_rms = 0`` when ``S0 = 0``). ``isqrt`` is the integer square root
(floor), and since ``floor(floor(x)/n) = floor(x/n)`` for a whole ``n``, the
result is exactly ``floor(256 * sqrt(S2/S0 - (S1/S0)^2))``, the RMS delay of
the weights truncated to Q8.8. ``V`` does not depend on the origin of ``d``
(it is half the sum of ``w_i*w_j*(d_i - d_j)^2``), so the model counts from
the first path (``tau = b - first >= 0``) and the RTL from the end of the
stream. Both give the same integers.

The RTL needs no multiplier in the stream. Three cascaded accumulators step
on every bin. Each bin moves the earlier bins one bin further from the end,
so with the old values

``A <- A + w``,  ``B <- B + A``,  ``C <- C + 2*B + A``

and after the last bin, with ``d = 511 - p``, ``A = S0``, ``B = sum(w*d) = S1``
and ``C = sum(w*d*d) = S2``. The first bin of a profile loads ``A = w`` and
clears ``B`` and ``C``.

Widths, from ``w <= 4095`` and ``d <= 511``:

========= =============================================== ======
quantity  bound                                           bits
========= =============================================== ======
S0 (A)    512 * 4095 < 2^21                                21
S1 (B)    4095 * 130,816 < 2^29                            29
S2 (C)    4095 * 44,608,256 < 2^38                         38
V         S0^2 * 255.5^2 < 2^58                            58
V * 2^16  radicand                                         74
root      isqrt of the radicand, < 2^37                    37
st_rms    root / S0 <= 256 * 255.5 = 65,408 < 2^16         16
========= =============================================== ======

The largest variance for delays within 0 to 511 is 255.5^2 < 2^16 bins^2,
which bounds ``V`` and the quotient.

Arithmetic after the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sums stay in the accumulators, and three sequential steps run on them,
one bit per cycle or two, sharing registers to save area:

============= ================================================= ========
step          method                                            cycles
============= ================================================= ========
V             product register, two cycles per bit: the even    58
              cycle adds ``S2`` for a set bit of ``S0``, the
              odd cycle subtracts ``S1`` for a set bit of
              ``S1`` and shifts right into a copy of ``S1``;
              the high part is signed (40 bits) because
              partial sums can be negative
root          restoring square root of ``V * 2^16``, two        37
              radicand bits per step shifted out of the
              product register, remainder kept in ``C``
quotient      restoring division of the root by ``S0``, the     16
              remainder kept in ``C``, the quotient bits
              shifted into the low root bits
============= ================================================= ========

Splitting the product step leaves a single two-input adder in the path of
each cycle, at the cost of 29 cycles.
Every step is exact. The division needs ``root < S0 * 2^16``, which the
bound on ``st_rms`` gives, and with ``S0 = 0`` its result is replaced by 0.

Timing of a profile, counted in cycles with ``pdp_last`` high in cycle
``n``:

* ``st_first``, ``st_max`` and ``st_chan`` change in cycle ``n + 4``,
* ``st_valid`` is high in cycle ``n + 116``, together with the new
  ``st_rms``,
* the first bin of the next profile may come in cycle ``n + 113`` at the
  earliest, because its first bin reloads the accumulators. The engine's
  profiles are about 2,900 cycles apart, and the unit testbench runs at
  exactly this limit (one cycle less fails, as seen once).

The fields hold until the next profile ends, which leaves ``steer`` several
hundred cycles to read them. The engine reset (``rst_n`` of ``dp_stats``)
drops a profile in progress and the arithmetic after it. It clears the
fields as well, so ``steer`` keeps its pending flags, the record it is
reading and the timing word's valid flag on the same reset. A reset in the
cycles of a record then gives no words, never a word from cleared fields.

Steering
--------

``steer`` keeps the latest ``dop_rho`` of every channel. Each ``st_valid`` of
an engine sets a pending flag for that engine, and the lowest pending engine
is taken, at most one record every other cycle. The record's fields are read
from the ``dp_stats`` outputs, which hold them, so records that arrive
together are served one after the other and none is lost. For a record of
channel ``c``:

============ =========================================================================
word         value
============ =========================================================================
ft_word      ``st_first - cfg_ft_margin[c]``, signed 16 bits (-1,279 to 255)
depth code   number of the three ``cfg_depth_thr[c]`` values that ``rho`` is at least
             (0 to 3; a high rho is a slow channel and a deeper interpolation)
dep_word     ``{code[1:0], rho[13:0]}``
============ =========================================================================

``rho`` is the channel's value in the cycle after the record is taken.
``ft_valid`` is high three cycles after ``st_valid`` when no other record is
waiting, and ``dep_valid`` one cycle after ``ft_valid``, with the same
``ft_chan``/``dep_chan``, so the two are never high together and the timing
word always comes first. ``ft_valid`` is also gated by ``chan_live`` of its
channel (out of reset and enabled) in its own cycle. ``pilot_extract`` loads
its move counter from ``ft_step`` under the same condition in the same
cycle, so every timing word that leaves is counted. A depth word follows
every timing word that leaves.

A record is dropped when its channel has not been live since an engine took
its window, when a timing word of its channel has loaded the move counter
since its window was ready, or when its symbol ran long (below). ``steer`` counts per
channel the profiles that an engine has taken (``started``) and that it has
not yet read, with one drop mark per profile, oldest first. The engines
serve a channel's windows in order, so the record read is always the oldest
counted profile of its channel. A channel that is not live marks every
counted profile, and ``dp_engine`` clears its waiting window
(``queued``). The engine reset clears the counts and the drop marks, because
it drops every profile that they count.

A timing word that loads the move counter (``move_load[c]`` of
``pilot_extract``) acts in the same way from the next cycle on, through
``moved[c]``, which stays high for seven cycles. Meanwhile the channel marks
every counted profile and every one an engine takes, clears its long-symbol
waiting mark, and ``dp_engine`` clears its waiting window and takes no new
one. No record is taken in the cycle of a timing word (records are at least
two cycles apart). A symbol whose end passes the first pipeline stage of
``pilot_extract`` in or before the cycle of ``move_load`` is not fresh, and
its ``win_ready`` comes up to six cycles later, so ``moved`` covers it. Later
symbols are fresh and make no window until the leave-out span has passed.
With ``cfg_ft_apply[c]`` at 0 ``move_load`` stays low.

For the register read-back ``steer`` also holds the values of the last
timing word that left, per channel, reset to 0. Channel ``c`` is in the bits
given.

============= ====== ===================================== ==================
port          width  field                                 register
============= ====== ===================================== ==================
rb_first      4x10   st_first                              DELAY [9:0]
rb_max        4x10   st_max                                DELAY [25:16]
rb_rms        4x16   st_rms                                RMS_DELAY [15:0]
rb_timing     4x16   ft_word                               STEERING [15:0]
rb_depth      4x2    depth code                            STEERING [17:16]
============= ====== ===================================== ==================

Result bus
----------

``res_tx`` collects words in the core domain and hands them to four output
registers on ``clk_res``. Gain words wait in a four-entry FIFO and timing and
depth words in a second four-entry FIFO, each in arrival order. A holding
register (valid, channel, kind, data) is loaded only in the core cycle right
after a rising edge of ``clk_res``, which is a cycle with ``res_phase`` low
(``clk_rst`` makes ``res_phase`` the inverse of the divider flop and holds it
high while the divider is cleared). The register is therefore stable across
the next ``clk_res`` edge, and the path into the output registers is an
ordinary single-cycle path of 8.333 ns with no exception. At each load it
takes, in order of priority:

1. the head of the gain FIFO,
2. a gain word arriving in that cycle (bypass, when the gain FIFO is empty),
3. the head of the timing and depth FIFO,
4. nothing (valid low).

The output registers copy the holding register on every ``clk_res`` edge, so
every word is on the bus for exactly one ``clk_res`` cycle and ``res_valid``
is low between words. ``res_chan``, ``res_kind`` and ``res_data`` keep the
last word while ``res_valid`` is low. Two records of different engines that
reach ``steer`` in the same cycle leave lowest engine first.

Gain latency
~~~~~~~~~~~~

Let ``E`` be the core edge that samples ``gain_valid``, with the bus idle.
The word is launched at the pins by the ``clk_res`` edge

* ``E + 1`` core cycles, when ``E`` is not a ``clk_res`` edge (the word is
  bypassed into the holding register at ``E``), or
* ``E + 2`` core cycles, when ``E`` is a ``clk_res`` edge (the word waits
  one cycle in the gain FIFO).

The receiver samples it one ``clk_res`` cycle (two core cycles) later.

Queue depths
~~~~~~~~~~~~

A channel gives at most one gain word per symbol, so four gain entries always
suffice. Timing and depth words come in pairs, one pair per profile, and an
engine's ``pdp_last`` events are about 2,900 cycles apart. With two
engines at most two pairs are waiting at once, and they leave within
8 + 8 core cycles even behind four gain words, so four entries suffice as
well. The unit testbench drives exactly this burst.

Resets
~~~~~~

The core side uses ``rst_core_n``, which asserts at a core edge, and the
output registers ``rst_res_n``, which asserts at once.

* ``rst_res_n`` clears ``res_valid`` at once. A two-flop synchronizer
  (``sync_2ff``, reset by ``rst_res_n``, clocked by the core) gives the core
  side a ready flag, which falls at once and rises two core cycles after
  ``rst_res_n`` is released. While it is low no word is loaded and the
  holding register is emptied. A word on the bus or in the holding register
  when ``rst_res_n`` asserts is lost, never sent twice. Words arriving during
  the reset wait in the FIFOs and leave afterwards.
* ``rst_n`` empties both FIFOs and the holding register, so ``res_valid``
  falls at the next ``clk_res`` edge. Words arriving while it is asserted are
  dropped, and a word in the first cycle after it is taken.

In the chip both come from the pad reset. The core side is released first,
and a gain word that arrives before the result side runs waits in the FIFO.

Unit tests
----------

``scripts/gen_stats_vectors.py`` writes the profiles, configuration and
expected words to ``tests/cases/stats/`` from the model. The testbenches are:

* ``tb/unit/dp_stats_tb.sv``, two ``dp_stats`` and ``steer``, checking every
  ``st_*`` record, the ``st_valid`` latency, every timing and depth word and
  the read-back ports bit-exact against the model. Profiles follow each other
  at the limit above (112 idle cycles), records of both engines meet in one cycle, and an
  engine reset in mid-profile is followed by a profile in the first cycle
  after it.
* ``tb/unit/res_tx_tb.sv``, random words within the limits above, with a
  receiver that checks order per group, gain priority, one sample per word,
  the idle gain latency (3 or 4 core edges from ``gain_valid`` to the
  receiver's edge) and ``res_valid`` in both resets. It includes the four-gain
  burst with two pairs, a core reset in mid-traffic, a result reset with words
  waiting and one with a word on the bus.

Both run in Icarus from the repository root::

    python3 scripts/gen_stats_vectors.py
    iverilog -g2012 -o build/dp_stats_tb.vvp rtl/pma_pkg.sv rtl/dp_stats.sv \
        rtl/seq_divider.sv rtl/steer.sv tb/unit/dp_stats_tb.sv
    vvp -n build/dp_stats_tb.vvp
    iverilog -g2012 -o build/res_tx_tb.vvp rtl/pma_pkg.sv rtl/sync_2ff.sv \
        rtl/res_fifo.sv rtl/res_tx.sv tb/unit/res_tx_tb.sv \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
    vvp -n build/res_tx_tb.vvp

``dp_stats_tb`` accepts ``+cases=DIR`` for vectors written with another
``--seed`` or ``--profiles``, and ``res_tx_tb`` accepts ``+seed=N``.

Long symbols
------------

A symbol that runs past its count has already given its ``sym_end`` with
``sym_ok`` set, and pilot_extract reports it by a ``len_error`` pulse with the
first extra carrier, without a ``sym_end``. The mark belongs to the profile
of that symbol's window, not to the channel. steer keeps per channel a flag
that the last symbol end made a window (``win_ready``), which the next
``sym_end`` clears. An extra carrier while the flag is set marks the window's
profile:

* while the window waits for an engine (``queued``, or ``win_ready`` in the
  same cycle), a waiting mark that the profile takes when an engine starts
  it,
* in the cycle in which an engine starts it, the profile started in that
  cycle,
* once an engine has started it, the newest counted profile of the channel,
* once its record has been read, nothing.

A marked record gives no timing or depth word and leaves the read-back
registers as they were. The waiting mark is cleared, like the waiting
window, while the channel is not live and by the engine reset. When the
symbol ends keep the interface's spacing, the next symbol's profile carries
its own mark, so its words leave even when that symbol ends before the long
symbol's record.
Because a profile takes at least 3,411 cycles after ``win_ready``, the extra
carrier always comes first when the front end streams the symbol at the
interface's rate.
