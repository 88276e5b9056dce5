Run 012: release 2.0 from a clean checkout
==========================================

Commit b76f651 was cloned into an empty checkout with ``build/`` linked to an
empty folder, and one command rebuilt everything::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=012

It rebuilt the 1.0 flow and checked its database against
``eco/start.sha256`` (equal), ran the ECO of 1.1 and checked its database
against ``eco/metal_start.sha256`` (equal), ran the metal-only ECO of 1.2 and
found 1.2's four rebuilt views byte-equal to ``handoff/`` (finding K1). It
then saw ``make barred-cells-bad`` fail on 1.2's netlist as it must, built
the fast grade from synthesis to GDS, wrote its views, ran the whole sign-off
on ``signoff/silkworm_ice_fast.toml`` and the grade's own checks, in
112 minutes. The grade's final database, DEF and netlist have the same
digests as layout 5 of run 011, built in the working folder.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        36 of 36 items passed, 2843 s
   OPEN  coverage     1 of 2 items passed, 4251 s
   OPEN  bench        15 of 16 items passed, 5144 s
   PASS  ir           2 of 2 items passed, 5363 s
   OPEN  mutants      0 of 1 items passed, 5511 s
   OPEN  gatesim      22 of 24 items passed, 5798 s
   PASS  drc          3 of 3 items passed, 5866 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN silkworm_ice_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

``runs/012/signoff-summary.txt`` holds every check's line and the main
figures, and ``runs/012/own-checks.txt`` the own checks.

The counters run
----------------

Four checks are open, all from one run of the locked bench. ``test=counters``
fails at the grade's period:

.. code-block:: text

   fail run/test=counters: BENCH FAIL, after: [293013] counters: MISMATCH EST_DROP reads 0 after a clear
        of all six with its beat at edge 7, model 1: a clear of EST_DROP alone first kept the beat at edge 7

Coverage and mutants need every run to pass, so they measure nothing, and the
netlist runs of ``test=counters`` fail on both netlists (22 of 24 gate-level
items pass). The other 15 runs pass at 904.22 ps.

The bench requests each counter clear at 0.45 to 0.55 of a ``clk`` period
after a ``clk`` edge, at a ``cfg_clk`` falling edge, so that every trial takes
the register crossing in the same number of cycles, and its model puts a
clear of all six at the edge where the sweep of each counter alone found the
clear. The bridge captures the request at the next ``cfg_clk`` rising edge,
5 ns later. At 1017.25 ps that is 4.92 periods, so the capture lies 0.37 to
0.47 of a period after a ``clk`` edge. At 904.22 ps it is 5.53 periods, so the
capture lies from 0.02 periods before to 0.08 after a ``clk`` edge, and in the
trials where it comes before the edge the core sees the request one cycle
earlier. A scratch copy of the bench (not committed) with the window moved to
0.80 to 0.90 passed ``test=counters`` at 904.22 and at 1017.25 ps. The RTL is
1.2's, which passed every run at 1017.25 ps in run 010. The bench is locked
and the RTL may not change for this, so the four items stand in
``signoff/pending`` (design review, K6).

Timing by class
---------------

``make fast-classes`` in this run (``runs/012/classes.txt``) times 1.2's
layouts and the grade's at 904.22 ps on the flow's extraction:

