Test access, boundary scan and memory self-test
===============================================

The TAP (``jtag_tap``) runs on tck and is reset by trst_n alone. It holds the
IEEE 1149.1 state machine, a 4-bit instruction register, the IDCODE, BYPASS
and MBIST registers, and the control of the boundary-scan register
(``bsr``), which sits between the core outputs and the output pads. The
memory self-test controller (``mbist_ctrl``) runs on the core clock. The TAP
starts and clears it, and reads its status word, through two-flop
synchronizers.

TAP
---

We follow the standard's edge rules. The state machine, the capture and
shift stages of every data register and the instruction shift register
change on the rising edge of tck. The instruction, the EXTEST select, the
boundary-scan update flops, the MBIST request flops and tdo change on the
falling edge. The kit has no falling-edge flop, so synthesis maps these flops
onto rising-edge flops behind an inverter on tck. tdo comes straight from its
flop and is a plain output, never tri-stated. Outside Shift-IR and Shift-DR,
and while trst_n is low, tdo is driven low.

The instruction register captures 0b0001. trst_n low, or the
Test-Logic-Reset state, selects IDCODE and clears the EXTEST select. The
instruction codes and register lengths are those of the interface
document (Interface of pma_chip, section TAP). Every code that the table
does not list selects BYPASS.

================= ====== =================================================================
register          length content
================= ====== =================================================================
BYPASS            1      captures 0
IDCODE            32     captures ``pma_pkg::IDCODE`` (0x1504D001)
MBIST_CTRL        2      captures 0; on Update-DR bit 0 requests a start, bit 1 a clear
MBIST_STAT        32     captures the synchronized status word (table below)
boundary scan     57     ``bsr``, for EXTEST and SAMPLE/PRELOAD
================= ====== =================================================================

IDCODE, MBIST_CTRL and MBIST_STAT share one 32-bit shift register. For
MBIST_CTRL, tdi enters at bit 1, so the register is two bits long as seen
from the pins. Bits shift in and out least significant bit first.

A write of MBIST_CTRL with a bit set makes the matching request line high for
exactly one tck period, from the falling edge in Update-DR to the next
falling edge. A write with both bits set is a start, because a start clears
the old result as well. ``mbist_ctrl`` takes the two lines of one write as
one request, in whichever order they leave their synchronizers (section
Clock-domain crossings below).

Ports of ``jtag_tap``:

=============== ===== ======= ====================================================
port            width dir     function
=============== ===== ======= ====================================================
tck             1     in      TAP clock (``clk_tck``)
trst_n          1     in      TAP reset (``rst_tck_n``), asynchronous
tms, tdi        1     in      from the pads
tdo             1     out     to the pad, from a falling-edge flop
bsr_capture     1     out     boundary-scan instruction and Capture-DR
bsr_shift       1     out     boundary-scan instruction and Shift-DR
bsr_update      1     out     boundary-scan instruction and Update-DR
bsr_extest      1     out     EXTEST is the current instruction, from a flop
bsr_serial      1     in      serial output of ``bsr``
mbist_req       2     out     tck domain, [0] start, [1] clear, one tck period each
mbist_status    32    in      core domain, ``{cycles, fail_map, fail, done}``
=============== ===== ======= ====================================================

Boundary-scan register
----------------------

The register covers the 57 signal pads other than tck, tms, tdi, tdo,
trst_n, test_mode and scan_en. Each of the 34 input pads has an
observe-only cell (BSDL cell BC_4) with one capture and shift flop. Each of
the 23 output pads has a cell of type BC_1: a capture and shift flop, an
update flop, and one mux between the core output and the pad. In EXTEST the
pad takes the update flop, and in every other instruction it takes the core
output. The mux on res_clk is the ``clock_mux`` wrapper, because that output
is a clock.

Every cell captures its parallel input: an input cell captures the pad, an
output cell captures the core output, in SAMPLE/PRELOAD and in EXTEST. The
capture and shift flops have no reset, because every shift follows a
capture. The update flops are cleared by trst_n.

