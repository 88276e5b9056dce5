Run 013: a stand-in for the counters run, and a CI rehearsal
============================================================

Run 013 changed nothing of the design, its layout or the locked bench. It
rebuilt the fast grade's flow in the working folder (``make fast-final``,
then ``make fast-views`` and ``make fast-handoff-check``: the four committed
views of ``handoff/fast`` are byte-equal to the ones rebuilt, so the layout
is run 012's), added a stand-in for the locked bench's ``test=counters`` run
at the grade's period (finding K6), and rehearsed CI three times on a quiet
machine (finding H2).

Commit 9f15272 was then cloned into an empty checkout with ``build/`` linked
to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record
PICTURE_RUN=013`` rebuilt everything in 96 minutes on this machine: both
digest checks passed (the rebuilt 1.0 and 1.1 databases equal the released
ones), 1.2's views equal ``handoff/``, the grade's final DEF is byte-equal to
the working folder's, and the grade's whole sign-off gave the verdict of
run 012, with setup +7.9 ps and hold +7.3 ps::

   SIGNOFF OPEN silkworm_ice_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

Every own check passed, the stand-in and its failing case among them.
``runs/013/signoff-summary.txt`` holds the check lines. The release run was
not made again: nothing that it reads has changed since run 012 but the
pending rows' reasons and the stand-in, and it bars the same four items.

The stand-in
------------

The locked bench requests each counter clear at a ``cfg_clk`` falling edge
that lies 0.45 to 0.55 of a ``clk`` period after a ``clk`` edge. The
register bridge captures the request at the next ``cfg_clk`` rising edge,
5 ns later: 5.53 periods at 904.22 ps, from 0.02 periods before to 0.08
after a ``clk`` edge, so that the crossing takes one cycle less in some
trials than in others, while the sweep's model expects the same count in
every trial. ``make fast-clear-phase`` copies the bench at build time and
moves only that window, to 0.80 to 0.90 of a period: the request then lies
0.10 to 0.20 of a period from a ``clk`` edge, and the capture 0.33 to 0.43
of a period after one at 904.22 ps (0.72 to 0.82 at 1017.25 ps). The rule
checks that exactly the two lines of the window change. It then runs
``test=counters`` (seed 1) on the RTL at 904.22 and 1017.25 ps, and on the
grade's synthesized and routed netlists at 904.22 ps, cells renamed to RVT
and registers started from random values.

===========================  ===========  ===========================================
run                          verdict      single clears: cleared up to, kept from
===========================  ===========  ===========================================
RTL, 904.22 ps               BENCH PASS   edge 7, edge 8 (15 trials each)
RTL, 1017.25 ps              BENCH PASS   edge 6, edge 7 (14 trials each)
synthesized netlist, 904.22  BENCH PASS   edge 7, edge 8
routed netlist, 904.22       BENCH PASS   edge 7, edge 8
locked window, RTL, 904.22   BENCH FAIL   9 mismatches (``fast-clear-phase-bad``)
===========================  ===========  ===========================================

With the locked window the single clears keep their beats from edge 7 on,
and the clears of all six step one edge away from them (``EST_DROP`` read 0
with its beat at edge 7; ``EST_INACTIVE`` stepped at edge 2 against 3
alone), which is the failure of run 012.
``runs/013/clear-phase.txt`` holds the excerpt from the clean rebuild. In
the working folder the four runs took 7.2 minutes side by side, the netlist
runs about 7 minutes each.

The stand-in is no sign-off item. The bench, coverage, mutants and gatesim
items stay open in ``signoff/pending``, and the stand-in gives no coverage
or mutant figure at the grade's period. Its window is chosen for the two
periods, not derived from them.

CI rehearsal
------------

CI was rehearsed three times, each in a fresh clone with an empty build
folder and an empty ``HOME`` (``.ci/run``, which installs its packages and
calls ``make ci``), with no other run on the machine (15 cores). Each
passed: the first step ends in SIGNOFF OPEN on the pending rows of K6, which
CI passes.

==========  ======================================  ========  ===============  =======
commit      how the steps ran                       in all    bench, coverage  the rest
                                                              and mutants
==========  ======================================  ========  ===============  =======
794af95     one at a time, 8 threads                1,559 s   1,167 s          392 s
2344e4e     bench beside the others, on 6 threads   1,729 s   1,727 s          536 s
b8fd66d     one at a time, the bench on 15 threads  1,486 s   946 s            535 s
==========  ======================================  ========  ===============  =======

Beside the other steps the bench's part ran 48% longer, so CI took longer
in all, and that change was taken back. With every core, the bench's part
took 221 s less. The other steps took 392 s in the first rehearsal and
535 s in the third (the floorplan check 65 s and 114 s, the early check
162 s and 215 s, with the same commands), so their time varies between
runs by about a third. CI stays above its 20-minute aim (finding H2): in the
best rehearsal the bench with coverage and mutants took 946 s alone, and
the sign-off command's simulator builds in it use few cores (load average
about 2 on 15 cores). The sign-off command's verdicts were the same at 6,
8 and 15 threads; no mutant was drawn in any of them, since the counters run
fails.
