Run 019: release 4.2, the covariance exponent one bit finer
===========================================================

Release 4.2 is the low-power revision with the covariance exponent one bit
finer than 4.1's (``eco/exponent_threshold.patch``, applied after
``eco/covariance_exponent.patch``), in a new layout of the revision's level
with 3.0's outline and abstract. Every layout stage ran at 8 threads in the
working folder (``build/low_power``). Levels of interference are given per
interferer and port, in power.

The fault
---------

With three interferers at 17.3 dB (sources of 3000, noise of 300 per part)
or two or three at 20.4 dB (212 per part), four symbols and B = 17, release
4.1 clamped pivots or left the whitened ports correlated well above a
floating-point whitener of the same residuals. Its exponent, the bit length
of the occasion's energy sum less 14, keeps every entry below ``2^14``, half
of the store's range, and the rounding of 68 products per entry then moves
the smallest eigenvalues of the matrix by about as much as the noise floor
of such interference. The specification claimed the noise floor at any
level. The documents of 4.1 also called the case with noise of 300 per part
"20 dB"; it is 17.3 dB per interferer and port.

The fix
-------

The exponent is the smallest ``E`` with ``D(b) < 32,731 * 2^E``, where
32,731 is ``2^15 - 37``. That is the bit length of ``D(b)`` less 15 except
within 0.12% below a power of two, where it is less 14 as before. Every
entry with its 36 LSB of rounding stays below ``2^15 - 1``, so the store
still cannot saturate within an occasion. The sequencer compares the held
sum with the 16 thresholds and counts those reached, and the reference model
does the same. ``ID`` reads 0x1CE0_0104. No cycle figure changes. The bench's
leak scene and every other run pass unchanged.

The interference cases
----------------------

The bench's interference case now takes two or three sources and sigma per
part, draws all of its stimulus from its own case seed, keeps the
estimates' noise 20 dB below each source, and prints one ``interference:
RESULT`` line. ``test=exponent`` ends with cases a, b and c, and ``make
low-power-interference`` and ``-bad`` run them alone
(``build/low_power/interference``):

=====================  =======  ===============  ==========================  =================
case                   release  ``EXPONENT``     pivots clamped              block (float)
=====================  =======  ===============  ==========================  =================
a: 3 at 17.3 dB, 99    4.0      15 15 13 15      1111                        0.999 (0.345)
a                      4.1      11 11 11 11      none                        0.917 (0.345)
a                      4.2      10 10 10 10      none                        0.342 (0.345)
b: 2 at 20.4 dB, 15    4.1      11 10 10 11      1001                        0.990 (0.342)
b                      4.2      10 9 9 10        none                        0.406 (0.342)
c: 3 at 20.4 dB, 3     4.1      11 11 11 11      1111                        1.000 (0.348)
c                      4.2      10 10 10 10      none                        0.355 (0.348)
=====================  =======  ===============  ==========================  =================

Case a's seed was chosen from 100 on release 4.1, where 10 of them fail on
the correlation (seed 99 the clearest). Cases b and c lie above 20 dB, where
the mended design no longer holds the whitener within 0.15, so they are
judged on their pivots alone. On case seeds 1 to 20 at case c's setting,
4.2 clamps no pivot but leaves the ports more than 0.15 above the
floating-point whitener on seeds 1, 11 and 16.

The range in the specification comes from a sweep of ``test=interference``
with ``+sources`` 2 and 3, ``+sigma`` for 14 to 26 dB in steps of 1 dB and
``+case_seed`` 1 to 12, on the benches that ``make low-power-interference``
and ``-bad`` built (a loop over the bench binary with those plusargs; the
script is not kept). Runs with a clamped pivot, and runs more than 0.15
above the floating-point whitener:

======  ==============  ==============  ==============  ==============
level   4.2, two        4.2, three      4.1, two        4.1, three
======  ==============  ==============  ==============  ==============
16 dB   0, 0            0, 0            0, 0            0, 0
17 dB   0, 0            0, 0            0, 1            0, 0
18 dB   0, 0            0, 0            0, 1            2, 5
19 dB   0, 0            0, 0            0, 4            7, 11
20 dB   0, 0            0, 0            5, 3            12, 12
21 dB   0, 1            0, 5            8, 8            12, 12
22 dB   1, 4            6, 8            11, 12          12, 12
23 dB   4, 8            11, 11          12, 12          12, 12
======  ==============  ==============  ==============  ==============

