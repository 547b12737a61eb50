Clocks, resets, carrier ingress and SPI
=======================================

These units sit between the pads and the measurement pipeline. ``clk_rst``
builds the clock trees and the resets, ``car_ingress`` brings the carrier bus
into the core domain, and ``spi_regs`` holds the register file and gives the
host access to the CP and SP memories. The kit cells that need a fixed
structure (synchronizers, clock gates, clock multiplexers and the SRAM
macros) are reached only through the wrappers described at the end.

Clock trees
-----------

Three kit multiplexers (``clock_mux``) select the trees. One AND gate,
``u_shift_select`` in ``clk_rst``, combines the two static test pads into the
shift select, so that the shift case analysis has one pin to hold.

=========== ============================ ================ ================
tree        functional                   capture          shift
=========== ============================ ================ ================
clk_core    core_clk                     two core_clk     tck
                                         pulses (gated)
clk_car     car_clk                      two car_clk      tck
                                         pulses (gated)
clk_res     divider output (core / 2)    clk_core         tck
clk_tck     tck                          tck              tck
=========== ============================ ================ ================

Capture is test_mode high with scan_en low, shift is both high. In test
mode the pad clocks reach the core and carrier muxes through the capture
gates ``u_core_pulse`` and ``u_car_pulse``, which hold the pad clock low
while the mux switches and pass exactly two pulses once the fall of scan_en
has crossed their synchronizer (see the design review, R2-5). The gates are
open whenever test_mode is low. The result
tree mux is selected by test_mode alone and its test input is the output of
the core tree mux, so in shift it also carries tck.

The divider is one flop, ``divider_q`` in ``clk_rst``, clocked by ``clk_core``,
whose output feeds the result tree mux. The SDC defines the generated clock
``res_clk_div``, divided by two from ``core_clk``, on the output of that mux
(``u_core.u_clk_rst.u_res_mux.u_mux/X``) and not on the divider's Q pin,
because a generated clock on a register output stops the tree builder. The
forwarded ``res_clk`` port is a generated clock of ``res_clk_div``.

The divider flop has no asynchronous reset. Its clear is synchronous and
taken from ``rst_core_n`` through its own ``sync_2ff``, so neither the
assertion nor the release of a reset can shorten a high or low phase of
``res_clk``. The clear is also held while test_mode is high, so the divider
holds 0 through shift and capture.

``res_phase`` is high in the core cycle that ends with a rising edge of
``clk_res``. It comes from a second flop with the same next-state logic, so no
data path loads the divider output, gated by the divider's run signal so
that it stays low while the clear is held. In test mode ``clk_res`` is the core
tree and ``res_phase`` is constantly high.

Resets
------

Every reset synchronizer is ``rst_sync``: two kit flops released on the
second edge of their own clock. The carrier and result synchronizers have D
tied high and are cleared asynchronously by their reset input. The core's
(``CLOCKED_ASSERT``) has no clear and samples rst_n on D, so ``rst_core_n``
asserts on the second core edge as well. The unit resets are registered in
the core domain (``unit_run_q``), so they never glitch.

Every reset of the core domain therefore comes from a flop that changes at a
core edge. The flops behind the CP and SP memory pins (the requests, write
enables, addresses, data and masks of ``cp_fetch``, ``sp_window``,
``pilot_extract`` for the PN reads, ``spi_regs`` and the engines) reach the
macros through the multiplexers of ``pma_core`` with no register in between.
Static timing checks the release of a reset at their clear pins (recovery and
removal), but it does not time the path through the clear pins to the memory
pins. With a slow reset tree, a partly cleared address or mask could still
be moving at the next edge while MEN is high, and a reset could write the
gaps or PN chips.

To avoid this, ``pma_core`` gates every request with the reset of its own
requester before the multiplexers, and the gated request also drives the
grants and the selects:

* pipeline CP reads and write-backs, SP window writes and PN reads of
  channel c: ``rst_core_n`` and ``rst_chan_n[c]``
* the engine's window load: ``rst_core_n`` and ``rst_engine_n``
* the SPI windows: ``rst_core_n``

``rst_core_n`` is in every term because it clears ``unit_run_q`` through a
clear pin as well. The gate adds one AND level on an ordinary data path from
the reset flop, so static timing checks it against the MEN setup of the macro,
and no access of a requester in reset reaches a macro from the first core edge
after its reset asserts. The requests of a requester out of reset are
unchanged. A channel reset clears the pipeline's requests one edge after it
asserts, so the gate drops that one request, and a waiting SPI window access
can take the cycle. The other pins may still move after that edge, with MEN
low.

