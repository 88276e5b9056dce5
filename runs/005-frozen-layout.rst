Run 005: the frozen layout and its sign-off
===========================================

The RTL was frozen at commit 722d56f, after the stage-balance changes of run
004, and the outline with it (commit d022bdd): the outline script sized the
die at 1.4:1 from that netlist, 199.584 x 142.560 um, and the flow settings
now hold it. The layout was rebuilt from synthesis with ``make final views``
at eight threads (3.5 minutes) and came out equal to trial 12 of run 004.
The bench run added after the freeze (``test=settings``, commit 4f02054)
changes no flow input. The whole sign-off run then ran on commit 4f02054
with ``--record`` (53 minutes at four jobs), and the own checks on the same
layout.

==================  ==============  ==============
figure              run 003         run 005
==================  ==============  ==============
die                 197.748 x       199.584 x
                    142.560 um      142.560 um
ratio               1.387           1.4000
synthesized cells   63,303          65,136
placed cells        72,494          74,307
setup WNS (flow)    +21.3 ps        +21.9 ps
hold WNS (flow)     +15.1 ps        +11.9 ps
setup (sign-off)    +27.6 ps        +28.2 ps
hold (sign-off)     +14.7 ps        +11.4 ps
IR drop             2.87%           2.62%
stage spread        295.8 ps        47.9 ps
SLVT share          5.1%            9.35%
==================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/005/signoff-summary.txt`` holds every check's line and the figures,
``runs/005/stage-slack.txt`` the stage table and ``runs/005/own-checks.txt``
the own checks' result lines: scan shift, the four-state check, cell shares,
stage slack, netlist latencies, clock report and floorplan check all pass.
Coverage is 99.5% of lines and 98.9% of branches. The mutant draw caught 29
of 30 and 19 of 20; the survivors are bit 14 of a counter's increment and the
inverted write clock of one covariance macro, which writes half a cycle early
where no legal stimulus can see it (``doc/verification.rst``).

Global routing ended with 41 gcell edges one track over the adjusted
capacity, each with free tracks, against one edge in run 003; detailed
routing finished with no violations. The CI run (``.ci/run`` in a clean clone
with an empty HOME, commit 2f8d6c8) passed in 831 s.

Worst paths
-----------

``make worst-paths`` timed the sign-off's final layout of run 005 again, in
one session of the router for each check, with the sign-off's parasitics and
libraries and the committed constraints of the mode. It lists the worst paths
whose start and end groups are all different, where a group is a register
bus, a port bus or the bus of a macro pin. Its worst slack agrees with the
sign-off's report in each of the four sessions to 0.1 ps. The output is in
``runs/005/worst-paths.txt``, and every figure below is in ps and comes from
it unless said otherwise.

A path is put in the first class that fits: crossing (between ``clk`` and
``cfg_clk``), port (to or from a block port), macro (to or from an SRAM macro
pin), lane (a covariance or factor lane), factor (the rest of the factor
engine: diagonal path, control and whitener) and front (SRS receiver,
sequence generator and despreader). The rest, mostly control, the register
file and the stores, is "other". The worst path of each class:

========  ===============  ==============
class     setup, func, SS  hold, func, FF
========  ===============  ==============
front     28.2             14.9
lane      31.5             11.4
other     42.9             14.5
factor    44.1             13.3
macro     113.6            18.5
port      121.3            16.9
crossing  798.6            not timed
========  ===============  ==============

The constraints drop hold between the clocks, so crossings have no hold
figure. Like all timing of run 005, these figures rest on the macros'
typical-only Liberty with its 10% derate, so they are estimates.

=====  ========  ======  ==============================================  ===============================
path   class     slack   start group to end group                        what limits it
=====  ========  ======  ==============================================  ===============================
S1     front     28.2    ``u_zc_gen.seq_re`` to                          logic depth, the sample's
                         ``u_despread.g_port[1].product_rr``             buffer tree (156 ps, fanout 44),
                                                                         clock arrival
S2     front     28.4    ``u_zc_gen.seq_im`` to                          logic depth, clock arrival
                         ``u_despread.g_port[1].product_ir``
S3     front     29.3    ``u_zc_gen.phase`` to ``u_zc_gen.conversion``   logic depth, clock arrival
S4     lane      31.5    ``u_factor.u_lane_1.a_im_q`` to                 logic depth, the operand's
                         ``u_factor.u_lane_1.product_ir_q``              buffer tree (91 ps), clock
                                                                         arrival
