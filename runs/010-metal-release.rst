Run 010: release 1.2 as a metal-only ECO on spare cells
=======================================================

Release 1.2 lets a write to ``CTRL`` with bit 1 set clear all six event
counters in one core cycle, and gives ``ID`` 0x1CE0_0102 (specification,
Revisions; finding H1). It reaches the layout as a metal-only ECO on the
routed database of release 1.1: spare cells that 1.1 placed are wired to the
fix, and no cell is added, removed, moved or resized. Commit 3164c3c was
cloned into an empty checkout with ``build/`` linked to an empty folder, and
one command rebuilt everything::

    make signoff SIGNOFF_FLAGS=--record PICTURE_RUN=010

It rebuilt the 1.0 flow and checked its database against run 008's digests
(equal), ran the ECO of 1.1 and checked its final database against
``eco/metal_start.sha256`` (equal), ran the metal-only stage, wrote the views
of 1.2, ran the whole sign-off on ``signoff/silkworm_ice_metal.toml`` and
then the own checks, in 107 minutes. The sign-off run alone took 96 minutes, against 58 in run 009,
because a CI rehearsal and the unit-bench work ran beside it for its first
half.

A first start of run 010 at commit e09a063 was stopped after its rebuilt
check failed: the committed Liberty models came from the layout before the
spare buffers (the clock's constraint read 1048.9 ps at SS against the
rebuilt 998.8 ps). The models were stamped again from the final layout
(commit 3164c3c) and the run was started anew from an empty build folder.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 998 s
   PASS  slack        36 of 36 items passed, 2613 s
   PASS  ir           2 of 2 items passed, 5084 s
   PASS  drc          3 of 3 items passed, 5631 s
   PASS  gatesim      24 of 24 items passed, 5639 s
   PASS  mutants      2 of 2 items passed, 5780 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS silkworm_ice_metal: 30 passed; not applicable: antenna, levels, faults, record

``runs/010/signoff-summary.txt`` holds every check's line and the main
figures, and ``runs/010/own-checks.txt`` the own checks.

The start of 1.2
----------------

Run 009's digests of the 1.1 database were not written down, so they cannot
be compared. The start of 1.2 is shown to be release 1.1 in two steps. The
rebuilt 1.0 database equals run 008's by the digests of ``eco/start.sha256``,
and the rebuilt 1.1 views equal the hand-off views committed from run 009
byte for byte (LEF, both Liberty models and the port model), so the ECO of
1.1 gave the same layout as in run 009. The digests of that rebuilt 1.1
database now stand in ``eco/metal_start.sha256``, and ``make metal-start``
compares every later rebuild with them (``make metal-start-bad`` sees a
changed digest fail). Run 010 rebuilt it with the same digests.

The edits
---------

The 1.1 netlist has no single clear net per counter: synthesis reads each
counter's address decode and ``write`` at several gates of the counter's
logic. A bit-parallel simulation of the 1.1 netlist with the address swept
found the nets by function: the decode of each counter's address and its
complement, the decode of ``CTRL`` (``eco_net_43_Y``), write data bit 1
(``_021177_``) and the decode of address 0 (``eco_net_61_Y``). The edits in
``eco/metal_patch.txt`` widen each counter's decode to decode or (address
``CTRL`` and data bit 1): a NAND2 makes the clear-all term, and for each
counter a NAND2 and an inverter give the widened decode and its complement,
which take the pins of the counter's logic that read the old decode. Bit 0
of ``OCC_ABORT`` also read ``OVERRUN``'s clear, which 1.1 could never meet
with its own; that pin moves to a net with the reset level, which is what the
term gave there. ``ID`` bit 0's term for address 0 moves to a spare tie-low
net, and an inverter and a NOR2 mask the first of the five terms of bit 1
while the address is 0.

``scripts/metal_patch.py`` simulates the 1.1 database netlist with the edits
against the synthesized 1.2 RTL, 6 x 8,192 vectors with the address swept
and every register and input random. Before the edits 98 of 14,753 register
inputs and outputs differ, all of them counter bits and the two read-data
bits; after them none. Without the ``OCC_ABORT`` move, bit 0 of that counter
differs in 6 vectors, which ``make metal-patch-bad`` requires. Sign-off's
equivalence check and its RTL check then judge the final netlist.

Timing
------

The first layout of the edits met timing in the router's own report, which
read no wires (a missing ``-for_timing``). Sign-off's slack check on it
(``--only slack``, not a numbered run) failed by 10.7 ps on 3 endpoints,
bits of ``EST_DROP``:

.. code-block:: text

   fail setup/func/SS: -0.010727 ns (at least 0), u_reg_bridge.acc_addr[2]$_DFFE_PP_/QN
        to u_regs.counter_q[72]$_DFFE_PP_/D; 3 of 28390 endpoints miss, by 0.02504 ns in all

The path ran through the clear-all NAND2, which drove six loads in three
groups (86 ps, 160 ps slew), and then through the counter's clear enable,
an AO32x1 with 23 loads (117 ps) and an INVx1 with 18 (102 ps). Spare BUFx4
cells now drive the clear-all term and take the loads of the enables of
``EST_DROP`` and ``OVERRUN`` (each inverter stays alone on its AO32).
``EST_DROP``'s inverter keeps its own loads, because its net reaches M7 and
rewiring it changed that mask in a trial. With the buffers, sign-off's slack
check on the same edits passed at +25.4 ps, and the router's report, now on
extracted wires, reads at least +44.4 ps setup and +74.9 ps hold through the
spares.

