Silkworm-ICE integration notes
==============================

Silkworm-ICE reaches you as a flat ASAP7 hard macro of 199.584 x 142.560 um
that estimates the interference covariance of one 100 MHz carrier and whitens
its channel estimates, at 983.04 MHz. The baseband top places four instances,
one per carrier. These notes give what
you need to place, clock, feed and connect them. The figures come from the
hand-off views of run 009 and its sign-off unless a row says otherwise.
Release 1.2 (run 010) keeps them: its sign-off gives the same timing, power
and IR drop, and its timing models differ from 1.1's by at most 1.3 ps.

This is release 1.2 of the block, and its ``ID`` register reads 0x1CE0_0102.
Release 1.1 let a register write to the address of one of the six event
counters clear that counter. Release 1.2 adds a write to ``CTRL`` with bit 1
set, which clears all six in the same core cycle. ``CTRL[1]`` is not stored
and reads 0, and ``CTRL[0]`` takes the written bit as before. Release 1.1 was
an ECO on the routed layout of 1.0, and 1.2 is a metal-only ECO on that of 1.1,
so the outline, the pins, the power grid, the clock entry and every cell are
those of 1.1. The interface document gives the register map and the outcome
of a clear in the cycle in which its counter counts (Register map, Where
requests meet). The macros have only a typical timing view, so the timing,
power and IR figures are estimates. Release 2.1 is a faster grade of 1.2 for
the same slot, at 1105.92 MHz, and *Speed grade 2.1* below gives what changes
for you. Release 3.0 is a compact derivative of 1.2 at 983.04 MHz in a
smaller outline, and *Compact derivative 3.0* gives its footprint and what
differs. Release 4.0 is its low-power revision for the same slot, at less
than half the power, and releases 4.1 and 4.2 are that revision with a
covariance exponent sized from the occasion's energy, one bit finer in 4.2.
*Low-power revision 4.2* gives its power, supply current and what differs
from 3.0, 4.0 and 4.1. Under strong interference, levels given per
interferer and port in power, releases 1.0 to 4.0 fail the testbench's
interference case at 9.3 dB on three seeds of five, and 4.1 at 17 to
18 dB. Release 4.2 clamps a pivot in at most one run in 100 up to 21.0 dB
with two interferers and 20.5 dB with three, and whitens within 0.15 of a
floating-point whitener in all but at most one run in 100 up to 19.5 and
18.5 dB (specification, Covariance and exponent). Take 4.2 for a new top.

Outline and obstructions
------------------------

The abstract places the origin at the southwest corner, and the outline runs
to the northeast. It states no ``SYMMETRY``, and the arrangement under *Four
instances* keeps all four at N, as drawn. What the other orientations
do to the pins is given there too.

.. include:: generated/pins.rst
   :start-after: .. outline
   :end-before: .. obstructions

The abstract obstructs each metal layer from M1 to M9 over the whole outline,
and the threshold-voltage layers too:

.. include:: generated/pins.rst
   :start-after: .. obstructions
   :end-before: .. signal pins

You can therefore route over the block on none of M1 to M9. M1 to M7 hold the
block's signals and M8 and M9 its power grid, and the abstract does not say
where the free tracks lie. Of the routing layers only Pad, above M9, is left
open, with the V9 cuts below it. Your signals must therefore run in
the channels between the instances, which is why the channels below are sized
from the buses.

Pins
----

The stream pins are on M4 on the west and east edges, and the register port,
clock, reset and scan pins on M5 on the north and south edges. Each pin is
0.024 um wide and reaches 0.084 um into the outline. Within a group the pins
follow the order given, at the pitch given. Spans and pitches are in um, and
spans count from the southwest corner along the edge.

.. include:: generated/pins.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

The tables in this section and the supply table below are written from the
hand-off LEF by ``make integration-doc``. Run it again whenever the views are
rebuilt.

Clocking
--------