============== ========== =================================== ===============================
reset          clock      asserted by                         released
============== ========== =================================== ===============================
rst_core_n     clk_core   rst_n (at the 2nd core edge)        2nd core edge after rst_n rises
rst_ingress_n  clk_core   rst_core_n, SOFT_RESET[0],          1 core edge after the last
                          mbist_hold (at the next core edge)  source clears
rst_chan_n[c]  clk_core   rst_core_n, SOFT_RESET[1+c],        as rst_ingress_n
                          mbist_hold
rst_engine_n   clk_core   rst_core_n, SOFT_RESET[5],          as rst_ingress_n
                          mbist_hold
rst_car_n      clk_car    rst_ingress_n (asynchronously)      2nd car edge after rst_ingress_n
rst_res_n      clk_res    rst_n (asynchronously)              2nd clk_res edge after rst_n
rst_tck_n      tck        trst_n                              with trst_n
============== ========== =================================== ===============================

The SPI registers and the MBIST controller run on ``rst_core_n``, so
mbist_hold and the soft resets leave them alone. ``clk_res`` rises first three core
cycles after ``rst_core_n`` releases, so ``rst_res_n`` releases about five core
cycles after ``rst_core_n``.

That count holds only if ``rst_n`` rises after the last ``clk_res`` edge
before the divider clear takes effect, because ``u_res_reset`` would count
that edge and release early. ``rst_core_n`` asserts at the second core edge
after the fall, ``divider_run`` falls two edges later, and the divider can
still rise at that fourth edge (the fifth when the core synchronizer
resolves late). ``rst_n`` must therefore be low for a little over four core
periods, the excess being the delay from the core edge to that ``clk_res``
edge at ``u_res_reset``, so the interface document asks for five.

In test mode every reset except ``rst_tck_n`` follows the ``rst_n`` pad
directly, bypassing its synchronizer, and the soft resets and mbist_hold have
no effect. The tester therefore controls the asynchronous resets, and it must
hold rst_n high during shift. ``rst_tck_n`` is held asserted while test_mode
is high. We chose the bypass over forcing the resets inactive so that the
reset nets stay controllable and observable in capture. The pad-registration
check must list rst_n with its reason: it drives the synchronizers and, in
test mode, the reset pins.

Carrier ingress
---------------

Every carrier pad goes straight into its first flop on ``clk_car``. The
valid flop is cleared by ``rst_car_n``, so carriers are dropped while the
ingress is in reset. On the next car_clk edge the word is written into a
FIFO of 16 entries of 27 bits ``{sym, chan[1:0], re[11:0], im[11:0]}`` and the
5-bit Gray write pointer advances. A carrier that finds the FIFO full is
dropped and sets a sticky overflow flop, which reaches the core through a
``sync_2ff`` and stays set until the ingress reset. Each FIFO entry is loaded
through its own clock gate. The read side pops one word per core cycle while
the FIFO is not empty, into registered outputs ``in_valid`` and the carrier
fields. Both pointers cross through ``sync_2ff`` (two flops).

Latency from the car_clk edge that samples the pins (E0) to the core edge
that sets ``in_valid``:

======================================= ====================
step                                    core cycles
======================================= ====================
E0 to the FIFO write at E1              1.2 (10 ns)
write pointer to the first sync stage   0 to 1 (phase)
second sync stage                       1
in_valid register                       1
total, worst                            4.2
======================================= ====================

The consuming unit registers the carrier one core cycle later, at 5.2 core
cycles, which is the budget of the architecture (1.2 for input register and
FIFO write, 3 for the synchronizer, 1 for the read). The unit testbench
measures the worst case at 4.20 core cycles over random phases
(``FIGURE ingress_worst_latency_core_cycles`` of ``car_ingress_tb``).

At one carrier per car_clk edge the FIFO holds at most two or three words,
so it fills only if the core clock stops or runs slower than car_clk.

SPI port
--------

``spi_sck``, ``spi_csn`` and ``spi_mosi`` go straight into one three-bit
``sync_2ff``. A rising edge of the synchronized SCK while CSN is low shifts
MOSI in and counts the bit. Because all three pins pass the same
synchronizer, the SCK and MOSI delays cancel, and the MOSI bit is stable for
half an SCK period around the sampled edge.

