Run 009: release 1.1 as an ECO on the released layout
=====================================================

Release 1.1 lets a register write clear an event counter and gives the ``ID``
register 0x1CE0_0101 (specification, Revisions). The change reaches the
layout as an ECO on the routed database of release 1.0, with a spare-cell
array added on the way. Commit 64d40b2 was cloned into an empty checkout with
``build/`` linked to an empty folder, and one command rebuilt everything::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=009

It rebuilt the 1.0 flow to its final database, checked that database against
the digests of run 008's (``eco-start``: equal, so the start is release 1.0
bit for bit), ran the ECO stage, wrote the views of 1.1, ran the whole
sign-off on ``signoff/silkworm_ice_eco.toml`` and then the own checks, in 65
minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  ir           2 of 2 items passed, 2741 s
   PASS  gatesim      24 of 24 items passed, 3298 s
   PASS  drc          3 of 3 items passed, 3346 s
   PASS  mutants      2 of 2 items passed, 3509 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS silkworm_ice_eco: 30 passed; not applicable: antenna, levels, faults, record

``runs/009/signoff-summary.txt`` holds every check's line and the main
figures. Two own checks failed in the run and were mended: the clock report
wrote into a report folder that the release's build no longer creates, and
the worst-path report read the worst setup path 1.8 ps below sign-off's,
because the router switches two inputs of one signal together where
sign-off's timer does not. Both were run again on the same build at commit
b3193b3 and passed; every other own check passed in the run
(``runs/009/own-checks.txt``).

Release run
-----------

The views and the ECO were made again in the same build at commit 2fd13f8,
which adds only documents, own checks and CI targets to 64d40b2; the final
DEF and the changed synthesis came out with the same digests as the ones
signed off above. The release run then passed on that build::

    signoff run -j 4 signoff/silkworm_ice_eco.toml --release --out build/signoff/release

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS silkworm_ice_eco: 31 passed; not applicable: antenna, levels, faults

Its lines are in ``runs/009/release-summary.txt``. ``signoff/pending`` is
empty, so release 1.1 is commit 2fd13f8.

A CI rehearsal (``.ci/run`` in a clean clone of 2fd13f8 with an empty
``HOME``) passed in 1,383 s, with the release run going on beside it: the
1.1 bench with coverage and mutants took 696 s of that, and the flow to 1.0's
final layout with the ECO and its frozen and equivalence checks 328 s.

The ECO stage
-------------

Each step saves its database under ``build/eco/results``
(``runs/009/eco-stage.txt``; the router's messages are in the tools notes'
log excerpts):

#. The patched copy is synthesized as the flow does (65,569 cells against
   1.0's 65,173).
#. ``scripts/eco_cones.py`` writes the database's netlist with new cones for
   the 97 register inputs of ``eco/endpoints.txt`` whose structure changed
   (the 96 counter bits and bit 0 of the held read data). Synthesis gave
   9,763 other register inputs another structure with the same function;
   those are left as they are, and sign-off's equivalence checks show that
   nothing else changed.
#. The router takes that netlist on. It proves 361 nets equal, brings in 224
   cells and removes 96 that the change leaves without loads. The new cells
   are legalized with every released cell locked (largest move 1.1 um).
#. The spare array: 37 groups of 20 cells, 740 in all, every logic cell within
   18.43 um of a group (mean 9.42 um). The 74 spare flops hang on 52 clock
   leaves, at most two on one, each within 3.62 um of a sink of its leaf.
#. Incremental global route, then detailed routing of the nets that lost
   their wires: no violation.
#. Repair on extracted wires with the released cells locked and dont_touch.
   The routed change missed setup by 58.3 ps on the counters' increment
   paths; one round of sizing and buffering of the new cells took it to
   +17.6 ps in the router. Hold needed nothing (13.0 ps).
#. Fill: 83,153 fillers against 1.0's 83,586, the same cells in the same
   places wherever the change left a gap alone.

A first trial with the router's hold margin at 10 ps padded 144 narrow hold
paths of the released logic, which the change does not touch. The ECO
therefore repairs hold only where it misses, and the trial's buffers are
gone.

Figures
-------

===============================  ==============  ==============
figure                           run 008 (1.0)   run 009 (1.1)
===============================  ==============  ==============
synthesized cells                65,173          65,569
placed cells                     75,560          76,428
cells added (frozen check)       n/a             964 (224 + 740
                                                 spares)
cells removed                    n/a             96
cells resized, moved             n/a             0, 0
nets rerouted                    n/a             741
setup WNS at SS (sign-off)       +25.4 ps        +25.4 ps
hold WNS (sign-off)              +12.8 ps        +12.9 ps
router and DRC violations        0, 0            0, 0
IR drop VDD, VSS                 1.14%, 1.12%    1.14%, 1.12%
power on the workload (TT)       50.9 mW         51.0 mW
clock insertion at SS            269.9 to 318.3  270.0 to 318.6
                                 ps              ps
clock skew at SS                 48.3 ps         48.6 ps
clock insertion at FF            168.5 to 200.4  168.5 to 200.5
                                 ps              ps
SLVT share                       11.35%          11.22%
stage spread                     61.1 ps         61.0 ps
coverage, lines and branches     99.5%, 98.9%    99.5%, 98.9%
mutants, all and control         29/30, 20/20    29/30, 20/20
die area (goal 28,453 um2)       28,452.7 um2    28,452.7 um2
===============================  ==============  ==============

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree. Its exceptions are the 96 removed gates, listed by name in the
generated ``signoff/silkworm_ice_eco.frozen.toml``, and the spare flops,
which are new sinks of the tree. Fill cells are not among them, since the
check counts them with neither the placement nor the clock tree. The rebuilt
check found the committed ``handoff/`` views equal to the ones just built.
The worst setup path is still a despreader multiply at +25.4 ps, and no
counter bit is among the endpoints of sign-off's setup report or the
worst-path report.

.. image:: 009/silkworm_ice_eco.png
   :width: 480
   :alt: placement of run 009 with the ECO cells and the spares marked

The picture marks the 224 cells of the change in magenta and the 740 spares
in yellow. 222 of the 224 lie in the register block at the north edge, next
to the counters.

What was not checked
--------------------

The register file's unit bench is the only test that tells a clear which
keeps its cycle's event from one which drops it; the top-level bench sees
the second as a clear one cycle later, and the sign-off mutants count only
the top-level bench (verification, Known weaknesses). The router's own
timing of the new paths after repair (+17.6 ps) is below its 20 ps target,
where one more round gained too little; sign-off reads them above the
design's worst.