``clk`` enters at the southwest corner, on the south edge 5.87 um from the
west corner, with ``rst_n`` beside it. A trunk inside the block carries it to
the centre of the register mass, where the tree is built. Your clock tree
must deliver ``clk`` to each instance's pin early by the insertion delay
below, at both corners, so that the block's registers and your neighbours'
registers see the same edge.

=======  =================  ========  ========  ==============================
corner   insertion delay    mean      skew      command
=======  =================  ========  ========  ==============================
SS       270.0 to 318.6 ps  309.6 ps  48.6 ps   ``make clock-report``
FF       168.5 to 200.5 ps  188.7 ps  32.0 ps   ``make integration-clock``
=======  =================  ========  ========  ==============================

Both rows are late arrivals from the ``clk`` pin to every register and macro
clock pin, with the 5% OCV derate, on the final layout of run 009 with the SPEF
of that corner from the views. ``make integration-clock`` also repeats the SS
row, with the same figures. The port budgets below count from the mean
arrival at the registers, which the sign-off command takes midway between the
early and late arrivals: 287.7 ps at SS, 216.1 ps at TT and 176.8 ps at FF
(sign-off of run 009). Balance your tree against these.

``cfg_clk`` enters at the north edge as the first pin of the register port,
and clocks only the config side of the register bridge. It is asynchronous to
``clk``, so your ``cfg_clk`` tree need not be balanced against ``clk``. Its
mean arrival inside the block is 46.6 ps at SS and 25.5 ps at FF (sign-off of
run 009). You can stop ``cfg_clk`` while no register access is under way
(``reg_req`` and ``reg_ack`` low). The core runs on, and the register port
works again when the clock returns.

Port budgets
~~~~~~~~~~~~

The neighbours must meet these budgets (specification, Timing targets). An
input budget is the time from the clock edge at the block's registers to the
arrival of the data at the pin, and an output budget is the time that the
block leaves for your wire and the neighbour's setup. The hold side of every
budget is 0 ps. An input must therefore not change before that edge, and a
neighbour's hold time, less the wire delay to it, must not exceed 0 ps. A
stream's budget applies to its ``tready`` too.

=======================================  ========  ===================  ==================================
ports                                    way       budget               neighbour
=======================================  ========  ===================  ==================================
``srs_tdata``, ``tvalid``, ``tlast``,    in        460 ps               FFT, adjacent on the west
``tuser``; ``srs_tready``                out       460 ps
``est_tdata``, ``tvalid``, ``tlast``,    in        550 ps               estimator, across the die
``tuser``; ``est_tready``                out       550 ps
``wht_tdata``, ``tvalid``, ``tlast``,    out       410 ps               weight computation, adjacent on
``tuser``; ``wht_tready``                in        410 ps               the east
``reg_req``, ``reg_we``, ``reg_addr``,   in        5 ns on ``cfg_clk``  register host
``reg_wdata``
``reg_ack``, ``reg_rdata``               out       5 ns on ``cfg_clk``  register host
``scan_in``, ``scan_out``                in, out   2.5 ns, shift mode   test controller
=======================================  ========  ===================  ==================================

In shift mode both clocks run at 100 MHz and ``scan_en`` and ``scan_mode``
are 1. In functional mode you must hold both at 0.

Resets
~~~~~~

Each reset may be asserted and released at any time, since the block
synchronizes both edges in the reset's own domain (specification, Resets).
Hold each low for at least its minimum length, with its clock running:

=============  ======================  ==================================================
reset          minimum length          what it clears
=============  ======================  ==================================================
``rst_n``      64 ``clk`` cycles       every core-domain unit, the settings and counters
``cfg_rst_n``  8 ``cfg_clk`` cycles    the config side of the register handshake
=============  ======================  ==================================================

The specification sets no order between the two. Either can be applied alone
while the other domain runs, or both together. A register access that meets
either reset is held or abandoned as the interface document gives (Resets and
the register handshake). While the core domain is in reset, ``srs_tready``,
``est_tready`` and ``wht_tvalid`` are low, so no neighbour sees a transfer,
and ``reg_ack`` is low while the config domain is in reset. After the core
reset the settings are back at their reset values, so the host must load the
settings again.

