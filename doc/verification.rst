Verification
============

The block is verified by a self-checking top-level testbench and a bit-exact
reference model, both written from the specification and the interface
document without reference to the RTL. The sign-off command runs the bench
on the RTL and on the netlists, measures coverage and draws mutants.

Reference model
---------------

``model/ice_model.sv`` is a SystemVerilog package that follows the
specification's Numerics section step by step: the sequence generator with a
quarter-wave table computed from the formula, the despreader and residual
rounding, port energies and exponents, the covariance with its rescale, the
factorization with table seed and Newton step, and the forward substitution.
It also applies the receiver's framing table, so that it knows which symbols
count. Every narrowing in it calls one rounding and one saturation function.

Testbench runs
--------------

``tb/silkworm_ice_tb.sv`` drives the register port with the four-phase
handshake on ``cfg_clk``, the SRS stream with every kind of framing, the
estimate stream and a whitened-stream sink, and compares every whitened beat
with the model, choosing the model's factor by ``wht_tuser[2]``. It also
checks the counters, flags, STATUS, EXPONENT and PASS_CYCLES registers, that
no beat is accepted or offered while a reset is in effect, and that output
data holds while ``tvalid`` is high and ``tready`` low. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``.

=============================  ===========================================================
run                            covers
=============================  ===========================================================
``test=workload``              two 2-symbol occasions back to back, then whitening at
                               full rate; prints the throughput figures
``test=random``, seeds 1 to 3  random settings, 1 to 4 symbols per occasion, both comb
                               sizes, settings written during an occasion
``test=exponent``              back-to-back symbols with a residual write meeting a
                               vector read (R1); a weak first symbol and a full-scale
                               second one (R3); in the low-power revision's bench, then
                               the interference cases a, b and c (Q1, Q2, below)
``test=framing``               a core reset and every row of the framing table
                               mid-occasion, then a clean occasion (R2)
``test=resets``                each reset alone and both together in mid-traffic at their
                               minimum lengths, swept over every cycle of a register
                               transfer, with an access in the first cycle after each
                               reset ends (R4, R12, S2, S3)
``test=backpressure``          long ``wht_tready`` low across an occasion boundary with
                               back-to-back symbols (R5, S1); estimates before any factor
                               and during re-factorization (S6)
``test=saturation``            residual, factor and output saturation, clamped pivots,
                               groups of 1, 7 and 9 beats, an inactive subband (S4, S5),
                               flag clearing
``test=settings``              a write of the active subbands or the whitening shift in
                               each of eleven one-symbol occasions, requested 1 to 30
                               cycles after the first beat (the running occasion keeps
                               its copy) or acknowledged just before it (the occasion
                               takes the new value)
``test=handover``              eleven one-symbol occasions, each starting 0 to 9 idle
                               cycles after the last beat of the one before, with new
                               settings written while that one streams (comb 2)
``test=counters``              eight such occasions at 10 to 16 idle cycles (comb 4), then
                               writes to the read-only registers, a clear of each counter
                               in mid-count, a clear swept across an event beat, four
                               counters driven past bit 14 to their stop, read back at
                               each step, cleared at the stop and cleared by a core reset
``test=interference``          the low-power revision's bench only, outside sign-off's
                               list: one interference case, a, b or c by ``+case``, or
                               from ``+sources``, ``+sigma`` and ``+case_seed`` (``make
                               low-power-interference`` and ``-bad``)
=============================  ===========================================================

The handover and counters runs together start an occasion at every distance
from 0 to 16 idle cycles after the previous occasion's last beat, once each.
Before every occasion the bench writes new active subbands, a new residual
shift B, a new whitening shift Y and the other hypothesis, while the previous
occasion streams, so that every occasion's copy differs from its neighbours'.
Both hypotheses use the comb's last offset (c = K - 1), so that the last RE
of every symbol is on the comb and the symbol's last group is finished as
late as it can be. Every factor is then checked as in the other runs: its
whitened vectors, EXPONENT and pivot flags against the model. The bench
checks its own timing too. A run fails if an occasion starts at another
distance than planned, or if a factor whitens fewer than eight vectors.

