Run 005: the frozen layout and its sign-off
===========================================

The RTL was frozen at commit 722d56f, after the stage-balance changes of run
004, and the outline with it (commit d022bdd): the outline script sized the
die at 1.4:1 from that netlist, 199.584 x 142.560 um, and the flow settings
now hold it. The layout was rebuilt from synthesis with ``make final views``
at eight threads (3.5 minutes) and came out equal to trial 12 of run 004.
The bench run added after the freeze (``test=settings``, commit 4f02054)
changes no flow input. The whole sign-off run then ran on commit 4f02054
with ``--record`` (53 minutes at four jobs), and the own checks on the same
layout.

==================  ==============  ==============
figure              run 003         run 005
==================  ==============  ==============
die                 197.748 x       199.584 x
                    142.560 um      142.560 um
ratio               1.387           1.4000
synthesized cells   63,303          65,136
placed cells        72,494          74,307
setup WNS (flow)    +21.3 ps        +21.9 ps
hold WNS (flow)     +15.1 ps        +11.9 ps
setup (sign-off)    +27.6 ps        +28.2 ps
hold (sign-off)     +14.7 ps        +11.4 ps
IR drop             2.87%           2.62%
stage spread        295.8 ps        47.9 ps
SLVT share          5.1%            9.35%
==================  ==============  ==============

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/005/signoff-summary.txt`` holds every check's line and the figures,
``runs/005/stage-slack.txt`` the stage table and ``runs/005/own-checks.txt``
the own checks' result lines: scan shift, the four-state check, cell shares,
stage slack, netlist latencies, clock report and floorplan check all pass.
Coverage is 99.5% of lines and 98.9% of branches. The mutant draw caught 29
of 30 and 19 of 20; the survivors are bit 14 of a counter's increment and the
inverted write clock of one covariance macro, which writes half a cycle early
where no legal stimulus can see it (``doc/verification.rst``).

Global routing ended with 41 gcell edges one track over the adjusted
capacity, each with free tracks, against one edge in run 003; detailed
routing finished with no violations. The CI run (``.ci/run`` in a clean clone
with an empty HOME, commit 2f8d6c8) passed in 831 s.
