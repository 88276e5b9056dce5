Run 017: release 4.0 rebuilt from a clean checkout
==================================================

A fresh clone of commit b0e221c, with an empty build folder and an empty
``HOME`` and no other run on the machine (15 cores), ran::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=017 SIGNOFF_JOBS=14

from 05:23 to 07:12 UTC, 109 minutes for the four levels
(``runs/017/signoff-summary.txt``). Each whole sign-off run took 14 jobs in
place of the default eight, since nothing else ran beside it.

- The 1.0 layout and the 1.1 database were rebuilt with their released
  digests, and 1.2's rebuilt views equal ``handoff/``.
- The fast grade, the compact derivative and the low-power revision each
  gave SIGNOFF PASS (30 passed; antenna, levels, faults and record not
  applicable), and every own check of each passed, as did the class
  reports, the derivative's outline and congestion cases, and the
  revision's engine report, clock-gate failing case, duty runs and wrapper
  unit bench with its three failing cases.
- ``runs/signoff.csv`` came out unchanged: every level's figures equal the
  rows already committed, the revision's from run 016.

By digest (``runs/017/digests.txt``), the final DEF, database, netlist, SPEF
and SDC of the fast grade and the compact derivative equal run 015's, and
those of the low-power revision equal the working folder's layout of run
016. Each GDS differs only in the dates of its BGNLIB and BGNSTR records: a
one-off script, not kept, zeroed them before comparing. The revision's
stamped views equal those committed in ``handoff/low_power/``.

The revision's figures are those of run 016: 23.11 mW on the workload,
setup +9.5 ps at SS, hold +12.8 ps at FF and +35.7 ps at SS, IR drop 0.57%
on VDD and 0.48% on VSS, 28 of 30 and 20 of 20 mutants with the same two
survivors.

Release run
-----------

Commit f93dad1 added this record and nothing else to b0e221c. The clone was
brought to it, and on the same build ran::

    signoff run -j 14 signoff/silkworm_ice_low_power.toml --release

from 07:13 to 07:46 UTC. It gave SIGNOFF PASS (31 passed, record 20 of 20;
antenna, levels and faults not applicable), with the figures of the whole
runs (``runs/017/release-summary.txt``). Release 4.0 is commit f93dad1.