In the interference cases two or three sources of amplitude 3000, each with
a fixed gain per port (magnitude uniform in 0.5 to 1.5, any phase) and its
own random phase on every RE, plus white Gaussian noise of sigma per part,
fill a four-symbol occasion (K = 2, B = 17, Y = 0) sent back to back. Then
300 estimates of one subband, the same gains times fresh Gaussian amplitudes
with noise 20 dB below each source, are whitened at full rate. The level is
the interference-to-noise ratio per interferer and port, in power,
``10 log10(3000^2 * 13/12 / (2 sigma^2))``. A case fails when ``STATUS`` or
the model shows a clamped pivot, or, up to 20 dB, when the largest normalized
correlation between two whitened ports exceeds that of a floating-point
Cholesky whitener of the model's residuals by more than 0.15. Each case draws
all its stimulus from its own case seed.

====  ===========  =================  =========  =========  ==========================
case  interferers  sigma per part     level      case seed  judged on
====  ===========  =================  =========  =========  ==========================
a     3            300                17.3 dB    99         pivots and correlation
b     2            212                20.4 dB    15         pivots
c     3            212                20.4 dB    3          pivots
====  ===========  =================  =========  =========  ==========================

Release 4.1 fails case a on the correlation alone and clamps pivots in b
and c, and release 4.0 clamps every subband in case a. ``make
low-power-interference-bad`` requires both.

The counters run drives SYM_DROP, FRAME_ERR, OCC_ABORT and EST_DROP to their
stop, because each of their events costs one cycle. A one-beat symbol with
``srs_tuser`` = 3 and ``srs_tlast`` counts a dropped symbol, a framing error
and an abandoned occasion, and a one-beat estimate group, taken while a factor
is valid, counts a discarded group. Both streams send one such beat per cycle.
With the streams idle, each counter is read at 23,130 (bit 14 set, bit 15
clear), 42,405 and 65,535, and then after five more events, after a config
reset, which must leave it at 65,535, and after a core reset, which must clear
it. A last event after the reset must read as 1. Twelve estimate vectors after
the discarded groups check that whitening goes on as before.

Before that, the counters run checks the counter clear of release 1.1. Every
run reads ``ID`` after its reset, and the counters run also writes the
complement of each value and all ones to ``ID``, ``HWCFG``, ``STATUS``,
``EXPONENT`` and ``PASS_CYCLES``, which must keep their values, while every
counter and setting stays as it was. With the streams idle, each of the six
counters is then cleared in mid-count by a write of random data. It must read
0 while the other five keep their counts, and after 77 SRS events, 41
discarded groups and three estimates on inactive subbands every counter must
read its exact count since its clear. ``OVERRUN`` can only be cleared at 0.

A clear that meets an event cannot be timed from the ports, so the run sweeps
it. Every trial requests the write 0.45 to 0.55 of a ``clk`` period after a
``clk`` rising edge, so that the write reaches the counters the same number of
cycles after ``reg_req`` rises in every trial. A one-beat SRS symbol and a
one-beat estimate group transfer at the same edge, from three edges before
``reg_req`` rises onwards, one edge later in each trial, and one trial sends
them after ``reg_ack`` is seen high. ``SYM_DROP``, ``FRAME_ERR``,
``OCC_ABORT`` and ``EST_DROP`` are each swept in 14 trials, and each trial
first puts three events into every counter. The cleared counter must read 0 or
1, 0 for a beat before ``reg_req`` rose and 1 for a beat after ``reg_ack``
rose, and its readings must step once from 0 to 1. On the RTL every counter
steps at the seventh edge after ``reg_req`` rises. Because the beats cross
every edge around the clear, one trial puts the event in the cycle of the
clear, and it reads 1 like the trials after it. Every counter that was not cleared must
keep its exact count. At the stop, ``SYM_DROP`` and ``EST_DROP`` are cleared
with the beat at the edge where the sweep first read 1 and must read 1, and
``FRAME_ERR`` with the beat one edge earlier must read 0, while ``OCC_ABORT``
stays at 65,535. The three are then driven back to their stop.

