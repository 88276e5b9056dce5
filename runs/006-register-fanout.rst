Run 006: register fanout and cloning
====================================

The specification names the sequence generator's phase registers, the
hypothesis-select registers and the exponent registers as the ones that
drive most of the datapath and may need cloning from placed timing. The
register-fanout report (``make register-fanout``, groups in
``scripts/register_groups.txt``) was run on the routed layout of run 005 at
SS, with the flow's extracted parasitics. For every register of a group it
follows the register's output through buffers and inverters to the other
loads, and gives the loads, the tree's depth (nets from the register to the
farthest load) and span, the worst setup slack through the register, and how
many of the 50 worst setup paths start in the group.

Before
------

On run 005's layout the worst setup slack in this view was +21.9 ps.

==============  =========  =====  =====  ===========  =========  ============
group           registers  loads  depth  span (HPWL)  slack ps   worst paths
==============  =========  =====  =====  ===========  =========  ============
phase           11         59     4      25.8 um      23.1       8 of 50
sample          24         156    5      56.9 um      24.3       12 of 50
hypothesis      26         14     3      15.6 um      198.1      0 of 50
cov_exponent    5          137    5      64.4 um      79.1       0 of 50
whiten_shift    3          383    8      188.7 um     25.3       2 of 50
lane_shift      10         44     3      48.1 um      43.9       0 of 50
==============  =========  =====  =====  ===========  =========  ============

Loads, depth and span are the largest over the group's registers, and the
slack is the group's worst. The whitening shift (``u_ctrl.fac_wht_shift``)
was the one real case: bit 0 drove 383 loads in both factor lanes' prescalers
and the whitener through 17 buffers in eight levels across 189 um, on a path
3.4 ps above the worst. The covariance exponent, the factor lanes' rounding
shift (``shift_qq``, on the lane path to ``round_im_q``), the phase and the
sequence sample also had trees on paths within 100 ps of the worst. The
hypothesis-select registers have small trees and 176 ps to spare, so they
were left as they are.

Fix
---

Commit 2aa05a9 gives each of these registers one copy per consumer:

=================  ============================================================
group              copies
=================  ============================================================
whiten_shift       one for each factor lane's prescaler (``fac_lane_shift``),
                   beside the whitener's own
cov_exponent       one for the real and one for the imaginary shifter
lane_shift         one for the real and one for the imaginary rounding, in
                   each factor lane
phase              a copy for the conversion multiply, apart from the
                   accumulator loop
sample             one for each of the despreader's two ports
=================  ============================================================

Synthesis keeps every register under its own name, so the copies stay apart,
and placement puts each next to its loads. The unit benches and the bench
pass unchanged. Synthesis gives 65,173 cells, against 65,136.

After
-----

Trial layout of commit 2aa05a9 (``make final views`` at eight threads,
5 minutes), same report:

==============  ============  ============  ===============  ================
group           loads         depth         span (HPWL) um   slack ps
==============  ============  ============  ===============  ================
phase           59 to 58      4 to 3        25.8 to 14.4     23.1 to 25.9
sample          156 to 89     5 to 4        56.9 to 40.4     24.3 to 21.1
cov_exponent    137 to 80     5 to 4        64.4 to 17.9     79.1 to 232.2
whiten_shift    383 to 147    8 to 5        188.7 to 98.9    25.3 to 79.0
lane_shift      44 to 34      3 to 2        48.1 to 18.1     43.9 to 27.0
==============  ============  ============  ===============  ================

The whitening shift and the exponent gained most, and their trees no longer
lie on any of the 50 worst paths. The flow's worst setup slack moved from
+21.9 to +21.0 ps and hold from +11.9 to +15.1 ps, with 74,968 cells placed
(74,307 before).

The phase, sample and lane-shift paths did not gain, because no tree limits
them now. Their trees are a few micrometres wide, and the paths are set by
logic depth: the phase and the sample feed multipliers, and the rounding
shift feeds a 34-bit shift-and-round in mostly RVT cells. Repair stops once a
path meets its 20 ps margin, so these paths settle a little above it. The
block's worst paths are the operand registers of the factor lanes', the
covariance lane's and the despreader's multipliers, which is a matter of the
multipliers' depth and not of fanout.

What was not checked here: the trial layout's sign-off. The whole sign-off
run and the netlist latency simulation of the final layout are in the
closing run record.
