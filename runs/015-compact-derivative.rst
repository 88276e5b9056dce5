Run 015: release 3.0, the compact derivative
============================================

Release 3.0 lays out release 1.2's function at 983.04 MHz in a fixed
outline of 186.732 x 133.380 um (478 rows by 3,378 sites, 24,906 um2), 12.5%
below the 28,453 um2 of 1.x. The RTL, constraints and bench are 1.2's (the
bench with both release patches and the capture-edge correction of 2.1);
the settings, macro and grid scripts are the derivative's own
(``flow/compact/``). Every stage ran at 8 threads.

Trial global routes
-------------------

Each trial took 1.2's synthesized netlist (65,707 cells, 9,549.8 um2)
through placement, clock tree and global route on the fixed outline, in a
build folder of its own, with the settings below given on the command line
(``make compact-grt COMPACT_BUILD=...``). Halos stayed 1.08 um throughout.
The first trial is 1.x's arrangement re-spaced: the bands at 30, 30 and 40%
of the free width, the row centred and the column 6.48 um above the middle.

Overflow is the gcell edges over the router's adjusted capacity after the
first pass and at the end, after the repairs' incremental routes. In every
trial no gcell edge was short of tracks at the end: the router stops once
each edge over its adjusted capacity still has free tracks. For scale, 1.x
ended its first pass with 14 edges (run 008) and the fast grade with 33
(run 012). Setup is the flow's WNS at SS, at placement with ideal clocks and
at global route with estimated wires.

=====  ===================  ==============  ========  =====  ==========  ==========  ========
trial  west, lane, east     row, column     target    strip  overflow    setup at    setup at
       (um)                 bottom (um)     density   (um)   (edges)     placement   global
                                                                                     route
=====  ===================  ==============  ========  =====  ==========  ==========  ========
1      33.93, 33.93, 45.23  23.76, 23.76    0.76      4.32   34, 16      +25.3       -12.7
2      32.72, 37.71, 42.66  28.08, 28.08    0.76      4.32   72, 39      +26.6       -0.7
3a     32.72, 37.71, 42.66  23.76, 23.76    0.70      4.32   79, 24      not kept    -25.9
3b     32.72, 37.71, 42.66  28.08, 28.08    0.70      6.48   30, 19      +18.4       +0.2
5      29.40, 30.00, 53.69  28.08, 28.08    0.70      6.48   24, 10      +20.6       -2.1
5b     29.40, 26.00, 57.69  28.08, 28.08    0.70      6.48   none        +16.9       none
=====  ===================  ==============  ========  =====  ==========  ==========  ========

Trials 4a and 4b repeated trials 1 and 3b with 80 congestion iterations
instead of 30. The router stopped after the sixth extra iteration at the same
34 and 30 edges, so the setting was dropped (``tools/README.rst``). Trial 5b
stopped in the clock-tree step: three spare-grid points that fell on the
register-file column had no free rows in their tiles and were dropped, and a
logic cell lay 21.12 um from its nearest spare group, over the 20 um bound.

.. image:: 015/trial1_congestion.png
   :width: 480
   :alt: trial 1, placement by unit with the gcells over capacity

Trial 1 (above) shows the cause. The factor engine, 60% of the logic, does
not fit the east band of 45 um and spreads under the whole residual row and
into the middle of the lane channel, while the lanes and the residual read
path take only 11%. Its cells fill the corridor below the row and the column,
which also carries the lanes' read-modify-write traffic to the store's pins
on the column's east face. The overflow lies there, under the second and
third residual macros and at the bottom of the column, and at the bottom of
the second macro's pin edge, where its read pins (the lowest 37 um of each
residual macro) enter the lane channel.

The fixes followed one by one, and each trial changed more than one
setting, so no single setting's effect was measured alone. Widening the lane
channel to 1.x's 37.7 um and raising the row and column, so that the
corridor has 24.8 um of rows (trial 2), improved timing at global route from
-12.7 to -0.7 ps, but the overflow moved to the macros' read pins and the
column's pin edge and doubled. A placer target of 0.70, which spreads the
cells more, and a 6.48 um strip along the column's pin face brought it to 30
edges (trial 3b). The same target with the row and column lowered again and
the narrow strip (trial 3a) gave 79 edges and -25.9 ps, so the corridor kept
its height. Trial 5 sizes the bands from each unit's placed cell area in 1.2's layout
(specification, Floorplan of the derivative): 29.4 um for the front, 30 um
for the lanes, and 53.7 um for the factor engine. It ends with 24 and 10
edges, fewer than 1.x, and was taken for the layout.