S5     lane      31.6    ``u_cov_engine.g_lane[0].u_lane.port_i_q`` to   logic depth, clock arrival
                         ``u_cov_engine.g_lane[0].u_lane.product_rr_q``
H1     lane      11.4    ``u_factor.u_lane_1.round_im_q`` to             clock-to-output against hold
                         ``u_factor.u_cholesky.row_head_q`` (SI)         time and uncertainty
H2     factor    13.3    ``u_factor.u_rsqrt.diag_s8_m`` to               the same
                         ``u_factor.u_rsqrt.diag_s6_m`` (SI)
H3     lane      13.7    ``u_factor.u_lane_1.round_re_q`` to itself      the same
                         (SI)
H4     lane      13.7    ``u_factor.u_lane_0.round_re_q`` to             the same
                         ``u_factor.u_lane_0.sum_re_q`` (SI)
H5     factor    13.8    ``u_factor.u_cholesky.diag_s13_product_high``   the same
                         to itself (SI)
T1     crossing  798.6   ``u_reg_bridge.hold_wdata_q`` to                nothing: three cells against
                         ``u_reg_bridge.acc_wdata``                      the 1,017.25 ps bound
T2     lane      11.4    as H1                                           as H1
=====  ========  ======  ==============================================  ===============================

S1 to S5 are setup at SS and H1 to H5 hold at FF, in functional mode. T1 and
T2 are the worst setup (SS) and hold (FF) paths in shift mode. Both are the
same paths as in functional mode, because the bridge's bound does not depend
on the mode and hold does not depend on the period. The worst shift-mode
setup path within ``clk`` has 7,016 ps (sign-off's report of shift mode at
SS).

Each setup path is one multiply in one stage: 19 to 22 cells after the
launching flop, 824 to 842 ps of cells and under 10 ps of wire. No long wire
limits any of them. Buffers and inverters take 58 to 156 ps of each, most in
S1, where one bit of the sequence sample reaches its multipliers through six
of them, the last with a fanout of 44. The launching flops see the clock 43
to 49 ps later than the capturing flops at the derated corner (for S1, 301.9
against 258.9), and the reconvergence credit returns only 19.0 to 36.5 ps of
that. The routed repair aims at a setup margin of 20 ps, so it left these
paths once they had passed it.

Each hold path ends on a scan input, a direct connection from one flop's
output to the next flop's SI with 0.1 to 0.3 ps of wire. It is limited by
the flop's own clock-to-output at FF (29 to 36 ps) against its hold time and
the 8 ps uncertainty. H2 launches and captures on the same clock leaf, and
H1 on two leaves whose arrivals differ by about 6 ps once the common path is
credited. The routed repair's hold margin is 10 ps, and these connections,
above it, carry no hold buffer.

What to try next
~~~~~~~~~~~~~~~~

The slacks into the launching flops, the setup slacks of the scan
connections and the factor engine's setup path below come from separate
queries on the same inputs, and the hold figure from ``phase`` from the same
script asked for 150 hold paths.

Front end. The paths into the launching flops have far more slack than the
paths out of them (``seq_re`` and ``seq_im`` 225.4, ``phase`` 103.3), so you
can clock these 35 flops earlier: drive them from a leaf buffer of their own,
fed one level higher in the sequence generator's gated branch, in the hook
after the clock tree. About 15 ps earlier should lift S1 to S3 by as much,
and costs the same on the hold of the paths out of them (15.5 from ``phase``
to ``conversion`` at FF), which the hold repair then pads.

Lanes. The covariance lane's ``port_i_q`` and ``port_j_q`` flops take their
data with 235.1 ps to spare, and the factor lanes' operand flops with 58.1
ps, so the same earlier leaf applies to them. If the lanes need more hold
margin, raise the routed repair's hold margin from 10 to 15 ps. That pads the
direct scan connections such as H1, H3 and H4, which have room for it (872
ps of setup slack into the SI pin of H1).

Factor engine. H2 and H5 are scan connections too, and the 15 ps hold margin
covers them. The class's worst setup path (44.1, from
``u_factor.u_cholesky.state_q`` into the whitener's ``acc_operand_q``) spends 177 ps in six buffers and
inverters of the state flop's tree, one of them an RVT ``INVx1`` at 55.6 ps.
Sizing that tree up in an ECO of the routed layout is the next step there.

None of these was tried. Not checked: the TT corner, and setup at FF or hold
at SS, where the sign-off reports show larger slacks.
