Run 002: first routed layout and first whole sign-off run
=========================================================

The flow was taken from placement to a routed GDS at LANES = 1 (layout of
commit 6c13e8a, netlist synthesized at 00:55), with the clock trunk from the
southwest corner, repair at SS and FF after the tree, detailed routing and
the GDS merge. The whole sign-off command then ran on that layout.

Global route
------------

The first global routes at two lanes left 54 gcell edges over their derated
capacity after the first pass, and 13 to 24 after repair. The congestion
report put them at the register-file column's pin face, mostly at its bottom
macro. Three causes were found in the layout picture and the report, and each
got its own fix in the next run:

- Scan links crossed the column at almost every step, because the chains
  were ordered by height alone. The stitching now turns each chain at the
  column and runs to and fro in bands of 8.64 um, with the same chains and
  lengths.
- There was no room beside the column's pins. A soft keep-out strip of
  4.32 um now runs along the pin face (a hard one left 382 fixed row-end
  cells under it, DPL-0033).
- The lanes' write traffic passed below the column. The column now stands
  6.48 um above the core's middle (10.8 um put four row-end cells under a
  gap blockage, DPL-0033).

One gcell edge, below the third residual macro at (126.5, 23.9) um, stays one
track over its derated capacity after the first pass; detailed routing
finished with no violation.

Stages
------

=====================  ======  =======  ==================  =================
stage                  time    cells    setup WNS at SS     hold WNS at FF
=====================  ======  =======  ==================  =================
placement              25 s    69,753   +30.6 ps (ideal)    +5.4 ps (ideal)
clock tree             25 s    71,792   +19.8 ps            +14.4 ps
global route           10 s    72,541   +14.4 ps            +15.0 ps
detailed route, fill   12 s    72,541   +19.8 ps            +13.6 ps
=====================  ======  =======  ==================  =================

TNS was 0 at every stage. The worst setup path is in the factor engine's
diagonal path, ``diag_s12_d`` to ``diag_s13_product``. The own clock report on
the routed parasitics gave an insertion delay of 265 to 312 ps and a skew of
46.8 ps at SS; the macros' clock pins arrive 10 to 32 ps before the mean.

Two faults of the first trials were mended on the way: the tree builder left
the gated branches unbalanced (292 ps of skew, CTS-0928) when the trunk's end
was given as the clock net, so the tree is now built from the source with the
trunk held; and routed hold read -20 ps because the extraction was run
without ``-for_timing``, so the timer had no wires.

Sign-off
--------

The whole run took 45 minutes at ``-j 4``. It failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 68 crossings with no [[crossing]] entry: u_core_reset_sync.stage3_q (clk) to
           u_reg_bridge.u_core_ready_sync.stage1_q (cfg_clk), u_reg_bridge.answer_q (clk) to ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for silkworm_ice: run once with --record, and commit it

No register has a writable field above bit 23, so ``reg_wdata[31:24]`` is
read by nothing; it is now listed under ``[[allow]]`` with that reason. The
bridge's request and acknowledge levels and the core reset seen by the
config side go through two-flop synchronizers, and its held access and read
data are loaded only on the synchronized level; they are now listed as
synchroniser and qualified crossings. The record needs a run with
``--record``. Every other check passed, among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.026039 hold_slack_ns=0.013216 power_mw=50.856 ir_drop_pct=2.84
            lines_percent=99.4 branches_percent=98.7 placed_cells=72541 utilisation_pct=60.9

The IR drop of 2.84% lies close to the 3% limit; it is taken with the supply
fed over the nine M9 pin shapes and with the macros' stated power, so it is
an estimate. DRC ran on 60 of the die's 300 windows and judged no marker
outside the rules that stock blocks break. Two mutants survived (see
``doc/verification.rst``).

Second sign-off run
-------------------

With the two entries added, the whole run was repeated on the same layout
(commit 65a1980, which a clean clone rebuilds to the same DEF and netlist)
with ``--record``, which wrote ``runs/signoff.csv``. It ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/002/signoff-summary.txt`` holds every check's line. The RTL change of
commit ece1aa5 (reset of ``wht_tlast`` and ``wht_tuser``) was committed while
this run went on, after it had read the RTL, so the pass belongs to commit
65a1980.

Own checks
----------

Written after the first run and run on the same layout:

- ``make scan-sim``: eight chains traced (1,952 or 1,953 flops on ``clk``,
  74 on ``cfg_clk``) and shifted with three patterns each, all correct.
- ``make xcheck``: failed, since ``wht_tlast`` and ``wht_tuser`` were unknown
  after reset; fixed in commit ece1aa5, then passed.
- ``make cell-shares``: SLVT 5.1%, LVT 13.6%, RVT 81.3% of 72,541 cells;
  floorplan utilization 54.01%.
- ``make latency-sim``: whitening latency 120 cycles and factorization time
  9,924 cycles in the RTL and in the routed netlist alike.
- ``make stage-slack``: failed. The worst slacks of the diagonal path's
  stages spread over 293.9 ps against 100 ps (``runs/002/stage-slack.txt``):
  the stages that end in a full multiply (7, 9, 11, 13) keep 20 to 58 ps and
  the rounding stages after them 245 to 314 ps. The multiplies must be split
  across the rounding stages, keeping the path at 15 cycles. This stands in
  ``signoff/pending``.
