Factor engine stage slack
=========================

The factor engine's diagonal path reads a pivot from the covariance store,
normalizes it, looks up the table seed, takes one Newton step, scales the
diagonal and writes it back. Its four subbands are interleaved, so the path
cannot be made deeper than 16 cycles, and its stages must be balanced
instead: the worst setup slacks of the stages must lie within 100 ps of each
other on the routed layout.

Stages
------

A stage is known by the registers that capture its result. Stages 4 to 14
carry their number in the register names (``diag_s4_*`` to ``diag_s14_*`` in
``u_factor.u_cholesky`` and ``u_factor.u_rsqrt``). The other stages are found
by their place in the path. The diagonal uses store channel 0, so only the
channel 0 bits of the shared request registers are taken.

=====  ======================================================  ==========================================
stage  endpoints                                               step
=====  ======================================================  ==========================================
0      ``u_factor.u_cholesky.rd_en[0]``, ``rd_addr[8:0]``      read request of the factor engine
1      ``u_cov_store.rd_en_q[0]``, ``rd_macro_q[2:0]``,        read request of the store
       ``rd_low_q[6:0]``
2      ``ren_in`` and ``raddr_in`` of the three                macro read
       ``fakeregfile_128x64`` macros,
       ``u_cov_store.rd_en_out_q[0]``,
       ``rd_macro_out_q[2:0]``
3      ``u_cov_store.rd_word_q[63:0]``                         macro select, read data registered
4      ``diag_s4_d``                                           entry select and clamp
5      ``diag_s5_*``                                           normalize
6      ``diag_s6_*``                                           table seed
7      ``diag_s7_*``                                           seed times the low and high bytes of itself
8      ``diag_s8_*``                                           add the halves, round ``t1``
9      ``diag_s9_*``                                           ``t1`` times the low and high bytes of ``m``
10     ``diag_s10_*``                                          add the halves, round and subtract, ``t3``
11     ``diag_s11_*``                                          ``y0`` times the low and high bytes of ``t3``
12     ``diag_s12_*``                                          add the halves, round ``y1``
13     ``diag_s13_*``                                          ``d`` times the low and high bytes of ``y1``
14     ``diag_s14_*``                                          add the halves, round ``V(i, i)``
15     ``u_factor.u_cholesky.wr_en[0]``, ``wr_addr[8:0]``,     write request of the factor engine
       ``wr_data[63:0]``, ``wr_mask[1:0]``
=====  ======================================================  ==========================================

Stages 0 to 3 and 15 are shared with the scaling and update operations and
with the covariance pass, so their worst path can belong to one of those.

Running the check
-----------------