The counters run then checks the clear of all six of release 1.2. With the
streams idle and every counter but ``OVERRUN`` above 0, writes to ``CTRL``
with bit 1 clear and writes with bit 1 set to the eight addresses one bit away
from ``CTRL`` must leave every counter as it was, and ``CTRL[0]`` must read the
bit written. A write to ``CTRL`` with bits 1:0 = 3 must then leave all six at
0 with ``CTRL`` reading 1, and after 77 SRS events, 41 discarded groups and
three estimates on inactive subbands every counter must read its exact count
since the clear. A second clear with bits 1:0 = 2 must leave ``CTRL`` at 0.
``CTRL[1]`` must read 0 after every write. The clear of all six is then swept
across a one-beat SRS symbol and a one-beat estimate group as the single clear
is, first with both beats at the same edge and then one edge apart, and each
driven counter must read 0 before and 1 after the edge at which the sweep of
its own clear first kept the beat.

The other 16-bit counters are not driven to their stop:

================  ==============================================================
register          reason
================  ==============================================================
``OVERRUN``       cannot count in normal operation (specification, Covariance
                  pass)
``EST_INACTIVE``  a vector takes at least eight beats, so 65,535 of them take
                  more than 524,000 cycles, longer than any run; the runs read it
                  only at small counts
``PASS_CYCLES``   not an event counter: it holds the last pass length, at most
                  9,248 cycles, and never reaches 2^14
================  ==============================================================

Throughput figures
------------------

The workload run measures the throughput at the ports and prints each result
as ``FIGURE name value``. It loads the reset settings with the block
enabled, two symbols per occasion, all four subbands active, B = 16 and
Y = 2, and sends two such occasions back to back with no gaps in the SRS
stream. From the last beat of the first occasion on, ``est_tvalid`` stays
high with vectors for random subbands, and ``wht_tready`` is high for the
whole run.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - figure
     - how it is measured at the ports
     - limit
   * - ``whiten_cycles_per_vector``
     - The cycle of every transfer with ``wht_tlast`` is recorded. From 1,000
       cycles after STATUS first shows the first occasion's factor valid, to
       the last SRS beat of the second occasion's first symbol, the number of
       cycles from the first such transfer to the last is divided by the number
       of intervals between them and rounded up. At least 16 vectors must fall
       in this window.
     - at most 68
   * - ``srs_stall_cycles``
     - The number of cycles, from the first SRS beat offered to the last beat
       of the second occasion, in which ``srs_tvalid`` is high and
       ``srs_tready`` is low.
     - 0
   * - ``cov_cycles_per_symbol``
     - The PASS_CYCLES register, read once the first occasion's factor is
       valid: the cycles of that occasion's last covariance pass, from its
       first product issued to its last, inclusive.
     - times ``cov_lanes``, at most 9,248
   * - ``cov_lanes``
     - The lane count in HWCFG[2:0].
     - 1 to 4

The run fails when a figure misses its limit. The same run gives the
switching activity for power, since the SRS stream, the covariance pass, the
factorization and whitening at full rate all take place in it.

What the bench does not check
-----------------------------

- Internal latencies: the read slip and clock gating. The diagonal path's
  bound is checked by the factor engine's unit bench instead.
- The exact cycle in which ``est_tready`` rises or falls, and buffer depths;
  only the windows in which no estimate may be taken.
- OVERRUN above 0 (unreachable with passes of at most 9,248 cycles), and
  EST_INACTIVE above a few thousand (see Testbench runs).