.. code-block:: text

   == placement of 1.0 and 1.2 at 904.22 ps
   setup WNS -99.5 ps, TNS -25565.5 ps, 28559 endpoints timed
   class      slack ps  failing  worst path
   front         -99.5      156  u_zc_gen.seq_re[1]$_DFFE_PP_/QN to u_despread.g_port[0].product_ri[27]$_DFFE_PP_
   lane          -97.9      275  u_cov_engine.g_lane[0].u_lane.port_i_q[14]$_DFF_P_/QN to u_cov_engine.g_lane[0].
   factor        -76.9      143  u_factor.u_whiten.phase_q[0]$_DFF_P_/QN to u_factor.u_whiten.rd_addr[7]$_DFF_P_/
   port          -50.1        4  wht_tready to u_wht_tx.wht_room$_DFF_P_/D
   macro         -30.5        3  u_cov_store.wr_low_q[1]$_DFF_P_/QN to u_cov_store.u_ram_2.u_macro/waddr_in[6]
   other         -15.0        1  u_cov_engine.step_q[2]$_DFFE_PP_/QN to u_cov_engine.select_j_q[3]$_DFF_P_/D
   crossing      684.3        0  u_reg_bridge.hold_addr_q[3]$_DFFE_PP_/QN to u_reg_bridge.acc_addr[3]$_DFFE_PP_/D
   == routed layout of 1.2 at 904.22 ps
   setup WNS -94.6 ps, TNS -30657.9 ps, 28559 endpoints timed
   class      slack ps  failing  worst path
   other         -94.6       41  u_reg_bridge.acc_valid$_DFF_P_/QN to u_regs.counter_q[25]$_DFFE_PP_/D
   front         -93.3      136  u_zc_gen.seq_re[14]$_DFFE_PP_/QN to u_despread.g_port[1].product_rr[27]$_DFFE_PP
   lane          -91.9      284  u_factor.u_lane_1.a_re_q[1]$_DFF_P_/QN to u_factor.u_lane_1.product_ri_q[24]$_DF
   factor        -63.6      456  u_factor.u_cholesky.state_q[1]$_DFFE_PP_/QN to u_factor.u_whiten.acc_operand_q[1
   port          -35.3        2  wht_tready to u_wht_tx.stored_q[4]$_DFF_P_/D
   macro          -5.5        1  u_cov_store.wr_low_q[0]$_DFF_P_/QN to u_cov_store.u_ram_0.u_macro/waddr_in[6]
   crossing      688.9        0  u_reg_bridge.hold_wdata_q[2]$_DFFE_PP_/QN to u_reg_bridge.acc_wdata[2]$_DFFE_PP_
   == placement of the fast grade
   setup WNS 8.4 ps, TNS 0.0 ps, 28559 endpoints timed
   class      slack ps  failing  worst path
   front           8.4        0  u_zc_gen.seq_im[1]$_DFFE_PP_/QN to u_despread.g_port[0].product_ir[19]$_DFFE_PP_
   lane           20.4        0  u_cov_engine.g_lane[0].u_lane.port_j_q[22]$_DFF_P_/QN to u_cov_engine.g_lane[0].
   factor         33.0        0  u_factor.u_cholesky.state_q[0]$_DFFE_PP_/QN to u_factor.u_whiten.acc_operand_q[6
   port           36.2        0  wht_tready to u_wht_tx.stored_q[4]$_DFF_P_/D
   other          55.9        0  u_regs.counter_q[80]$_DFFE_PP_/QN to u_regs.counter_q[93]$_DFFE_PP_/D
   macro          74.3        0  u_cov_store.wr_low_q[0]$_DFF_P_/QN to u_cov_store.u_ram_0.u_macro/waddr_in[6]
   crossing      685.7        0  u_reg_bridge.hold_addr_q[5]$_DFFE_PP_/QN to u_reg_bridge.acc_addr[5]$_DFFE_PP_/D
   == routed layout of the fast grade
   setup WNS 0.1 ps, TNS 0.0 ps, 28559 endpoints timed
   class      slack ps  failing  worst path
   lane            0.1        0  u_factor.u_lane_1.a_im_q[7]$_DFF_P_/QN to u_factor.u_lane_1.product_ii_q[20]$_DF
   front           7.9        0  u_zc_gen.seq_re[2]$_DFFE_PP_/QN to u_despread.g_port[0].product_rr[26]$_DFFE_PP_
   factor         34.9        0  u_factor.u_cholesky.state_q[0]$_DFFE_PP_/QN to u_factor.u_whiten.acc_operand_q[1
   macro          45.7        0  u_cov_store.wr_low_q[0]$_DFF_P_/QN to u_cov_store.u_ram_0.u_macro/waddr_in[6]
   port           49.1        0  wht_tready to u_wht_tx.wht_room$_DFF_P_/D
   other          67.9        0  u_ctrl.store_owner$_DFFE_PP_/QN to u_cov_store.wr_macro_q[1]$_DFF_P_/D
   crossing      688.9        0  u_reg_bridge.hold_rdata_q[29]$_DFFE_PP_/QN to u_reg_bridge.reg_rdata[29]$_DFFE_P

Sign-off's own worst paths (``make worst-paths``, ``runs/012/worst-paths.txt``):

.. code-block:: text

   worst setup slack 7.9 ps here, 7.9 ps in sign-off's timing/func/SS/setup.rpt
   worst of each class: lane 7.9, front 16.6, factor 40.6, port 52.8, macro 52.8, other 81.3, crossing 695.1
   worst hold slack 8.7 ps here, 8.6 ps in sign-off's timing/func/FF/hold.rpt
   worst of each class: lane 8.7, factor 12.8, other 13.6, front 14.9, port 15.3, macro 17.9
   worst hold slack 7.3 ps here, 7.3 ps in sign-off's timing/shift/FF/hold.rpt

The worst setup paths are still the single-stage multiplies of the factor
lanes and the despreader. The flow's extraction reads them 7.8 ps worse than
sign-off's. Hold is worst in shift mode at a scan port (7.3 ps).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 2.0 (run 012)
     - 1.2 (runs 009 and 010)
   * - period
     - 904.22 ps
     - 1017.25 ps
   * - setup WNS at SS, TNS (sign-off)
     - +7.9 ps, 0
     - +25.4 ps, 0
   * - hold WNS at FF and SS (sign-off)
     - FF +7.3 ps (shift mode; +8.6 ps functional), SS +32.1 ps
     - +12.9 ps
   * - insertion delay and skew at SS
     - 280.3 to 320.9 ps, 40.6 ps
     - 270.0 to 318.6 ps, 48.6 ps
   * - insertion delay and skew at FF
     - 168.6 to 196.5 ps, 28.0 ps
     - 168.5 to 200.5 ps
   * - diagonal stage slacks
     - 357.8 to 443.1 ps, spread 85.3 ps
     - 480.0 to 541.1 ps, spread 61.0 ps
   * - SLVT, LVT, RVT
     - 14.80%, 14.60%, 70.59%
     - 11.22%, 12.77%, 76.01%
   * - cells synthesized, placed
     - 66,003, 76,296
     - 65,707, 76,428
   * - routed utilization
     - 61.56%
     - 61.42%
   * - IR drop, VDD and VSS
     - 1.28% (8.97 mV), 1.25% (8.78 mV); limit 1.5%
     - 1.14%, 1.12%; limit 3%
   * - power on the workload
     - 57.4 mW
     - 51.0 mW
   * - internal, switching, leakage
     - 40.3, 6.0, 0.93 mW
     - 35.8, 5.3, 0.90 mW
   * - clock, sequential, combinational, macro
     - 4.9, 10.8, 4.0, 37.7 mW
     - 4.2, 9.6, 3.5, 33.6 mW
   * - spare cells
     - 756 (0.99%), worst 18.5 um; spare_4_3 and spare_4_4 with 7 NAND2
       and 7 inverters each
     - 740 (0.98%), worst 18.4 um; 3 of each a group
   * - barred cells that a tool picked
     - none
     - 1,012
   * - frozen check against 1.2
     - ports, pins, pin order, outline: 0 changes each
     - not applicable
   * - whitening latency, factorization, diagonal
     - 120, 9,924 and 16 cycles, RTL and netlist
     - the same

The power and IR figures rest on the macros' Liberty power and the
typical-only timing view, so they are estimates. Power rises by 12.6%,
nearly the clock's 12.5%. The pictures are ``runs/012/silkworm_ice_floorplan.png``
(placement by unit) and ``runs/012/silkworm_ice_clock.png`` (the clock
tree). The 1.2 shares and utilization are from ``make cell-shares`` on 1.2's
layout as this session rebuilt it, whose views equal 1.2's committed ones.

Release run
-----------

The release run was made on the same build at the commit that adds this
record, which adds only documents, run records and a tools log excerpt to
b76f651::

    signoff run -j 6 signoff/silkworm_ice_fast.toml --release --out build/signoff/release

It bars every open item, so it cannot pass while the four items of K6
stand, and it failed on exactly those:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 2264 s
   ERROR coverage     1 of 2 items passed, 2576 s
   ERROR mutants      0 of 1 items passed, 3145 s
   FAIL  gatesim      22 of 24 items passed, 3159 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL silkworm_ice_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Every other check passed again, and the record check found the run's 20
main figures within 2% of those that run 012 wrote to ``runs/signoff.csv``.
It took 53 minutes. Its lines are in ``runs/012/release-summary.txt``.
Release 2.0 is commit b76f651 as built, not signed off.

What was not run or not met
---------------------------

- ``test=counters`` of the locked bench fails at the grade's period, and
  coverage, mutants and its netlist runs with it (design review, K6). The
  grade's RTL is 1.2's, whose coverage and mutants were measured at
  1017.25 ps in run 010, so the figures for the grade's own period are
  missing.
- The whole sign-off of 1.2 was not run again; its chain was rebuilt and
  compared by digests and views only.