You can also clear each event counter on its own with a register write to its
address. This leaves the settings and the factor as they are, so you need not
reset the core to start a new counting interval.

Power
-----

The block's power grid is given in the specification (Floorplan). It is fed
only through its M9 straps, which are its supply pins:

.. include:: generated/pins.rst
   :start-after: .. supply pins
   :end-before: .. end

Your grid joins these straps from above. The abstract leaves V9 and Pad open
over the block, so straps of yours on Pad, which runs east to west, can cross
the whole column and drop V9 vias onto every pin strap that they cross. An M9
strap of yours must lie on a pin strap, at its x, because the pins lie
under the M9 obstruction. The instances of the column share one x, so their
pin straps line up, and one such strap can feed the same pin strap of all
four. ``make integration`` does not build or check your grid.

The figures below are the ones to update when the grid changes. The power is
that of the bench's workload run at TT (0.7 V), and the IR drop is static, with
ideal supplies on the nine M9 pins of each rail. The 3% limit holds per rail
for the whole chip, and your grid's drop adds to the block's, so your grid may
drop only what is left at the block's pins.

================================  ===============================  ==============================
figure                            value                            from
================================  ===============================  ==============================
power on the workload             51.0 mW, of which the macros     run 009, sign-off power check
                                  33.6 mW
current per rail                  72.8 mA                          run 009, 51.0 mW at 0.7 V
IR drop at the pins, VDD          1.14% (8.0 mV), worst at         run 009, sign-off IR check
                                  ``u_cov_store.u_ram_1.u_macro``
IR drop at the pins, VSS          1.12% (7.8 mV)                   run 009, sign-off IR check
left for your grid                1.86% (13.0 mV) on VDD,          run 009, 3% less its drops
                                  1.88% (13.2 mV) on VSS
four instances                    204 mW, 291 mA per rail          run 009, four times one
================================  ===============================  ==============================

The specification (Power grid) budgets the block at 1.5% and leaves you the
rest. The sign-off's power takes the macros' Liberty figures (6.43 mW for
each register file, 4.77 mW for each residual macro), which exceed the
specification's 1.0 and 2.0 mW, so the drop above is an upper bound: with the
specification's figures the block dropped 0.77% (run 007). The M9 strap
beside the register-file column carries about a third of the block's
current, so feed it first.

Four instances
--------------

Place the four instances in one column, all at N (R0), with a channel on each
side. The column's west side faces the FFT, which sends each SRS stream
straight across the west channel to its pins. The four estimate streams come
from the estimator across the die and run north along the west channel to
their pins, so they are likely to need repeaters to meet their 550 ps. The
east side faces the weight computation, which takes each whitened stream
straight across the east channel. Each register port opens into the channel
above its instance. Its bus runs east to the east channel and then north, with
the scan pins of the instance above, to the register host and test controller,
which this arrangement puts beyond the column's north end. The clock spine
runs north in the west channel beside the four core resets. A tap in the
channel below each instance reaches its ``clk`` pin at the southwest corner.

.. image:: integration_top.png
   :width: 240
   :alt: trial top of four instances in one column

The picture shows the trial top that ``make integration`` builds. The
instances show their M9 supply straps. The ways out of the streams are drawn
on M4 across the west and east channels, those of the register ports on M5
into the channels above, and the clock spine on M7 with its taps on M6.

Channels
~~~~~~~~

A channel's width is the number of wires at its fullest section divided by
the wires that fit in one um of width. That is the routing share times the
sum of one over the pitch of each layer that runs along the channel: M3, M5
and M7 for a channel that runs north, M2, M4 and M6 for one that runs east,
with pitches of 0.036, 0.048 and 0.064 um each way. M1 is left to the cells
in the channel. The trial gives the buses half of each layer's tracks
(``INTEGRATION_SHARE``), leaving the rest to your power straps, the
repeaters' pins and the turns into the pin rows. The spine counts as four
tracks, for a wire of double width and its two shields. A channel that
crosses the column also carries a VDD and VSS pair of M8 straps, each 1.6 um
wide and 1.6 um apart like the block's own, so it is at least 4.8 um wide
(``INTEGRATION_STRAPS``). The trial rounds each width up to the 2.16 um row
grid (eight rows). Widths are in um.