- Two events of one kind on one beat while a counter is near its stop: the
  counters run gives one event of each kind per beat.
- Events timed to the same cycle across clock domains: a setting written as
  an occasion's first beat arrives, a flag cleared in the cycle it is set.
  The cycle in which a write lands is not seen at the ports, so the settings
  run places no first beat between ``reg_req`` rising and ``reg_ack`` rising.
- Which trial of the counters run's sweep puts the event in the cycle of the
  clear. At the ports, a clear that drops the event of its own cycle looks
  like a correct clear that lands one cycle later. A copy of the RTL with
  that fault passes the counters run, with its step at the eighth edge
  instead of the seventh. The register file's unit bench checks the rule in
  the exact cycle, for the clear of one counter and for the clear of all six.
- Clears of ``OVERRUN`` above 0 and of ``EST_INACTIVE`` across an event: the
  first cannot count, and the second counts when the whitener takes a vector,
  which no beat times exactly.
- A disabled marker with no occasion in progress, and a stray beat after a
  dropped symbol.
- Resets shorter than the minimum lengths.
- Scan: the bench holds ``scan_en`` and ``scan_mode`` at 0.

Unit benches and own checks
---------------------------

``make unit-benches`` runs four benches from the same documents and model:
the sequence generator against the model for both comb sizes, three
Zadoff-Chu lengths, fifteen roots and every offset and shift (R7); the factor
engine on nine kinds of subband, comparing the whole store and the pivot
flags, and measuring each pivot's diagonal path on the store ports (16 cycles
counting both ends); the whitener, with vectors 68 cycles apart and two
in flight (R6); and the register file alone (``tests/regs_tb.sv``).

The register file bench drives the access port and the six event inputs
directly, so it can put a clear and an event in exactly the same cycle. It
checks events without a clear (each adds 1), a clear without an event (0, the
other counters unchanged), a clear in the cycle of an event (1), events in
the cycles just before and after a clear, writes of all ones and of 0 to
``ID``, ``HWCFG``, ``STATUS``, ``EXPONENT``, ``PASS_CYCLES``, two settings,
``FLAGS`` and two unlisted addresses in cycles with events (no counter is
cleared and the read-only registers keep their values), reads of a counter
and writes without ``acc_valid`` in the cycle of an event, the stop at 65,535
with clears there with and without an event, and 4,000 cycles of random
accesses and events with every counter compared with the model's
``ice_counter`` after each cycle. For release 1.2 it also clears all six with
and without an event on each in the same cycle, with bit 0 at 0 and at 1.
Two planted faults of the clear of all six must fail it: one that drops the
event of its own cycle, and one that leaves ``OVERRUN`` uncleared.

``make unit-benches-faults`` plants one fault for each bench in a copy of
the RTL and expects it to fail, and runs the factor bench on the RTL against
a diagonal-path limit of 15 cycles (``+diagonal_limit=15``), where the
16-cycle check must fail by itself. The planted late diagonal write is caught
by the store's mismatches (368 of them), not by the cycle count, since moving
the write enable alone sends the write to the wrong row. The register file's
planted fault is a clear that drops the event of its own cycle.

The own checks of the layout and the RTL are ``make scan-sim``, ``xcheck``,
``cell-shares``, ``stage-slack``, ``latency-sim``, ``register-fanout``,
``views-check``, ``worst-paths``, ``integration`` and ``pictures``; each has
a ``-bad`` target that must fail. ``make latency-sim`` runs the same
testbench on the RTL and on the routed netlist, the second time also in four
states from X, and compares the whitening latency, the factorization time
and the diagonal path. The diagonal path is measured at the covariance
macros' pins for every pivot of a one-subband and a four-subband
factorization (80 pivots): from the last read of the pivot's word to the
write of its result, whose value the testbench checks against the pivot.
``make latency-sim-diagonal-bad`` sees it fail on an RTL copy whose diagonal
path is one stage deeper (17 cycles) and on the netlist against a 15-cycle
limit.