``make stage-slack`` reads the final routed database with the SPEF that the
flow extracted from it, at SS with the functional constraints (propagated
clocks, 5% OCV and the macros' 10% derate). It prints the table into
``build/stage/stage_slack.txt`` and fails when the worst slacks of stages 0
to 15 spread over more than 100 ps, or when a stage has no timed endpoint.
You can give another bound as ``STAGE_SLACK_BOUND=ps``.
``make stage-slack-bad`` sees the check fail with a bound of 5 ps. Neither
target rebuilds the layout, and both fail when it is missing.

Result
------

The table below was written by ``make stage-slack`` on the signed-off
layout of release 1.1 (run 009: commit 64d40b2, LANES = 1, the ECO's
``6_final.odb`` with its ``6_final.spef``). The macros have only a typical
timing view, on which the macro read (stages 2 and 3) rests, so these
figures are estimates.

=====  =========  ========  ===============================================  ================================================
stage  endpoints  slack ps  worst path start                                 worst path end
=====  =========  ========  ===============================================  ================================================
0      10         489.7     ``u_factor.u_cholesky.col_l_q[1]``               ``u_factor.u_cholesky.rd_en[0]``
1      11         497.3     ``u_cov_engine.word_q[1][6]``                    ``u_cov_store.rd_macro_q[2]``
2      28         488.3     ``u_cov_store.rd_low_q[9]``                      ``u_cov_store.u_ram_0.u_macro/raddr_in[6]``
3      64         536.1     ``u_cov_store.u_ram_2.u_macro/rdata_out[49]``    ``u_cov_store.rd_word_q[49]``
4      15         490.6     ``u_cov_store.rd_word_q[33]``                    ``u_factor.u_cholesky.diag_s4_d[0]``
5      33         541.1     ``u_factor.u_cholesky.diag_s4_d[7]``             ``u_factor.u_rsqrt.diag_s5_m[10]``
6      49         522.6     ``u_factor.u_rsqrt.diag_s5_m[11]``               ``u_factor.u_rsqrt.diag_s6_y0[5]``
7      95         489.0     ``u_factor.u_rsqrt.diag_s6_y0[2]``               ``u_factor.u_rsqrt.diag_s7_square_low[21]``
8      64         488.8     ``u_factor.u_rsqrt.diag_s7_square_low[14]``      ``u_factor.u_rsqrt.diag_s8_t1[14]``
9      79         488.4     ``u_factor.u_rsqrt.diag_s8_t1[12]``              ``u_factor.u_rsqrt.diag_s9_product_low[21]``
10     50         489.5     ``u_factor.u_rsqrt.diag_s9_product_low[8]``      ``u_factor.u_rsqrt.diag_s10_t3[15]``
11     65         490.1     ``u_factor.u_rsqrt.diag_s10_t3[0]``              ``u_factor.u_rsqrt.diag_s11_product_low[18]``
12     34         490.0     ``u_factor.u_rsqrt.diag_s11_product_high[0]``    ``u_factor.u_rsqrt.diag_s12_y1[11]``
13     49         488.8     ``u_factor.u_rsqrt.diag_s12_y1[5]``              ``u_factor.u_cholesky.diag_s13_product_low[21]``
14     26         493.1     ``u_factor.u_cholesky.diag_s13_product_low[9]``  ``u_factor.u_cholesky.diag_s14_round[30]``
15     76         480.0     ``u_factor.u_lane_0.round_re_q[33]``             ``u_factor.u_cholesky.wr_data[45]``
=====  =========  ========  ===============================================  ================================================

Register names are shown without the synthesis suffix (``$_DFF_P_``). The
worst slacks lie between 480.0 ps (stage 15) and 541.1 ps (stage 5), a spread
of 61.0 ps, so the check passes (61.1 ps on release 1.0's layout in run 008,
47.9 ps on run 005's). Run 003's
layout had spread 295.8 ps, with the four multiply stages at 34 to 50 ps. Three changes closed it, each
recorded in run 004: every multiply was split into two half products that
the next stage adds, the covariance store registers each channel's word after
the macro select instead of at each macro, and the layout constraints give
all 16 stages a budget of 550 ps. Stage 15 takes its worst path from a lane's
rounding register, because the scaling and the update share the write
request with the diagonal.

Latency of the netlist
----------------------

``make latency-sim`` drives the RTL and the routed netlist (``6_final.v``
with the kit's cell models and the project's macro models, at zero delay)
with the same stimulus at the ports. The register port sets one active
subband and the enable, one SRS symbol forms the occasion, and two isolated
estimate vectors are whitened. A second occasion then sets all four
subbands active and sends one symbol of pseudo-random data, so that the
covariance has full rank and no pivot is clamped, and waits until the four
subbands are factored. Both occasions keep the comb settings at their reset
values (K = 2, c = 0), so the symbol's last RE (3,263) is off the comb. The
netlist runs once from random register values and once in four states from
X. The testbench fails when a latency differs from the figure below, and the
target fails when the RTL, the netlist and the four-state run print different
figures. It takes about half a minute.

The diagonal path is measured at the pins of the three covariance macros
(``u_cov_store.u_ram_0..2.u_macro``), whose instance names the netlist
keeps, so the same testbench probes both views. Each request is mapped to
its subband and word by the store's address map (microarchitecture,
Covariance store), and the pivot of row ``i`` is entry ``16i - i(i-1)/2``
of its subband. The result write of a pivot is the last write of the
factorization that covers its entry, because row ``i`` is final after step
5 (specification, Factorization). The pivot read is the last read of the
same word before that write, because the updates of the rows above write
the entry earlier and the scaling of row ``i`` reads the word only after
the result is written. The testbench also computes ``V(i, i)`` from the
read pivot by steps 1 to 5 and fails when the write carries another value,
so a read and a write that do not belong together cannot pass. The store
registers read and write requests alike before its macros, so the path from
the read pins to the write pins takes the 16 cycles of the specification,
counting both ends, as it does from request to request.

The figures below were printed by ``make latency-sim`` on the routed netlist
of run 005. A latency is the number of ``clk`` cycles from the cycle in which
the first event's beat transfers to the first cycle in which the second event
is seen at the ports.

==============================================================  ====================================  ============================
latency                                                         cycles                                RTL, netlist, four states
==============================================================  ====================================  ============================
``est_tlast`` transfer to the first ``wht_tvalid`` beat         120                                   120, 120, 120
last SRS beat to ``est_tready`` rising (one active subband)     676 + 9,248 / LANES when the          9,924, 9,924, 9,924
                                                                symbol's last RE is off the comb, 6
                                                                more when it is on it (9,924 and
                                                                9,930 at one lane, 2,988 and 2,994
                                                                at four)
factor engine busy (RTL only)                                   647                                   647
diagonal path, macro read pins to write pins, every pivot       16                                    16, 16, 16
last SRS beat to ``est_tready`` rising (four active subbands)   not set                               11,416, 11,416, 11,416
==============================================================  ====================================  ============================

The diagonal figure covers 80 pivots: the 16 rows of subband 0 in the first
occasion and the 16 rows of each of the four subbands in the second, where
the first pivot reads of the four subbands fall in four consecutive cycles.
The four-subband factorization has no architected figure and is only
compared between the views.

The last RE is on the comb for K = 2 with c = 1 and for K = 4 with c = 3.
The factorization figure is the sum of the unit latencies that the RTL shows
from the last SRS beat (*Silkworm-ICE microarchitecture*, Timing of the
units): 2 cycles to ``beat_last``, 2 to ``sym_done`` (8 when the last RE is
on the comb, because ``sym_done`` then follows the last group's residual
write by 2), 4 to ``pass_start``, 9,248 / LANES + 11 for the pass, 3 to
``factor_start``, 648 to ``factor_done`` and 6 to ``est_tready``. The
simulation runs only the case off the comb at one lane, so 9,930 and the
figures at four lanes are not measured.

``make latency-sim-bad`` sees the testbench fail on a wrong whitening
latency, on a wrong factorization time and, through
``make latency-sim-diagonal-bad``, in two diagonal cases. The RTL with the
diagonal path one stage deeper (its write, write address and issue blocks
one cycle later, the result held one more cycle) must fail with 17 cycles
at every pivot and with no wrong ``V(i, i)``. The routed netlist must fail
against a diagonal path of 15 cycles at every pivot.

Compact derivative
------------------

The table below was written by ``make compact-stage-slack`` on the routed
layout of release 3.0 (run 015: LANES = 1, its ``6_final.odb`` with the SS
SPEF of its views). It rests on the macros' typical timing view, as above,
so the figures are estimates.

=====  =========  ========  ================================================  =================================================
stage  endpoints  slack ps  worst path start                                  worst path end
=====  =========  ========  ================================================  =================================================
0      10         471.4     ``u_factor.u_cholesky.update_q``                  ``u_factor.u_cholesky.rd_en[0]``
1      11         497.6     ``u_factor.u_cholesky.state_q[0]``                ``u_cov_store.rd_macro_q[1]``
2      28         489.1     ``u_cov_store.rd_macro_q[3]``                     ``u_cov_store.u_ram_1.u_macro/raddr_in[5]``
3      64         553.3     ``u_cov_store.rd_macro_out_q[1]``                 ``u_cov_store.rd_word_q[19]``
4      15         488.7     ``u_cov_store.rd_word_q[43]``                     ``u_factor.u_cholesky.diag_s4_d[0]``
5      33         522.5     ``u_factor.u_cholesky.diag_s4_d[2]``              ``u_factor.u_rsqrt.diag_s5_m[14]``
6      49         540.9     ``u_factor.u_rsqrt.diag_s5_m[10]``                ``u_factor.u_rsqrt.diag_s6_y0[4]``
7      95         475.4     ``u_factor.u_rsqrt.diag_s6_y0[7]``                ``u_factor.u_rsqrt.diag_s7_square_low[21]``
8      64         480.1     ``u_factor.u_rsqrt.diag_s7_square_high[0]``       ``u_factor.u_rsqrt.diag_s8_t1[13]``
9      79         469.9     ``u_factor.u_rsqrt.diag_s8_m[1]``                 ``u_factor.u_rsqrt.diag_s9_product_low[20]``
10     50         476.5     ``u_factor.u_rsqrt.diag_s9_product_high[1]``      ``u_factor.u_rsqrt.diag_s10_t3[15]``
11     65         469.2     ``u_factor.u_rsqrt.diag_s10_t3[10]``              ``u_factor.u_rsqrt.diag_s11_product_high[16]``
12     34         478.1     ``u_factor.u_rsqrt.diag_s11_product_high[0]``     ``u_factor.u_rsqrt.diag_s12_y1[12]``
13     49         472.7     ``u_factor.u_rsqrt.diag_s12_y1[8]``               ``u_factor.u_cholesky.diag_s13_product_high[20]``
14     26         470.5     ``u_factor.u_cholesky.diag_s13_product_high[0]``  ``u_factor.u_cholesky.diag_s14_round[29]``
15     76         464.1     ``u_factor.u_lane_1.sum_im_q[5]``                 ``u_factor.u_cholesky.wr_data[55]``
=====  =========  ========  ================================================  =================================================

The worst slacks lie between 464.1 ps (stage 15) and 553.3 ps (stage 3), a
spread of 89.2 ps, so the check passes with less room than on 1.1's layout.
The derivative keeps the stage budget of 550 ps. ``make compact-latency-sim``
gives the same latencies as the table above, in the RTL, the derivative's
routed netlist and four states, with 16 cycles at all 80 pivots.

Low-power revision
------------------

The table below was written by ``make low-power-stage-slack`` on the routed
layout of release 4.2 (run 019: LANES = 1, its ``6_final.odb`` with its
``6_final.spef``). It rests on the macros' typical timing view, as above, so
the figures are estimates.

=====  =========  ========  ================================================  =================================================
stage  endpoints  slack ps  worst path start                                  worst path end
=====  =========  ========  ================================================  =================================================
0      10         467.9     ``u_factor.u_cholesky.col_j_q[0]``                ``u_factor.u_cholesky.rd_en[0]``
1      11         478.6     ``u_cov_engine.word_q[1][6]``                     ``u_cov_store.rd_macro_q[2]``
2      28         465.6     ``u_cov_store.rd_low_q[12]``                      ``u_cov_store.u_ram_2.u_macro/raddr_in[6]``
3      64         469.5     ``u_cov_store.rd_macro_out_q[0]``                 ``u_cov_store.rd_word_q[45]``
4      15         512.0     ``u_cov_store.rd_word_q[43]``                     ``u_factor.u_cholesky.diag_s4_d[0]``
5      33         539.1     ``u_factor.u_cholesky.diag_s4_d[2]``              ``u_factor.u_rsqrt.diag_s5_m[14]``
6      49         514.0     ``u_factor.u_rsqrt.diag_s5_m[9]``                 ``u_factor.u_rsqrt.diag_s6_y0[1]``
7      95         477.3     ``u_factor.u_rsqrt.diag_s6_y0[7]``                ``u_factor.u_rsqrt.diag_s7_square_low[22]``
8      64         473.9     ``u_factor.u_rsqrt.diag_s7_square_high[5]``       ``u_factor.u_rsqrt.diag_s8_t1[14]``
9      79         462.4     ``u_factor.u_rsqrt.diag_s8_m[2]``                 ``u_factor.u_rsqrt.diag_s9_product_low[22]``
10     50         459.4     ``u_factor.u_rsqrt.diag_s9_product_high[1]``      ``u_factor.u_rsqrt.diag_s10_t3[14]``
11     65         466.7     ``u_factor.u_rsqrt.diag_s10_t3[10]``              ``u_factor.u_rsqrt.diag_s11_product_high[22]``
12     34         463.4     ``u_factor.u_rsqrt.diag_s11_product_high[0]``     ``u_factor.u_rsqrt.diag_s12_y1[11]``
13     49         459.5     ``u_factor.u_rsqrt.diag_s12_y1[10]``              ``u_factor.u_cholesky.diag_s13_product_high[13]``
14     26         473.1     ``u_factor.u_cholesky.diag_s13_product_high[0]``  ``u_factor.u_cholesky.diag_s14_round[30]``
15     76         453.7     ``u_factor.u_lane_1.sum_re_q[8]``                 ``u_factor.u_cholesky.wr_data[44]``
=====  =========  ========  ================================================  =================================================

The worst slacks lie between 453.7 ps (stage 15) and 539.1 ps (stage 5), a
spread of 85.3 ps (4.1: 84.5 ps, 4.0: 77.7 ps, 3.0: 89.2 ps). The revision
keeps the stage budget of 550 ps, and its gated write data of the factor
engine (stage 15's end) is clocked only with a write. Stage 3, the store's
three-way select of registered macro data, is about a third of the period
and cannot be deepened. In 4.2 repair gave its select trees SLVT cells, and
it kept 598.5 ps, a spread of 144.7 ps. The layout's balance step after
routing (``flow/low_power/stage_balance.tcl``) gives the SLVT logic of the
stage's fan-in cone the RVT flavor of the same footprint when the stage lies
more than 80 ps above stages 4 to 14, unless that makes it the slowest stage
or worsens the design. It swapped 10 cells, and the stage fell to 469.5 ps.
``make low-power-latency-sim`` gives the same latencies in the RTL, the
revision's routed netlist and four states, with 16 cycles at all 80 pivots.