Cell 0 is next to tdo, as in the BSDL boundary register. The order from tdi to
tdo runs by pad side: south, west, north and east. ``scripts/gen_bsdl.py``
writes the BSDL file from this RTL, and ``make bsdl`` puts it with the
hand-off views (Integration notes, section Boundary scan).

====== =============== ====== ====== ====== =============== ====== ======
cell   pad             kind   side   cell   pad             kind   side
====== =============== ====== ====== ====== =============== ====== ======
56     spi_miso        BC_1   south  21     res_clk         BC_1   north
55     spi_mosi        BC_4   south  20     res_valid       BC_1   north
54     spi_csn         BC_4   south  19     res_chan[1]     BC_1   north
53     spi_sck         BC_4   south  18     res_chan[0]     BC_1   north
52     rst_n           BC_4   south  17     res_kind[1]     BC_1   n/e
51     core_clk        BC_4   south  16     res_kind[0]     BC_1   n/e
50     car_clk         BC_4   west   15     res_data[15]    BC_1   east
49     car_valid       BC_4   west   ...    ...             BC_1   east
48     car_sym         BC_4   west   0      res_data[0]     BC_1   east
47     car_chan[1]     BC_4   west
46     car_chan[0]     BC_4   west
45     car_re[11]      BC_4   west
...    ...             BC_4   west
34     car_re[0]       BC_4   west
33     car_im[11]      BC_4   north
...    ...             BC_4   north
22     car_im[0]       BC_4   north
====== =============== ====== ====== ====== =============== ====== ======

In short, res_data[k] is cell k, car_im[k] is cell 22+k and car_re[k] is
cell 34+k. The update flops of cells 0 to 21 and 56 drive the output muxes.

Ports of ``bsr``: tck, trst_n, tdi, the controls ``capture``, ``shift``,
``update`` and ``extest`` from the TAP, and ``serial_out`` back to it; the
34 input pads by their pin names; the core outputs ``core_res_clk``,
``core_res_valid``, ``core_res_chan[1:0]``, ``core_res_kind[1:0]``,
``core_res_data[15:0]`` and ``core_spi_miso``; and the pad side of the same
outputs under their pin names. No scan-out mux stands in front of them:
each chain ends on the res_data[k] output register, whose output already
reaches the pad through its boundary-scan mux, and the TAP is held in reset
in test mode, so that mux passes the core side.

Memory self-test
----------------

``mbist_ctrl`` tests all 12 macros in parallel through their BIST ports with
March C- (10N), repeated for four data backgrounds. One address and data bus
serves the eight single-port 512x32 macros (``u_cp_mem[0..3]``,
``u_sp_mem[0..3]``), and one serves the four two-port 256x32 macros
(``u_tb_mem[b][k]``). The two-port macros run the whole march on port A, then
again on port B, while the 512-word macros run their one march. Both groups
take 5,120 operations per background (10 x 512, and 2 x 10 x 256), so they
finish together and the next background starts in the following cycle.

========= ========= ============== ===============================
element   order     operations     operations per address
========= ========= ============== ===============================
M0        up        w D            1
M1        up        r D, w ~D      2
M2        up        r ~D, w D      2
M3        down      r D, w ~D      2
M4        down      r ~D, w D      2
M5        up        r D            1
========= ========= ============== ===============================

The backgrounds D are 0x00000000, 0x55555555, 0x33333333 and 0x0F0F0F0F, in
that order, with ~D their inverse. After a run without faults every word holds
0x0F0F0F0F. The read and the write of one address take two consecutive
cycles, so there is one operation per cycle and no idle cycle within a run.

Outputs to the macros come from flops. A read launched at edge n reaches the
macro at edge n+1 and the wrapper's read register at edge n+2, and its data
is compared with the expected word at edge n+3. The write data register
holds the expected word during a read, and two further registers carry it
to the compare. A mismatch in any bit of a macro's word sets that macro's bit
of the fail map one cycle later.

Ports of ``mbist_ctrl``. The two-port B outputs other than ``men`` carry the
same flops as their A outputs.