.. include:: generated/integration_top.rst
   :start-after: .. channels
   :end-before: .. instances

The column is 223.344 x 602.640 um with its channels, and the instances stand
at a pitch of 149.04 um:

.. include:: generated/integration_top.rst
   :start-after: .. instances
   :end-before: .. end

Your spine must reach each ``clk`` pin with the same delay, or within the
skew that your neighbours' budgets leave, since each instance's budgets count
from its own clock. The top instance's pin is 447 um farther along the spine
than the lowest one's.

Orientations
~~~~~~~~~~~~

Mirroring an instance moves its pins with it. Only N keeps ``clk`` at the
southwest corner:

===========  ================  ====================  ==============  =============
orientation  ``clk``           SRS and estimate      whitened        register port
===========  ================  ====================  ==============  =============
N (R0)       southwest corner  west                  east            north
FS (MX)      northwest corner  west                  east            south
FN (MY)      southeast corner  east                  west            north
S (R180)     northeast corner  east                  west            south
===========  ================  ====================  ==============  =============

FN and S turn the streams away from their neighbours, so don't use them in
this arrangement. FS keeps the streams on their edges, with the SRS pins in
the lower part of the west edge and the estimate pins above them. It brings
``clk`` to the northwest corner and the register port to the south edge. If
you mirror an instance that way, your spine must reach its northwest corner
through the channel above it, and its register bus leaves through the channel
below. The insertion delay is unchanged, because the block's own tree turns
with it. A rotation by 90 degrees puts the streams on the north and south
edges and does not fit the column.

Checking the arrangement
~~~~~~~~~~~~~~~~~~~~~~~~

``make integration`` reads the technology LEF and the hand-off LEF, places
the four instances as tabulated in a trial top of the column's size, and
checks that they lie inside it and overlap nothing, that each gap is at
least as wide as its channel needs, and that each instance's SRS and
estimate pins face west, its whitened pins east and its register port north,
and that its ``clk`` pin lies on the south edge within 8 um of the southwest
corner. It also
checks that the way out of each pin group and the spine's taps cross no
instance. It writes the tables and the picture above and ends with PASS or
FAIL. ``make integration-bad`` runs it on the arrangements of
``tests/cases/integration_bad``, one with the third instance mirrored (FN)
and a 2.16 um channel above it, and one with two instances overlapping and the
fourth reaching past the column's north edge. Each must fail with exactly the
faults listed beside it. To try an arrangement of your own, give
``INTEGRATION_DIE`` (width and height) and ``INTEGRATION_PLACES`` (name, x, y
and DEF orientation of each instance) on the make command line.

Hand-off views
--------------

The views that you place and time the block with are committed in the
``handoff/`` folder, so you can take them from a checkout without running the
layout flow:

========================  ===============================================  =================
file                      content                                          corner
========================  ===============================================  =================
``silkworm_ice.lef``      abstract: outline, pins, obstructions
``silkworm_ice_ss.lib``   timing model                                     SS, 0.63 V, 100 C
``silkworm_ice_ff.lib``   timing model                                     FF, 0.77 V, 0 C
``silkworm_ice.v``        port-only model: every port with its direction
                          and width, in the order of the routed netlist
========================  ===============================================  =================

The first line of each file says that it is generated, by which command, and
from which release's layout. ``make handoff-views`` writes all four from the
views of the routed layout: it replaces the first line of the LEF and of both
Liberty models, writes the port-only model from the routed netlist, and copies
the four files into ``handoff/``. ``make signoff`` writes them again from the
layout that it rebuilds, and the sign-off command's rebuilt check compares
each committed file with the one just built. ``make handoff-check`` compares
them byte for byte, and ``make handoff-check-bad`` sees it fail on a folder
with one line edited, one file missing and one file too many.