Speed grade
-----------

The fast grade is release 1.2's RTL in a layout of its own. It runs 1.2's
model and bench, with one correction to the bench's counter-clear trials
(release 2.1, ``eco/capture_edge.patch``), which ``make fast-source`` applies
to a copy for the grade alone. Its design file gives the core clock
0.90422 ns, which the sign-off command passes to every run of the table
above as ``+period_ns``. The bench counts its time-outs in cycles. Its
counter-clear trials, as locked, align each request on the ``clk`` phase at
``reg_req``'s rise, which at 904.22 ps puts the register bridge's capture
next to a ``clk`` edge, so some trials took the crossing in one cycle less
and ``test=counters`` failed (design review, K6). The corrected trials put
the capture 0.40 to 0.60 of a ``clk`` period after a ``clk`` rising edge at
any pair of periods and count their edges from it. No check, trial, sweep or
message changes.

Three make targets hold the correction to account. ``make fast-bench-phase``
runs ``test=counters`` with the corrected bench on the RTL at 0.85, 0.90422,
0.95, 1.01725, 1.05 and 1.10 ns, and each run must pass.
``make fast-bench-phase-bad`` runs the uncorrected bench at 0.90422 ns, and
it must fail. ``make fast-bench-faults`` plants four faults in copies of the
register file and runs the corrected bench at 0.90422 ns. A clear of all six
that drops its own cycle's events, and a clear of all six one core cycle
later than a clear at a counter's own address, must fail it. A clear that
drops its own cycle's event, and ``OVERRUN`` left by a clear of all six, are
run and reported only, since at the ports the first equals a correct clear
one cycle later and ``OVERRUN`` cannot count. The register file's unit bench
must reject those two instead.

The grade's sign-off run repeats the bench, coverage and mutants at
904.22 ps and the gate simulation on the grade's own netlists, and CI runs
the first three on every landing (``make fast-function``). The own checks
run on the grade's final layout as ``make fast-<check>``. Three are the
grade's own: ``make barred-cells`` finds the barred cells that a tool picked
in a final netlist, and fails on release 1.2's (``make barred-cells-bad``);
``flow/fast/pins.tcl`` fails the floorplan when a pin of 1.2's abstract is
missing (``make fast-pins-bad``); and ``make fast-classes`` reports the worst
setup slack by class at the grade's period, failing on a layout without
parasitics (``make fast-classes-bad``).

Compact derivative
------------------

The compact derivative is release 1.2's RTL in a smaller layout at 1017.25 ps.
It runs the fast grade's copy of the bench, with the capture-edge correction,
at its own period through ``design_compact.json``: the correction plans the
trials at any pair of periods, and ``make fast-bench-phase`` already runs
``test=counters`` at 1.01725 ns. The derivative's sign-off run repeats the
bench, coverage and mutants at that period and the gate simulation on its
own netlists, and the own checks run on its final layout as
``make compact-<check>``. The floorplan check and the cell-shares check hold
the derivative to its own outline target of 61.9%, where 1.x keeps the
specification's 54%. ``make congestion-map`` draws the gcells that the
first global route put over capacity, and fails on a report that it can't
read (``make congestion-map-bad``). ``make compact-classes`` reports the
worst setup slack by class for 1.2's routed layout and the derivative's
placement and routed layout.

Low-power revision
------------------

The low-power revision is 1.2's RTL with its own patch, run with the same
bench at 1017.25 ps through ``design_low_power.json``. Its sign-off run
repeats the bench, coverage, mutants and gate simulation on the revision's
sources and netlists, and CI's bench, coverage and mutant step runs on these
sources in place of 1.2's, whose inputs the digest checks hold as released.
A gate that never closes, or that closes only where nothing reads, is
invisible at the ports, so the gating has checks of its own:

==================================  ==================================================
run                                 covers
==================================  ==================================================
``make low-power-duty``             the workload's duty of each macro clock pin and
                                    register bank on 1.2's RTL, by a monitor bound into
                                    the design; fails on a run without traffic
                                    (``-bad``)
``make low-power-duty-revision``    the same workload on the revision: every bank loads
                                    in the same cycles as in 1.2, and every gate is open
                                    in exactly its load cycles and in every cycle of the
                                    core reset; fails on pair gates closed in reset
                                    (``make low-power-duty-reset-bad``)
``make low-power-unit-gates``       each macro clock pin pulses in exactly the cycles
                                    with an access, and in every cycle in scan mode and
                                    in reset, with the read data checked; fails on a
                                    gate held open (``-open``), a gate opened a cycle
                                    late (``-drop``) and a write gate closed in reset
                                    (``-reset``)
``make low-power-bench``            every run of the bench's list on the revision's RTL
                                    with the project's own simulator build
``make low-power-clock-gates``      slew, arrival and hold at the macro clock pins, and
                                    insertion and skew, at the clock tree
==================================  ==================================================

The power goal itself, with the sign-off's per-instance power split by unit
(``make low-power-power-units``), shows each macro's saving.

Known weaknesses
----------------

- The planted fault that moves the diagonal write one stage late is caught
  first by the bit-exact comparison and a store assertion; the 16-cycle
  check is seen to fail by itself only against the tightened limit.
- The sequence generator's planted fault (a modulo add off by one) showed only
  in the K = 2 symbols.
- The covariance saturation flag can be set only when a chain of occasions
  whose first symbols are dropped as overruns adds eight or more full-scale
  symbols into one energy sum. Within an occasion the exponent bounds every
  entry below 16,420 (specification, Covariance and exponent). No bench run
  makes that chain, so coverage and mutants in the flag's logic and in the
  sum's limit are expected to survive. Releases up to 4.0 bound every
  product to 256 and 68 of them to 17,408 instead.
- Mutants: a first draw at commit a0a5446 (two lanes) left two survivors, the occasion
  admission condition in the SRS receiver and bit 14 of a 16-bit counter's
  increment, which no run of that length reached. The settings run now
  catches the first of them. The draw of run 005 (frozen RTL) leaves the
  counter bit and one more: the write clock of one covariance macro
  inverted. The macro then writes half a cycle early, which no legal
  stimulus can see, because the store never reads and writes one word in
  the same cycle; only timing would show it, and no bench run looks.
- The counters run reaches the counter bit now. A copy of the RTL with bit
  14 of the increment stuck at 0 failed it at the first read (SYM_DROP read
  6,746 for 23,130), and a copy without the stop failed it after the stop
  (4 for 65,535). The mutant draw of run 008 catches the bit 14 mutant too,
  so all 20 control mutants are caught there, and the inverted macro write
  clock is the draw's one survivor.
- With the counter clear of release 1.1 the RTL has two more lines and one
  more branch, both covered (99.53% of lines, 98.86% of branches), and the
  mutant draw catches 29 of 30 and 20 of 20 as before, with the inverted
  macro write clock as its one survivor. No mutant of that draw falls in the
  clear's logic. One that made a clear drop the event of its own cycle would
  survive the bench, as said under What the bench does not check, and only
  the register file's unit bench catches it.
- In the fast grade's corrected bench, edge 1 of a counter-clear trial lies
  0.25 to 1.45 ``clk`` periods after ``reg_req`` rises, not at the first
  ``clk`` edge after it, while the bench's messages still number edges
  "after reg_req rose", since the correction changes no message. At
  1017.25 ps edge 1 is still that first edge, and the sweeps step at the
  same edges as with 1.2's bench. The sweep's first beat can be planned only
  at ``clk`` periods up to 1.11 ns.
- One-symbol occasions carry 17 vectors per subband, so most of the handover
  and counters runs' pivots are non-positive and clamped; their whitened
  outputs are still checked bit-exact.
- The views check leaves the reset ports out, because the timing models do
  not carry their bounds, and checks the functional mode alone.