================== ===== ===== ===========================================================
port               width dir   function
================== ===== ===== ===========================================================
clk, rst_n         1     in    core tree and ``rst_core_n`` (not a soft reset)
tap_req            2     in    tck domain, from ``mbist_req``; synchronized here
mbist_hold         1     out   to ``clk_rst``: pipeline and engines held in reset
done               1     out   the run has ended
fail               1     out   some read differed from the expected word
fail_map           12    out   [3:0] u_cp_mem[0..3], [7:4] u_sp_mem[0..3], [11:8] u_tb_mem[b][k] at 8+2b+k
cycles             18    out   core cycles of the last run
bist_sp_en         1     out   BIST_EN of the eight 512x32 wrappers
bist_sp_men        1     out   BIST_MEN, one operation
bist_sp_wen        1     out   write
bist_sp_ren        1     out   read
bist_sp_addr       9     out   word address
bist_sp_din        32    out   write data
bist_sp_dout       256   in    read registers (``rdata``), macro m in [32m +: 32], m as in fail_map
bist_tp_a_*        --    out   en, men, wen, ren, addr[8], din[32] of port A of the four 256x32 wrappers
bist_tp_a_dout     128   in    port A read registers (``rd_data``), macro 2b+k in [32(2b+k) +: 32]
bist_tp_b_*        --    out   en, men, wen, ren, addr[8], din[32] of port B
bist_tp_b_dout     128   in    port B read registers (``bist_b_dout``)
================== ===== ===== ===========================================================

Sequence and BIST_EN guard
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros must see no access in the cycle before or after a change of
BIST_EN. A run therefore goes through these steps, counted in core cycles
from the edge that leaves the start state:

================ ======== ===========================================================
step             cycles   action
================ ======== ===========================================================
hold             4        mbist_hold high; ``clk_rst`` resets the users one edge later
enable           2        BIST_EN high, no access
run              20,480   4 backgrounds x 5,120 operations
drain            3        last read compared; BIST_EN falls at the end, two idle cycles after the last access
disable          2        BIST_EN low, no access; mbist_hold falls at the end
================ ======== ===========================================================

``cycles`` counts these steps, so a run reads 4 + 2 + 20,480 + 3 + 2 =
20,491 cycles, against the specification's limit of 49,999. The first access
comes three cycles after BIST_EN rises. Functional requests stop one edge
after mbist_hold rises, three edges before BIST_EN, and restart no earlier
than two edges after mbist_hold falls. ``pma_core`` also gates the SPI
requests to the CP and SP memories with mbist_hold, so a memory-window access
waits until the self-test ends and cannot meet a change of BIST_EN. A waiting
access is made in the cycle after mbist_hold falls, two cycles after BIST_EN
falls, and done rises at the end of that cycle. The interface document
counts these edges from the start request (Interface of pma_chip, section
Memory self-test).

A start request arrives in the core domain two or three core cycles after
the falling tck edge that raises it. In the idle state a start drops done,
and one cycle later clears fail, fail_map and cycles and raises mbist_hold.
A clear is taken one cycle after its line leaves the synchronizer, three or
four core cycles after the tck edge, and only when no start has come by
then. It drops done, and one cycle later clears the other fields. Start and
clear requests that arrive during a run are ignored. A start during a run is
not queued, and the host checks done before it starts another run. rst_n
stops a run on the second core edge, with BIST_EN and mbist_hold low. The
whole chip is in reset then, so the guard rule has no access to protect. The
guard assertions of the wrappers take ``rst_core_n`` on their ``rst_n`` port
and pause while it is low, so the change of BIST_EN that the reset makes is
exempt and every other change is checked.

Status word
~~~~~~~~~~~

========= ====================================================================
bits      field
========= ====================================================================
[0]       done
[1]       fail
[13:2]    fail map, bit 2+i for fail_map[i]
[31:14]   cycles
========= ====================================================================

The word is valid when done reads 1. After a clear, or once a new run has
started, it reads 0 apart from cycles, which counts while the run goes on.

Clock-domain crossings
----------------------

================= ============= ======================================================================
signal            direction     scheme
================= ============= ======================================================================
mbist_req[1:0]    tck to core   pulse of one tck period (40 ns at 25 MHz), through ``sync_2ff``
                                in ``mbist_ctrl``; both lines of one write give one request
