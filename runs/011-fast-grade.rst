Run 011: closing the fast grade at 904.22 ps
============================================

Release 2.0 is release 1.2's function in a new layout at 1105.92 MHz
(specification, Speed grade). Run 011 is the series of five layouts that
closed it in one build folder (``build/fast``), each from ``make
fast-final`` with the grade's own constraints, settings and hooks, and
judged by the flow's timing reports, ``make fast-classes``, ``make
fast-stage-slack`` and sign-off's slack and frozen checks. The grade's
sign-off from a clean checkout is run 012.

Before: 1.2 at the grade's period
---------------------------------

``make fast-classes`` times 1.0's placement (which 1.1 and 1.2 keep) with
ideal clocks and 1.2's routed layout with its SS extraction under the
grade's functional constraints. Every class but the crossings fails, as the
design review's finding K2 expected:

========  =============================  ============================
class     1.0 placement at 904.22 ps     1.2 routed at 904.22 ps
========  =============================  ============================
front     -99.5 ps, 156 endpoints        -93.3 ps, 136 endpoints
lane      -97.9 ps, 275 endpoints        -91.9 ps, 284 endpoints
factor    -76.9 ps, 143 endpoints        -63.6 ps, 456 endpoints
port      -50.1 ps (``wht_tready``)      -35.3 ps (``wht_tready``)
macro     -30.5 ps, 3 endpoints          -5.5 ps, 1 endpoint
other     -15.0 ps, 1 endpoint           -94.6 ps, 41 endpoints
WNS, TNS  -99.5 ps, -25,565.5 ps         -94.6 ps, -30,657.9 ps
========  =============================  ============================

The other class of the routed layout is 1.2's clear of all six counters,
which runs from the register bridge through the spare cells that the
metal-only fix wired. The front and lane classes are the single-stage
multiplies (19 to 22 cells), the factor class the whitener's operand path,
and the port class ``wht_tready`` into the output FIFO's room flag.

The five layouts
----------------

=======  =====================================================  =========  ========  ========  ==============  =======
layout   change                                                 placed     CTS       GRT       route (TNS)     hold
=======  =====================================================  =========  ========  ========  ==============  =======
1        grade constraints; synthesis and repairs at 904.22 ps  -1.4       -19.5     -26.5     -17.0 (-285.5)  +10.4
2        routed repair keeps to the barred cells and routes     -1.4       -19.5     -26.5     -4.0 (-4.0)     +11.2
         a round for any gain (``-all_gains -more_rounds``)
3        price of speed 20 in every repair step                 -1.3       -18.3     -17.8     +11.7 (0)       +8.8
4        every pin on its shape in 1.2's abstract               +12.9      -5.3      -0.4      +20.2 (0)       +13.5
5        factor stages to a 520 ps budget from placement on     +8.4       -15.6     -12.3     +0.1 (0)        +9.4
=======  =====================================================  =========  ========  ========  ==============  =======

Setup WNS in ps at SS from the flow's own reports (placement with ideal
clocks, the tree and global route with estimated wires, the route with
extracted wires), hold at FF on extracted wires. The fourth layout's
placed figure is from ``make fast-classes``. Global-route overflow after the
first pass was 21, 21, 12, 19 and 33 gcell edges, and detailed routing ended
with no violation in every layout.

Layout 1 took the flow of 1.x unchanged but for the grade's constraints
(``constraints/fast/``, the core period and the bridge's and resets' bounds
at 904.22 ps). Synthesis at the faster clock and placement repair met the
placed design with ideal clocks (-1.4 ps). Synthesis gave 12.5% SLVT, against
11.2% for 1.2's netlist.
The tree and the global route then left the multiplies at -26.5 ps. The
routed repair undid each of its rounds for too little gain (RCX-0912) and
ended at -17.0 ps, and its messages (RSZ-9933) noted about 9,200 um2 of
the core free and area cheap.

Layout 2 gave the routed repair ``-all_gains`` and ``-more_rounds`` and set
the flow's barred cells in its session (``tools/fast_route_repair.tcl``):
-4.0 ps, one failing endpoint. An environment variable named in the repair's
messages for the price of speed was set too, but the flow's stage scripts do
not read it, and placement, tree and global route came out the same.

Layout 3 set the price in each repair session (``set_opt_config
-area_per_period 20``, ``tools/fast_repair.tcl``): +11.7 ps routed, and
sign-off's slack check gave setup +19.3 ps and hold +8.5 ps. Sign-off's
frozen check then failed on 165 pins of the north and south edges:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 191 s
           fail pins: 165 changes: cfg_clk (was M5 85.536 142.476 85.56 142.56, is M5 83.712 142.476 83.736 142.56), ...

The pin placer had shifted the register port and scan groups by 1.824 um
with the grade's netlist. ``flow/fast/pins.tcl`` now places every signal
pin on its layer and rectangle in 1.2's committed abstract and compares the
result to the database unit. With it, layout 4's LEF equals 1.2's but for
its first line, and its timing improved to +20.2 ps (sign-off +26.8 ps,
hold +13.3 ps). Its frozen check passed, 4 of 4. The same flow in a second
build folder gave the same database, DEF and netlist digests.

Layout 4 failed the stage-slack target: the diagonal path's stages spread
over 112.4 ps, stage 15 at 357.5 ps and stage 6 at 469.9 ps (``make
fast-stage-slack``). Sign-off times these paths against the clock, so every
stage's slack sits about 354 ps above its slack against the layout's 550 ps
stage budget, and most stages had met that budget with 4 to 23 ps. At
904.22 ps the normalize and table-seed stages came out faster than at
983.04 MHz (1.1's stage 6 would keep about 410 ps at 904.22 ps), which raised the
top of the spread. Layout 5 gives the stages a
520 ps budget from placement on (``SILKWORM_STAGE_BUDGET`` in the grade's
settings): synthesized at 520 ps, the cells raised the floorplan's density
after growth from 0.593 to 0.603, over the 0.60 limit, so synthesis keeps
550 ps. The stages then lie between 357.8 ps (stage 15) and 443.1 ps (stage
3), a spread of 85.3 ps. Stage 15 did not move: its worst path runs from a
lane's sum register behind the factor engine's clock gate, launched 48 ps
after the write register captures, through 18 cells that are nearly all
SLVT already.

The price of the budget is setup slack elsewhere. Stages 15, 13 and 2 miss
520 ps by up to 26 ps, which the routed repair cannot mend, and it spent its
rounds there, so the lane multiplies ended at +0.1 ps in the flow. Sign-off's
slack check on layout 5 gives setup +7.9 ps and hold +7.3 ps, and layout 5
is the one released.

After
-----

Worst setup slack by class of layout 5 is in the record of run 012, from
the same script. The flavour shares are SLVT 15.6%, LVT 14.7% and RVT 69.7%
at placement, against 11.2% SLVT in 1.2. No RTL was changed: the classes that
K2 named close with flavours, sizing and the router's settings, so neither a
multiply split nor a skid buffer on ``wht_tready`` was needed.

What was not done
-----------------

- The useful skew that the tree builder spends (it keeps 47 of its 50 ps
  for skew on purpose) was not steered towards stage 15.
- The routed repair was not kept off the stage budget, which costs the
  clock paths about 20 ps in the flow.
- Layout 3's sign-off figures are from a slack check alone. Layout 4's whole
  sign-off run was stopped after 15 checks (all passing) when its stage
  spread failed.
