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
       ``u_cov_store.rd_en_out_q[0]``, ``rd_macro_out_q[2:0]``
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

The table below was written by ``make stage-slack`` on the routed layout of
run 002 (commit 6c13e8a, LANES = 1, ``6_final.odb`` with ``6_final.spef``).
The macros have only a typical timing view, on which the macro read (stages
2 and 3) rests, so these figures are estimates.

=====  =========  ========  ==============================================  ==============================================
stage  endpoints  slack ps  worst path start                                worst path end
=====  =========  ========  ==============================================  ==============================================
0      10         112.0     ``u_factor.u_cholesky.pivot_wait_q[2]``         ``u_factor.u_cholesky.rd_en[0]``
1      11         121.0     ``u_cov_engine.word_q[1][7]``                   ``u_cov_store.rd_macro_q[1]``
2      30         127.3     ``u_cov_store.rd_low_q[8]``                     ``u_cov_store.u_ram_0.u_macro/raddr_in[6]``
3      195        197.0     ``u_cov_store.u_ram_2.read_q``                  ``u_cov_store.u_ram_2.rd_data[52]``
4      15         242.3     ``u_cov_store.rd_macro_data_q[1]``              ``u_factor.u_cholesky.diag_s4_d[0]``
5      33         282.0     ``u_factor.u_cholesky.diag_s4_d[12]``           ``u_factor.u_rsqrt.diag_s5_m[11]``
6      49         230.1     ``u_factor.u_rsqrt.diag_s5_m[11]``              ``u_factor.u_rsqrt.diag_s6_y0[5]``
7      79         39.9      ``u_factor.u_rsqrt.diag_s6_y0[1]``              ``u_factor.u_rsqrt.diag_s7_square[28]``
8      64         313.7     ``u_factor.u_rsqrt.diag_s7_square[16]``         ``u_factor.u_rsqrt.diag_s8_t1[14]``
9      64         58.1      ``u_factor.u_rsqrt.diag_s8_t1[2]``              ``u_factor.u_rsqrt.diag_s9_product[25]``
10     50         279.3     ``u_factor.u_rsqrt.diag_s9_product[12]``        ``u_factor.u_rsqrt.diag_s10_t3[15]``
11     49         37.3      ``u_factor.u_rsqrt.diag_s10_y0[3]``             ``u_factor.u_rsqrt.diag_s11_product[21]``
12     34         245.4     ``u_factor.u_rsqrt.diag_s11_product[11]``       ``u_factor.u_rsqrt.diag_s12_y1[14]``
13     34         19.8      ``u_factor.u_cholesky.diag_s12_d[2]``           ``u_factor.u_cholesky.diag_s13_product[27]``
14     26         85.1      ``u_factor.u_cholesky.diag_s13_z[0]``           ``u_factor.u_cholesky.diag_s14_round[30]``
15     76         57.6      ``u_cov_store.rd_macro_data_q[1]``              ``u_factor.u_cholesky.wr_data[63]``
=====  =========  ========  ==============================================  ==============================================

Register names are shown without the synthesis suffix (``$_DFF_P_``). Every
stage meets setup, but the worst slacks spread over 293.9 ps, from 19.8 ps
at stage 13 to 313.7 ps at stage 8, so the check fails. The stages that hold
a full multiply (7, 9, 11 and 13) are left with 20 to 60 ps, while the
stages that only round or subtract after them (8, 10 and 12) keep 245 to
314 ps. To balance the path, part of each multiply must move into the
rounding stage that follows it, which changes the RTL but not the path's 16
cycles. One register of stage 7 (``diag_s7_square[1]``) has no timed path,
because bit 1 of a square is always 0 and synthesis tied it.

Latency of the netlist
----------------------

``make latency-sim`` drives the RTL and the routed netlist (``6_final.v``
with the kit's cell models and the project's macro models, at zero delay)
with the same stimulus at the ports. The register port sets one active
subband and the enable, one SRS symbol forms the occasion, and two isolated
estimate vectors are whitened. The netlist runs once from random register
values and once in four states from X. The testbench fails when a latency
differs from the figure below, and the target fails when the RTL and the
netlist differ. ``make latency-sim-bad`` sees it fail on a wrong whitening
latency and on a wrong factorization time.

==============================================================  ======  ============================
latency                                                         cycles  RTL, netlist, four states
==============================================================  ======  ============================
``est_tlast`` transfer to the first ``wht_tvalid`` beat         120     120, 120, 120
last SRS beat to ``est_tready`` rising (one active subband)     9,924   9,924, 9,924, 9,924
factor engine busy (RTL only)                                   647     647
==============================================================  ======  ============================

The factorization figure is the sum of the unit latencies that the RTL shows
from the last SRS beat: 2 cycles to ``beat_last``, 2 to ``sym_done``, 4 to
``pass_start``, 9,259 for the pass at one lane, 3 to ``factor_start``, 648 to
``factor_done`` and 6 to ``est_tready``.
