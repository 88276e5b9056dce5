Run 014: release 2.1, the fast grade signed off with a corrected bench
======================================================================

Release 2.0's release run failed on the top-level bench's ``test=counters``
run at 904.22 ps, and on coverage, mutants and the netlist runs of that test
with it (run 012, design review K6). Run 014 corrects the bench's
counter-clear trials for the grade alone and signs off 2.0's layout with it.
The RTL, constraints, flow settings, hooks and layout are 2.0's.

The correction
--------------

The register bridge captures ``reg_req`` at the ``cfg_clk`` rising edge
half a ``cfg_clk`` period (5 ns) after it rises. The locked trials put
``reg_req``'s rise 0.45 to 0.55 of a ``clk`` period after a ``clk`` edge,
which puts the capture 0.37 to 0.47 of a period after one at 1017.25 ps but
from 0.02 periods before to 0.08 after one at 904.22 ps, where 5 ns is 5.53
periods. ``eco/capture_edge.patch`` chooses each trial instead so that the
capture falls 0.40 to 0.60 of a ``clk`` period after a ``clk`` rising edge,
at any pair of periods, and counts the trial's edges from the first ``clk``
rising edge after the capture, less a whole number of periods. That number
is the largest that keeps edge 1 at least 0.25 of a period after
``reg_req`` rises, so the sweeps' first beat can still be planned when the
access is queued. ``make fast-source`` applies the patch after both release
patches, to a copy of the bench for the grade alone, and checks that it
names that one file. ``tb/``, ``model/`` and both patches of ``eco/`` stay as
locked (``signoff lock`` passes), and so does every input of the 1.x chain.

The patch removes 24 lines and adds 42 in ``tb/silkworm_ice_tb.sv``, of
which 27 are code. The code lines:

.. code-block:: text

   -  localparam real ALIGN_EARLIEST = 0.45;
   -  localparam real ALIGN_LATEST = 0.55;
   +  localparam real CAPTURE_EARLIEST = 0.40;
   +  localparam real CAPTURE_LATEST = 0.60;
   +  function automatic real capture_phase(real request_ns);
   +    real phase = (request_ns + cfg_period_ns / 2.0 - clk_rise_ns) / clk_period_ns;
   +    return phase - $floor(phase);
   +  endfunction
   +  function automatic real first_trial_edge(real request_ns, real phase);
   +    real capture_ns = request_ns + cfg_period_ns / 2.0;
   +    real edges = $floor(cfg_period_ns / 2.0 / clk_period_ns + 0.15);
   +    return capture_ns + (1.0 - phase - edges) * clk_period_ns;
   +  endfunction
      (start_aligned_access)
   -      phase = (request_ns - clk_rise_ns) / clk_period_ns;
   -      phase = phase - $floor(phase);
   -    end while (phase < ALIGN_EARLIEST || phase > ALIGN_LATEST);
   -    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
   +      phase = capture_phase(request_ns);
   +    end while (phase < CAPTURE_EARLIEST || phase > CAPTURE_LATEST);
   +    first_rise_ns = first_trial_edge(request_ns, phase);
      (plan_aligned_access)
   -        phase = (request_ns - clk_rise_ns) / clk_period_ns;
   -        phase = phase - $floor(phase);
   -        if (phase >= ALIGN_EARLIEST && phase <= ALIGN_LATEST) break;
   -    first_rise_ns = request_ns + (1.0 - phase) * clk_period_ns;
   +        phase = capture_phase(request_ns);
   +        if (phase >= CAPTURE_EARLIEST && phase <= CAPTURE_LATEST) break;
   +    first_rise_ns = first_trial_edge(request_ns, phase);

The other 39 changed lines are the comments that name the capture edge, the
window and how edge 1 is counted. No check, trial, sweep or message changes.
The interface (Where requests meet) now states the premise of the sweep: a
clear by ``CTRL`` bit 1 takes effect the same number of core cycles after
the capture as a clear at a counter's own address, as the RTL does.

The counters run at six periods
-------------------------------