Layout
------

``make compact-final compact-views`` with trial 5's settings committed
(commit 453ee75 and later) built the layout in 3 minutes. The floorplan
placed the residual macros at x = 31.536, 78.192 and 103.680 um and the
column at 122.688 um, all on y = 28.08 um, and put a VDD strap of M9 over the
column's middle at 126.068 to 127.668 um. Detailed routing ended with no
violation.

=============================  ============  ============  ============
stage (flow's timing)          setup WNS     TNS           hold WNS, FF
=============================  ============  ============  ============
placement, ideal clocks        +20.6 ps      0             n/a
clock tree                     -0.7 ps       -0.7 ps       n/a
global route                   -2.1 ps       -3.7 ps       +15.0 ps
detailed route, extracted      +20.2 ps      0             +14.9 ps
=============================  ============  ============  ============

Worst setup slack by class (``make compact-classes``, ``runs/015/classes.txt``;
routed layouts with their views' SS extraction):

==========  =============  =============  =============
class       1.2, routed    3.0, placed    3.0, routed
==========  =============  =============  =============
lane        21.2           34.0           20.2
front       19.7           20.6           23.1
factor      49.5           64.9           24.6
other       18.5           70.9           67.9
macro       107.6          116.3          78.2
port        77.7           118.5          82.7
==========  =============  =============  =============

Sign-off's own timer gives, on the routed derivative: front 28.9, factor
33.1, lane 33.6, port 80.7, other 81.3 and macro 87.9 ps
(``runs/015/worst-paths.txt``). The worst path, from the sequence
generator's output register to a despreader multiply, launches at 302.5 ps
and captures at 257.3 ps on the clock tree, so it loses about 27 ps to the
tree after 17.9 ps of pessimism removal. The next three do likewise.

Sign-off
--------

The first whole run (working folder, ``signoff run -j 8``, 58 minutes)
passed every check but ``record``, which failed because
``runs/signoff.csv`` had no row for the level yet.

A clean clone of commit 8bff6b4 with an empty build folder and an empty
``HOME`` then ran ``make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=015`` in
130 minutes, with eight sign-off jobs (``runs/015/signoff-summary.txt``).
Both digest checks of the 1.2 chain and 1.2's hand-off check passed. The fast
grade's whole run gave SIGNOFF PASS (30 passed), and its final DEF,
database, netlist, SPEF and SDC have run 014's digests; its GDS differs only
in the dates of its BGNLIB and BGNSTR records, which a one-off script, not
kept, zeroed before comparing. The derivative's whole run gave SIGNOFF PASS
(30 passed; antenna, levels, faults and record not applicable) and wrote its
18 figures into ``runs/signoff.csv``, equal to the working folder's run. Its
final DEF, database, netlist, SPEF and SDC have the same digests as the
working folder's layout, and its stamped views equal those committed in
``handoff/compact/`` (``runs/015/digests.txt``). Every own check passed, as
did ``make compact-classes`` and ``make congestion-map-bad``.
``make compact-outline-bad``, added after commit 8bff6b4, was run in the
working folder only: 1.0's layout failed both of the derivative's outline
checks at 53.99%, as it must.

Figures of the derivative's sign-off, with release 1.2's (runs 009 and 010):

===================================  ===============================  ===============================
figure                               3.0                              1.2
===================================  ===============================  ===============================
die, core                            186.732 x 133.380 um, 182.412 x  199.584 x 142.560 um, 195.264 x
                                     129.060 um                       138.240 um
utilization at the floorplan,        62.04%, 70.33%                   54%, 61.42%
routed
placeable density after growth       0.719 (limit 0.72)               0.589 (limit 0.60)
setup WNS, TNS at SS                 +29.0 ps, 0                      +25.4 ps, 0
hold WNS at FF, func and shift       +14.0 ps, +14.0 ps               +12.9 ps
hold WNS at SS, func and shift       +35.2 ps, +35.2 ps               not recorded
insertion delay and skew, SS         256.8 to 309.4 ps, 52.6 ps       270 to 319 ps, 48.6 ps
insertion delay and skew, FF         156.1 to 188.0 ps, 31.9 ps       168.5 to 200.5 ps, 32.0 ps
diagonal stage slacks                464.1 to 553.3 ps (spread        spread 61.0 ps
                                     89.2 ps)
SLVT, LVT, RVT                       10.81%, 13.73%, 75.46%           11.22%, 12.77%, 76.01%
cells synthesized, placed            65,707, 76,055                   65,707, 76,428
wire length                          442,539 um                       466,194 um
IR drop, VDD and VSS                 1.11% (7.78 mV), 1.10%           1.14%, 1.12%
                                     (7.70 mV); limit 1.5%
power on the workload                50.97 mW                         51.0 mW
internal, switching, leakage         35.8, 5.3, 0.89 mW               35.8, 5.3, 0.90 mW
clock, sequential, combinational,    4.2, 9.6, 3.5, 33.6 mW           4.2, 9.6, 3.5, 33.6 mW
macro
spare cells                          664 (0.87%), worst 19.5 um;      740 (0.98%), worst 18.4 um
                                     spare_4_2 to spare_4_4 with 7
                                     NAND2 and 7 inverters each
barred cells that a tool picked      none (13,856 placed on purpose)  1,012
frozen check against 1.2             ports and pin order, 0 changes   not applicable
coverage, lines and branches         99.53%, 98.86%                   99.53%, 98.86%
mutants                              29 of 30, 20 of 20               29 of 30, 20 of 20
netlist runs                         24 of 24                         24 of 24
whitening latency, factorization,    120, 9,924 and 16 cycles, RTL    the same
diagonal                             and netlist
throughput                           68 cycles a vector, 0 SRS        the same
                                     stalls, 9,248 lane-cycles
===================================  ===============================  ===============================

The power and IR figures rest on the macros' Liberty power and the
typical-only timing view, so they are estimates. IR drop came out a little
below 1.x's, with the worst point on VDD again at the middle register file,
under the VDD strap of M9 that the grid script puts over the column
(design review, M5). Why it fell rather than rose, as the plan expected, was
not analysed. The one surviving mutant is 1.0's,
the inverted write clock of one covariance macro. The frozen check keeps the
ports and the pin order only: sign-off compares order along each edge, so it
serves on a different outline, while pin shapes and the outline differ by
design.

The pictures are ``runs/015/silkworm_ice_floorplan.png`` (placement by unit),
``runs/015/silkworm_ice_clock.png`` (the clock tree) and
``runs/015/silkworm_ice_congestion.png`` (the first global route's 24 edges
over capacity, on the routed placement).

Release run
-----------

``signoff run -j 14 signoff/silkworm_ice_compact.toml --release`` ran on the
clean rebuild's build at commit 9d9b7ea, which adds documents, run records,
the derivative's rows of ``runs/signoff.csv`` and ``make compact-outline-bad``
to 8bff6b4. It gave SIGNOFF PASS: 31 passed, record 20 of 20, antenna,
levels and faults not applicable (``runs/015/release-summary.txt``). A first
start at commit 8bff6b4, by mistake, was stopped within seconds. Release 3.0
is commit 9d9b7ea.

CI was not rehearsed for this release (finding H2 stays open).

Own checks
----------

Every own check passed on the derivative's final layout: clock report,
scan shift through all eight chains, four-state check, cell shares (the
floorplan at 62.04% against the derivative's 61.9%), stage slack, netlist
latencies in the RTL, the routed netlist and four states, register fanout,
views check (both models within 0.5 ps of the flat block), insertion delay
at SS and FF, pictures, congestion map, hand-off check, barred cells and the
floorplan check. ``make compact-integration`` placed four instances of the
derivative's abstract in a trial top of 210.492 x 565.920 um at a pitch of
139.86 um, with 1.x's channel widths, and passed. The early check
(``make compact-early``) gave SIGNOFF PARTIAL with every check passing, and
the equivalence proof of the placed netlist passed in 24 s.

Not done
--------

The stage spread of 89.2 ps lies within its 100 ps bound but above 1.2's
61.0 ps; the stage budget was left at 1.x's 550 ps. The spare array holds
0.87% of the cells, against 0.98% in 1.x, because the grid that keeps every
cell within 20 um of a group needs fewer groups on the smaller core.
