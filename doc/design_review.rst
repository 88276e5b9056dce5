Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, in three readings: ordinary operation; limits,
errors and mode changes; and budgets. A second reading of the plan against the
requirements gave cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The two residual banks share each single-port macro. Read every cycle
       in a pass, the store meets the despreader's group write 12 times per
       pass at two lanes with back-to-back symbols, and a residual or a read
       is lost.
     - serious
     - Each vector is read once into a held read register; the group write
       goes through a one-word buffer that takes the port first, and a read
       that meets it slips one cycle inside the prefetch slack.
     - bench ``test=exponent``, bit-exact against the model, with no gap
       between symbols
   * - R2
     - Without an occasion marker, a reset or a dropped symbol during an
       occasion shifted every later occasion's symbols for good.
     - serious
     - ``srs_tuser[1]`` marks an occasion's first symbol; occasions start only
       on it, and symbols are dropped and counted until the next marker.
     - bench ``test=framing``: core reset and every kind of malformed symbol
       mid-occasion, then a clean occasion matched to the model
   * - R3
     - An exponent fixed from the first symbol's peak saturated when a later
       symbol was stronger.
     - serious
     - A per-symbol exponent that only rises within an occasion; old entries
       are shifted right by the rise inside the read-modify-write of the
       subband's first vector.
     - bench ``test=exponent``: weak first symbol, full-scale second,
       bit-exact, no saturation flag
   * - R4
     - Registers behind clock gates closed at reset missed it, and a
       registered ready accepted a beat in the cycle reset asserted.
     - serious
     - Gates held open in reset; ready and valid outputs are flip-flops
       cleared by the synchronized reset; only control state is reset; each
       reset's minimum length is specified.
     - bench ``test=resets``; own four-state simulation (``make xcheck``) with
       no unknown control output after reset
   * - R5
     - The pass waited for a whitener vector that ``wht_tready`` could stall
       without bound, until the next symbol overwrote an unread bank.
     - serious
     - A vector starts only with all eight beats buffered and eight output
       FIFO entries reserved, so a started vector always finishes; overruns
       are counted.
     - bench ``test=backpressure``: long ``wht_tready`` low across an occasion
       boundary with back-to-back symbols
   * - R6
     - Forward substitution is serial, so one vector at a time with 3-cycle
       MACs takes at least 91 cycles, not 68.
     - serious
     - Two vectors in flight (three with 4-cycle MACs) on a static issue
       schedule, reciprocal diagonals in registers.
     - workload figure ``whiten_cycles_per_vector`` (68); whitener unit
       bench; netlist latency simulation
   * - R7
     - The quadratic phase modulo N_ZC cannot be folded at a quarter turn or
       take a ramp of 1/8 or 1/12 turn.
     - serious
     - The phase is turned into a 32-bit binary fraction of a turn by one
       multiply with the constant C, the ramp is added in binary, and the
       top ten bits index a quarter-wave table sampled at step centres.
     - sequence generator unit bench against the model for both comb sizes,
       several roots and shifts
   * - R8
     - Three upright residual macros with pins on one edge cannot all face one
       channel, and channel blockages evicted the lanes.
     - serious
     - First macro mirrored facing east, second facing west into the lane
       channel, third facing west into a second narrow channel; the pin
       channels are free of blockages.
     - floorplan check (``make flow-check``: orientation, channels); placed
       and routed timing
   * - R9
     - The first outline was 51.8% utilized, and halos of 5 or 10 um did not
       fit the 100.8 um column of covariance macros.
     - serious
     - Outline derived for exactly 54%; halos at most 3 um; the floorplan
       script checks the column height and a placeable density of at most
       0.60 after growth.
     - floorplan check, seen to fail on a bad outline (``make flow-check-bad``)
   * - R10
     - Choosing LANES by synthesized cells counts 15 to 25% low, and three
       lanes cannot do 136 entries in 136/3 cycles.
     - moderate
     - LANES is chosen by the placed cell count; 3 is rejected at
       elaboration.
     - run 001 (placed cell counts for 1, 2 and 4 lanes)
   * - R11
     - A synchronous reset on every datapath flop costs about 2,500 cells.
     - moderate
     - Only control state and valid bits are reset.
     - sign-off gatesim from random start states (run 002)
   * - R12
     - A toggle-based bridge completed a pending write that the core never
       performed, after a core reset alone.
     - moderate
     - Four-phase level handshake, held off while either side is in reset.
     - bench ``test=resets``: each reset in each cycle of a register transfer
   * - R13
     - Whole-word writes of two-entry words would corrupt the neighbour entry
       at one or three lanes.
     - not a fault
     - Per-entry write mask; words of a subband spread over the three macros.
     - the bench at the chosen lane count

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Output FIFO room was checked but not reserved. With eight free entries
       and ``wht_tready`` low, a second vector starts 68 cycles after the
       first, sees the same eight entries, and its beats are lost when the
       first fills the FIFO.
     - serious
     - Eight entries are reserved when a vector starts and freed as its beats
       leave; a vector starts only when eight unreserved entries remain.
     - bench ``test=backpressure`` (FIFO held at exactly eight free entries
       with vectors waiting)
   * - S2
     - A reset synchronizer with asynchronous clear let the synchronized reset
       fall at any time, onto synchronous logic and straight onto
       ``srs_tready``, ``est_tready``, ``wht_tvalid`` and ``reg_ack``, which
       neighbours sample.
     - serious
     - Both edges of each reset are synchronized (three flip-flops, no
       asynchronous clear), and every port handshake output is a flip-flop
       cleared by the synchronized reset; the minimum lengths include the
       synchronizer.
     - bench ``test=resets``; crossings check of the sign-off run
   * - S3
     - The plan named the register bridge both a level handshake and a
       toggle; the toggle completed an unperformed write after a core reset
       at an odd access count.
     - serious
     - A level handshake everywhere in the documents; the reset outcomes are
       tabulated in the interface document.
     - bench ``test=resets``
   * - S4
     - No rule found the estimate vector boundary after a core reset, so
       every later vector could be misaligned.
     - serious
     - Beats are collected up to each ``est_tlast``; a group of exactly eight
       is a vector, any other is discarded and counted.
     - bench ``test=saturation``
   * - S5
     - An estimate for an inactive subband either blocked the stream or was
       whitened with a stale factor.
     - serious
     - Only active subbands are factored; an estimate for an inactive subband
       yields eight zero beats in order and is counted.
     - bench ``test=saturation``
   * - S6
     - The user could not tell which occasion's factor an accepted estimate
       was whitened with.
     - moderate
     - A vector uses the factor valid when it starts, and ``wht_tuser[2]``
       carries that factor's parity.
     - bench ``test=backpressure``