===================== =====================================================
frame bit (from 0)    action
===================== =====================================================
0 to 15               R/W bit and address, captured at the rising edge of bit 15
16, 17                address decode registered, then a register read loads
                      the data word, or a window request starts
23 (falling edge)     first data bit driven on spi_miso
24 to 55              data bits
55 (rising edge)      a write frame loads the data word; one cycle later the
                      register is written or the window request starts
===================== =====================================================

A rising edge of CSN clears the bit count, so a frame cut short writes
nothing. ``spi_miso`` comes from a flop that changes one core cycle after a
detected falling edge of SCK. It carries the data word during a read's data
bits and is 0 otherwise. From the SCK pad edge to the MISO flop is at most
three core cycles (25 ns), against the 66.7 ns half period at 7.5 MHz.

One 32-bit data word serves both directions. In a read frame it holds the
word to send and shifts left at each data bit. In a write frame it holds the
received word, which is also the write data of a window access.

Registers are as in the interface document. Each channel register has its
own clock gate, opened for one cycle by its write strobe, and resets to 0.
STATUS bits are set by the event inputs and cleared by writing 1. An event
in the same cycle as the clear wins. The overflow bit cannot be cleared while
the ingress still reports overflow. From the second core edge after ``rst_n``
falls (the third when the synchronizer resolves late) until ``rst_core_n``
releases, every flop is held in reset, so a read shifts out zeros and a
write is lost.

The added ports of ``spi_regs`` beyond the unit table are:

=================== ====== ===============================================
port                width  field of the register word
=================== ====== ===============================================
test_mode           1      test enable of the register clock gates
len_error           4      STATUS[3:0] set, one pulse per channel
overflow            1      STATUS[4] set while high
phase_lost          4      STATUS[11:8] set, one pulse per channel
gain                4x16   GAIN[15:0]
doppler_rho         4x14   DOPPLER[13:0]
doppler_angle       4x16   DOPPLER[31:16]
delay_first         4x10   DELAY[9:0]
delay_max           4x10   DELAY[25:16]
rms_delay           4x16   RMS_DELAY[15:0]
steering_timing     4x16   STEERING[15:0]
steering_depth      4x2    STEERING[17:16]
=================== ====== ===============================================

Memory windows
--------------

A window access raises ``spc_req[c]`` or ``sps_req[c]`` of the addressed
channel with ``*_we``, ``*_addr`` and ``*_wdata`` from flops and holds them
until ``*_gnt[c]`` is seen high at a clock edge. For a read the word is taken
from ``*_rdata`` two edges after the granted edge. The window ports have no
mask, so ``pma_core`` drives the memory mask all ones for an SPI access.

The SPI timing sets how long a grant may wait at SCK = core_clk / 16:

* A read issues 2 core cycles after the address end and needs 3 more after
  its grant. The first data bit leaves 8.5 SCK periods (136 core cycles) after
  the address end, so the grant must come within 128 core cycles.
* A write request holds ``address_q`` and the data word, which the next frame
  overwrites at its own address end, at least 250 core cycles later. The
  grant must come within 240 core cycles.

The interface document promises a free cycle within half an SCK period,
which meets both. ``pma_core`` grants the CP memory to the pipeline first and
to SPI in its free cycles. On the SP memory the order is the pipeline write,
then the PN chip read, then SPI, then the engine load. An engine load of 512
words therefore never holds off an SPI access, and the load waits one cycle
for each access ahead of it.

Clock domain crossings
----------------------

============ ================================ =========================================
unit         synchronizer (first stage        crossing
             ``gen_bit[i].u_stage1``)
============ ================================ =========================================
clk_rst      u_core_reset.u_sync              rst_n into clk_core
clk_rst      u_car_reset.u_sync               rst_ingress_n release into clk_car
clk_rst      u_res_reset.u_sync               rst_n release into clk_res
clk_rst      u_divider_sync                   rst_core_n into the divider clear
car_ingress  u_write_sync                     Gray write pointer into clk
car_ingress  u_read_sync                      Gray read pointer into clk_car
car_ingress  u_overflow_sync                  sticky overflow into clk
spi_regs     u_pin_sync                       spi_sck, spi_csn, spi_mosi pads into clk
============ ================================ =========================================

The FIFO entries are read on ``clk`` without a synchronizer. An entry is read
only after its write pointer has crossed, two core edges after the entry was
written, so the data is stable when it is sampled.

Wrappers
--------

