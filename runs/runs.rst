Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV
and the specification's uncertainty, hold at FF. At placement the clocks are
ideal. Figures that rest on the macros' typical-only timing view are
estimates.

======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================
run     commit      LANES   stage       WNS ps    TNS ps    hold ps   overflow  DRC    cells (placed) / area
======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================
001     a0a5446     1       placement   +28.7     0         n/a       n/a       n/a    69,588 / 9,385 um2 synth
001     a0a5446     2       placement   +25.6     0         n/a       n/a       n/a    73,408 / 9,816 um2 synth
001     a0a5446     4       placement   +30.5     0         n/a       n/a       n/a    78,098 / 10,479 um2 synth
002     65a1980     1       route       +19.8     0         +13.6     1 edge    0      72,541 / 11,118 um2 placed
002     65a1980     1       sign-off    +26.0     0         +13.2     n/a       0      SIGNOFF PASS
003     ee99786     1       route       +21.3     0         +15.1     1 edge    0      72,494 placed
003     ee99786     1       sign-off    +27.6     0         +14.7     n/a       0      SIGNOFF PASS
004     7e13472     1       route       +21.9     0         +11.9     41 edges  0      74,307 placed, spread 47.9 ps
005     d022bdd     1       route       +21.9     0         +11.9     41 edges  0      74,307 placed
005     4f02054     1       sign-off    +28.2     0         +11.4     n/a       0      SIGNOFF PASS
006     2aa05a9     1       route       +21.0     0         +15.1     10 edges  0      74,968 placed, clones trial
007     7f065d1     1       route       +21.0     0         +13.0     14 edges  0      75,560 placed, IR 1.14%
008     9751947     1       route       +21.0     0         +13.0     14 edges  0      75,560 placed, clean checkout
008     9751947     1       sign-off    +25.4     0         +12.8     n/a       0      SIGNOFF PASS, IR 1.14%
008     3312f90     1       release     +25.4     0         +12.8     n/a       0      SIGNOFF PASS, release 1.0
009     64d40b2     1       ECO route   +17.6     0         +13.0     n/a       0      76,428 placed, 964 added, 96 removed
009     64d40b2     1       sign-off    +25.4     0         +12.9     n/a       0      SIGNOFF PASS, release 1.1 ECO
009     2fd13f8     1       release     +25.4     0         +12.9     n/a       0      SIGNOFF PASS, release 1.1
010     e09a063     1       sign-off    n/a       n/a       n/a       n/a       n/a    stopped: rebuilt check, stale views
010     3164c3c     1       metal ECO   +44.4     0         +74.9     n/a       0      19 spares, 0 added, 40 nets rerouted
010     3164c3c     1       sign-off    +25.4     0         +12.9     n/a       0      SIGNOFF PASS, release 1.2 metal ECO
010     ce2a387     1       release     +25.4     0         +12.9     n/a       0      SIGNOFF PASS, release 1.2
011     none        1       route       -17.0     -285.5    +10.4     21 edges  0      76,093 placed, fast grade layout 1
011     none        1       route       -4.0      -4.0      +11.2     21 edges  0      76,907 placed, layout 2
011     b84bbab     1       route       +11.7     0         +8.8      12 edges  0      77,128 placed, layout 3
011     b84bbab     1       slack       +19.3     0         +8.5      n/a       n/a    layout 3; frozen pins failed
011     8fe88be     1       route       +20.2     0         +13.5     19 edges  0      76,896 placed, layout 4
011     c9a093b     1       sign-off    +26.8     0         +13.3     n/a       n/a    layout 4, stopped: stage spread 112.4 ps
011     5742fc3     1       route       +0.1      0         +9.4      33 edges  0      76,296 placed, layout 5, spread 85.3 ps
011     5742fc3     1       slack       +7.9      0         +7.3      n/a       n/a    layout 5
012     b76f651     1       route       +0.1      0         +9.4      33 edges  0      76,296 placed, clean checkout
012     b76f651     1       sign-off    +7.9      0         +7.3      n/a       0      SIGNOFF OPEN, 4 pending (K6), IR 1.28%
012     e1a9882     1       release     +7.9      0         +7.3      n/a       0      SIGNOFF FAIL on the 4 items of K6
013     794af95     1       stand-in    n/a       n/a       n/a       n/a       n/a    counters run, window moved: 4 of 4 pass
013     9f15272     1       sign-off    +7.9      0         +7.3      n/a       0      SIGNOFF OPEN, 4 pending (K6), clean checkout
014     a84cbf7     1       bench       n/a       n/a       n/a       n/a       n/a    corrected counters run: 6 periods pass
014     a84cbf7     1       sign-off    +7.9      0         +7.3      n/a       0      SIGNOFF PASS, 2.1, clean checkout
014     a9bc0ea     1       release     +7.9      0         +7.3      n/a       0      SIGNOFF PASS, release 2.1
015     none        1       global rt   -12.7     -80.6     +8.5      34 edges  n/a    75,141 placed, compact trial 1
015     none        1       global rt   -0.7      -1.3      +13.6     72 edges  n/a    75,158 placed, trial 2
015     none        1       global rt   -25.9     n/a       n/a       79 edges  n/a    trial 3a
015     none        1       global rt   +0.2      0         +13.9     30 edges  n/a    75,702 placed, trial 3b
015     none        1       global rt   -2.1      -3.7      +15.0     24 edges  n/a    75,341 placed, trial 5
015     453ee75     1       route       +20.2     0         +14.9     24 edges  0      76,055 placed, compact layout
015     8bff6b4     1       sign-off    +29.0     0         +14.0     n/a       0      SIGNOFF FAIL on record alone (no row yet)
015     8bff6b4     1       sign-off    +29.0     0         +14.0     n/a       0      SIGNOFF PASS, 3.0, clean checkout
015     9d9b7ea     1       release     +29.0     0         +14.0     n/a       0      SIGNOFF PASS, release 3.0
016     7f9f2fe     1       placement   +13.4     0         n/a       n/a       n/a    63,170 placed, low-power revision
016     7f9f2fe     1       global rt   -19.0     -129.8    +11.1     56 edges  n/a    70,664 placed
016     7f9f2fe     1       route       +3.7      0         +14.4     56 edges  0      71,907 placed
016     7f9f2fe     1       sign-off    +9.5      0         +12.8     n/a       0      SIGNOFF FAIL on record alone (no row yet)
016     de20896     1       sign-off    +9.5      0         +12.8     n/a       0      SIGNOFF PASS, 4.0, working folder, 23.11 mW
017     b0e221c     1       sign-off    +9.5      0         +12.8     n/a       0      SIGNOFF PASS, 4.0, clean checkout, 4 levels
017     f93dad1     1       release     +9.5      0         +12.8     n/a       0      SIGNOFF PASS, release 4.0
018     5eba046     1       placement   +17.2     0         n/a       n/a       n/a    65,784 placed, release 4.1
018     5eba046     1       global rt   -0.6      -1.2      +15.0     65 edges  n/a    74,123 placed
018     5eba046     1       route       +20.4     0         +15.1     65 edges  0      75,451 placed
018     5eba046     1       slack       +26.9     0         +14.8     n/a       n/a    timing and electrical only
018     f00ca77     1       sign-off    n/a       n/a       n/a       n/a       n/a    stopped: design, 14 bench runs (at most 12)
018     fd8468f     1       sign-off    +26.9     0         +14.8     n/a       0      stopped at gatesim: bench builds of 38 min
018     0ce03ba     1       sign-off    +26.9     0         +14.8     n/a       0      SIGNOFF PASS, 4.1, clean checkout, 4 levels
018     e4b6db7     1       release     +26.9     0         +14.8     n/a       0      SIGNOFF PASS, release 4.1
019     d5663df     1       slack       +27.3     0         +8.8      n/a       n/a    timing and electrical only
019     a1f1628     1       sign-off    +27.3     0         +8.8      n/a       0      SIGNOFF PASS; own check stage-slack failed, 144.7 ps
019     cfcdc6f     1       placement   +12.7     0         n/a       n/a       n/a    65,772 placed, release 4.2
019     cfcdc6f     1       global rt   -10.0     -83.7     +8.6      15 edges  n/a    73,081 placed
019     cfcdc6f     1       route       +18.5     0         +8.5      15 edges  0      74,422 placed, stage spread 85.3 ps
019     eaa7879     1       sign-off    +27.3     0         +8.8      n/a       0      SIGNOFF PASS, 4.2, clean checkout, 4 levels
019     214061f     1       release     +27.3     0         +8.8      n/a       0      SIGNOFF PASS, release 4.2
019     63f069b     1       CI          n/a       n/a       n/a       n/a       n/a    PASS in 1,585 s, over the 20-minute aim
020     6e9450d     1       bench       n/a       n/a       n/a       n/a       n/a    interference range, 33,600 runs of 4.2
======  ==========  ======  ==========  ========  ========  ========  ========  =====  =========================