Review of the frozen layout
---------------------------

A review of what had landed with the signed-off layout of run 005 gave cases
F1 to F8. Runs are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Nothing in the run records looked at the registers that drive most of
       the datapath. The whitening shift drove 383 loads through a buffer
       tree of depth 8 across 189 um, on a path 3.4 ps above the worst; the
       exponent, rounding-shift, phase and sample registers also had trees
       on paths within 100 ps of the worst.
     - moderate
     - Each such register has one copy per consumer, kept apart by
       synthesis. The whitening shift's slack rose from 25.3 to 79.0 ps and
       the exponent's from 79.1 to 232.2 ps; the hypothesis-select registers
       had 176 ps to spare and were left alone.
     - ``make register-fanout`` (run 006); netlist latency simulation of the
       final layout (run 008)
   * - F2
     - The netlist latency simulation showed the 16-cycle diagonal path only
       by inference.
     - moderate
     - The simulation measures every pivot's read and result write at the
       covariance macros' pins, for all four subbands, in the RTL and the
       routed netlist, and fails on any other figure.
     - ``make latency-sim`` and ``make latency-sim-diagonal-bad``
   * - F3
     - The signed-off run's record had no path excerpts.
     - minor
     - ``make worst-paths`` writes the worst paths of each check by class,
       and the run records list them with what limits each and what to try
       next.
     - runs 005 and 008, ``make worst-paths-bad``
   * - F4
     - The only layout picture showed wires, not the floorplan.
     - minor
     - ``make pictures`` draws the placement coloured by unit, with macros,
       halos, blockages and the keep-out strip, and the clock tree from the
       southwest corner.
     - ``make pictures-bad``; the pictures of runs 005 and 008
   * - F5
     - A counter's bit 14 and its stop at 65,535 were never reached, and the
       SRS receiver's 16-cycle settings handover was reached only by the
       settings run's timing.
     - moderate
     - Two bench runs: one drives the counters past 2^14 to their stop and
       reads them back, one starts occasions 0 to 16 cycles after the last
       beat of the one before.
     - bench ``test=counters`` and ``test=handover``; the mutant draw of
       run 008
   * - F6
     - The weaknesses listed RVT for most cells against the plan's LVT,
       where the only bar is the SLVT share.
     - minor
     - The specification (Timing targets) states that most cells may be RVT,
       which keeps leakage down.
     - ``make cell-shares``
   * - F7
     - Two commits mixed files under ``tools/`` with other files.
     - minor
     - Every change under ``tools/`` lands in a commit of its own.
     - the history from commit db4ca21 on
   * - F8
     - The grid was listed but not derived, and the static IR drop (2.62%)
       left the baseband top 0.4% of the 3% limit.
     - serious
     - The specification (Power grid) derives the grid from the block's
       current. The drop lay in the M6 to M8 mesh, so an M7 pair now runs
       over the register files and M8 at half the pitch: 1.14% on VDD.
     - run 007; the IR check of run 008