- The SRS receiver hands the copied active subbands and whitening shift to
  the sequencer 16 cycles after an occasion's first beat. The handover run
  now reaches it on purpose. In copies of the RTL that hand over N cycles
  after the first beat, N = 0 to 7 failed the handover run, and N = 8, 12
  and 15 passed it, which is right, because the sequencer has then taken the
  previous occasion's fields. With N = 1 in one occasion only, the run
  failed at 0 to 6 idle cycles and passed from 7 on; with N = 7 it failed
  only at 0. The settings run passed with N = 7. The distances from 8 to 16
  idle cycles check only that nothing else depends on the gap.
- A symbol whose last RE is off the comb finishes its last group about six
  cycles earlier, and then hides an early handover at most distances. The
  handover and counters runs therefore use only the comb's last offset; the
  other runs keep random offsets.
- The RTL's own assertions are disabled until the synchronized reset is
  known and high; from a random two-state start they can still fire in the
  first three cycles, before the reset reaches them.
- Sign-off's mutant draw on releases 4.1 and 4.2 leaves the same two
  survivors (runs 018 and 019), 28 of 30 caught: bit 2 of the despreader's close total stuck at 0, and the
  write gate of register file 1 closed in reset. The first moves a
  subband's largest energy by 4, which changes the exponent only where the
  occasion's sum lies within a few LSB of a power of two, so no stimulus at
  the ports sees it. The port energy monitor (``make low-power-energy``)
  checks every subband's largest sum against the residual words and fails
  on that fault (``make low-power-energy-bad``), but sign-off's mutant count
  takes only the top-level bench.
- Sign-off's mutant draw on release 4.0 left two survivors
  (run 016), 28 of 30 caught and 20 of 20 control mutants: the despreader's accumulator gate of port
  pair 2 and the write gate of register file 1, each closed in reset. Neither
  can be seen at the ports: the accumulators are datapath registers that every
  group writes before it reads them, and a register file is never written in
  reset. The duty monitor and the wrapper unit bench fail on each of them,
  but sign-off's mutant count takes only the top-level bench. The inverted
  write clock of 1.x's draw is not drawn on the revision, whose macro clocks
  come from the gates.
- The interference case checks the correlation in one subband, the one that
  its random draw picks, and the pivots in all four. Release 4.1 fails case
  a (three interferers at 17.3 dB) on the correlation in about one case
  seed of ten (10 of seeds 1 to 100), and seed 99, the clearest, was taken.
  Cases b and c are judged on their pivots alone, since at 20.4 dB they lie
  above the levels up to which the specification gives the whitener within
  0.15 (19.5 dB with two interferers, 18.5 dB with three). The bench itself
  judges the correlation up to 20 dB, and its comment still calls that the
  specification's level, so a random case from there down to those levels
  can fail, at 20 dB in 3.2% of case seeds with two interferers and 16.2%
  with three (run 020). The bench is part of release 4.2's sources and is
  left as released. The specification's levels
  are rates over random runs (at most one in 100 up to them, 1.1 to 3.6% at
  the next step of 0.5 dB), counted over 1,200 case seeds a level by ``make
  low-power-interference-range``. Each rate is known to about half a
  percent either way, and the whitener's is 1.0% exactly at its stated
  levels. The floating-point figures come out at 0.22 to 0.67 (run 020),
  and the bench takes the largest of 120 port pairs over 300 samples
  without removing the mean.
- The energy banks of releases 4.1 and 4.2 (the despreader's port sums, subband peak
  and outputs, and the sequencer's sums) are not in the duty monitor, so no
  own check shows their gates open in reset. A mutant that closes one in
  reset cannot be seen at the ports either, since those banks are datapath
  registers that are written before they are read.
- The duty monitor's flop counts per bank are typed in, not read from the
  design, and its failing case without traffic trips the bench's verdict and
  the empty counts at once.