From 14 to 15 dB every run of both releases passed, and from 24 dB on
almost every run clamped. The largest excess over the floating-point
whitener at 20 dB was 0.133 with two interferers and 0.132 with three on
4.2. So 4.2 clamps none up to 21 dB and whitens within 0.15 up to 20 dB,
with two and three interferers; 4.1 did so up to 19 or 17 dB and 16 or
17 dB. The floating-point figures lie between 0.24 and 0.64.

Note added with run 020: twelve runs a level cannot show a failure rate of
a few percent, and this reading overstated 4.2's range. Over 1,200 runs a
level, at 20 dB 3.2% of the runs with two interferers and 16.2% with three
are more than 0.15 above the floating-point whitener. The specification's
range is now that of run 020.

Layout
------

The netlist has 60,672 synthesized cells (4.1: 61,303) and fills 61.13% of
3.0's fixed core (4.1: 61.30%), within the cell-shares check's 0.5 points of
the revision's target of 61.3%. Its placeable density after growth is 0.708
(limit 0.72). Only the outline comment of ``flow/low_power/config.mk``
changed in the settings for that; a rebuild from the floorplan after it gave
the same final DEF and netlist by sha256.

=============================  ============  ============  ============  ==========
stage (flow's timing)          setup WNS     TNS           hold WNS, FF  cells
=============================  ============  ============  ============  ==========
placement, ideal clocks        +12.7 ps      0             n/a           65,772
clock tree                     -26.4 ps      -250.5 ps     +3.4 ps       70,921
global route                   -10.0 ps      -83.7 ps      +8.6 ps       73,081
detailed route, extracted      +18.5 ps      0             +8.5 ps       74,422
=============================  ============  ============  ============  ==========

The global route put 15 gcell edges over the router's adjusted capacity in
its first pass and 4 at the end (4.1: 65 and 22), each with free tracks, and
detailed routing ended with no violation.

The first layout, at commit a1f1628, passed sign-off's timing checks (setup
+27.3 ps, hold +8.8 ps at FF) and a whole sign-off run with ``--record``
(SIGNOFF PASS, 30 passed), but ``make low-power-signoff`` failed its own
check ``stage-slack``:

::

    3   64   598.5  u_cov_store.rd_macro_out_q[0]$_DFF_P_/QN   u_cov_store.rd_word_q[45]$_DFF_P_/D
    15  76   453.7  u_factor.u_lane_1.sum_re_q[8]$_DFF_P_/QN    u_factor.u_cholesky.wr_data[44]$_DFF_P_/D
    spread of the worst slacks 144.7 ps, bound 100.0 ps

Stage 3 is the store's three-way select of registered macro data into
``rd_word_q``. Its worst path runs from the select register through an
inverter and two buffers that repair had made SLVT (48.9, 65.3 and 67.6 ps)
into the AO332 of the select, about 330 ps in all; in 4.1 the same path had
an LVT and RVT tree of four levels and kept 529.3 ps. The stage is a third of
the period and cannot be deepened, and the other stages lay within 86 ps of
each other. A trial on the routed database gave the 10 SLVT cells of the
stage's fan-in cone the RVT flavor (469.5 ps) and the LVT flavor (553.0 ps,
a spread of 99.3 ps), with the design's worst slack unchanged at 18.5 ps
with the functional constraints and no slew or capacitance violation. RVT
was taken, since LVT left 0.7 ps of the bound.

``flow/low_power/stage_balance.tcl`` now runs after the router's repair
(commit cfcdc6f). It measures the read-data stage against stages 4 to 14 in
the router's own session and swaps when the gap exceeds 80 ps:

::

    stage balance: read data 131.4 ps, stages 4 to 14 -7.8 ps, design -13.4 ps
    stage balance: 10 cells to RVT, read data 2.6 ps, design -13.4 ps, 0 slew and capacitance violations