Review of the released layout
-----------------------------

A review of release 1.0 before its first change gave G1 to G4. Runs are the
records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.0 has no spare cells, so any later fix needs every layer
       again.
     - serious
     - The ECO of 1.1 adds 37 groups of 20 spare cells over the core, every
       logic cell within 18.4 um of a group (specification, Spare cells).
     - ``flow/eco_spares.tcl`` in run 009, which fails above 20 um;
       ``make spares-bad``
   * - G2
     - The frozen check does not apply in run 008: no change had yet been
       made against a start database.
     - moderate
     - Release 1.1's configuration has a frozen table with the rebuilt 1.0
       database as its start, shown to be the released one by its digests,
       and keeps ports, pins, pin order, outline, placement and the clock
       tree, except the removed gates and the spare flops' clocks.
     - the frozen check of run 009; ``make eco-start-bad``,
       ``make eco-frozen-check-bad``
   * - G3
     - The hand-off views are not in the repository, so the top must run
       this flow for a LEF or a Liberty model, and the rebuilt check does
       not apply.
     - moderate
     - ``handoff/`` holds the LEF, both Liberty models and a port-only
       model, each stamped with its generating command, and the sign-off
       configuration lists them under rebuilt.
     - the rebuilt check of run 009; ``make handoff-check-bad``
   * - G4
     - The router links its FF corner to the SS cells and drops the
       unconditional arcs that only the FF library gives both inputs of the
       RVT XOR2 and XNOR2 cells (STA-1122, 40 times). Sign-off keeps them and
       reads hold through those 1,042 inputs up to 11.3 ps worse.
     - low
     - On the 1.0 layout every such path has at least 43.9 ps of hold slack
       at FF in both readings, so the flow's hold repair missed nothing, and
       the ECO's repair keeps the kit's library. The tools notes give the
       cause (Fast-corner XOR2 and XNOR2 arcs).
     - the hold check of run 009 at FF; the comparison in the tools notes

Review of release 1.1
---------------------