Read the port-only model where your tools need the block's ports but not its
logic, such as the top's synthesis or lint. It has no function and no timing.

The other views are build products. ``make views`` writes those of 1.0 into
``build/flow/views``, ``make eco-views`` those of 1.1 into
``build/eco/views``, and ``make metal-views`` those of 1.2 into
``build/metal/views``. The present ones are from run 009.

========================  ===================================  ====================
file                      content                              corner
========================  ===================================  ====================
``silkworm_ice.gds``      merged layout
``silkworm_ice.v``        routed netlist
``silkworm_ice.sdc``      functional constraints as written    SS libraries
                          from the final layout
``silkworm_ice_ss.spef``  parasitics of the routed layout      SS
``silkworm_ice_ff.spef``  parasitics of the routed layout      FF
========================  ===================================  ====================

Spare cells
~~~~~~~~~~~

From release 1.1 the block holds 740 spare cells in 37 groups spread over the
core (specification, Spare cells). They leave the pins, the abstract and the
timing models as they were, since their inputs are tied inside the block,
their outputs are open and they lie on no timed path; the 74 spare flops take
their clock from leaves of the block's tree. A later fix that uses them
changes only the block's metal and via layers, so the pins and the outline
stay, and you receive a new GDS, netlist, SPEF and timing models.

Release 1.2 is such a fix. It wires 19 spares of three neighbouring groups
near the register bridge and leaves the other 721 as they were:

=============  ====  ====  ========  ======  ===  ===  ===  ====  ========  =======
group          nand  nor   inverter  buffer  aoi  oai  xor  flop  tie_high  tie_low
=============  ====  ====  ========  ======  ===  ===  ===  ====  ========  =======
``spare_4_2``  2     3     2         3       2    1    1    2     1         1
``spare_4_3``  0     2     0         0       2    1    1    2     1         1
``spare_4_4``  0     3     0         2       2    1    1    2     1         1
each of the    3     3     3         3       2    1    1    2     1         1
other 34
all 37         104   110   104       107     74   37   37   74    37        37
=============  ====  ====  ========  ======  ===  ===  ===  ====  ========  =======

