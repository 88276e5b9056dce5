Run 016: release 4.0, the low-power revision
============================================

Release 4.0 lays out release 1.2's function with gated macro clocks and
gated register banks (``eco/low_power.patch``) in the compact derivative's
outline, with every pin taken from 3.0's committed abstract. Its settings
read 3.0's and then its own (``flow/low_power/``). Every layout stage ran at
8 threads in the working folder (``build/low_power``), from commit 7f9f2fe
on; the layout was built once and not changed afterwards.

Measured first
--------------

Before the RTL changed, run 015's per-instance power was split by unit and
kind (``make power-units``) and the workload's duty of each macro clock pin
and register bank was measured on 1.2's RTL (``make low-power-duty``). Both
tables are in the specification (Low-power revision). The nine macro clock
pins drew 23.8 mW in 3.0 and are used in 0.44% (residual macros) and 11.3 to
19.6% (register files) of the 122,740 cycles of the workload. The revision's
estimate from these figures was about 24 mW.

The duty monitor on the revision (``make low-power-duty-revision``) gives the
same loads as 1.2 in every bank, and every gate open in exactly its load
cycles and in each of the 79 cycles of the core reset
(``runs/016/duty.txt``).

Netlist and floorplan
---------------------

=====================================  ===============  ===============
figure                                 4.0              3.0
=====================================  ===============  ===============
synthesized cells, area                58,497,          65,707,
                                       8,915.4 um2      9,549.8 um2
clock gates                            9 ICGx8DC,       4 ICGx1
                                       49 ICGx1
utilization at the floorplan           59.35%           62.04%
placeable density after growth         0.676            0.719
=====================================  ===============  ===============

The 45 bank gates drop the enable muxes of 4,829 flops, so the cell area fell
by 6.6% and the density check, read before placement, has room (design
review, P2). No trial global route was needed. Because the netlist is
smaller, the fixed outline is 59.35% full at the floorplan. The revision's
settings take 59.4% as its outline target, for the floorplan and cell-shares
checks, since the outline is 3.0's and cannot change.

Covariance engine
-----------------

The floorplan script of the revision finds the engine's cells by query (its
named cells and every unnamed cell whose loads are all engine cells) and
doubles the weight of their nets in placement (``flow/low_power/engine_guide.tcl``).
Placement-only trials with a fence instead cost 11 to 17% of the design's
wire length, because the placer took the region's area from every other
cell. A weight of 3 packed the engine tighter but put 98 gcell edges over
capacity at global route; a weight of 1 gave -42.8 ps there. Those trials
were run in a scratch folder and their databases were not kept.

======================================  ===================  ===================
engine at placement                     4.0                  3.0
======================================  ===================  ===================
nets, half-perimeter wire length        5,570, 27,064 um     6,101, 41,424 um
mean distance of a cell to the centre   24.0 um              43.2 um
middle 90% of cells, x and y            55.7 to 101.2 um,    19.0 to 145.8 um,
                                        45.0 to 96.8 um      26.9 to 98.1 um
cells west of the first residual macro  0                    2,034
mean distance to the column's pin edge  60.1 um              76.2 um
======================================  ===================  ===================

The engine now sits in one cluster in the lane channel and the narrow
channel, between the first residual macro and the column (design review,
N1); its writes still cross about 60 um to the column's pin edge. The engine's
routed wire length was not measured apart from the rest.

Clock tree
----------

The nine macro gates are taken off the tree before it is built, then hung at
their macros. In 3.0 each macro's buffer was fed two levels above its nearest
leaf. The plan feeds each macro's gates one level higher, but the strong gate
is about as fast as 3.0's buffer (about 43 ps at SS), and the first trials
showed that this makes the pins early:

=====  ==============================================  ==================================
trial  how the gates were fed                          result at the tree, SS
=====  ==============================================  ==================================
1      wired onto the tree's net three levels above    skew 142 ps, insertion 384 ps: the
       the nearest leaf                                gates' 5.7 fF each delayed the
                                                       registers below that net by 40 ps
2      on a copy of that level's buffer, fed from its  macro pins 46 to 88 ps ahead of
       input                                           the mean, skew 95 ps
3      on a copy of the buffer, up to four levels      skew 31.7 ps, macro pins 1.7 to
       above the leaf, whose arrival puts the pins     19.9 ps ahead of the mean
       about 20 ps ahead of the mean (taken)
=====  ==============================================  ==================================

Trials 1 and 2 ran on 1.2's netlist with the gates inserted in a scratch
folder. In the layout, trial 3's rule hung every macro's gates one level
above its leaf, on five copies of BUFx16f, with the gates placed where 3.0's
buffers stood. The clock-gate report at the tree (``make
low-power-clock-gates``, before routing, ``runs/016/clock_gates.txt``):