A review of release 1.1 gave H1 to H3. Runs are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The six event counters can only be cleared one write at a time. Each
       write crosses to the core clock on its own, so the counts never start
       in the same cycle, and a rate compared between two counters is off by
       the events between their clears.
     - moderate
     - Release 1.2: a write to ``CTRL`` with bit 1 set clears all six in one
       core cycle (interface, Register map and Where requests meet), made as
       a metal-only ECO on 15 spare cells of 1.1 (specification, Metal-only
       ECO).
     - test=counters of the bench, the unit bench of the registers with its
       planted fault, ``make metal-patch``; run 010
   * - H2
     - CI took 1,383 s at 1.1, over its 20-minute aim, because it ran the
       flow to the final layout and the ECO's layout checks.
     - low
     - CI runs what the requirements name for it, on the RTL of the latest
       release: the bench with coverage and mutants, the unit benches, the
       four-state check, and the flow through global placement with its
       checks, early sign-off and equivalence proof. The layout checks of the
       releases run in ``make signoff`` only (README).
     - the CI rehearsal of release 1.2
   * - H3
     - The route repair of 1.0 placed 947 ``xp`` cells that the flow's own
       list of barred cells excludes (537 HB1xp67, 277 HB2xp67, 43 XOR2xp5
       and XNOR2xp5, 90 other gates). Sign-off accepts them, but the bar and
       the repair disagree.
     - low
     - The specification gives one rule for every step that picks cells
       (Cells by repair step). The released layouts keep the 947 cells,
       since an ECO resizes and removes no released cell.
     - the count in the rebuilt 1.0 layout, equal to run 008's by digest;
       the rule is not yet run on a full layout

Review of release 1.2
---------------------

A review of release 1.2 gave J1 and J2. H2 of the review of 1.1 stays open
and is listed again. Runs are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The metal-only fix of 1.2 changed 11 masks (M1 to M6 and V1 to V5).
       The router replaced the wires of each rewired net whole, so layers
       changed where the new routes did not reach.
     - low
     - No change to 1.2. The specification (Metal-only ECO) now states how a
       later metal-only fix keeps the unchanged wires of a rewired net, and
       which masks it is expected to change.
     - the specification's Metal-only ECO section; the method has not been
       run yet, because no metal-only fix has followed 1.2
   * - J2
     - The three spare groups beside the register bridge ran out of NAND2
       and inverters in 1.2, so spares were taken up to 26.5 um from their
       pins.
     - low
     - The spare array of the speed grade holds more NAND2 and inverters in
       the groups near the register bridge and the register file
       (specification, Speed grade).
     - the spare report of the grade's layout (``make fast-spares-report``),
       run 012
   * - H2
     - CI took 1,676 s at 1.2, over its 20-minute aim. The rehearsal ran
       beside a whole sign-off run, so the figure does not show what CI takes
       alone.
     - low
     - One rehearsal of CI on a machine with no other run, recorded in the
       runs, with CI running the checks of the speed grade (K5).
     - open: the rehearsal of commit 5742fc3, with no other run for its
       first 22 minutes, took 1,826 s (1,400 s of it the bench, coverage
       and mutants) and failed on K6. Run 013 rehearsed three ways on a
       quiet machine, each passing: every step on 8 threads 1,559 s, the
       bench beside the other steps 1,729 s (taken back), and the bench on
       every core 1,486 s, of which the bench, coverage and mutants took
       946 s. The sign-off command's simulator builds bound it. Closed in
       run 016: with the layout steps of the three levels side by side
       after the steps on the sources, a rehearsal of commit 7e11ac0 in a
       fresh clone with an empty ``HOME`` and no other run passed in
       1,110 s, of which the bench, coverage and mutants on the revision's
       sources took 737 s.

Review of the speed grade
-------------------------