mbist_status      core to tck   32 bits through ``sync_2ff`` in ``jtag_tap``; coherent when done is 1
BSR input cells   pads to tck   asynchronous sample of the pad; valid for pads held static
BSR output cells  core to tck   asynchronous sample of the core output; valid when it is static
================= ============= ======================================================================

The request pulse is always seen, because it is more than four core
periods long. A tck faster than half the core clock would break this, and
the interface limits tck to 25 MHz.

A write of both bits raises the two lines on the same falling tck edge, but
each bit resolves on its own, so one line can leave its synchronizer a core
edge before the other. The controller takes the start at its own rising edge
and the clear one cycle after the clear's rising edge, so the pair gives one
start in either order. This needs the two lines to resolve at most one core
edge apart. We therefore bound each request path to 4.0 ns, data path only,
which keeps the two arrivals at the first stages less than half a core period
plus the clock skews apart. The assertion ``request_pair_skew`` in
``mbist_ctrl`` fires if a start arrives two edges after a clear, the only
skew at which the start would be lost.

The status word crosses as 32 separate synchronized bits. This is safe
because of its order of change. fail, fail_map and cycles stop changing one
core cycle before done rises, and stay static while done is 1. done falls one
core cycle before they change again. A word captured with done set therefore
holds only settled bits, provided that each status path is shorter than one
core period. We ask the constraints for a maximum delay of 8.333 ns,
data path only, from the ``mbist_ctrl`` status flops to the first stage of
``u_sync_status``. A tester reads MBIST_STAT until done is 1.

The boundary-scan capture of a pad that changes at the sample gives either
value. In EXTEST the board holds the inputs, and in SAMPLE the result of a
moving signal has no defined value, as the standard allows. These flops feed
only the shift chain and tdo.

Timing notes
------------

* The update flops and the EXTEST select reach the output pads through one
  mux. They change only in EXTEST and at the tck rate, so in the functional
  modes these paths need a bound of one tck period (40 ns) and no check
  against res_clk.
* Every path from a pad into a BSR input cell is asynchronous to tck and gets
  the same bound of one tck period. The cells of core_clk and car_clk take a
  clock net as data, and the constraints must treat that path as data too.
* The read registers sit beside macros up to about 1.8 mm away, and the
  compare (an XOR per bit and a 32-input OR per macro) follows that wire in
  the same cycle. The trial below leaves about 4.7 ns for the wire. If the
  placed design needs more, a register stage on the read data is the fix,
  with the compare moved one cycle later.
* A trial synthesis with Yosys and the slow Liberty gave about 1,350 cells
  for ``mbist_ctrl`` and about 460 for ``jtag_tap`` and ``bsr``. OpenSTA on
  that unplaced netlist, with ideal clocks and no wires, gave a worst
  register-to-register path of 3.14 ns against 8.333 ns. These figures come
  from a scratch run, not from the flow.

Verification
------------

Two unit testbenches run in Icarus against the kit's standard-cell models,
which the synchronizers and the clock mux instantiate. Verilator cannot run
those models, because it leaves their timing-check nets undriven. Icarus
skips the concurrent assertions, so each testbench repeats their checks as
plain code.

.. code-block:: sh

   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   iverilog -g2012 -gsupported-assertions -o build/test/tap.vvp \
     rtl/pma_pkg.sv rtl/sync_2ff.sv rtl/clock_mux.sv rtl/jtag_tap.sv rtl/bsr.sv \
     tb/unit/jtag_tap_tb.sv $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v
   vvp -n build/test/tap.vvp
   iverilog -g2012 -gsupported-assertions -o build/test/mbist.vvp \
     rtl/pma_pkg.sv rtl/sync_2ff.sv rtl/mbist_march.sv rtl/mbist_ctrl.sv \
     tb/unit/mbist_ctrl_tb.sv $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v
   vvp -n build/test/mbist.vvp

