Run 007: the power grid sized from the block's current
======================================================

Run 005 passed sign-off with a static IR drop of 2.62% on VDD and 2.49% on
VSS (18.3 and 17.5 mV of 700 mV, limit 3% per rail), both at the middle
register file ``u_cov_store.u_ram_1``, with the block fed over its own M9
pins. In the baseband top the top's drop adds to the block's, which left the
top 0.4% of the limit.

Cause
-----

The sign-off's own IR script was run again on the DEF of run 005, first as it
stands and then with the levels of the grid made ideal (sheet resistance
1e-5 ohm a square) from M9 down, so that the difference between two runs is
the share of one level. The sign-off's tool gives exactly the sign-off's
18.338 mV. The router's solver, on the same script and resistances, gives
23.4 mV (220,685 resistors against 728,891), with shares of a similar size
(3.4, 5.1 and 7.4 mV on M8, M7 and M6), so all shares below are the sign-off
tool's.

The register files draw the densest current. Their Liberty views give each
6.43 mW on the workload (9.2 mA on 8.36 x 33.6 um, 29 times the density of
the standard cells), and each is crossed by a single M5 strap a rail, at
x = 143.05 um. The nearest M7 strap lay 4.8 um to the west, so each M6 strap
carried up to 1.3 mA over those 4.8 um, and M7 was fed by M8 only every
21.6 um, from an M9 strap 7.5 um away (the new grid below is that of the
fix, laid on the same placement):

=======================  ==============  ==============
level made ideal         run 005         new grid
=======================  ==============  ==============
none                     18.34 mV        7.99 mV
M9, V8, M8               15.25 mV        6.79 mV
and V7, M7               11.24 mV        4.67 mV
and V6, M6               4.23 mV         4.23 mV
and V5, M5               1.23 mV         1.23 mV
and V4, M4               0               0
=======================  ==============  ==============

In run 005, M8 thus took 3.1 mV, M7 4.0 mV, M6 7.0 mV, and M5 and the macro
pins 4.2 mV. Each via array of the mesh alone, made ideal, lowered the drop
by 0.3 mV at most (V6 0.2, V7 0.3, V8 0.1), so the drop lay in the metal of
the mesh and in the M6 run that the mesh's pitch set, not in its vias.

Fix
---

The grid script now finds the register-file column by query and sets the M7
offset so that an M7 pair runs over the column's middle (VDD at
x = 142.852 um, VSS 1.088 um west of it). M7 keeps its pitch of 21.6 um, and
so the signal tracks that its straps take. M8, which carries no signals,
runs at 10.8 um. Widths, the M9 straps and pins, and the cut pitches of the
V6 and V8 arrays (0.078 and 0.114 um) are unchanged. The choice came from
trials that laid each grid afresh on the placement of run 005, so that cells
and currents stay those of the sign-off (VDD, sign-off's tool):

=================================================  ========
grid                                               drop
=================================================  ========
run 005                                            18.34 mV
M8 at 10.8 um                                      14.65 mV
M7 at 10.8 um                                      14.13 mV
M7 and M8 at 10.8 um                               11.67 mV
M7 and M8 at 10.8 um, M8 2.0 um wide               11.40 mV
M7 under the M9 straps, M8 at 10.8 um              10.90 mV
M7 pair over the column, M8 at 10.8 um (chosen)    7.99 mV
M7 pair over the column, M7 and M8 at 10.8 um      7.51 mV
=================================================  ========

Halving the M7 pitch as well would gain 0.5 mV for twice the M7 tracks, so
it was left out.

Results
-------

The RTL had changed since run 005 (commit 2aa05a9 clones registers), so the
layout was rebuilt with ``make final`` at four threads (5.4 minutes), and a
control was built from the same netlist with the old grid (3.9 minutes).
``signoff run --only grid,ir,power`` ran on the new layout from a copy of the
configuration whose ``[files]`` point at it (14.8 minutes at ``-j 4``). The
IR figures of the control are the sign-off's script with run 005's instance
powers, which match 90.6% of its power by name; the new layout's are from
its own sign-off run.

===================================  ============  ============  ============
figure                               run 005       control,      run 007
                                                   old grid
===================================  ============  ============  ============
placed cells (route)                 74,307        74,968        75,560
setup WNS at SS (flow)               +21.9 ps      +21.0 ps      +21.0 ps
hold WNS at FF (flow)                +11.9 ps      +15.1 ps      +13.0 ps
global-route overflow (edges)        41            10            14
router violations                    0             0             0
signal wire on M7                    28,402 um     19,039 um     24,102 um
power on the workload (TT)           50.82 mW      n/a           50.92 mW
IR drop VDD                          2.62%         2.58%         1.14%
                                     (18.3 mV)     (18.1 mV)     (8.0 mV)
IR drop VSS                          2.49%         2.46%         1.12%
worst standard cell, VDD             11.3 mV       n/a           6.3 mV
===================================  ============  ============  ============

.. code-block:: text

   PASS  grid         7 of 7 items passed, 68 s
   PASS  power        4 of 4 items passed, 804 s
           pass total: 50.92 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 884 s
           pass drop/VDD: 1.1427 % (at most 3), 8 mV at u_cov_store.u_ram_1.u_macro (142.852, 78.624)
           pass drop/VSS: 1.119 % (at most 3), 7.83 mV at u_cov_store.u_ram_1.u_macro (142.852, 78.24)

The floorplan check passes on the new floorplan and placement, and the
flow's grid step reports every shape of both nets connected. The worst
register file's drop now lies mostly below the mesh: 3.0 mV in its M5 strap
and 1.2 mV in its pins. With the stated macro powers (1.0 mW for each
register file and 2.0 mW for each residual macro, in place of Liberty's 6.43
and 4.77 mW), the drop on the placement of run 005 falls from 0.85% with the
old grid to 0.64% with the new, and the rebuilt layout reads 0.77%, at a
clock buffer (112.59, 96.93 um) rather than at a register file. The M8
straps and the V7 and V8 arrays doubled (117 arrays of each a rail), and the
M9 strap beside the column now carries 23.1 mA of the block's 72.6 mA,
against 15.5 mA before.

Not checked
-----------

The sign-off's DRC, LVS, routing, slack, clock and electrical checks were not
run on the new layout, nor the stage-slack table, the clock report or the
own checks. The moved M7 straps and the added V7 and V8 arrays use the same
via definitions as run 005, whose DRC passed, but the KLayout deck has not
seen them. Routability-driven placement sees the straps, so the new layout
and the control differ in placement too, and the 2.1 ps of hold between them
is not the grid's alone; no second seed was run. The control's IR figures
miss the 9.4% of its power whose instances were renamed, which lies in the
standard cells, so its worst standard cell is not given. The shares by level
rest on the macros' Liberty power, which is larger than the stated figures.