The table counts the cells left free after 1.2 (tie cells stay in use by the
free cells' inputs). The LEF and the port-only model of 1.2 equal those of 1.1
but for their first line. The Liberty models differ from 1.1's by at most
1.3 ps at SS (the clock's own constraint, 997.5 to 998.8 ps) and 0.32 ps at
FF, since the wires that the fix routed again sit beside the clock tree and
the register bridge.

Only the functional mode has constraints and timing models among the views.
The timing models leave out path exceptions given with ``-through`` or
``-to``, so they may be tighter than the block, and they do not carry the
reset ports' bounds, which ignore clock latency. Each model is written in a
session of its own with one corner's libraries loaded, the oldest library of
each family and flavour as the flow reads them. The stage-slack table is
given in *Factor engine stage slack*.

Timing models
~~~~~~~~~~~~~

You can check the timing models with ``make views-check``. It times each
model (SS with the slow libraries, FF with the fast ones) as the only
instance of a wrapper with the block's ports, under the functional
constraints, and compares every port's setup and hold slack with the routed
block timed flat with the views' SPEF under the same constraints. The
budgets count from the mean clock arrival, taken at a reference register,
while the model's arcs count from its ``clk`` pin, so the model's slacks are
moved by that register's late arrival for input setup and output hold, and
by its early arrival for input hold and output setup. Flat paths to outputs
also get credit for the clock branch that their register shares with the
reference register, which the model can't carry, so the comparison leaves it
out and you will see output slacks lower by that amount through the model.

The bound is 5 ps on every port. It covers the model's tables interpolating
the 10 fF load between points at 2.9 and 23 fF, the input driver seeing one
pin capacitance where the block has an RC net, and the 5% derate falling on
whole model arcs rather than stage by stage. ``make views-check-bad`` sees the
check fail on a model whose whitened outputs are 20 ps late, on one without
``wht_tlast``'s arcs, and on the FF check given the SS model.

The models' delay arcs carry no derate, while their setup and hold arcs
already include it. Give the block's instance the same 5% ``-cell_delay``
derate as your own cells, and add no ``-cell_check`` derate.

Speed grade 2.1
---------------

Release 2.1 is a speed grade of the block for a top whose datapath clock runs
at 1105.92 MHz, and the grade to integrate. It has the function of 1.2, and
its ``ID`` reads 0x1CE0_0102, but it is a new layout closed at a core period
of 904.22 ps. Its layout and views are those of release 2.0, which was not
signed off, and 2.1 signs them off with a corrected top-level bench, so the
figures and views below, labelled 2.0, hold for 2.1 unchanged. Its abstract has
the outline, the pins and the pin order of 1.2, and the macro name is still
``silkworm_ice``, so it replaces 1.2 in the same slot. The arrangement,
channels and orientations under *Four instances* hold for it as they stand.

The port budgets, the reset lengths in cycles and the scan mode are those of
1.2, so your neighbours meet the same figures in picoseconds. These differ:

=====================  ================================  ================================
item                   1.2                               2.0
=====================  ================================  ================================
core clock             983.04 MHz (1017.25 ps)           1105.92 MHz (904.22 ps)
insertion delay, SS    270.0 to 318.6 ps                 280.3 to 320.9 ps
insertion delay, FF    168.5 to 200.5 ps                 168.6 to 196.5 ps
power on the workload  51.0 mW                           57.4 mW
IR drop at the pins    1.14% on VDD, against 3%          1.28% on VDD, against the
                                                         block's share of 1.5%
=====================  ================================  ================================

The 2.0 figures come from run 012, and run 014, which signed off 2.1 on
the same layout, gave the same. As for 1.2, they rest on the macros'
typical-only timing view and are estimates. Power is higher, because the
clock runs 9/8 as fast. Your grid may drop 3% less the block's figure on each
rail, which leaves you at least 1.5% while the block meets its share.

The timing models of 2.0 are written under the grade's constraints. The
minimum period on their ``clk`` pin is 904.16 ps at SS and 521.63 ps at FF,
against 998.78 ps at SS for 1.2, and their setup, hold and clock-to-output
arcs differ from those of 1.2, as does the insertion delay behind them. At
SS the minimum period lies 0.06 ps under 904.22 ps, so a top that times the
block at the grade's period meets it with little to spare. You must therefore time the top against the
views of the grade, not those of 1.2. Both grades use the macro name
``silkworm_ice``, so load the views of one grade only. Each Liberty model is
written in a session of its own with its corner's libraries, so the FF model
carries the fast corner's clock-to-output.

The views of 2.0 are committed in ``handoff/fast/``, and those of 1.2 stay
in ``handoff/``:

========================  ===============================================  =================
file                      content                                          corner
========================  ===============================================  =================
``silkworm_ice.lef``      abstract: outline, pins, obstructions
``silkworm_ice_ss.lib``   timing model                                     SS, 0.63 V, 100 C
``silkworm_ice_ff.lib``   timing model                                     FF, 0.77 V, 0 C
``silkworm_ice.v``        port-only model: every port with its direction
                          and width, in the order of the routed netlist
========================  ===============================================  =================

The grade's sign-off compares each of them with the view that it rebuilds.
``make fast-views`` writes the build products of 2.0 (GDS, routed netlist,
SPEF at both corners and the functional constraints) with these views into
``build/fast/flow/views``.

The grade carries the spare array of 1.1 with more nand and inverter spares
near the register bridge and the register file (specification, Speed grade).
A later fix on those spares changes only the metal and via layers, as for
1.2.

Compact derivative 3.0
----------------------

Release 3.0 is a compact derivative of the block for a top that must place
its four instances in less area. It has the function of 1.2 at the same
983.04 MHz, and its ``ID`` reads 0x1CE0_0102, but it is a new layout in an
outline of 186.732 x 133.380 um, 12.5% smaller than that of 1.x. Its macro
name is still ``silkworm_ice``, so load the views of one release only.

The pins lie on the same edges, in the same groups and in the same order
along each edge as in 1.2, and sign-off's frozen check holds their edges and
order to 1.2's layout. Their places along the edges differ, because the
edges are shorter:

=======================  ==========  ======================  ======================
pins                     edge        1.2, um                 3.0, um
=======================  ==========  ======================  ======================
``srs_`` (69)            west        127.980 to 134.508      117.996 to 124.524
``est_`` (69)            west        60.684 to 67.212        45.804 to 52.332
``wht_`` (70)            east        54.732 to 61.356        45.804 to 52.428
register port (77)       north       85.548 to 92.844        83.628 to 90.924
scan (18)                south       96.300 to 97.932        92.076 to 93.708
``clk``, ``rst_n``       south       5.868, 5.964            5.868, 5.964
=======================  ==========  ======================  ======================

Each figure is the centre of the first and last pin of the group along its
edge, from the committed abstracts. The port budgets, the reset lengths in
cycles, the scan mode and the clock entry at the southwest corner are those
of 1.2. These differ:

=====================  ================================  ================================
item                   1.2                               3.0
=====================  ================================  ================================
outline                199.584 x 142.560 um              186.732 x 133.380 um
                       (28,452.7 um2)                    (24,906.3 um2)
insertion delay, SS    270.0 to 318.6 ps                 256.8 to 309.4 ps
insertion delay, FF    168.5 to 200.5 ps                 156.1 to 188.0 ps
minimum period, SS     998.78 ps                         997.09 ps
minimum period, FF     not given here                    573.04 ps
power on the workload  51.0 mW                           50.97 mW
IR drop at the pins    1.14% on VDD, against 3%          1.11% on VDD, 1.10% on VSS,
                                                         against the block's share of
                                                         1.5%
=====================  ================================  ================================

The 3.0 figures come from run 015 and rest, as for 1.2, on the macros'
typical-only timing view, so they are estimates. Your grid may drop 3% less
the block's figure on each rail. The timing models of 3.0
are written under the constraints of 1.x, and their arcs differ from those of
1.2, so time the top against the views of 3.0.

The power grid has the straps of 1.x, but its M9 straps sit at an offset of
their own, so that a VDD strap runs over the register-file column. The
supply pins are therefore at other x positions than in 1.2: take them from
the abstract of 3.0 when you lay your grid.

Four instances of 3.0 place in one column as under *Four instances*, with
the same channels, at a pitch of 139.86 um (133.38 um and a 6.48 um channel)
in a column of 210.492 x 565.920 um, against 223.344 x 602.640 um for 1.x.
``make compact-integration`` builds this trial top from the derivative's
abstract and checks it as ``make integration`` does:

.. image:: integration_top_compact.png
   :width: 240
   :alt: trial top of four compact derivatives in one column

.. include:: generated/integration_top_compact.rst
   :start-after: .. channels
   :end-before: .. instances

.. include:: generated/integration_top_compact.rst
   :start-after: .. instances
   :end-before: .. end

The views of 3.0 are committed in ``handoff/compact/``, with the same four
files as ``handoff/`` (*Hand-off views*), and the derivative's sign-off
compares each of them with the view that it rebuilds. ``make compact-views``
writes the build products (GDS, routed netlist, SPEF at both corners and the
functional constraints) with these views into ``build/compact/flow/views``.

The derivative carries a spare array of the fast grade's mix, with more nand
and inverter spares near the register bridge and the register file.

Low-power revision 4.2
----------------------

Release 4.0 is the compact derivative with gated macro clocks and gated
register banks, for a top whose four instances must draw less power, with
the function of 1.2 at 983.04 MHz. Releases 4.1 and 4.2 are 4.0 with the
covariance exponent sized from the occasion's energy sum, one bit finer in
4.2 (specification, Covariance and exponent), and the ``ID`` of 4.2 reads
0x1CE0_0104 (4.1: 0x1CE0_0103, 4.0: 0x1CE0_0102). Ports, registers, streams
and every cycle figure are 4.0's. Under strong interference ``EXPONENT``
reads 3 to 5 lower than in 4.0 in the bench's interference case a, and 1
lower than in 4.1 in cases a, b and c. The whitened vectors come out at their stated scale
``w * 2^(-Y - E(b)/2)`` against the true covariance, so for the same ``Y``
their values in LSB are larger than in 4.1 by about the square root of two
and smaller than in 4.0; no part reached the 16-bit limit in those cases.
Its abstract is 3.0's: the outline, every pin shape and every supply pin are
the same, and its LEF differs from ``handoff/compact/silkworm_ice.lef`` only
in its first line. Sign-off's frozen check holds its ports, pins and
outline to 3.0's routed layout. It drops into 3.0's slot, and the trial top
of four instances (``make low-power-integration``) is the same as 3.0's,
channels, origins and picture alike. The macro name is still
``silkworm_ice``, so load the views of one release only.

The supply current is the workload's power at the sign-off's typical
corner (0.7 V), which is the same on VDD and VSS:

=========================  ======================  ======================
figure                     one instance            four instances
=========================  ======================  ======================
power on the workload      23.10 mW (3.0: 50.97)   92.4 mW (3.0: 203.9)
current per rail           33.0 mA (3.0: 72.8)     132.0 mA (3.0: 291.3)
=========================  ======================  ======================

These differ from 3.0, 4.0 and 4.1 as well:

=====================  ======================  ======================  ======================  ======================
item                   3.0                     4.0                     4.1                     4.2
=====================  ======================  ======================  ======================  ======================
insertion delay, SS    256.8 to 309.4 ps       280.1 to 318.9 ps       274.3 to 318.6 ps       277.0 to 333.6 ps
insertion delay, FF    156.1 to 188.0 ps       172.5 to 194.6 ps       171.8 to 198.3 ps       169.8 to 198.6 ps
minimum period, SS     997.09 ps               1013.60 ps              996.86 ps               998.75 ps
minimum period, FF     573.04 ps               576.70 ps               563.85 ps               565.28 ps
IR drop at the pins    1.11% VDD, 1.10% VSS    0.57% VDD, 0.48% VSS    0.60% VDD, 0.84% VSS    0.56% VDD, 0.79% VSS
=====================  ======================  ======================  ======================  ======================

The 4.2 figures come from run 019 (4.1's from run 018, 4.0's from run 016)
and rest on the macros' Liberty power and typical-only timing view, so they
are estimates. 4.2 draws the same power as 4.0 to within 0.01 mW. The
block's drop is well inside its 1.5% share, so your grid may drop 2.44% on
VDD and 2.21% on VSS (3% less the block's figure), or keep to 1.5% to leave
the block its full share. The timing models are written under the
constraints of 1.x and their arcs differ from release to release: the
minimum period at SS lies 18.50 ps under the period in 4.2 (4.1: 20.39 ps,
4.0: 3.65 ps, 3.0: 20.16 ps), so time the top against the views of the
release that you place.
The clock gates inside the block need nothing from the top: they are open in
scan mode (``scan_mode`` = 1) and while ``rst_n`` is asserted.

The views of 4.2 are committed in ``handoff/low_power/``, with the same four
files as ``handoff/`` (*Hand-off views*), and the revision's sign-off compares
each of them with the view that it rebuilds. ``make low-power-views`` writes
the build products (GDS, routed netlist, SPEF at both corners and the
functional constraints) with these views into ``build/low_power/flow/views``.
The revision carries a spare array of the fast grade's mix, 672 cells in
4.2.