Each ends with ``BENCH PASS`` or ``BENCH FAIL``. ``tb/unit/run_infra.sh``
builds ``mbist_ctrl_tb`` in Icarus as well and runs it twice, plain and with
``+request_skew``. The same script runs the wrapper testbench
``sram_wrap_tb`` in Verilator, whose runs ``+break_guard``,
``+break_pins_low`` and ``+break_pins_high`` must fire ``bist_en_guard``,
``pins_clk_low`` and ``pins_clk_high`` (Clocks, resets, carrier ingress and
SPI, section Verification).

``jtag_tap_tb`` checks IDCODE after trst_n and after five tms ones, the
instruction capture 0b0001, BYPASS with its captured 0 and one-bit delay, an
unlisted code acting as BYPASS, SAMPLE/PRELOAD against every cell of the
table above, EXTEST driving the preloaded outputs from the falling edge of
Update-IR and new values from the falling edge of Update-DR, the return to
the core outputs on BYPASS and on trst_n, one-period MBIST requests, the
MBIST_STAT capture, Pause-DR, and that tdo changes only while tck is low.

``mbist_ctrl_tb`` holds behavioural models of the 12 macros with the
wrappers' two-register read path. It checks every operation against an
independent model of the march (address, read or write, data and port), the
BIST_EN guard, mbist_hold around BIST_EN, the final memory contents, the
exact count of 20,491 cycles, and that the results never change while done
is 1 or in the cycle it rises. After a clean run it injects three faults
at once, each in a different macro: a stuck-at-0 cell in ``u_cp_mem[2]``, a
stuck-at-1 cell in ``u_tb_mem[1][1]`` and a stuck port-B read bit in
``u_tb_mem[0][1]``, and expects the fail map 0xA04. It also checks that
requests during a run are ignored, that clear and start drop the old result,
and that rst_n in mid-run stops the run and a full run follows. With
``+request_skew`` it only writes MBIST_CTRL = 0b11 three times: with the
request lines in step, with the clear line one core edge ahead and with the
start line one core edge ahead. Each write must start a run within 12 core
edges that ends with done, 20,491 cycles, no failing macro and the full
count of operations.

``scripts/check_bsdl.py`` runs the RTL of the whole chip in Icarus from
its pins, driven by what the BSDL file says, and compares every boundary
cell, register length, IDCODE and the instruction capture with the file
(Project checks, section BSDL file).

In the top-level bench the wrappers' assertions check the guard rule in
every run on the RTL. The bench run ``mbist`` starts the test through the
TAP and reads the status word. While the test runs it sets up a channel
through the registers and writes a CP memory word over SPI. That write waits
for the end of the run, so it lands in the cycle after mbist_hold falls, two
cycles after the BIST_EN change, and the run reads the word back. A carrier
symbol starts on the first car_clk edge at which the ingress takes carriers
after the run, and its gain word is compared with the model (Top-level
verification, section Runs). In run 40 the sign-off gate-level check ran
the run as it was before these accesses on the final netlist
(``build/flow/6_final.v``) from three random starts and from all ones, and
every start gave 20,491 cycles and no failing macro. In run 47 the check
ran the run with these accesses on the synthesized and the final netlist,
and every start on both printed ``FIGURE mbist_cycles 20491`` and passed.

Open items
----------

* The netlist carries no assertions, so on the final netlist the guard
  rule rests on the cycle count and the fault-free result alone.
* The cycle of the waiting window access is not visible at the pins. The
  ``mbist`` run fails on a copy of ``pma_core`` without the mbist_hold gate
  on the SPI requests (the write is lost to the march), and the wrappers'
  assertions fail on a copy whose gate follows BIST_EN (the access comes in
  the cycle after the change). A copy whose gate is held one cycle longer
  passes. That the access takes the first cycle after the run was seen only
  in a probe of the core's signals outside the bench, which may not reach
  inside the chip.
* No run reads a memory window while the test runs, which the interface
  forbids, or sends a frame behind a waiting window write, which the
  interface asks the host not to do.
* The status path bypassing its synchronizer would pass both testbenches,
  because they run without delays. Only the crossing check can catch it.
* The skew between the two request lines is bounded by the constraints
  alone. The benches run without delays, and the top-level bench raises both
  lines on the same edge, so ``request_pair_skew`` sees a skew only when a
  unit testbench drives one.