``make fast-bench-phase`` builds the corrected bench on the RTL and runs
``test=counters`` at six ``clk`` periods; ``make fast-bench-phase-bad`` runs
1.2's bench at the grade's period. Edges are those of the bench's notes:
single clears cleared beats up to the first edge and kept them from the
second, and the clears of all six stepped at the same edge as the single
ones. The table is from ``make signoff`` of run 014
(``runs/014/bench-phase.txt``); the working folder gave the same before the
commit.

==========  ==========================  ===========  ===========================
period      bench                       verdict      single clears: cleared, kept
==========  ==========================  ===========  ===========================
0.85 ns     corrected                   BENCH PASS   edge 7, edge 8
0.90422 ns  corrected                   BENCH PASS   edge 6, edge 7
0.95 ns     corrected                   BENCH PASS   edge 6, edge 7
1.01725 ns  corrected                   BENCH PASS   edge 6, edge 7
1.05 ns     corrected                   BENCH PASS   edge 5, edge 6
1.10 ns     corrected                   BENCH PASS   edge 5, edge 6
0.90422 ns  1.2's (locked)              BENCH FAIL   9 mismatches
==========  ==========================  ===========  ===========================

At 1017.25 ps the corrected bench steps at the same edges as 1.2's bench
(edge 6 cleared, edge 7 kept, as in run 010). With 1.2's bench at 904.22 ps
the clears of all six step one edge away from the single clears
(``EST_DROP`` reads 0 with its beat at edge 7), which is the failure of run
012. In runs by hand before the target was written, 1.2's bench passed at
0.85, 0.95, 1.01725, 1.05 and 1.10 ns, although at 1.10 ns its capture lies
within 0.1 of a period of a ``clk`` edge too; those runs are not part of the
target.

Planted faults
--------------

``make fast-bench-faults`` plants four faults, each in a copy of the register
file, and runs the corrected bench's ``test=counters`` at 904.22 ps:

=============================================  ==========================  ===================
fault                                          corrected bench, 904.22 ps  register unit bench
=============================================  ==========================  ===================
a clear of all six drops its own cycle's       BENCH FAIL, 12 mismatches   BENCH FAIL
events (``all``)
the clear of all six one core cycle later      BENCH FAIL, 12 mismatches   not run
than a clear at a counter's own address
(``late``)
a clear drops its own cycle's event (``own``)  BENCH PASS                  BENCH FAIL
a clear of all six leaves ``OVERRUN``          BENCH PASS                  BENCH FAIL
(``overrun``)
=============================================  ==========================  ===================

The last two faults were expected to fail the bench too, and they do not.
At the ports a clear that drops
its own cycle's event gives the same readings as a correct clear one core
cycle later, which the interface allows, since a clear may take effect in
any cycle between ``reg_req``'s rise and ``reg_ack``'s; the sweeps step one
edge later for every counter alike. ``OVERRUN`` cannot count from the ports
(specification, Covariance pass), so a clear that leaves it changes no
reading. No top-level test can tell either from a correct design, so both
stay listed as weaknesses, and the register file's unit bench, which sees
the core cycle, rejects both (``unit-benches-faults`` of 1.2's sources,
which the target runs and checks). The target was seen to fail when ``own``
was required to fail the corrected bench.

Sign-off
--------

Commit a84cbf7 was cloned into an empty checkout with ``build/`` linked to
an empty folder and an empty ``HOME``, and one command rebuilt everything in
118 minutes on this machine (15 cores)::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=014

Both digest checks passed (the rebuilt 1.0 and 1.1 databases equal the
released ones), 1.2's views equal ``handoff/``, the grade's four views equal
``handoff/fast`` (the rebuilt check, 4 of 4), and every own check passed,
``fast-bench-phase``, ``fast-bench-phase-bad`` and ``fast-bench-faults``
among them. ``signoff/pending`` is empty. The whole run of
``signoff/silkworm_ice_fast.toml`` passed every check:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 4901 s
   PASS  coverage     3 of 3 items passed, 5475 s
   PASS  gatesim      24 of 24 items passed, 5911 s
   PASS  mutants      2 of 2 items passed, 6115 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice_fast: 30 passed; not applicable: antenna, levels, faults, record