========================================  ============  ============  ============
figure at the clock tree                  TT            SS            FF
========================================  ============  ============  ============
worst slew at a macro clock pin           26.2 ps       37.0 ps       20.7 ps
insertion delay, registers and macro      224.1 to      298.3 to      181.5 to
pins                                      247.3 ps      330.0 ps      204.0 ps
skew                                      23.2 ps       31.7 ps       22.5 ps
macro pins against the registers' mean    -12.3 to      -19.9 to      -8.3 to
                                          +2.5 ps       -1.7 ps       +5.2 ps
worst hold slack at the macro inputs      +48.2 ps      +91.6 ps      +18.9 ps
========================================  ============  ============  ============

3.0's macro pins came 17 to 41 ps ahead of the mean at SS, so this tree gives
the macros less lead, and the hold at their inputs at FF (+18.9 ps) is close
to 3.0's macro class. The lead rests on an assumed gate delay of 44 ps, so it
varies from 2 to 20 ps between macros. ``make low-power-clock-gates-bad``
fails on a missing database and on 3.0's tree, whose macro pins hang on
buffers.

Layout stages
-------------

=============================  ============  ============  ============  ==========
stage (flow's timing)          setup WNS     TNS           hold WNS, FF  cells
=============================  ============  ============  ============  ==========
placement, ideal clocks        +13.4 ps      0             n/a           63,170
clock tree                     -1.6 ps       -1.6 ps       +7.9 ps
global route                   -19.0 ps      -129.8 ps     +11.1 ps      70,664
detailed route, extracted      +3.7 ps       0             +14.4 ps      71,907
=============================  ============  ============  ============  ==========

The global route put 56 gcell edges over the router's adjusted capacity in
its first pass and 20 at the end (3.0: 24 and 10), each with free tracks; the
map (``runs/016/silkworm_ice_congestion.png``) puts them in the corridor
below the second and third residual macros and at the column's south end,
where the engine's read-modify-write traffic runs to the column. Detailed
routing ended with no violation, so the layout went on to sign-off. The
worst path at global route, a lane multiply in the covariance engine,
launched 39 ps later on the tree than it captured (finding L2).

Worst setup slack by class (``make low-power-classes``, ``runs/016/classes.txt``;
routed layouts with their views' SS extraction, in ps):

==========  =============  =============  =============
class       3.0, routed    4.0, placed    4.0, routed
==========  =============  =============  =============
front       23.1           13.4           3.7
lane        20.2           13.6           4.4
port        82.7           108.4          13.2
factor      24.6           67.5           45.9
macro       78.2           143.2          51.7
other       67.9           73.2           66.7
==========  =============  =============  =============

Sign-off's own timer gives, on the routed revision: front 9.4, lane 13.2,
port 19.1, factor 52.7, macro 59.8 and other 75.0 ps
(``runs/016/worst-paths.txt``). The port class fell from 3.0's 80.7 ps: its
worst path, from ``wht_tready`` to the output FIFO's ``stored_q[4]``, is
captured 51 ps ahead of the tree's mean, from which the port budget counts.
The front and lane classes are the single-stage multiplies of the despreader
and the lanes, as in 3.0, and lose about 30 ps to the tree after pessimism
removal. No fix was made for either, since every class meets its target.

Sign-off
--------

The first whole run (working folder, ``signoff run -j 14``, 30 minutes)
passed every check but ``record``, which failed because ``runs/signoff.csv``
had no row for the level. The second (``make low-power-whole
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, 39 minutes) wrote the level's 18
figures into ``runs/signoff.csv`` and gave SIGNOFF PASS (30 passed; antenna,
levels, faults and record not applicable), with the same figures as the
first (``runs/016/signoff-summary.txt``).

===================================  ===============================  ===============================
figure                               4.0                              3.0 (run 015)
===================================  ===============================  ===============================
power on the workload                23.11 mW                         50.97 mW
internal, switching, leakage         9.45, 3.78, 0.88 mW              35.76, 5.32, 0.89 mW
clock, sequential, combinational,    2.41, 5.10, 3.29, 12.31 mW       4.24, 9.61, 3.50, 33.61 mW
macro
setup WNS, TNS at SS                 +9.5 ps, 0                       +29.0 ps, 0
hold WNS at FF, func and shift       +12.8 ps, +12.8 ps               +14.0 ps, +14.0 ps
hold WNS at SS, func and shift       +35.7 ps, +35.7 ps               +35.2 ps, +35.2 ps
insertion delay and skew, SS         280.1 to 318.9 ps, 38.8 ps       256.8 to 309.4 ps, 52.6 ps
insertion delay and skew, FF         172.5 to 194.6 ps, 22.1 ps       156.1 to 188.0 ps, 31.9 ps
diagonal stage slacks                446.2 to 523.9 ps (spread        464.1 to 553.3 ps (spread
                                     77.7 ps)                         89.2 ps)
SLVT, LVT, RVT                       10.12%, 12.95%, 76.93%           10.81%, 13.73%, 75.46%
cells synthesized, placed            58,497, 71,907                   65,707, 76,055
wire length                          427,354 um                       442,539 um
IR drop, VDD and VSS                 0.57% (3.99 mV), 0.48% (3.38     1.11% (7.78 mV), 1.10% (7.70
                                     mV); limit 1.5%                  mV)
spare cells                          680 (0.95%), worst 19.3 um       664 (0.87%), worst 19.5 um
barred cells that a tool picked      none (13,910 placed on purpose)  none
frozen check against 3.0             ports, pins and outline,         not applicable
                                     0 changes
coverage, lines and branches         99.53%, 98.82%                   99.53%, 98.86%
mutants                              28 of 30, 20 of 20               29 of 30, 20 of 20
whitening latency, factorization,    120, 9,924 and 16 cycles, RTL    the same
diagonal                             and netlist
throughput                           68 cycles a vector, 0 SRS        the same
                                     stalls, 9,248 lane-cycles
===================================  ===============================  ===============================

Power by unit and per macro (``make low-power-power-units``,
``runs/016/power_units.txt``), in mW; a unit's row holds its own clock gates:

=========================  =======  ========
unit                       3.0      4.0
=========================  =======  ========
residual store             9.189    0.459
covariance store           17.060   3.483
despreader                 3.646    1.954
factor engine, whitener    3.607    3.415
output FIFO                1.334    0.122
estimate receiver          0.672    0.129
covariance engine          0.930    0.897
SRS receiver               0.549    0.549
other units and spares     0.742    0.737
clock tree                 4.238    2.363
full-rate macro figures    9.000    9.000
all                        50.968   23.107
=========================  =======  ========

A residual macro now draws 0.143 mW (3.0: 2.774) and a register file 0.952
to 0.968 mW (5.427 to 5.434). The measured 23.11 mW is 1 mW below the
estimate, mostly because the tree behind the closed gates saved more than
estimated. The power, IR and timing figures rest on the macros' Liberty power
and typical-only timing view, so they are estimates.

Both surviving mutants hold a gate closed in reset: the despreader's
accumulator gate of port pair 2, and the write gate of register file 1. The
first gates datapath registers that every group writes before it reads them,
and a register file is never written in reset, so neither can be seen at the
block's ports, and the locked bench passes both. Each fails a test of the
project's own: ``make low-power-duty-reset-bad`` (the monitor finds the pair
gates closed in reset) and ``make low-power-unit-gates-reset`` (the wrapper
bench finds ``wclk`` silent in all 13 reset cycles). Sign-off's mutant count
takes only the top-level bench, so both still count as survivors there.

Own checks
----------

On the revision's final layout every own check passed: clock report, scan
shift through every chain, the four-state check, cell shares, stage slack,
latency simulation, register fan-out, the views check, worst paths, the
integration clock and trial top, pictures, the congestion map, the hand-off
check, barred cells (after the check learnt the strong gates, which it first
counted as picked by a tool), the clock-gate report and the floorplan check.
The wrapper unit bench passes and fails on a gate held open, a gate opened a
cycle late and a gate closed in reset, as it must.

CI rehearsal
------------

CI now runs the bench, coverage and mutants on the revision's sources in
place of 1.2's, adds the wrapper unit bench, and runs the three levels'
layout steps (placement, floorplan check, early check, equivalence) in three
lanes side by side at five threads each. A first rehearsal from a clean
clone failed the bench step at once, because the revision's steps did not
make the fast grade's copy of the bench that its design file names; commit
7e11ac0 fixed that. The second rehearsal, of commit 7e11ac0 in a fresh clone
with an empty build folder and an empty ``HOME`` and no other run on the
machine, passed in 1,110 s (``runs/016/ci.txt``):

=====================================  ======
step                                   time s
=====================================  ======
bench, coverage, mutants (15 threads)  737
unit benches, wrapper bench, four-     32
state check, floorplan failing case
fast grade lane                        341
compact derivative lane                329
low-power revision lane                321
all                                    1,110
=====================================  ======

Each lane's early check took 168 to 183 s of it. CI is within its 20-minute
aim for the first time since release 1.1 (finding H2).

Not run in this run: ``make signoff`` from a clean checkout, the release run,
and the other levels' sign-off, which this session did not repeat (their
inputs did not change).

The pictures are ``runs/016/silkworm_ice_floorplan.png`` (placement by unit,
the engine in green), ``runs/016/silkworm_ice_clock.png`` (the clock tree,
with the gates in orange and the macro clock nets in green) and
``runs/016/silkworm_ice_congestion.png``.