The plan of release 2.0 and its limits were reviewed in one reading before
the grade's layout work, against the budgets and limits and at mode changes.
Each finding was checked against the records of the released layouts. It gave
K1 to K5, and the specification (Speed grade), the grade's limits and CI
now carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The grade's repair rule, spare mix and period would live in files that
       the 1.0 flow and the 1.1 ECO read (the route repair hook, the spare
       script, the common constraints). Editing them changes the rebuilt 1.0
       or 1.1 database, the digest checks of the 1.2 chain fail, and 1.2 no
       longer rebuilds.
     - serious
     - The grade has constraints, settings and hooks of its own, chosen by
       make variables whose defaults are the files of 1.x, so every input of
       1.0 to 1.2 stays byte for byte as released.
     - ``make signoff`` at the commit of 2.0, with both digest checks of the
       1.2 chain passing
   * - K2
     - At 904.22 ps every setup slack on the core clock loses 113 ps. The
       multiplies then miss by about 88 ps, the factor class by about 56 ps,
       the other class by about 70 ps and ``wht_tready`` by about 40 ps,
       while the ``est_`` inputs keep about 55 ps. A plan that allowed only
       multiply splits left the port path with no remedy.
     - serious
     - Timing is reported by class. The flavour mix and sizing are tried
       first, and an RTL change (a multiply split into registered halves, a ready
       path behind a skid buffer) is made only where a report shows that
       cells cannot close a path, with the port protocol, the bench and the
       cycle figures unchanged.
     - the record of run 011, with placed and routed timing by class; the
       bench of 1.2, unchanged, at the grade's period
   * - K3
     - A limit on die area alone would let a 190 x 149.7 um die (1.27:1)
       pass, which does not fit the top's instance pitch of 149.04 um.
     - moderate
     - Sign-off goals bound the die's width and height to 199.584 x
       142.560 um, and the frozen check against the routed layout of 1.2
       holds the pins and their order.
     - the goals and the frozen check of the grade's sign-off
   * - K4
     - The grade's limits kept the 3% IR drop of 1.x, but the specification
       (Power grid) gives the block 1.5% of it, since the top's drop adds.
       The current rises by 9/8, which takes the 1.14% of 1.x to about
       1.28%.
     - moderate
     - The grade's IR drop limit is 1.5% a rail, with the macros at 2.25 and
       1.125 mW.
     - the IR check of the grade's sign-off
   * - K5
     - If the grade's early check left CI when CI ran long, a landing could
       break the grade's constraints unseen.
     - low
     - CI runs the grade's early check on every landing.
     - the ``fast-early`` step of CI, on the grade's placement
   * - K6
     - Found by the grade's first CI rehearsal, not by the reading. The
       bench's counter-clear trials request at a ``cfg_clk`` falling edge
       that lies 0.45 to 0.55 of a ``clk`` period after a ``clk`` edge, so
       that every trial takes
       the register crossing in the same number of cycles. At 904.22 ps the
       bridge captures the request 5.53 periods later, from 0.02 periods
       before to 0.08 after a ``clk`` edge, and the crossing takes one cycle
       less in some trials. ``test=counters`` then fails (EST_DROP reads 0
       after a clear of all six with its beat at edge 7), and coverage,
       mutants and the netlist runs fail with it.
     - serious
     - Release 2.1 corrects the bench for the grade alone.
       ``eco/capture_edge.patch``, applied by make to a copy of 1.2's bench,
       chooses each trial so that the capture falls 0.40 to 0.60 of a
       ``clk`` period after a ``clk`` rising edge, at any pair of periods,
       and counts the trial's edges from it. No check, trial, sweep or
       message changes, and ``tb/``, ``model/`` and both release patches
       stay as locked. The interface (Where requests meet) now states that
       a clear by ``CTRL`` bit 1 takes effect the same number of core cycles
       after the capture as a clear at a counter's own address.
     - ``make fast-bench-phase`` (the corrected bench passes
       ``test=counters`` at 0.85, 0.90422, 0.95, 1.01725, 1.05 and 1.10 ns),
       ``make fast-bench-phase-bad`` (the uncorrected bench fails at
       904.22 ps), ``make fast-bench-faults`` and the grade's sign-off of
       run 014. Of the planted faults, a clear of all six that drops its own
       cycle's events and one a cycle late fail the bench. A clear that
       drops its own cycle's event, and ``OVERRUN`` left by a clear of all
       six, pass it, because at the ports they equal a correct clear one
       cycle later and ``OVERRUN`` cannot count. The register file's unit
       bench rejects both.

