Unit interfaces
===============

Every unit below is one SystemVerilog module in ``rtl/`` with the ports given
here. ``pma_core`` joins them and ``pma_chip`` puts the pad ring around
``pma_core``. Widths are in bits. Per-channel buses are flattened with channel
``c`` in bits ``[W*c +: W]``. Signals are active high unless the name ends in
``_n``. All core-domain units use ``clk`` (the core tree) and a synchronous
view of their reset that ``clk_rst`` provides (assertion and release at a
core edge).

Shared definitions live in ``rtl/pma_pkg.sv`` (package ``pma_pkg``): channel
count 4, ``N_BFLY``, FFT size and pattern codes, register addresses.

Codes
-----

=========== ===============================================================
field       codes
=========== ===============================================================
std         0 DVB-T2, 1 ISDB-T
fft         0 1K, 1 2K, 2 4K, 3 8K, 4 16K, 5 32K (ISDB-T: 1 mode 1, 2 mode 2, 3 mode 3)
pp          0 PP1 ... 7 PP8 (DVB-T2 only; ISDB-T always Dx 3, Dy 4)
res_kind    0 gain word, 1 fine-timing word, 2 depth word, 3 never sent
=========== ===============================================================

Pilot pattern table (DVB-T2): PP1 Dx 3 Dy 4, PP2 6/2, PP3 6/4, PP4 12/2,
PP5 12/4, PP6 24/2, PP7 24/4, PP8 6/16.

Channel configuration
---------------------

``spi_regs`` drives these flattened buses, one field per channel, held
stable by the host while the channel runs.

================== ====== ======================================================
signal             width  meaning
================== ====== ======================================================
cfg_enable         1      channel enabled
cfg_std            1      standard code
cfg_fft            3      FFT size code
cfg_pp             3      pilot pattern code
cfg_carriers       15     active carriers per symbol
cfg_sp_start       15     carrier index of window slot 0 (a multiple of Dx)
cfg_cp_count       10     CP memory entries in use (0 to 512)
cfg_seg_seed       143    ISDB-T PRBS seed of segment s in bits [11*s +: 11], s = 0..12
cfg_agc_target     16     target of log2 of the symbol power, unsigned Q8.8
cfg_agc_shift      4      loop gain as a right shift of the error
cfg_agc_init       16     gain word loaded at reset
cfg_ft_margin      10     fine-timing margin in profile bins
cfg_path_shift     5      a bin is a path when its power exceeds peak >> cfg_path_shift
cfg_depth_thr      42     three 14-bit rho thresholds, ascending, in [14*i +: 14]
cfg_p2_count       5      DVB-T2 P2 symbols per frame, 0 turns frame counting off
cfg_frame_length   12     DVB-T2 symbols per frame, P2 symbols included
cfg_ft_apply       2      symbol starts from a timing word to the front end's window move, 0 never
================== ====== ======================================================

Carrier stream (core domain)
----------------------------

``car_ingress`` gives one carrier per cycle at most, in the order the pins
received them.

============ ===== =========================================================
signal       width meaning
============ ===== =========================================================
in_valid     1     a carrier this cycle
in_sym       1     first carrier of a symbol (car_sym at the pins)
in_chan      2     channel tag
in_re, in_im 12    signed carrier value
============ ===== =========================================================

Memory ports
------------

