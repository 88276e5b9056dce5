Silkworm-ICE microarchitecture
==============================

This document divides the block into units and fixes the interfaces between
them. Every unit is one module in its own file under ``rtl/``; names in the
flat netlist follow the instance names below. All units run on ``clk`` except
the config side of the register bridge.

Conventions
-----------

- Every unit takes ``clk`` and ``rst_n``, the synchronized core reset
  (active low, synchronous use only). Only control state and valid bits are
  reset.
- A *pulse* is high for exactly one cycle. A *level* holds until changed.
- Packed arrays carry repeated fields, lowest index in the lowest bits.
- Units that gate their clock instantiate ``ice_clock_gate`` with their own
  enable, ORed with ``!rst_n`` so that gates are open during reset, and take
  ``test_en`` (the top's ``scan_mode``) for the gate's test enable.
- Every residual macro read is registered next to the macro (in the RAM
  wrapper) before it fans out. The covariance store registers each channel's
  word after the select among its three macros.
- The package ``ice_pkg`` holds the shared constants.

Units
-----

=====================  ==================  =================================================
instance               module              owns
=====================  ==================  =================================================
``u_core_reset_sync``  ice_reset_sync      three-flop synchronizer of ``rst_n`` (no scan)
``u_cfg_reset_sync``   ice_reset_sync      the same for ``cfg_rst_n`` on ``cfg_clk``
``u_reg_bridge``       ice_reg_bridge      register handshake, both domains
``u_regs``             ice_regs            register file, counters, flags
``u_ctrl``             ice_ctrl            pass, factor and whitening sequencing, exponents
``u_srs_rx``           ice_srs_rx          SRS input registers, framing, occasion state,
                                           occasion settings copy
``u_zc_gen``           ice_zc_gen          sequence generator with its sine table
``u_despread``         ice_despread        despreader, residual rounding, port energies
``u_res_store``        ice_res_store       residual macros (``u_ram_0..2``, ice_res_ram),
                                           write buffer, vector prefetch
``u_cov_engine``       ice_cov_engine      pass sequencing, lanes
                                           (``g_lane[k].u_lane``, ice_cov_lane),
                                           read-modify-write
``u_cov_store``        ice_cov_store       covariance macros (``u_ram_0..2``,
                                           ice_cov_ram), word mapping, port ownership
``u_factor``           ice_factor          Cholesky (diagonal path with ``u_rsqrt``,
                                           ice_rsqrt), reciprocal diagonals, whitener
``u_est_rx``           ice_est_rx          estimate input registers, skid buffer,
                                           framing, channel to the factor engine
``u_wht_tx``           ice_wht_tx          output FIFO with reservation, output registers
=====================  ==================  =================================================

Shared modules: ``ice_sync`` (two-flop synchronizer, registers ``stage1_q`` and
``stage2_q``), ``ice_clock_gate`` (the kit's ICG cell, ports ``clk``,
``enable``, ``test_en`` and ``gated_clk``), ``ice_res_ram`` and ``ice_cov_ram``
(macro wrappers).

In the low-power revision (release 4.0) the macro wrappers also take
``rst_n`` and ``test_en``, and clock their macro through
``ice_macro_clock_gate`` (the kit's ``ICGx8DC``, with the ports of
``ice_clock_gate``): ``u_clock_gate`` in ``ice_res_ram``, opened by ``ce``, and
``u_read_gate`` and ``u_write_gate`` in ``ice_cov_ram``, opened by ``rd_en``
and ``wr_en``. The residual and covariance stores, ``ice_cholesky``, the
estimate receiver and the output FIFO gain a ``test_en`` input for the gates
of their register banks, and the despreader uses the one it has
(specification, Clock gates of the revision). No other interface between
units changes. From release 4.1 ``ice_ctrl`` also takes ``test_en``, for the
gate of its energy sums.

Settings
--------

``ice_regs`` drives the programmed settings as levels (``set_`` prefix):
``set_enable``, ``set_comb4``, ``set_zc_len[10:0]``, ``set_zc_scale[23:0]``,
``set_zc_root[10:0]``, ``set_hyp_offset[1:0][1:0]``, ``set_hyp_shift[1:0][3:0]``,
``set_hyp_sel``, ``set_active[3:0]``, ``set_symbols[1:0]`` (symbols minus one),
``set_res_shift[4:0]``, ``set_wht_shift[2:0]``.

``ice_srs_rx`` copies them at an occasion's first beat and drives the copy
(``occ_`` prefix, same fields) to ``ice_zc_gen``, ``ice_despread`` and
``ice_ctrl``. The copy is stable for the whole occasion, including the
despreader's last group and the ``sym_done`` of its last symbol.

Front end
---------

``ice_srs_rx`` to ``ice_zc_gen`` and ``ice_despread``, one beat per cycle at
most, only for symbols that belong to an occasion:

===================  =====  =====================================================
signal               width  meaning
===================  =====  =====================================================
``beat_valid``       1      a beat of an accepted symbol
``beat_data``        64     the beat
``beat_pair``        3      port pair 0 .. 7
``beat_re``          12     RE index k, 0 .. 3263
``beat_first``       1      first beat of the symbol (k = 0, pair 0)
``beat_last``        1      last beat of a good symbol (k = 3263, pair 7)
``sym_abort``        1      pulse: the symbol in progress is dropped; partial
                            sums and energies are discarded, no ``sym_done``
                            follows
``sym_bank``         1      bank of the symbol, valid from ``beat_first``
``sym_first``        1      first symbol of its occasion, valid from ``beat_first``
``sym_final``        1      last symbol of its occasion, valid from ``beat_first``
===================  =====  =====================================================

``ice_srs_rx`` to ``ice_ctrl`` and ``ice_regs``: ``occ_start`` (pulse, an
occasion begins; the ``occ_`` copy changes in the same cycle as
``beat_first``), ``occ_busy``
(level, occasion in progress), and the event pulses ``ev_sym_drop``,
``ev_frame_err`` and ``ev_occ_abort``.

``ice_zc_gen`` to ``ice_despread``: the sample for the next RE on the comb,
``seq_re[11:0]`` and ``seq_im[11:0]`` (signed) with ``seq_valid``. The
despreader raises ``seq_take`` while pair 7 of an on-comb RE is at its
multipliers, and the generator has the next sample ready 7 cycles later (the
earliest it is needed is 9). A beat with ``beat_first`` restarts the generator
and loads ``s(0)`` at once; a restart wins over a take in the same cycle.

``ice_despread`` to ``ice_res_store``: ``res_wr_valid`` (pulse, at most one
per 48 REs), ``res_wr_bank``, ``res_wr_index[6:0]`` (group 0 .. 67),
``res_wr_data[383:0]`` (port ``p`` in bits ``24p + 23 .. 24p``, I in the low 12
bits). The store always accepts it.

``ice_despread`` to ``ice_ctrl``, after the last residual write of a good
symbol: ``sym_done`` (pulse), ``sym_done_bank``, ``sym_done_first``,
``sym_done_final``, ``sym_done_energy[3:0][27:0]`` (``Q(b)``, valid from the
cycle after ``sym_done``, since the last subband's sum leaves the despreader
one cycle after the pulse). ``ice_ctrl`` adds it into the occasion's sum in
that cycle and derives ``E(b)`` and ``d(b)`` from the sum when it loads the
pass, at least a cycle later.
To ``ice_regs``: ``ev_sat_res`` (pulse).

Covariance pass
---------------

``ice_ctrl`` to ``ice_cov_engine``: ``pass_start`` (pulse), ``pass_bank``,
``pass_first`` (write without reading), ``pass_exp[3:0][4:0]`` (``E'(b)``),
``pass_rescale[3:0][4:0]`` (``d(b)``, zero when ``pass_first``). The engine
answers ``pass_busy`` (level, from the cycle after ``pass_start`` through the
cycle of the last write request), ``pass_done`` (pulse) and
``pass_cycles[15:0]`` (level, valid from ``pass_done``: the cycles from the
first product issued to the last, inclusive). To
``ice_regs``: ``ev_sat_cov``.

``ice_cov_engine`` to ``ice_res_store``: ``vec_req`` (pulse), ``vec_bank``,
``vec_index[6:0]``; the store answers ``vec_valid`` (pulse) with
``vec_data[383:0]`` three cycles after ``vec_req``, or four when a residual
write takes the port, and holds ``vec_data`` until the next request's read
lands. The engine asks for the next vector
early enough that the lanes never wait.

Covariance store
----------------

The store holds 4 subbands x 68 words. Word ``w`` of subband ``b`` is global
word ``G = 68b + w``, in macro ``G mod 3`` at address ``G div 3``. Word ``w``
holds entries ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32); an entry has I in
bits 15:0 and Q in 31:16.

``ice_cov_store`` offers two identical client ports, one for the covariance
engine (``cov_`` prefix) and one for the factor engine (``fac_`` prefix), and
``store_owner`` from ``ice_ctrl`` (0: covariance engine, 1: factor engine)
selects which one reaches the macros. Each client port has two read and two
write channels:

=====================  ==========  ================================================
signal                 width       meaning
=====================  ==========  ================================================
``*_rd_en``            [1:0]       read request, per channel
``*_rd_addr``          [1:0][8]    global word G, per channel
``*_rd_data``          [1:0][64]   read data, valid in cycle t + 3 for a request
                                   in cycle t (``STORE_RD_LAT``)
``*_wr_en``            [1:0]       write request, per channel
``*_wr_addr``          [1:0][8]    global word G
``*_wr_data``          [1:0][64]   write data
``*_wr_mask``          [1:0][1:0]  bit 0 writes entry 2w, bit 1 entry 2w + 1
=====================  ==========  ================================================

(``[8]`` reads as nine bits, ``[8:0]``, and ``[64]`` as ``[63:0]``.) Two reads
or two writes in one cycle must address different macros. A read sees every
write requested at least one cycle before it. A read and a write of the same
word requested in the same cycle are not allowed, and the read data is then
undefined. ``store_owner`` changes only while both clients are idle.

Factor engine and whitener
--------------------------

``ice_ctrl`` to ``ice_factor``: ``factor_start`` (pulse), ``fac_active[3:0]``
and ``fac_wht_shift[2:0]`` (levels, stable while the factor is valid),
``whiten_enable`` (level: the factor is valid and vectors may start),
``factor_parity`` (level, stamped on each vector as it starts). ``ice_factor``
answers ``factor_busy`` (level), ``factor_done`` (pulse),
``factor_npp[3:0]`` (non-positive pivot flags, valid from ``factor_done``),
``whiten_idle`` (level: no vector in flight). To ``ice_regs``:
``ev_sat_fac``, ``ev_sat_wht``, ``ev_est_inactive``.

``ice_est_rx``, ``ice_factor`` and ``ice_wht_tx`` share a stream channel of
their own design, which must keep the rules of the interface document
(``est_tready`` low with no valid factor, vectors start only when all eight
beats are buffered and eight output FIFO entries are reserved). ``ice_est_rx``
drives ``ev_est_drop``.

Sequencer
---------

``ice_ctrl`` keeps the occasion's energy sums, runs one pass at a time, and
starts the factor after the pass of an occasion's last symbol. It counts the
thresholds ``32,731 * 2^e`` (``e`` = 0 to 15) that a subband's held sum
reaches, which gives ``E(b)`` in one level of constant compares. On
``sym_done`` of a first symbol it drops ``whiten_enable``, waits for
``whiten_idle`` and ``!factor_busy``, then starts the pass with
``pass_first``. It hands ``store_owner`` to the factor engine for factoring and
whitening, and back for each pass. It drives ``ev_overrun`` and the status
levels ``st_factor_valid``, ``st_factor_parity``, ``st_npp[3:0]`` and
``st_exp[3:0][4:0]`` to ``ice_regs``.

Timing of the units
-------------------

These latencies are fixed by the RTL; a netlist simulation must show them
unchanged.

================================================  ===========================================
event                                             cycles
================================================  ===========================================
SRS port transfer to ``beat_*``                   2 (port register, framing stage)
``occ_start`` and the ``occ_`` copy               with ``beat_first``; ``occ_active`` and
                                                  ``occ_wht_shift`` change 16 cycles later,
                                                  so that the previous occasion's last
                                                  ``sym_done`` still sees its own values
``beat_last`` to ``sym_done``                     2, or 2 after the last residual write if
                                                  that is later (8 when RE 3,263 is on the
                                                  comb)
group's last on-comb beat to ``res_wr_valid``     6
``sym_done`` to ``pass_start``                    4 (plus the whitener drain for a first
                                                  symbol)
``pass_start`` to the first product               4, or 5 with a residual write slip
pass, ``pass_start`` to ``pass_done``             9,248 / LANES + 11
``pass_done`` to ``factor_start``                 3
product issue to its store read, write            1, 6
================================================  ===========================================

``ice_res_ram`` registers the macro read next to the macro and holds it
until the next read. ``ice_cov_ram`` only wraps the macro: the store selects
the word of each channel's macro and registers it, and holds it until that
channel's next read. ``ice_res_ram`` has ports ``clk``, ``ce``, ``we``,
``addr[7:0]``, ``wr_data[127:0]`` and ``rd_data[127:0]``; ``u_ram_k`` holds
bits ``128k + 127 .. 128k`` of the residual word, at address ``{bank, index}``.
``ice_cov_ram`` has ports ``clk``, ``rd_en``, ``rd_addr[6:0]``,
``rd_data[63:0]``, ``wr_en``, ``wr_addr[6:0]``, ``wr_data[63:0]`` and a per-bit
``wr_mask[63:0]``, which the store widens from the entry mask.

The register bridge gives ``ice_regs`` a one-cycle strobe ``acc_valid`` with
``acc_we``, ``acc_addr`` and ``acc_wdata``; ``ice_regs`` answers with
``acc_rdata`` in the same cycle, and the bridge holds it (0 for a write) until
the request level falls.