The same reading found these sound at the faster clock: the macro powers
scaled by 9/8, hold, scan shift and its port budgets, the insertion delay and
skew limits (which are absolute), the diagonal path's stages (367 to 428 ps
left), the register bridge's crossings (bounded at one core period in the
grade's constraints), and the throughput goals, which are counted in cycles.
The bench takes its period from ``+period_ns`` and counts its time-outs in
cycles, so it was taken to run at the grade's period unchanged. The reading
looked at the bench's period and time-outs, not at the phase of its
register-port trials, so it missed K6, which the grade's first CI rehearsal
found. The core reset's minimum of 64 ``clk`` cycles covers the config
side's return to idle, which is about 30 ``clk`` cycles at 983.04 MHz and 33
at 1105.92 MHz (specification, Resets).

Review of release 2.0
---------------------

A review of release 2.0 after its release run gave L1 and L2, besides K6
above. Runs are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The README's table of releases gave 2.0 a commit, a run and a rebuild
       command like the signed-off releases, although its release run failed
       on K6.
     - medium
     - The 2.0 row is marked as not signed off, and 2.1 has a row of its own.
     - the README's releases table at release 2.1
   * - L2
     - The worst setup path of 2.0 (factor lane 1, ``a_im_q[7]`` to
       ``product_ii_q[20]``, +7.9 ps) loses about 15 ps to the clock tree.
       Its launch clock arrives at 313.4 ps and its capture clock at
       265.0 ps, against a pessimism removal of 32.9 ps, because its
       operand register sits later on the tree than its product register.
       Only this path was read; the other factor-lane paths were not.
     - low
     - None in 2.1, whose layout is 2.0's. It is the first lever for setup
       margin in the grade's next layout.
     - the worst paths of run 012 (``runs/012/worst-paths.txt``)

Review of the compact derivative
--------------------------------

The plan of release 3.0 and its limits were reviewed in one reading before the
derivative's layout work, against the budgets and limits and the released
floorplan scripts. It gave M1 to M5, and the specification (Compact
derivative), the derivative's settings and its checks now carry the fixes.
Runs are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A die of about 187 x 134 um is 25,058 um2 and 134 um tall, over the
       limits of 25,000 um2 and 133.7 um. Sized for 62% utilization, the
       outline script steps from 478 to 479 rows (25,007 um2) once the cell
       area is 0.6% above 1.x's frozen 9,516 um2, which 1.2's netlist
       already is.
     - serious
     - The outline is fixed, not sized: 478 rows by 3,378 sites, a die of
       186.732 x 133.380 um (24,906 um2, ratio 1.40000). Its utilization
       is a result.
     - sign-off goals of run 015 (area, width, height); the outline
       script's ratio check
   * - M2
     - A density of 0.589 after growth was measured at 1.08 um halos, but
       the plan mixed it with 3 um halos. At 1.08 um the placeable area
       falls from 20,575 to 17,123 um2 and the density after growth rises to
       0.71, so the floorplan check stops at its 0.60 limit and the placer
       at its 0.62 target.
     - serious
     - Halos stay 1.08 um. The derivative's floorplan check takes a limit of
       0.72 and the placer its own target (0.70), each with its reason in the
       settings, while 1.x keeps 0.60 and 0.62. A trial global route of
       1.2's netlist on the fixed outline comes first.
     - the trials of run 015 (overflow and congestion map of each); its
       global route with no gcell edge short of tracks
   * - M3
     - The specification's outline is at 54%, and the floorplan check and
       the cell-shares check hold a level to it, so the derivative's 61.9%
       either fails them or goes unstated.
     - medium
     - The specification states 61.9% as the derivative's own outline
       target, for that level alone, and both checks take a level's figure
       from its settings, 54% by default.
     - ``make compact-flow-check`` in CI and ``make compact-cell-shares``
       in run 015
   * - M4
     - The plan's arithmetic: wires come out about 6.5% shorter (core width
       195.264 to 182.412 um), not 9%, and the standard-cell area falls by
       17%, not a quarter.
     - low
     - Restated in the plan.
     - none needed
   * - M5
     - At the default band split the register-file column moves about 10 um
       from the VDD strap of M9 that it sits under in 1.x, which costs about
       1 mV of a 2.5 mV IR margin.
     - low
     - The derivative's grid script sets the M9 straps' offset from the
       column, so a VDD strap runs over its middle wherever the bands put it.
     - sign-off IR check of run 015

