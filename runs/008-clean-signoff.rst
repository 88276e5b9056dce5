Run 008: the whole sign-off from a clean checkout, and release 1.0
===================================================================

Commit 9751947 holds the register clones of run 006, the power grid of run
007, the bench's counters and handover runs, the diagonal-path measurement in
the latency simulation and the new own checks. It was cloned into an empty
checkout with ``build/`` linked to an empty folder, and one command rebuilt
everything from synthesis::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=008

It took 65 minutes: the flow to GDS and the views in about 5, the whole
sign-off run at four jobs in 60 (3,597 s), and the own checks in the rest.
The sign-off run compared the locked limits, the outline goal among them.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 3097 s
   PASS  drc          3 of 3 items passed, 3465 s
   PASS  gatesim      24 of 24 items passed, 3481 s
   PASS  mutants      2 of 2 items passed, 3597 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS silkworm_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/008/signoff-summary.txt`` holds every check's line and the main
figures, and ``runs/008/own-checks.txt`` the own checks' result lines. Every
own check passed: clock report, scan shift, four-state check, cell shares,
stage slack, netlist latencies, register fanout, views check, worst paths,
integration clock and trial top, pictures and the floorplan check.

===============================  ==============  ==============
figure                           run 005         run 008
===============================  ==============  ==============
synthesized cells                65,136          65,173
placed cells                     74,307          75,560
setup WNS at SS (sign-off)       +28.2 ps        +25.4 ps
hold WNS (sign-off)              +11.4 ps        +12.8 ps
setup WNS at SS (flow)           +21.9 ps        +21.0 ps
global-route overflow            41 edges        14 edges
router and DRC violations        0, 0            0, 0
IR drop VDD, VSS                 2.62%, 2.49%    1.14%, 1.12%
power on the workload (TT)       50.8 mW         50.9 mW
clock insertion at SS            269 to 312 ps   270 to 318 ps
clock skew at SS                 42.6 ps         48.3 ps
clock insertion at FF            165 to 194 ps   169 to 200 ps
SLVT share                       9.35%           11.35%
stage spread                     47.9 ps         61.1 ps
coverage, lines and branches     99.5%, 98.9%    99.5%, 98.9%
mutants, all and control         29/30, 19/20    29/30, 20/20
die area (goal 28,453 um2)       28,452.7 um2    28,452.7 um2
===============================  ==============  ==============

The netlist latency simulation gives the same figures in the RTL, the routed
netlist and the four-state run: whitening 120 cycles, factorization 9,924
cycles (11,416 for four subbands), and 16 cycles on the diagonal path for all
80 pivots. The views check puts both timing models within 1.3 ps of the flat
block (bound 5 ps, ``runs/008/views-check.txt``). The stage-slack table is in
``runs/008/stage-slack.txt``.

The mutant draw caught bit 14 of the counters' increment, through the new
counters run, so all 20 control mutants are caught. The one survivor of the
whole draw is the inverted write clock of the third covariance macro, which
writes half a cycle early where no legal stimulus at zero delay can see it.

Register fanout
---------------

``runs/008/register-fanout.txt`` is the fanout report of this layout. The
whitening shift's worst slack is 103.2 ps (25.3 in run 005), the exponent's
207.5 ps, the phase's 40.7 ps and the lane shift's 58.3 ps; none of these
groups starts any of the 50 worst paths. The sample copies start 26 of them,
but their trees are small: the worst path, from ``seq_re[14]``, passes two
buffers (44.6 ps) where run 005's passed six (155.8 ps) from the undivided
sample. The slack is set by the despreader's multiplier, as below.

Worst paths
-----------

From ``runs/008/worst-paths.txt`` (``make worst-paths`` on this run's
sign-off folder, within 0.2 ps of the sign-off's worst):

=====  ========  ======  ==============================================  ==============================
path   class     slack   start group to end group                        what limits it
=====  ========  ======  ==============================================  ==============================
S1     front     25.2    ``u_zc_gen.seq_re`` to                          multiply depth (19 cells,
                         ``u_despread.g_port[1].product_rr``             821 ps), launch clock 52 ps
                                                                         later than capture
S2     front     25.3    ``u_zc_gen.seq_im`` to                          the same (20 cells)
                         ``u_despread.g_port[1].product_ir``
S3     lane      25.7    ``u_cov_engine...port_i_q`` to                  multiply depth (22 cells)
                         ``product_ri_q``
S4     lane      31.0    ``u_factor.u_lane_1.a_re_q`` to                 multiply depth (22 cells)
                         ``product_ri_q``
S5     lane      32.1    ``u_cov_engine...port_j_q`` to                  multiply depth, operand
                         ``product_rr_q``                                buffers (94.9 ps)
H1     lane      12.8    ``u_factor.u_lane_0.round_im_q`` to itself      direct scan connection: the
                         (SI)                                            flop's clock-to-output
                                                                         against hold and uncertainty
H2     other     13.8    ``u_cov_store.rd_macro_q`` to ``rd_low_q``      the same
                         (SI)
T1     crossing  805.3   ``u_reg_bridge.hold_wdata_q`` to                nothing: the bridge's bound
                         ``acc_wdata``
=====  ========  ======  ==============================================  ==============================

S1 to S5 are setup at SS and H1 and H2 hold at FF in functional mode; T1 is
the worst setup path of shift mode, whose worst hold path is H1. The worst of
the other classes at SS are factor 57.1, port 73.1, other 97.1 and macro
119.6 ps. What to try next is unchanged from run 005: clock the launching
flops of the multipliers (the sequence sample and the lanes' operand
registers, which take their data with over 50 ps to spare) from an earlier
leaf; raise the routed hold margin from 10 to 15 ps to pad the direct scan
connections; and size up the factor engine state flop's tree. None was tried,
since every target is met.

Pictures
--------

``runs/008/silkworm_ice_floorplan.png`` (placement by unit, with the macros,
halos, blockages and keep-out strip), ``runs/008/silkworm_ice_clock.png``
(the trunk from the southwest corner and the tree) and
``runs/008/silkworm_ice_routed.png`` are of this layout.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit fa68fe1 (this run's inputs, with the
simulator added to the tools that ``make tools-check`` requires), with an
empty HOME, passed in 998 s, with the locked limits and the outline goal.
Its mutant draw gave the same verdicts as this run's.

Release 1.0
-----------

After the recorded figures were committed (commit b2d9c48) and the docs that
describe the views check and the own checks (commit 3312f90), the same clean
checkout was brought to commit 3312f90, whose flow inputs are those of commit
9751947, and the release bars were run on its build::

    signoff run -j 4 signoff/silkworm_ice.toml --release --out build/signoff/release

It took 54 minutes and passed, with the record check now comparing the run's
figures with ``runs/signoff.csv`` (``runs/008/release-summary.txt``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS silkworm_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so release 1.0 is commit 3312f90. Later commits
change only documents and run records.

Not checked here: setup at FF and hold at SS are judged by the sign-off run
but not excerpted, and the TT corner is only in the sign-off's reports.