(These slacks are against the layout constraints' stage budget of 550 ps.)
The layout was rebuilt from the floorplan, since the hook is a setting. Its
final DEF differs from the first layout's only in the 10 cells' flavor and
in 11 fill and decap cells beside them, which took the same flavor as their
neighbours.
The stage slacks now lie between 453.7 ps (stage 15) and 539.1 ps (stage
5), a spread of 85.3 ps (``runs/019/stage_slack.txt``). The hand-off views
came out byte-identical to those of the first layout.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=019 SIGNOFF_JOBS=14`` ran
from a clean clone of commit eaa7879 with an empty build folder and an empty
``HOME`` in 141 minutes. Both digest checks of the 1.2 chain and 1.2's
hand-off check passed. The fast grade and the compact derivative gave SIGNOFF
PASS with their recorded figures, and release 4.2 gave SIGNOFF PASS (30
passed; antenna, levels, faults and record not applicable) and wrote its 18
figures into ``runs/signoff.csv`` (``runs/019/signoff-summary.txt``). Every
own check of the three levels passed, among them the stage slacks, the
interference cases on 4.2 and their failing cases on 4.1's and 4.0's
sources, and the port energy monitor with its failing case. The revision's
final DEF, database, netlist and SPEF equal those of the working folder by
sha256.

The release run, ``signoff run -j 14 signoff/silkworm_ice_low_power.toml
--release``, on the same build after a ``git pull`` to commit 214061f,
which adds only the figures in ``runs/signoff.csv`` and the run's pictures
and excerpts to eaa7879, gave SIGNOFF PASS (31 passed; antenna, levels and
faults not applicable; record 20 of 20) in 35 minutes
(``runs/019/release-summary.txt``).

===================================  ===============================  ===============================
figure                               4.2                              4.1 (run 018)
===================================  ===============================  ===============================
power on the workload                23.10 mW                         23.11 mW
internal, switching, leakage         9.46, 3.75, 0.89 mW              9.39, 3.82, 0.90 mW
clock, sequential, combinational,    2.49, 5.04, 3.28, 12.30 mW       2.41, 5.04, 3.35, 12.31 mW
macro
setup WNS, TNS at SS                 +27.3 ps, 0                      +26.9 ps, 0
hold WNS at FF, func and shift       +8.8 ps, +8.8 ps                 +14.8 ps, +14.8 ps
hold WNS at SS, func and shift       +27.0 ps, +27.0 ps               +35.8 ps, +35.8 ps
insertion delay and skew, SS         277.0 to 333.6 ps, 56.6 ps       274.3 to 318.6 ps, 44.3 ps
insertion delay and skew, FF         169.8 to 198.6 ps, 28.8 ps       171.8 to 198.3 ps, 26.5 ps
diagonal stage slacks                453.7 to 539.1 ps (spread        462.9 to 547.4 ps (spread
                                     85.3 ps)                         84.5 ps)
SLVT, LVT, RVT                       10.92%, 14.48%, 74.60%           11.69%, 12.57%, 75.74%
cells synthesized, placed            60,672, 74,422                   61,303, 75,451
wire length                          437,156 um                       429,795 um
IR drop, VDD and VSS                 0.56% (3.92 mV), 0.79% (5.53     0.60% (4.18 mV), 0.84% (5.91
                                     mV); limit 1.5%                  mV)
spare cells                          672 (0.90%), worst 19.3 um       664 (0.93%), worst 19.2 um
frozen check against 3.0             ports, pins and outline,         the same
                                     0 changes
coverage, lines and branches         99.54%, 98.65%                   99.54%, 98.65%
mutants                              28 of 30, 20 of 20               28 of 30, 20 of 20
whitening latency, factorization,    120, 9,924 and 16 cycles, RTL    the same
diagonal                             and netlist
throughput                           68 cycles a vector, 0 SRS        the same
                                     stalls, 9,248 lane-cycles
===================================  ===============================  ===============================

Worst setup by class, sign-off's timer (``runs/019/worst-paths.txt``): front
27.3, lane 27.4, factor 47.7, port 63.1 and macro 157.8 ps. The worst path,
a despreader multiply, launches 40.6 ps later on the tree than it captures
(finding L2). Hold at FF fell to +8.8 ps from 4.1's +14.8 ps in the new
layout; it is positive in both modes at every corner, and its cause was
not looked into. The two surviving mutants are those of 4.1: bit 2 of the
despreader's close total stuck at 0, which the port energy monitor catches,
and the write gate of register file 1 closed in reset, which ``make
low-power-unit-gates-reset`` catches.

CI was rehearsed on commit 63f069b in a fresh clone with an empty build
folder and an empty ``HOME``, after the release run, with no other run on
the machine. It passed in 1,585 s, over its 20-minute aim
(``runs/019/ci.txt``):

=====================================  ============  ============
step                                   run 019, s    run 016, s
=====================================  ============  ============
bench, coverage, mutants (15 threads)  986           737
unit benches, wrapper bench, four-     66            32
state check, floorplan failing case
each layout lane                       about 530     321 to 341
of which the early check               271 to 291    168 to 183
all                                    1,585         1,110
=====================================  ============  ============

Not run: the four-lane figures,
9,930 cycles and ``est_tready``'s five-cycle rule are still not simulated.
The interference range was measured at one lane, the layout's, and
983.04 MHz only. The reference model has no lane count or clock in it, and
the bench checks the RTL against it bit for bit.