``runs/014/signoff-summary.txt`` holds every check line. The record file
came out unchanged, since every recorded figure equals run 012's. The
figures, which equal run 012's:

===============================  ===================================================
figure                           run 014 (sign-off unless noted)
===============================  ===================================================
setup, func, SS                  +7.9 ps (7.853), TNS 0
hold, FF                         +7.3 ps in shift mode, +8.6 ps functional
hold, SS                         +32.1 ps
IR drop                          1.28% on VDD (8.97 mV), 1.25% on VSS
power on the workload            57.4 mW: internal 40.3, switching 6.0, leakage
                                 0.93; clock 4.9, sequential 10.8, combinational
                                 4.0, macros 37.7
flavours (``make cell-shares``)  SLVT 14.80%, LVT 14.60%, RVT 70.59%
cells                            66,003 synthesized, 76,296 placed
clock at SS (own report)         280.3 to 320.9 ps, skew 40.6 ps
===============================  ===================================================

Coverage and mutants at the grade's period, against 1.2's at 1017.25 ps (run
010):

==========================  ==========================  ==========================
figure                      2.1 at 904.22 ps (run 014)  1.2 at 1017.25 ps (run 010)
==========================  ==========================  ==========================
lines                       99.53% (1,489 of 1,496)     99.53%
branches                    98.86% (606 of 613)         98.86%
mutants, all                29 of 30                    29 of 30
mutants, control            20 of 20                    20 of 20
==========================  ==========================  ==========================

The one survivor is the draw's survivor since 1.0: the inverted write clock
of one covariance macro, which writes half a cycle early where no stimulus
at zero delay can see it. The working folder's ``make fast-function`` before
the clean run gave the same coverage and mutant figures.

Layout by digest
----------------

Run 012's build is no longer on this machine, and its digests were not
kept in ``runs/``, so the layout was compared with run 013's rebuild of
2.0 (commit 9f15272), whose record found its final DEF byte-equal to the
working folder's. Run 014's final DEF, database, routed netlist, SPEF and
SDC have run 013's sha256 digests. The GDS digests differ: the files have
the same length, and with the dates of their library and structure headers
(BGNLIB and BGNSTR records) set to zero, a one-off script gave both the same
digest, so only the write time differs. ``runs/014/digests.txt`` keeps run
014's digests for the next comparison.

Release run
-----------

The release run was made on the same build at commit a9bc0ea, which adds
only documents and run records to a84cbf7::

    signoff run -j 8 signoff/silkworm_ice_fast.toml --release --out build/signoff/release

It bars every open item, and ``signoff/pending`` is empty. It passed every
check in 52 minutes, and the record check found the run's 20 main figures
within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2126 s
   PASS  coverage     3 of 3 items passed, 2400 s
   PASS  gatesim      24 of 24 items passed, 3044 s
   PASS  mutants      2 of 2 items passed, 3124 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS silkworm_ice_fast: 31 passed; not applicable: antenna, levels, faults

Its check lines are in ``runs/014/release-summary.txt``. Release 2.1 is
commit a9bc0ea as built.

What stays open
---------------

- CI's time against its 20-minute aim (finding H2): 1,486 s at best (run
  013). CI's steps did not change, so it was not rehearsed again.
- The grade's setup margin is +7.9 ps. The worst path loses about 15 ps to
  the clock tree (finding L2), and the 520 ps stage budget costs the
  multiplies about 20 ps in the router (run 011). Both wait for a next
  layout of the grade.
- Two planted faults of the clears pass the top-level bench, as above, and
  only the register file's unit bench rejects them.
- The grade's pins come from 1.2's committed abstract, the class tables'
  "before" figures use the flow's extraction, 1.x keeps 1,012 barred cells,
  and the power and IR figures rest on the macros' Liberty power.