A requester drives ``*_req``, ``*_we``, ``*_addr``, ``*_wdata`` and
``*_wmask`` from its own flops. The memory samples them at the next edge,
and ``*_rdata`` (the wrapper's read register) is valid two cycles after the
edge that launched the request. ``pma_core`` muxes requesters in a fixed
priority and returns ``*_gnt`` in the request cycle. CP memory: pipeline,
then SPI. SP memory: pipeline write, then PN read, then SPI, then engine
load. SPI goes ahead of the load because the SPI access has a deadline
within its frame, while the load only slows by a cycle. A requester whose
grant is low keeps its request unchanged. Ahead of the priority, each
request is cut by its requester's own reset (the pipeline's by
``rst_core_n`` and ``rst_chan_n[c]``, the engine's by ``rst_core_n`` and
``rst_engine_n``, the SPI's by ``rst_core_n``), so a requester in reset gets
no grant and drives no MEN.

CP memory word: ``[31:24]`` gap to the previous CP position (first entry: the
position itself; 0 is an escape that advances the position by 255 and holds
no CP), ``[23:12]`` previous symbol's real part, ``[11:0]`` imaginary part.
The pipeline writes only bits ``[23:0]`` (mask).

SP memory word: ``[31:24]`` the frame PN chips that the host writes
(interface document, section Registers), ``[23:12]`` real and
``[11:0]`` imaginary part of the estimate in slot ``s`` (carrier
``cfg_sp_start + s*Dx``). The pipeline writes only bits ``[23:0]`` (mask
``0x00FFFFFF``), so the chips stay in place.

Modules
-------

clk_rst
   ``core_clk, car_clk, tck, rst_n, trst_n`` (pads), ``test_mode, scan_en``
   (pads), ``soft_reset[5:0]`` (core domain: bit 0 ingress, bits 4:1 channel
   0 to 3, bit 5 engines), ``mbist_hold`` (core domain). Outputs the trees
   ``clk_core, clk_car, clk_res, clk_tck`` and the resets ``rst_core_n,
   rst_car_n, rst_ingress_n, rst_chan_n[3:0], rst_engine_n, rst_res_n,
   rst_tck_n``, and ``res_phase`` (core domain, high in the core cycle that
   ends with a rising edge of ``clk_res``). In shift (test_mode and scan_en
   high) every tree carries tck. With test_mode high ``clk_res`` is
   ``clk_core`` and the divider is held clear. While test_mode is high every
   reset except ``rst_tck_n`` follows the rst_n pad directly, bypassing its
   synchronizer, and the soft resets and mbist_hold have no effect.
   ``rst_tck_n`` is held asserted then.

car_ingress
   ``clk_car, rst_car_n, clk, rst_n`` (rst_ingress_n), the pad inputs
   ``car_valid, car_sym, car_chan[1:0], car_re[11:0], car_im[11:0]`` straight
   into their first flops, the carrier stream above, and ``overflow``
   (core domain, sticky until the ingress reset).

pilot_extract
   ``clk, rst_n, test_mode, chan_rst_n[3:0]``, the carrier stream, the channel
   configuration, CP memory ports ``cp_req[4], cp_we[4], cp_addr[4x9],
   cp_wdata[4x32], cp_wmask[4x32], cp_rdata[4x32]``, the PN table read port
   on the SP memories ``pn_req[4], pn_addr[4x9], pn_gnt[4], pn_rdata[4x8]``
   (bits 31:24 of the read register), and ``ft_step[4]`` (a nonzero timing
   word of the channel left ``steer``). Outputs:

   * CP stream to doppler_est: ``cp_valid, cp_chan[2], cp_cur_re, cp_cur_im,
     cp_prev_re, cp_prev_im`` (12 each).
   * SP stream to sp_window: ``sp_valid, sp_chan[2], sp_slot[9], sp_re,
     sp_im`` (12 each, reference sign, frame PN and boost removed).
   * carrier power stream to agc_loop: ``pw_valid, pw_chan[2], pw_power[24]``
     (re^2 + im^2 of every carrier, unsigned), ``pw_last`` on the last
     carrier by the count and ``pw_first`` on a symbol's first carrier.
   * ``sym_end, sym_chan[2], sym_ok, sym_p2, sym_phase[4], sym_fresh``: one
     pulse per symbol at its end, with the length check, the symbol type, the
     grid phase found and whether a window move was pending or under way.
   * ``len_error[3:0]``: pulse per channel on a symbol of wrong length.

sp_window
   ``clk, rst_n, chan_rst_n[3:0]``, the SP stream, ``sym_end`` group
   without ``sym_phase``, SP memory write port ``spw_req[4], spw_addr[4x9],
   spw_wdata[4x32]`` (written under mask ``0x00FFFFFF``), and to the engines
   ``win_ready[4]`` (pulse: the channel's window may be loaded).

doppler_est
   ``clk, rst_n, chan_rst_n[3:0]``, the CP stream, ``sym_end`` group.
   Outputs ``cp_sign_valid, cp_sign_chan[2], cp_sign_neg`` (sign of the
   correlation, not used in the core), ``dop_valid, dop_chan[2], dop_rho[14]``
   (normalized magnitude, unsigned Q0.14) and ``dop_angle[16]`` (signed
   angle of the squared correlation, pi = 2^15).

agc_loop
   ``clk, rst_n, chan_rst_n[3:0]``, the power stream, ``cfg_agc_*``. Output
   ``gain_valid, gain_chan[2], gain_word[16]``, one per symbol, as soon as
   the loop filter has run.

dp_engine (N_BFLY instances, parameters ``ENGINE`` and ``NBUF``)
   ``clk, rst_n`` (rst_engine_n), ``win_ready[4]``, ``chan_live[4]``,
   ``queued[4]`` and ``started[4]`` (to ``steer``), ``pn_sign[4x16]`` (tied
   to zero in the core),
   the configuration buses, SP memory load ports ``spl_req[4],
   spl_addr[4x9], spl_gnt[4], spl_rdata[4x32]``, transform buffer ports for
   ``NBUF`` buffers of two banks (``tb_rd_req, tb_rd_addr[8], tb_rd_data[32],
   tb_wr_req, tb_wr_addr[8], tb_wr_data[32]`` per bank), and the profile
   stream ``pdp_valid, pdp_chan[2], pdp_bin[9], pdp_power[32], pdp_peak[32],
   pdp_last``. The stream runs in ascending signed bin order (bins 256 to 511,
   then 0 to 255), and ``pdp_peak`` is the profile's largest power, constant
   during the stream. Engine ``e`` serves channels with ``c mod N_BFLY == e``.

dp_stats (one per engine)
   ``clk, rst_n``, the profile stream, ``cfg_path_shift``. Output
   ``st_valid, st_chan[2], st_first[10]`` (signed bin), ``st_max[10]``
   (bins), ``st_rms[16]`` (bins, Q8.8).

steer
   ``clk, rst_n, engine_rst_n`` (rst_engine_n), the stats of every engine,
   ``chan_live[4]``, ``win_ready[4]``, ``queued[4]`` and ``started[4]`` of
   the engines, ``sym_end, sym_chan[2], len_error[4]``, ``dop_*``,
   ``cfg_ft_margin``, ``cfg_depth_thr``. Outputs ``ft_valid, ft_chan[2],
   ft_word[16]`` and ``dep_valid, dep_chan[2], dep_word[16]``.

res_tx
   ``clk, rst_n, clk_res, rst_res_n, res_phase``, gain, timing and depth
   words (``*_valid`` pulses), and the pad-side outputs ``res_valid,
   res_chan[2], res_kind[2], res_data[16]`` from flops on ``clk_res``. The
   forwarded ``res_clk`` pin is driven from ``clk_res`` in ``pma_chip``.

spi_regs
   ``clk, rst_n``, pads ``spi_sck, spi_csn, spi_mosi`` into synchronizers,
   ``spi_miso`` from a flop, the configuration buses, ``soft_reset[6]``,
   status inputs, the window ports ``spc_*`` (CP) and ``sps_*`` (SP) with
   grants.

jtag_tap, bsr
   ``tck, trst_n, tms, tdi, tdo``, instruction decode, IDCODE, BYPASS, the
   boundary-scan register over 57 pads, ``mbist_start``, ``mbist_status``.

mbist_ctrl
   ``clk, rst_n``, ``tap_req[2]`` (start and clear from the TAP, synchronized
   here), BIST ports of all 12 wrappers, ``mbist_hold``, ``done, fail,
   fail_map[12], cycles[18]``.

sram_sp512x32, sram_tp256x32
   Wrappers around the two macros with the functional ports above, the BIST
   ports (``bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din``; the
   two-port wrapper has ``bist_a_*`` and ``bist_b_*``), ``test_mode``,
   ``scan_en`` and ``rst_n`` (the core reset, read only by the BIST_EN guard
   assertions). BIST_EN is held low while test_mode is high, and MEN while
   scan_en is high. BIST_CLK is tied to CLK, A_DLY and B_DLY to 1.

sync_2ff, clock_gate, clock_mux
   Wrappers around kit cells: two ``sg13g2_dfrbpq_1`` in a chain, one
   ``sg13g2_slgcp_1`` with its scan enable on test_mode, one
   ``sg13g2_mux2_2``.