Review of release 3.0
---------------------

Release 3.0 was read again from its placement picture, worst paths, classes
and run record (run 015); no flow was run for this reading. It gave N1 and N2,
which the low-power revision takes up.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The covariance engine (6.7% of the cells) was placed in three
       clusters: in the lane channel, below the first residual macro at the
       west, and beside the column's south end. The western cluster writes
       the column from about 100 um away, and its wires cross the corridor
       that overflowed.
     - medium
     - The low-power revision keeps the engine's cells between the residual
       row and the column, and reports the engine's wire length beside
       3.0's.
     - run 016: the placement picture and ``make low-power-engine`` (one
       cluster, no cell west of the row, half-perimeter 27,064 um against
       41,424 um)
   * - N2
     - CI was not rehearsed after the derivative's four steps were added
       (its early check alone took 284 s), so CI's time is unknown and above
       the 1,486 s of run 013 (H2).
     - low
     - A rehearsal with the revision's steps is recorded with release 4.0.
     - run 016: the CI rehearsal, 1,110 s

Review of the low-power revision
--------------------------------

The plan of release 4.0 was reviewed in one reading of the plan, the released
RTL and clock scripts of 3.0, run 015, the macros' and the kit's Liberty, and
the sign-off command's documentation, hunting faults in normal operation, at
resets and mode changes, and against the budgets. It gave P1 to P5, and the
plan, the revision's RTL patch and its layout scripts carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan put the existing wrapper's ``ICGx1`` between each macro's
       clock buffer and its clock pin. Into the pin's 25 fF it takes about
       186 ps and gives about 370 ps of slew at SS (228 ps at TT), over the
       macros' 0.227 ns input slew and the clock-pin slew bar. Fed where
       3.0's buffer is fed, the pins arrive about 155 ps later at SS (415 to
       440 ps, over the 350 ps insertion limit) and about 64 ps later at FF,
       which turns the macro hold class from +21.8 ps to about -40 ps.
       Gates are barred from repair, so no repair mends it. A register
       file's ``rclk`` and ``wclk`` also share one buffer, not one each.
     - serious
     - The macro wrappers instantiate a strong gate (``ICGx8DC``) through a
       wrapper of their own, in the place of the macro's buffer. Fed one level
       higher, as planned, the pins came 46 to 88 ps early with 95 ps of
       skew, since the strong gate is about as fast as that buffer, so each
       macro's gates hang on a copy of the tree buffer whose arrival puts the
       pins about 20 ps ahead of the mean. Slew at every macro clock pin at
       TT and SS, arrival, hold at the macro inputs at FF, insertion and skew
       are read at the clock tree stage.
     - run 016: ``make low-power-clock-gates`` at the tree (slew at most
       37.0 ps at SS, skew 31.7 ps, macro hold +18.9 ps at FF); sign-off's
       slew, slack and clock checks; the insertion and skew report
   * - P2
     - The nine strong gates add about 7 um2, about the whole margin of
       3.0's placeable density (0.719 against 0.72). Only the gated banks'
       dropped enable muxes give area back.
     - medium
     - Both changes go into one netlist, and the density is read before
       placement. Above 0.72 the floorplan is judged again with a trial
       global route; the limit is not raised.
     - run 016: density 0.676 after growth, read before placement by the
       revision's floorplan check, which CI runs
   * - P3
     - CI runs one bench, coverage and mutant step on 1.2's sources. A
       revision with its own RTL needs that step on its own sources and its
       own placement, flow, early and equivalence steps, which takes CI from
       about 2,000 to about 3,000 s.
     - medium
     - CI's bench step runs on the revision's sources in place of 1.2's,
       whose inputs the digest checks hold byte-identical, and the revision
       adds its own layout steps. One CI rehearsal is recorded (H2).
     - run 016: the CI rehearsal, 1,110 s with the revision's steps; run
       017: ``make signoff`` with four levels, 109 minutes at 14 jobs
   * - P4
     - The plan listed the mutants that hold a gate open as survivors. The
       sign-off mutant analysis replaces a mutant that no output can see by
       a proof, so such a row would match nothing.
     - low
     - No such row. The wrapper unit bench and the per-macro power cover the
       gating.
     - run 016: ``make low-power-unit-gates`` and its failing cases; the
       per-macro power of ``make low-power-power-units``
   * - P5
     - The plan's estimate used a loose duty. The workload of about 128,000
       cycles gives the residual macros about 544 accesses and each
       register-file clock pin at most about 17% of the cycles, so the
       saving is about 21 mW, to about 30 mW.
     - low
     - The bar is 33.0 mW, with the estimate stated as one until the duty of
       each clock pin is measured.
     - run 016: the measured duty (``make low-power-duty``) and sign-off's
       power goal, 23.11 mW against the estimate of about 24 mW