======================== ================================================== =======================
module                   contents                                           instance names
======================== ================================================== =======================
sync_2ff #(WIDTH)        two sg13g2_dfrbpq_1 per bit, reset to 0            gen_bit[i].u_stage1,
                                                                            gen_bit[i].u_stage2
rst_sync                 sync_2ff with D tied high (on rst_n for the core), u_sync
                         test-mode bypass
clock_gate               sg13g2_slgcp_1, SCE on test_enable                 u_gate
clock_mux                sg13g2_mux2_2, clk1 when select is high            u_mux
sram_sp512x32            RM_IHPSG13_1P_512x32_c2_bm_bist, read register     u_macro
sram_tp256x32            RM_IHPSG13_2P_256x32_c2_bm_bist, read registers    u_macro
======================== ================================================== =======================

No reset-to-one synchronizer is needed. The SPI CSN synchronizer resets to
0, which looks like a selected bus without SCK edges until the pad's high
level arrives two cycles later.

In both memory wrappers ``MEN = req & ~scan_en`` and ``BIST_MEN = bist_men &
~scan_en``, so a scan shift never accesses the array, and ``BIST_EN = bist_en
& ~test_mode``. BIST_CLK is the CLK net, DLY is tied high and the BIST bit
mask is all ones. The read data register samples DOUT on every edge with no
logic in between. ``rdata`` (single port) and ``rd_data`` (two-port, port A)
are valid two cycles after the edge that launched the request, and they also
carry the BIST read data of their port. Port B of the two-port macro is write
only in function, and its BIST read data comes out on ``bist_b_dout``.

Each wrapper asserts that neither MEN nor BIST_MEN is high at the last edge
that samples the old BIST_EN or at the first edge that samples the new one.
The check pauses while the wrapper's ``rst_n`` (``rst_core_n``) is low,
because the core reset clears BIST_EN on the edge at which it asserts, even
in mid-run, next to the last access of the march, and holds every user of
the macro in reset with it.
Icarus skips concurrent assertions, so this guard is checked in Verilator.

Verification
------------

``tb/unit/run_infra.sh`` builds and runs the unit testbenches: Icarus with the
kit cell models for the first four (and the SRAM model for ``spi_regs_tb``),
Verilator for the wrappers.

==================== ===================================================================
testbench            checks
==================== ===================================================================
clk_rst_tb           reset release edge counts per domain, core reset assertion on the
                     second core edge, soft resets and mbist_hold
                     alone, a reset in a res_clk high phase, res_clk phase widths,
                     res_phase against every clk_res edge, tree selection and reset
                     bypass in shift and capture
car_ingress_tb       car_clk 10 ns against core 8.333 ns, random gaps and a 4,000-word
                     full-rate burst checked in order with no loss, worst latency, 16
                     words kept and overflow set with the core clock stopped, sticky
                     overflow, drop during reset and a reset in mid-traffic
spi_regs_tb          SCK = core / 16: access during reset, write and read-back of every
                     RW register and the configuration buses (default run); result
                     and unlisted addresses, STATUS set and clear, CP and SP windows of
                     every channel with the grant held low 5 to 9 cycles, frames cut
                     short and MISO idle outside read data (run +status_windows)
mbist_ctrl_tb        the self-test checks (Test access, boundary scan and memory
                     self-test, section Verification); MBIST_CTRL written 0b11 three
                     times, with the request lines in step, the clear line one core edge
                     ahead and the start line one core edge ahead, each write starting
                     a run within 12 core edges that ends with done, 20,491 cycles and
                     no failing macro (run +request_skew)
sram_wrap_tb         two-cycle read latency on both wrappers, write mask, no access in
                     shift, BIST reads, the BIST_EN guard firing (run +break_guard),
                     and A moved between edges with CLK low and with CLK high firing
                     ``pins_clk_low`` and ``pins_clk_high`` (runs +break_pins_low and
                     +break_pins_high)
==================== ===================================================================

The testbenches were seen to fail on deliberately broken copies of the RTL:
no full check, a binary write pointer, an asynchronous divider clear, no TAP
reset hold, MISO one bit early, window data taken one cycle early, a request
dropped before its grant, and a STATUS write clearing every bit. The core
reset checks of ``clk_rst_tb`` fail on the ``clk_rst`` of commit 9764ce1,
whose core reset asserts at once, and the +request_skew run of
``mbist_ctrl_tb`` fails on the ``mbist_ctrl`` of that commit when the clear
line leads (no run 12 core edges after the write of 0b11).
