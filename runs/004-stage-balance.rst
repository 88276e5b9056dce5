Run 004: balancing the diagonal path
====================================

Run 003 left the factor engine's diagonal-path stages 295.8 ps apart, against
the 100 ps of the specification. Trial layouts were built from synthesis to
the routed database (``make final stage-slack`` with a build folder of their
own, four threads unless noted) and judged by ``make stage-slack``.

The first layout of each step showed the cause of the next:

- Budget alone (trial 1). Synthesis maps every path with slack for area, so
  a stage with an adder comes out near the clock whatever the RTL holds.
  A 550 to 770 ps budget on the 16 stages in the layout constraints, which
  synthesis and the flow read, lifted every stage, but the four multiply
  stages stayed at the budget while the rounding stages after them kept
  120 to 200 ps more.
- Split multiplies (trials 2 to 9). Each multiply now forms two half
  products, and the rounding stage adds them (commit e25a0af). The heavy
  stages then met the budget together, and the read data stage (stage 3)
  became the outlier: with no budget on it its slack followed the placement
  of its enable tree (188 to 425 ps); with one, it sat 100 ps above the rest
  at every budget from 680 to 550 ps, because it held no logic at all. These
  budgets were tried in steps, and the spread stayed at 114 to 163 ps.
- Select ahead of the read register (trials 10 to 12). The covariance store
  now registers each channel's word after the select among its macros
  (commit 722d56f), so stage 3 carries the select and the wire from the
  column. At a budget of 550 ps the spread fell to 79.1 ps, and to 47.9 ps at
  eight threads, the count that the build uses.

=====  =========================  ======  ==========  =============  ===============
trial  RTL                        budget  spread ps   lowest stage   highest stage
=====  =========================  ======  ==========  =============  ===============
003    as run 003                 none    295.8       13 (33.9)      3 (329.7)
1      as run 003                 770     220.0       15 (271.8)     12 (491.8)
2      split multiplies           770     166.9       3 (256.7)      5 (410.9)
3      split multiplies           700     258.0       3 (187.5)      6 (445.5)
4      split, stage 3 budgeted    680     163.1       15 (329.8)     3 (492.9)
5      split, stage 3 budgeted    650     124.6       14 (380.4)     3 (505.0)
7      split, stage 3 budgeted    600     114.7       15 (417.9)     5 (532.7)
9      split, stage 3 budgeted    550     113.7       15 (450.3)     3 (564.0)
10     split, select first        575     117.8       15 (442.7)     5 (560.5)
11     split, select first        550     79.1        15 (455.6)     3 (534.7)
12     split, select first        550     47.9        15 (487.5)     3 (535.4)
=====  =========================  ======  ==========  =============  ===============

Trials 6 (620 ps, 138.0 ps) and 8 (575 ps, 138.7 ps) are left out of the
table; they fell between their neighbours. Trial 12 ran at eight threads.

Trial 11 closed the stages but missed setup by 8.5 ps on a lane path
(``u_factor.u_lane_0.shift_qq`` to ``round_im_q``), which the routed repair
had seen at +20 ps. The repair timed with ``scan_en`` free, and the
functional constraints hold it low, which selects the cells' state-dependent
arcs: the same path, same wires and slews, was 54 ps later there. The routed
repair now runs a second setup pass with ``scan_en`` held low (commit
7e13472); trial 12 was first routed without it (-8.2 ps on the same path)
and then repaired again with it: setup +21.9 ps, hold +11.9 ps, spread
47.9 ps (``runs/004/stage-slack-trial12.txt``).

The budget costs area: trial 12 placed 74,307 cells against run 003's
72,494, and synthesis gave 65,142 cells against 63,303.