Covariance exponent of releases 4.1 and 4.2
-------------------------------------------

Cases worked through the reference model after releases 4.0 and 4.1 showed
that strong interference over white noise, whose covariance is positive
definite, clamped pivots. Levels are interference-to-noise ratios per
interferer and port, in power. The specification, the reference model, the
RTL and the bench now carry both fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Two interferers 17.3 dB above white noise (noise of 300 per part
       against sources of 3000) on 16 ports, four symbols, B = 17. The
       exponent ``max(0, 2 L - 7)`` bounds 68 products at the residual
       peak, and noise-like residuals peak at about three times their rms,
       so the largest diagonal entry filled a twentieth to an eightieth of
       the store's range. The noise floor, the covariance's smallest
       eigenvalues, came to about 8 LSB, below the rounding of the products.
       Every subband clamped a pivot, and the whitened ports correlated at
       0.99 to 1.00, as the estimates themselves do.
     - serious
     - Release 4.1: the exponent is sized from the occasion's sum of each
       symbol's largest port energy, 3 to 5 bits lower in such cases, and
       the store still cannot saturate. The bench's leak scene divides its
       weak port by 64 instead of 22, so that the saturation run still
       reaches factor saturation at the finer exponent.
     - run 018 on release 4.1; from run 019, case a of ``test=interference``
       on release 4.0, which must clamp every subband (``make
       low-power-interference-bad``)
   * - Q2
     - Three interferers at 17.3 dB, and two or three at 20.4 dB (noise of
       212 per part), otherwise as Q1. Release 4.1's exponent, the bit
       length of the energy sum less 14, keeps every entry below ``2^14``,
       half of the store's range. By estimate the rounding of 68 products,
       2 to 3 LSB rms per entry, moves the smallest eigenvalues of the
       16 x 16 matrix by about 15 to 21 LSB, against noise eigenvalues of
       about 5 to 50 LSB at the store's scale.
       At 20.4 dB pivots clamped, in every seed tried with three
       interferers, and at 17.3 dB about one run in ten left the whitened
       ports correlated at 0.5 to 0.9 against 0.3 to 0.4 for a
       floating-point whitener. The specification claimed the noise floor
       at any level.
     - serious
     - Release 4.2: the exponent is the smallest ``E`` with
       ``D < (2^15 - 37) * 2^E``, one bit finer, so entries reach up to
       ``2^15 - 1`` with their rounding and still cannot saturate. The
       specification gives the measured range in place of the claim, as
       rates over random runs: at most one run in 100 clamps a pivot up to
       21.0 dB with two interferers and 20.5 dB with three, and at most one
       in 100 leaves the whitener more than 0.15 above a floating-point one
       up to 19.5 and 18.5 dB.
     - run 019: cases a, b and c at the end of ``test=exponent`` on release
       4.2, and on release 4.1, which must fail each (``make
       low-power-interference``, ``-bad``); run 020: 1,200 runs a level
       from 16 to 22.5 dB (``make low-power-interference-range``)