Records: ``001-lanes.rst`` (choice of LANES), ``002-first-layout.rst``
(first routed layout, sign-off runs and own checks), ``003-reset-outputs.rst``
(the layout after the output reset fix), ``004-stage-balance.rst`` (the
trials that balanced the diagonal path; the row is trial 12),
``005-frozen-layout.rst`` (the frozen outline and its sign-off, with its
worst paths), ``006-register-fanout.rst`` (fanout of the datapath's control
registers, and their clones), ``007-power-grid.rst`` (the grid sized from the
block's current, and the IR drop by level), ``008-clean-signoff.rst`` (the
whole sign-off from a clean checkout, and the release run),
``009-eco-release.rst`` (release 1.1 as an ECO on the layout of 1.0, with
the spare cells; the ECO route row is the router's own timing after its
repair). The flow's figures are
from its own timing reports, the sign-off rows from the sign-off command;
overflow is gcell edges over capacity after the first global-route pass.
``010-metal-release.rst`` (release 1.2 as a metal-only ECO on 19 spares; the
metal ECO row is the router's slack through the used spares, setup at SS and
hold at FF). ``011-fast-grade.rst`` (the five layouts that closed the fast
grade at 904.22 ps; slack rows are sign-off's slack check alone, every 011
row is at 904.22 ps, and layouts 1 and 2 ran from the working tree before
the grade's first commit), ``012-fast-release.rst`` (release 2.0 from a clean
checkout, its whole sign-off and the open items of the locked bench),
``013-clear-phase.rst`` (the stand-in for the locked bench's counters run at
the grade's period, and three CI rehearsals), ``014-fast-bench-release.rst``
(release 2.1: the grade's bench corrected on the register bridge's capture
edge, its runs at six periods and planted faults, and the whole sign-off of
2.0's layout from a clean checkout), ``015-compact-derivative.rst`` (release
3.0: the trial global routes on the fixed outline, the layout and its
sign-off; the trial rows are the flow's timing at global route with
estimated wires, and their hold is at FF on the same wires). ``016-low-power.rst`` (release 4.0, the low-power revision: the duty
measured before the RTL change, the clock-gate trials, the layout in the
working folder with its sign-off runs, and the CI rehearsal; its layout rows
are of the build made at commit 7f9f2fe, and the sign-off rows ran on the
same layout from the checkout of commit de20896; commit 12a9e61 holds the
records). ``017-low-power-release.rst`` (every level rebuilt from a clean checkout at
release 4.0, and the release run). ``018-covariance-exponent.rst`` (release
4.1: the exponent sized from the occasion's energy sum, the interference
case, the layout and its sign-off runs in the working folder, every level
rebuilt from a clean checkout, and the release run). ``019-exponent-threshold.rst``
(release 4.2: the exponent one bit finer, the interference cases a, b and c
and a first sweep of 12 runs a level, the layout with its
read-data stage balance, its sign-off runs in the working folder, every
level rebuilt from a clean checkout, and the release run).
``020-interference-range.rst`` (release 4.2's interference range as rates
over 1,200 runs a level, which the specification gives).