Spares used
-----------

Nineteen spares of the groups ``spare_4_2``, ``spare_4_3`` and ``spare_4_4``
(grid row 4, columns 2 to 4, beside the register bridge) carry the change.
The table gives each spare, the net that it now drives, and the worst setup
slack at SS and hold slack at FF of the paths through it, from the router's
report on extracted wires (``make metal-timing``, ``runs/010/metal-timing.txt``).
Sign-off's slack check reads the whole block at +25.4 ps setup and +12.9 ps
hold, the same as run 009, so no path through the spares is the worst.

=======================  =====  ========  ==========================  ========  =======
spare                    group  kind      net it drives               setup SS  hold FF
=======================  =====  ========  ==========================  ========  =======
``spare_4_3_nand0``      4_3    nand      ``clear_all_n_unbuffered``  47.4      108.1
``spare_4_3_buffer0``    4_3    buffer    ``clear_all_n``             47.4      108.1
``spare_4_3_nand2``      4_3    nand      ``clear_decode_0``          154.5     108.1
``spare_4_3_inverter2``  4_3    inverter  ``clear_decode_0_n``        154.5     138.5
``spare_4_3_nand1``      4_3    nand      ``clear_decode_1``          44.4      108.8
``spare_4_3_inverter0``  4_3    inverter  ``clear_decode_1_n``        44.4      108.8
``spare_4_4_nand0``      4_4    nand      ``clear_decode_2``          49.1      108.1
``spare_4_4_inverter0``  4_4    inverter  ``clear_decode_2_n``        49.1      108.1
``spare_4_4_nand1``      4_4    nand      ``clear_decode_3``          76.8      130.3
``spare_4_4_inverter1``  4_4    inverter  ``clear_decode_3_n``        76.8      130.3
``spare_4_4_nand2``      4_4    nand      ``clear_decode_4``          55.5      136.1
``spare_4_3_inverter1``  4_3    inverter  ``clear_decode_4_n``        55.5      136.1
``spare_4_2_nand2``      4_2    nand      ``clear_decode_5``          88.6      118.4
``spare_4_2_inverter2``  4_2    inverter  ``clear_decode_5_n``        88.6      118.4
``spare_4_4_inverter2``  4_4    inverter  ``id_term_n``               322.0     113.7
``spare_4_3_nor2``       4_3    nor       ``id_term``                 322.0     113.7
``spare_4_3_buffer2``    4_3    buffer    ``clear_enable_4``          80.6      97.0
``spare_4_3_buffer1``    4_3    buffer    ``clear_enable_3``          103.7     74.9
``spare_4_4_buffer0``    4_4    buffer    ``clear_enable_3_n``        76.8      90.1
=======================  =====  ========  ==========================  ========  =======

Each spare was taken as the nearest free one of its kind to the pins that it
joins, up to 26.5 um from their centre, because the three nearest groups ran
out of NAND2 and inverter cells. The integration notes give the cells left in
each group.

Masks
-----

The frozen check compares the final layout with the 1.1 database and passes
15 of 15 items: ports, pins, pin order, outline, placement, clock tree and
base layers unchanged, and no change on V0, M7, V6, V7, M8, V8, M9 and V9.
Cells added, removed, moved and resized are all 0, and 40 nets were routed
again: the 39 edited nets and one neighbour that the router moved to make
way. A comparison of the two DEFs shows wires and vias changed on M1 to M6
and V1 to V5, so a metal-only revision of 1.1 needs 11 new masks (M1, V1, M2,
V2, M3, V3, M4, V4, M5, V5, M6). The nets that the fix rewires already reached
M4 to M6 in 1.1, and the router replaces a rewired net's wires whole, so those
layers change even where the new routes stay lower. Without a layer range two
new nets took M7, and one rewired net of ``EST_DROP``'s enable reached M7, so
the range and the choice of nets keep M7 and above as released.

Release run
-----------

The release run was made on the same build at commit ce2a387, which adds only
documents, run records and a tools log excerpt to 3164c3c, so the layout's
inputs are those signed off above::

    signoff run -j 6 signoff/silkworm_ice_metal.toml --release --out build/signoff/release

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS silkworm_ice_metal: 31 passed; not applicable: antenna, levels, faults

Its lines are in ``runs/010/release-summary.txt``. ``signoff/pending`` is
empty, so release 1.2 is commit ce2a387.

What was not run or not met
---------------------------

- Run 009's own digests of the 1.1 database were never written, so the start
  is shown equal to run 009's through the 1.0 digests and the committed 1.1
  views, not by a digest of its own (see above).
- The router's slack report through the spares is its own reading; sign-off
  reports only the block's worst paths, which are elsewhere.
- The edits are checked by random simulation with the address swept before
  the layout step; the proofs are sign-off's equivalence and RTL checks on
  the final netlist.
- The mutant draw has no mutant in the clear of all six. Two planted faults
  in the register file's unit bench and two hand-made faults in the top-level
  bench stand in for it.
