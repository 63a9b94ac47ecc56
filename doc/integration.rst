======================
Surat-SALU integration
======================

Surat-SALU is the stateful ALU stage of the switch's match-action pipeline,
and the chip places it 48 times, in four pipes of twelve. You integrate it as
one hard block, the stage ``salu``. The stage contains its clock tree, its
supply mesh on M8 and M9, two action RAMs and four copies of the hardened
partition ``salu_unit``. What the stage does at its ports is given in
*Surat-SALU interface*, and how it works in *Surat-SALU specification*.

These notes describe release 2.3: release 2.1, the tape-out base of the
1.25 GHz grade with the core clock at 800 ps, with ECO 2 and ECO 3 made in
metal only at the top. A write to ``SNAPSHOT`` ends with ``apb_pslverr``, as
a write to an unmapped address does (ECO 2), and ``presetn`` no longer
clears the APB side's view of the core reset, so an access near an APB reset
is no longer refused (ECO 3). Release 2.3 is the commit and build that the
README names (run 051). Its partition is release 2.1's, and the top keeps
every cell, pin and wire of M4 and above of release 2.1, so every figure
below that depends on the layout is release 2.1's (run 046) unless it names
run 049 or 051. Power and IR drop are estimates, for the reasons given under
"Power".

Release 2.1 (commit 63f42f8) is the tape-out base, and ``make signoff``
builds it, then release 2.2 (commit 71114d5) on it, then release 2.3.

Release 2.0 (commit a534001) and release 1.2 at 1,000 ps (commit c30aab3)
stay available. ``make release-2.0`` and ``make release-1.2`` check their
commit out into the build folder and run its own ``make signoff`` there.
``make release-1.2`` takes about an hour and a half. ``make release-2.0``
took 59 min 42 s in run 048, with the top's steps on CPUs that other work
shared.


Changes against release 2.2
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 2.2
     - Release 2.3
   * - APB access whose first access edge is the first or second ``pclk``
       edge after ``presetn`` falls
     - ends at once with ``apb_pslverr`` and no effect
     - cut by the APB reset, with none or its own full effect, as
       *Surat-SALU interface*, section "APB reset", gives
   * - APB transfer with ``presetn`` falling one to three ``pclk`` edges
       after its first access edge
     - held until the APB reset cuts it
     - answered ``OKAY`` where the answer comes before the first APB reset
       edge, and cut otherwise
   * - APB registers that the APB reset does not clear
     - sample a flag that ``presetn`` clears asynchronously
     - take only signals that change at ``pclk`` edges
   * - ``presetn`` in the functional constraints and crossings
     - bounded to the APB reset synchronizer and the core-reset
       synchronizer
     - bounded to the APB reset synchronizer alone (``salu.func.sdc`` of
       the hand-off)
   * - cells of the stage and the partition
     -
     - the same, in the same places: no cell used, added, removed, moved or
       resized
   * - nets routed again
     -
     - 3, at the top, on M2 and M3
   * - mask layers with changed shapes
     -
     - top: M1, V1, M2, V2, M3; partition: none
   * - pins, abstracts, outline, layers above M3, clock tree
     -
     - the same

The change is metal only. Each of the two flops of the core-reset
synchronizer (``u_apb.u_core_reset_sync``) had its clear pin on the buffered
``presetn`` net. ECO 3 moves each clear pin to the tie-high net that already
holds the same flop's set pin, from a tie cell beside it, and prunes the two
branches of the ``presetn`` net back to its wires on M4, which stay. A
layer-by-layer comparison with release 2.2's stream (``make eco3-masks``, in
the hand-off as ``salu_from_2.2.csv``) finds these layers changed:

.. list-table:: Layers of the stage that differ from release 2.2 (run 051)
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - GDS
     - Difference
   * - M1
     - 19/0
     - 1 polygon, the first metal of one VIA12
   * - V1
     - 21/0
     - 1 cut (VIA12)
   * - M2
     - 20/0
     - 13 polygons, 0.018 um2 of wire
   * - V2
     - 25/0
     - 8 cuts (VIA23)
   * - M3
     - 30/0
     - 12 polygons, 0.013 um2 of wire

No other layer and no placed cell differs. Against release 2.1 the same five
layers differ, with both ECOs' changes (``salu_from_2.1.csv``). For the
chip, release 2.3 costs the masks of M1, V1, M2, V2 and M3 over the stage
again, and no other.

Is it a drop-in replacement?
----------------------------

For releases 2.2 and 2.1, yes. The outline, every pin, the abstracts, the
clock tree and the layers from V3 up are release 2.1's, as for release 2.2.
The stage's Liberty views differ from release 2.1's by at most 0.17 ps at SS,
0.11 ps at TT and 0.08 ps at FF, as release 2.2's do, except ``presetn``.
Its setup and hold arcs against ``pclk`` now come from the APB reset
synchronizer alone: the setup requirement falls by up to 7.45 ps at SS (5.07
at TT, 3.67 at FF), and the hold requirement rises by 2.2 ps at SS (1.5 at
TT, 2.1 at FF) (``make eco3-handoff-compare``, run 051). An APB master or reset controller built for
release 2.2 needs no change: release 2.3 answers the accesses near an APB
reset as the interface always gave.


Release 2.2 against release 2.1
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 2.1
     - Release 2.2
   * - APB write to ``SNAPSHOT``
     - ends OKAY with no effect
     - ends with ``apb_pslverr`` and ``apb_prdata`` 0, with no effect
       (*Surat-SALU interface*)
   * - compare operators 6 and 7
     - never match
     - never match (the planned strict greater-than stopped at the
       partition's layout)
   * - cells of the stage and the partition
     -
     - the same, in the same places: no cell added, removed, moved or
       resized, fill included
   * - spare cells used
     -
     - 2 of the top's 704 (``spare_c20_nand2_0``, ``spare_c20_inv_0``)
   * - nets routed again
     -
     - 5, at the top, on M1 to M3
   * - mask layers with changed shapes
     -
     - top: M1, V1, M2, V2, M3; partition: none
   * - pins, abstracts, outline, layers above M3, clock tree
     -
     - the same

The change is metal only. The top's ECO joins two spare cells of cluster c20,
beside the control block, to the ``SNAPSHOT`` decode: they qualify one input
of the decode gate with not-a-write, so that a write drops out of the local
targets and of the read-data select. The five changed nets were routed again
on M2 and M3 with every other wire held. A layer-by-layer comparison of the
two releases' streams (``make eco2-masks``, in the hand-off as
``salu.csv`` and ``salu_unit.csv``) finds these layers changed:

.. list-table:: Layers of the stage that differ from release 2.1 (run 049)
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - GDS
     - Difference
   * - M1
     - 19/0
     - 18 polygons, the first metal of 18 added or removed VIA12
   * - V1
     - 21/0
     - 18 cuts (VIA12)
   * - M2
     - 20/0
     - 184 polygons, 1.08 um2 of wire
   * - V2
     - 25/0
     - 107 cuts (VIA23)
   * - M3
     - 30/0
     - 156 polygons, 0.26 um2 of wire

No other of the stream's 43 layers differs, no placed cell differs, and
every difference lies in the top's own cell ``salu``.

The partition's stream is release 2.1's own file. For the chip, release 2.2
costs the masks of M1, V1, M2, V2 and M3 over the stage, and no other.

Is it a drop-in replacement?
----------------------------

For release 2.1, yes. The outline, every pin's name, layer, shape and
position, the abstracts of the partition (byte for byte) and of the stage
(pin for pin, with its supply pins listed in another order, run 049) and the
clock tree are release 2.1's, and the layers from V3 up are
unchanged, so the stage takes the same place, the same bumps and the same
routing above it. The stage's Liberty views differ from release 2.1's
by at most 0.17 ps at SS (on ``apb_penable``, ``apb_psel`` and ``pclk``
against ``pclk``), 0.11 ps at TT and 0.08 ps at FF, from the wires of the
changed nets (``make eco2-handoff-compare``).

Spares left
-----------

The top has 702 of its 704 spare cells free: cluster c20 gave one inverter
and one NAND2 and keeps 14, and the other 43 clusters are whole. The reach
to a cluster that still holds a free cell of each kind is 14.69 um from the
top's row samples and logic cells, as in release 2.1, and every logic cell
stays within 14.20 um of a cluster. The partition keeps all 224 of its
spares. No spare flop was used at either level.


Changes against release 2.0
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 2.0
     - Release 2.1
   * - pin positions
     - placed by the pin placer within regions, in no set order
     - placed by script at the frozen plan of the specification
       ("Partition pin plan" and "Pin plan of the top")
   * - stage signal pins moved
     -
     - 799 of 801, all on their release 2.0 edge and layer
   * - partition signal pins moved
     -
     - 312 of 326, all on their release 2.0 edge and layer
   * - spare cells
     - none
     - 14 clusters of 16 cells in each partition and 44 at the top, 1,600
       in the stage (specification, "Spare cells")
   * - output registers of the stage
     - placed by the placer in the east band
     - on the east edge beside their pins
   * - rows under the partition's register-array channels
     - open to cells
     - eight rows under each channel kept free by a soft blockage
   * - outline, pin names, layers, edges, ``clk`` pin, M9 straps
     -
     - the same
   * - function, constraints, budgets, clocks, RTL
     -
     - the same

The pin plan is frozen from release 2.1 on. A later release keeps every
pin's name, layer, shape and position, and a release that has to move a pin
lists every moved pin in its integration notes.

Is it a drop-in replacement?
----------------------------

For release 2.0, not pin for pin, and this is the last release that moves
pins. The outline, the pin names, directions, layers and edges, the ``clk``
pin and the M9 supply straps are release 2.0's, so the stage takes the same
place in the chip floorplan and the same bumps. But 799 of the stage's 801
signal pins moved along their edges into bit order. Only ``clk`` and
``hdr_data[0]`` kept their exact positions. The header, match and APB groups
and the results of the east column kept their spans within 1.8 um, so the
routes of the neighbours keep their shape and only their order along the
edge changes. The results of the west column moved from the two ends of the
east edge to beside the east column's results, and the scan pins moved from
two clusters to one group west of ``clk``.

``make footprint-2.0`` compares both levels' pins with a build of release
2.0 and writes every moved pin with its old and new position. The tables of
run 046 against run 043 are committed as ``doc/pins/salu_moves_2.0.csv`` and
``doc/pins/salu_unit_moves_2.0.csv``. Route the abutting crossbar, the match
tables and the result consumers again from release 2.1's LEF abstract.

The partition is internal to the stage, but its abstract is handed off too.
It keeps its outline, its pin names, layers and edges and its ``clk`` pin.
312 of its 326 signal pins moved within their release 2.0 spans, and
``res_valid`` and ``res_pred`` moved below the result data.


Release 2.0 against release 1.2
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 800 ps
   * - ``hdr_*`` input budget outside the stage
     - 355 ps
     - 284 ps
   * - ``match_*`` input budget
     - 445 ps
     - 356 ps
   * - ``res_*`` output budget
     - 400 ps
     - 320 ps
   * - minimum length of ``rst_n``
     - 12 ``clk`` cycles
     - 15 ``clk`` cycles
   * - slew at the clock pins of the stage's trees
     - not limited
     - at most 80 ps at SS and FF, in both modes
   * - function
     - update codes 10 and 11 saturate (ECO 1)
     - the same, now in the sources
   * - outline, pin names, pin layers and pin edges
     - 238.68 x 119.34 um
     - the same (see "Outline and pins")
   * - pin positions
     -
     - 778 of the 801 signal pins moved within their edge
   * - supply straps on M9 and the bump array
     -
     - the same
   * - stage power at the workload (estimate)
     - 137.4 mW
     - 170.9 mW
   * - worst static IR drop, partition and top (estimate)
     - 0.91% and 1.69%
     - 0.52% and 1.50%
   * - timing views
     - 1,000 ps
     - new views at 800 ps, to be used for every timing of this grade

``pclk`` (5,000 ps), the scan shift clock (10,000 ps), the APB budgets
(2.5 ns), the uncertainties (27 ps setup, 8 ps hold) and the drive and load
assumptions are unchanged.

Release 2.0 as a replacement of release 1.2
-------------------------------------------

Not pin for pin. The stage keeps release 1.2's outline, its 803 pins with
the same names, directions, layers and edges, its ``clk`` pin position and
its M9 supply straps, so it takes the same place in the chip floorplan and
the same bumps. But the pin placer put 778 signal pins elsewhere along their
edges, so the routes to the neighbours must be redone from release 2.0's LEF
abstract. The largest moves are these (``make footprint-1.2``, run 043
against run 040):

.. list-table:: Stage pins moved against release 1.2
   :header-rows: 1
   :widths: 22 8 10 30 30

   * - Group
     - Pins
     - Moved
     - Release 1.2 span (um)
     - Release 2.0 span (um)
   * - ``hdr_data``
     - 512
     - 511
     - y = 24.864 to 73.944
     - y = 2.016 to 51.096
   * - ``hdr_valid``
     - 1
     - 1
     - y = 24.768
     - y = 52.608
   * - ``match_*``
     - 29
     - 28
     - x = 18.048 to 27.960
     - x = 18.048 to 27.960
   * - ``res_*``
     - 136
     - 136
     - y = 1.824 to 114.936
     - y = 3.456 to 118.200
   * - ``apb_*``
     - 85
     - 81
     - x = 2.016 to 59.928
     - x = 2.016 to 55.416
   * - ``scan_in``, ``scan_out``
     - 32
     - 16
     - x = 62.016 to 138.936
     - x = 62.016 to 138.936
   * - ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``
     - 5
     - 5
     - moved by 1.2 to 11.7 um
     -

The header band moved 22.8 um south. The abutting crossbar must land its 513
outputs on the new positions.

The partition is internal to the stage and you never place it yourself, but
its abstract is handed off too. It keeps its outline (76.734 x 53.73 um),
its 328 pin names, layers and edges, and its ``clk`` pin. Its other pins
moved by up to 25.6 um along their edges, and its M5 supply straps now stand
at a 2.7 um pitch.


Hand-off views
==============

You build the views in two steps from a clean checkout. ``make signoff``
takes both levels from the RTL to GDS, makes ECO 2 on release 2.1's top and
ECO 3 on release 2.2's, and runs the sign-off command and the project's own
checks on the three releases. ``make handoff`` then writes release 2.1's
views from the final databases into ``build/handoff/``, and ``make
eco3-handoff`` writes release 2.3's into ``build/handoff_eco3/``, with the
patched constraints and the tables of changed mask layers against releases
2.2 and 2.1 (``salu_from_2.2.csv``, ``salu_from_2.1.csv``). ``make
eco2-handoff`` writes release 2.2's in the same way into
``build/handoff_eco2/``. None of them runs a layout step again. ``make
handoff-compare`` compares the stage's Liberty with flat timing, and ``make
eco3-handoff-compare`` holds release 2.3's abstracts to release 2.1's pin
for pin and gives the port timing against release 2.1. The partition views
of releases 2.2 and 2.3 are release 2.1's.

.. list-table:: Views in ``build/handoff/``
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - Partition ``salu_unit``
     - Stage ``salu``
   * - GDS
     - the partition
     - the top alone, and the assembled stage with its four partitions
   * - LEF abstract
     - the partition
     - the whole stage
   * - Liberty
     - SS, TT and FF, each written with one corner loaded
     - the whole stage at SS, TT and FF, each with one corner loaded
   * - Verilog netlist
     - the partition
     - hierarchical, the top with the partition module
   * - SPEF
     - one file, valid at every corner (see below)
     - the top, one file valid at every corner, beside the partition's
   * - SDC
     - ``func`` and ``shift``, with the partition budgets
     - ``func`` and ``shift``
   * - clock report
     - SS and FF
     - SS and FF, with each partition and each memory clock pin

The kit has one set of RC rules for all corners, so the slow, typical and
fast SPEF would be the same file. Each level therefore has one SPEF, and the
manifest names it for SS, TT and FF. The timing views are written from SDCs
without the port driving cells, because the model would otherwise count the
driver into every arc.

The manifest ``build/handoff/MANIFEST`` lists each view with its corner or
mode, the run and the commit it comes from, and whether the working tree had
changes. Take views only from a manifest that names a clean commit. The
release 2.1 views of run 046 name the release commit 63f42f8 as clean.

The kit's memories have no layout, so the assembled GDS holds the two
``fakeram_256x64`` and sixteen ``fakeregfile_128x64`` instances as empty
cells. The chip's stream must fill them with the layouts of the memories
that the chip uses.

For chip timing you can use the stage's Liberty, or time the hierarchical
netlist flat with the SPEF of both levels (the partition's read under each
of ``u_unit0`` to ``u_unit3``). The project's flat timing takes the second
way. In run 046 it met setup at SS with +41.0 ps and hold at FF with
+9.5 ps, in both modes. The stage's Liberty agrees with that flat timing
within 0.5 ps at SS and FF at every header, match, APB and result port
(run 046).

.. list-table:: Port timing of the stage's Liberty, worst port of each group, in ps from the ``clk`` or ``pclk`` pin
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 2.0 at SS
     - 2.1 at SS
     - 2.0 at FF
     - 2.1 at FF
   * - ``hdr_*`` setup
     - -22.1
     - -28.8
     - -43.5
     - -53.6
   * - ``hdr_*`` hold
     - 173.1
     - 185.8
     - 123.0
     - 130.7
   * - ``match_*`` setup
     - -22.5
     - -38.9
     - -48.1
     - -56.6
   * - ``match_*`` hold
     - 177.9
     - 184.7
     - 121.4
     - 126.9
   * - ``res_*`` clock to output, late
     - 518.9
     - 509.5
     - 275.5
     - 274.5
   * - ``res_*`` clock to output, early
     - 387.4
     - 397.3
     - 217.7
     - 224.2
   * - ``apb_*`` setup
     - 529.4
     - 479.5
     - 248.9
     - 223.9
   * - ``apb_*`` hold
     - 9.7
     - 23.7
     - 15.7
     - 23.1
   * - ``apb_*`` clock to output, late
     - 425.4
     - 529.1
     - 200.9
     - 241.1

A negative setup means the input may arrive after the clock edge at the pin,
because the stage's tree delays its registers' clock. Release 2.0's figures
come from run 043. The ``pclk`` tree is 17 ps later than in release 2.0, and
the APB pins now spread at 13 tracks over 55 um of the south edge, so the APB
outputs leave up to 104 ps later. The APB budgets of 2.5 ns leave room for
that.


Outline and pins
================

The stage is 238.68 x 119.34 um (28,484.07 um2), with its core 1.08 um inside
each edge. Each partition is 76.734 x 53.73 um. The partitions form a 2 x 2
grid between a west band of 61.56 um and an east band of 13.46 um, with a
column channel of 8.03 um and a row channel of 9.67 um. The stage places
56,769 cells, 22,121 at the top and 8,662 in each partition, spare cells
included (run 046). The
west band holds the header registers, the crossbars and hashes, the action
RAMs at its north end and the APB slave at its south end. The east band
holds the output registers.

.. list-table:: Macros of the stage (run 046, as in release 2.0)
   :header-rows: 1
   :widths: 36 22 24 18

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_unit0``
     - ``salu_unit``
     - 62.640, 64.512
     - R0
   * - ``u_unit1``
     - ``salu_unit``
     - 62.640, 1.110
     - MX
   * - ``u_unit2``
     - ``salu_unit``
     - 147.408, 64.512
     - R0
   * - ``u_unit3``
     - ``salu_unit``
     - 147.408, 1.110
     - MX
   * - ``u_action.g_bank[0].u_ram.u_macro``
     - ``fakeram_256x64``
     - 1.080, 76.224
     - MY
   * - ``u_action.g_bank[1].u_ram.u_macro``
     - ``fakeram_256x64``
     - 29.800, 76.224
     - R0

The stage routes signals on M1 to M7 over its whole area, and M8 and M9 carry
its supply mesh, so no layer over the stage is free for the chip's signals.
Signal pins are 0.084 x 0.024 um on M4 on the west and east edges and
0.024 x 0.084 um on M5 on the north and south edges. The stage has 801
signal pins, 513 on the west edge, 29 on the north, 136 on the east and 123 on
the south.

The groups, their order, first pin, pitch and span are given by the
specification's pin plan of the top. In short:

.. list-table:: Pins of ``salu`` by group
   :header-rows: 1
   :widths: 34 8 9 8 41

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um), first to last pin centre
   * - ``hdr_data[0]`` to ``hdr_data[511]``, then ``hdr_valid``
     - 513
     - west
     - M4
     - y = 2.028 to 51.180, two tracks apart, below the action RAMs
   * - ``match_addr``, then per unit ``match_enable`` and ``match_slot``
     - 29
     - north
     - M5
     - x = 19.116 to 28.524, seven tracks apart, over the channel between
       the action RAMs
   * - ``res_valid``, ``res_pred``, ``res_data`` of one unit
     - 4 x 34
     - east
     - M4
     - four tracks apart, by unit, beside that unit's output registers:
       unit 1 y = 31.740
       to 38.076, unit 3 38.268 to 44.604, unit 2 74.748 to 81.084,
       unit 0 81.276 to 87.612
   * - APB, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``, ``scan_en``
     - 90
     - south
     - M5
     - x = 2.028 to 57.564, 13 tracks apart, under the APB slave
   * - ``scan_in``, ``scan_out``
     - 32
     - south
     - M5
     - x = 136.380 to 139.356, two tracks apart
   * - ``clk``
     - 1
     - south
     - M5
     - x = 143.388, under the column channel, as in release 2.0
   * - ``VSS``
     - 40
     - whole die
     - M9
     - 2 um straps from y = 1.071 to 118.269, centred at x = 2.08 + 6k,
       k = 0 to 39
   * - ``VDD``
     - 39
     - whole die
     - M9
     - 2 um straps from y = 1.071 to 118.269, centred at x = 5.08 + 6k,
       k = 0 to 38

Every signal pin stands at the position of the frozen plan, and the final
layout check holds each one to it. Take the positions from release 2.1's LEF
abstract or from the plan itself, and give the abutting neighbour the same.

Inside, each partition has its packet and control-plane ports on M4 along its
west edge, its results on M4 along its east edge, and ``clk``, ``rst_n``,
``scan_en`` and its chains on M5 along its south edge. The south row is
mirrored about the x axis, so the south edges of both rows face the row
channel and all four copies keep their inputs on the west.


Neighbours
==========

Each budget below is the time spent outside the stage, and counts
from the mean clock arrival at the stage's port registers. In ``func`` the
minimum delay of each budgeted port is 0 ps. The stage was timed with each
input driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF, so
a weaker driver or a heavier load needs the stage timed again.

.. list-table:: What each edge expects at 800 ps
   :header-rows: 1
   :widths: 10 24 30 18 18

   * - Edge
     - Neighbour
     - Ports
     - Budget outside
     - Clock
   * - west
     - crossbar, abutting
     - ``hdr_valid``, ``hdr_data``
     - 284 ps before the pin
     - ``clk``, edge 1
   * - north
     - match tables
     - ``match_addr``, ``match_enable``, ``match_slot``
     - 356 ps before the pin
     - ``clk``, edge 1
   * - east
     - result consumer
     - ``res_valid``, ``res_data``, ``res_pred``
     - 320 ps after the pin
     - ``clk``, edge 8
   * - south
     - APB master
     - ``apb_*``
     - 2.5 ns on each side
     - ``pclk``
   * - south
     - clock, reset and test control
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - see "Clocks", "Resets" and "Test"
     -

The budgets keep release 1.2's share of the period, because the neighbouring
stages are budgeted again with this one. The crossbar neighbour abuts the
west edge, and its 513 outputs must land on the header pins. The stage
registers the header at edge 1 along its west edge, so its share of the
period is 516 ps less the setup uncertainty. The match tables sit farther
away to the north and bring 29 signals to a narrow group between the action
RAMs. The results leave directly from registers on the east edge, each
beside its pin. There is
no back-pressure in either direction.


Clocks
======

The stage takes ``clk`` at 800 ps and ``pclk`` at 5,000 ps (200 MHz),
asynchronous to each other. In scan shift both run at 10,000 ps (100 MHz).

What the chip's tree must deliver at ``clk``
--------------------------------------------

The stage was closed with its clock defined at the ``clk`` pin with no
source latency, driven through a ``BUFx4_ASAP7_75t_L``, and with 27 ps of
setup and 8 ps of hold uncertainty. Jitter at the pin must fit within those
figures, and the chip's last buffer before the pin must be at least as
strong as that cell.

The stage's tree starts at the pin, so the chip's tree must treat the pin as
a sink with the stage's insertion delay. The port budgets count from the
mean clock arrival at the stage's port registers. That arrival is 309.7 ps
after the pin at SS, 228.9 ps at TT and 183.2 ps at FF (run 046). Your tree
must therefore reach the ``clk`` pin earlier than the neighbours' registers
by that much. Any arrival difference that remains between a neighbour's
registers and the stage's port registers comes out of that port's budget
(for setup) or its 0 ps minimum (for hold).

Insertion delay and skew
------------------------

.. list-table:: Clock arrival from the ``clk`` pin in ``func`` (run 046)
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS, earliest to latest
     - FF, earliest to latest
   * - top registers (5,491 and 60 spare flops)
     - 291.2 to 353.7 ps
     - 167.6 to 202.4 ps
   * - partition registers, each copy (1,539 and 28 spare flops)
     - 330.0 to 349.7 ps
     - 186.5 to 200.5 ps
   * - action RAM clock pins (2)
     - 296.5 to 300.1 ps
     - 177.0 to 177.5 ps
   * - register-array clock pins (32 of 16 arrays)
     - 277.3 to 285.1 ps
     - 159.5 to 164.2 ps
   * - partition ``clk`` pins (4)
     - 158.2 to 160.7 ps
     - 88.7 to 89.6 ps

Registers are given by their late arrival, and memory and partition clock
pins by their late arrival too (the hand-off clock report also gives the
early one). The limits are 600 ps of insertion delay and 100 ps of skew
across the hierarchy. Run 046 measured an insertion of 277.3 to 353.7 ps and
a skew of 76.4 ps at SS, and 159.5 to 202.4 ps and 42.9 ps at FF. The
registers of both levels alone, spare flops included, span 291.2 to
353.7 ps at SS. The rest is deliberate,
because each memory clock pin hangs on an early tap that runs ahead of the
registers that drive it, to cover the memories' hold.

In the sign-off of run 046 every ``clk`` port register of the stage lies
within 14.7 ps of the mean arrival at SS (limit 40 ps, 5% of the period). The
largest slew at any pin of either tree is 62.8 ps in the partition and
63.1 ps at the top, at SS (limit 80 ps), and the largest slew at a register
clock pin is 31.7 ps at TT (limit 60 ps).

APB and scan clocks
-------------------

``pclk`` has a small tree in the south of the west band, with a mean arrival
of 90.5 ps at SS and 52.4 ps at FF at its port registers (run 046). Its
28 spare flops hang on the same tree. It needs
no phase relation to ``clk`` and no balancing against it. The two domains meet
only in the APB bridge, through two-flop synchronizers.

In ``shift`` each port has 30% of the 10,000 ps period on each side, against
``pclk`` for the APB ports, ``presetn`` and chain 15, and against ``clk`` for
the rest.


Resets
======

Both resets are active low and asserted asynchronously. Each enters a
two-flop synchronizer followed by two plain flops in its domain, and the
logic uses the result as a synchronous reset. You therefore need not
synchronize either release to its clock. Both clocks must keep running
during either reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - ``rst_n``
     - ``presetn``
   * - Domain
     - ``clk``, at both levels
     - ``pclk``, the APB side
   * - Minimum length
     - 15 ``clk`` cycles (12 in release 1.2)
     - 4 ``pclk`` cycles
   * - First reset edge
     - third ``clk`` edge after the fall (fourth if the pin changes in a
       setup window)
     - third ``pclk`` edge after the fall (fourth)
   * - Logic runs again
     - fifth ``clk`` edge after the rise (sixth)
     - fifth ``pclk`` edge after the rise (sixth)
   * - Clears
     - pipeline valids, the pending access and its time-out counter, the
       top's configuration registers with all slot enables, the
       instruction stores, ``SNAPSHOT`` and the staging register
     - the APB side's request, held registers and outputs
   * - Keeps
     - the register arrays and the action RAM
     - the core side, except a pending access not yet injected, which is
       dropped
   * - At the ports
     - ``hdr_valid`` is ignored and ``res_valid`` is 0. An APB transfer
       that starts once the APB side sees the reset ends at once with
       ``apb_pslverr``
     - ``apb_pready`` is 0. A transfer cut by the reset is never answered

The core reset's minimum follows from both clocks, because its edges must
span 2 ``pclk`` and 3 ``clk`` periods. At 800 ps that is 15 cycles. A reset
controller built for release 1.2's 12 cycles is too short for this grade:
with 12, an access in flight can leave the core domain with an unknown
request in simulation. The APB side sees a core reset through a
synchronizer, from at most 20 ns after ``rst_n`` falls until at most 20 ns
after it rises. What happens to an access in each phase of the handshake is
given in *Surat-SALU interface*, section "Resets at the ports", and the
derivation of the minimum lengths in *Surat-SALU specification*, section
"Resets".

Order of release
----------------

At power-up you assert both resets while both clocks run. The specification
sets no order for their release, and either may rise first. The order only
decides when the first APB transfer is served.

1. Release ``presetn`` and ``rst_n``, each after its minimum length.
2. Start the first APB transfer at or after the fifth ``pclk`` edge after
   ``rst_n`` rises. An earlier one can end at once with ``apb_pslverr``.
3. Initialize the register-array and action words that your slots will use,
   because the memories are unknown after power-up.
4. Write each slot's selects, masks and instruction words, and set its
   enable bit last. Until then each packet leaves all four units idle.

In ``shift``, ``test_mode`` bypasses the synchronizers and the reset pins
drive the logic directly, timed like the other inputs.


Power
=====

The stage has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
its M9 straps, unchanged from release 1.2. M8 carries horizontal and M9
vertical straps, each 2 um wide at a 6 um pitch with 1 um spacing, so each
layer is two thirds covered. Via stacks join them to the partitions' M5
straps and to the grid of the bands. M6 and M7 carry no straps, because they
are the top's signal layers over the partitions. Inside each partition the
M5 straps now stand every 2.7 um for each rail, against 5.4 um in release
1.2.

Feed points
-----------

The stage expects the chip's bumps at fixed places over it, as in release
1.2. Each rail has a bump every 50 um in x and y, with ``VSS`` half a pitch
from ``VDD`` in both, so the two rails form a checkerboard centred on the
die. Each bump lands on a 12 um pad that joins the M9 straps of its rail
under it. The sign-off feeds each rail at these pads and nowhere else.

.. list-table:: Bump centres over the stage
   :header-rows: 1
   :widths: 12 44 26 18

   * - Rail
     - x (um)
     - y (um)
     - Feed points
   * - ``VDD``
     - 19.34, 69.34, 119.34, 169.34, 219.34
     - 34.67, 84.67
     - 120
   * - ``VSS``
     - 44.34, 94.34, 144.34, 194.34
     - 9.67, 59.67, 109.67
     - 144

The script ``flow/salu/bump_feeds.py`` generates these positions and the
feed points on the straps, in the form that the sign-off configuration takes.
Run ``python3 flow/salu/bump_feeds.py`` to print them, or give it ``--csv
FILE`` for a list of rail, x, y and strap width. If the chip's bumps fall
elsewhere over a copy, the stage's drop must be analysed again with their
positions.

IR drop
-------

Of the 3% static drop allowed on each rail, the partition takes 1% and the
top 2%, because the drops of the two levels add. Both analyses take the
supplies as ideal at their feeds, so the package and the bumps are outside
these figures.

.. list-table:: Static IR drop at the workload, 800 ps (estimates, run 046)
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Release 1.2, worse rail
   * - partition
     - 1%
     - 0.31%
     - 0.51%
     - 0.91%
   * - top
     - 2%
     - 1.22%
     - 1.51%
     - 1.69%
   * - both
     - 3%
     - 1.53%
     - 2.02%
     - 2.60%

The top's worst drop lies at the western action RAM's clock driver on
``VDD`` and over ``u_unit3`` on ``VSS``. The
partition's own worst drop is at the register arrays' clock drivers in its
north row. The sign-off draws each partition's current at the middle of
each of its M5 supply pins. The project's grid estimate spreads it over all
of them, and reads 1.97% on ``VDD`` at the same RAM, against the top's 2%
share.

Power at the workload
---------------------

.. list-table:: Power of the sustained workload at TT, 800 ps (estimates, run 046)
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - Power
     - Release 1.2
   * - each partition
     - 37.9 mW, of which 33.4 mW in its four register arrays
     - 30.1 mW
   * - stage
     - 172.0 mW, about 6.0 W/mm2
     - 137.4 mW

The memories have typical-only views, and each 128x64 register array counts
1.5 mW and each 256x64 action RAM 2.25 mW on top of its view's power, as the
specification assumes at 800 ps (1.2 and 1.8 mW at 1,000 ps). Activity comes
from a zero-delay simulation, so glitch power is left out. The 48 stages of
the chip draw about 8.2 W at this workload.


Test
====

All flops except those of the reset synchronizers are scan flops. Two static
pins select the mode.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - Normal operation.
   * - ``shift``
     - 1
     - 1
     - The scan flops take their scan inputs, the clock gates are forced on,
       and the reset pins bypass their synchronizers.

.. list-table:: Scan chains (run 046)
   :header-rows: 1
   :widths: 30 40 14 16

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[2u+c]``, ``scan_out[2u+c]``, u = 0 to 3, c = 0 and 1
     - chain c of partition ``u_unit<u>``
     - ``clk``
     - 770 (c = 0), 769 (c = 1)
   * - ``scan_in[8]`` to ``scan_in[13]`` and the same ``scan_out`` bits
     - top chains 8 to 13
     - ``clk``
     - 784 each
   * - ``scan_in[14]``, ``scan_out[14]``
     - top chain 14
     - ``clk``
     - 783
   * - ``scan_in[15]``, ``scan_out[15]``
     - top chain 15
     - ``pclk``
     - 85

No chain holds more than 800 flops, and no spare flop is in a chain. Run 046 shifted a random pattern and its
complement through both chains of the partition's final netlist and through
all 16 chains of the stage in simulation, and each flop held the bit that
the stitched order gives.


Partition budgets
=================

The partition's port budgets are derived from the top floorplan in
*Surat-SALU specification*, section "Port budgets", again for 800 ps. One
set serves all four copies, and the partition's SDC in the hand-off holds
them.

.. list-table:: Budgets of ``salu_unit`` in ``func`` at 800 ps
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Ports
     - Edge
     - Maximum
     - Minimum
     - Release 1.2 maximum
   * - packet and control fields (``pkt_valid``, ``pkt_slot``,
       ``pkt_index``, ``pkt_opa``, ``pkt_opb``, ``cp_valid``, ``cp_write``,
       ``cp_space``, ``cp_addr``, ``cp_half_enable``)
     - west
     - 250 ps
     - -50 ps
     - 450 ps
   * - ``pkt_imm``, ``cp_wdata``
     - west
     - 350 ps
     - -50 ps
     - 450 ps
   * - ``res_*``
     - east
     - 380 ps
     - -50 ps
     - 500 ps
   * - ``cp_rvalid``, ``cp_rdata``
     - west
     - 450 ps
     - -50 ps
     - 500 ps
   * - ``rst_n``, ``scan_*``
     - south
     - 360 ps
     - -50 ps
     - 450 and 500 ps

In ``shift`` each partition port has 3,000 ps (30% of the period) as its
maximum and -50 ps as its minimum.

One set holds in all four placements for three reasons. The far column sets
each budget, so the near column only gains slack. The south row is mirrored
about the x axis, so each copy has its inputs on the west, its outputs on the
east and its clock pin on the row channel. The -50 ps minimums cover the
clock skew between the levels at FF, and the partition pads its port paths
for them in its own run, so the four copies carry the same pads. Flat timing
of all four copies in run 046 met every boundary path with +48.7 ps of setup
at SS and +78.6 ps of hold at FF.


What was not checked
====================

These checks were not made, or rest on an estimate.

* No crosstalk analysis was run at either level. Setup and hold carry no
  coupling delay and no noise check was made.
* The kit has one set of RC rules, so the slow and fast corners see the same
  wires and no RC spread.
* The memories have typical-only timing views. Their paths are timed with a
  10% derate against the cells' 5%, and they count as estimates.
* Power and IR drop rest on those views, on the specification's assumed
  macro power and on a zero-delay activity. The drop is static only, with
  ideal supplies at the feeds. No dynamic drop or current density was
  checked.
* The sign-off's drc checks a die of more than 36 windows of 10 um on 36 of
  them or a fifth of them, whichever is more: 36 of the partition's 48 and
  58 of the top's 288. The rest of the die has no DRC here, and no run has
  checked the whole assembled die.
* The kit has no LVS deck. The sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device. The memories are taken as their
  LEF pins, and the top traces only to the partitions' pins, which the
  partition's run checks inside.
* The kit has no antenna rules.
* No check of releases 2.2 and 2.3 saw a used spare flop: the top's ECOs used none,
  and the partition is release 2.1's. The floorplan check, which holds a
  used flop's scan pins, runs on the partition alone.
* The stage's constraints hold ``test_mode`` and ``scan_en`` constant in each
  mode, so neither their switching nor a capture cycle (``test_mode`` 1,
  ``scan_en`` 0) is timed. No test patterns or fault coverage come with the
  stage.
* The shift-mode reset bypass (``test_mode`` selects ``rst_n`` over the
  synchronized reset) is listed with its reason in the crossing check and not
  verified by it.
* The stage's Liberty was compared with flat timing at SS and FF in
  ``func`` only, with an input slew of 0 ps and a load of 5 fF, and not at
  the reset, scan and test ports. The TT view was not compared, and no view
  is written for ``shift``.


Open items
==========

* The chip's bump plan is not yet known to match the bump array that the
  stage assumes.
* The own grid estimate of the top reads 1.97% against the top's 2% share,
  on assumed memory power. A chip with more current at the stage's feeds
  than the assumed bump array gives has no room there.
* The register arrays lead their driving flops by 50.5 to 54.6 ps at SS,
  above the plan's 40 to 50 ps (30 to 39 ps in release 2.0). Hold buffers
  take 5.3% of the partition's cell area.
* The action RAMs' clock pins stand 22 to 28 ps later than their branches
  aim, because no tree net gave a branch with sharp edges at the aim. Flat
  timing of the RAM inputs passes with +71.7 ps of setup at SS and +21.3 ps
  of hold at FF.
* The partition's SLVT share is 25.6% against the 28% limit, against 15.5%
  in release 2.0, and depends on the repairs' draw.
* The spare cells take about 2.3% of the standard-cell area at each level,
  about twice the plan's 1%. ECO 2 used two of the top's.
* Compare operators 6 and 7 as strict greater-than, planned for release 2.2,
  stopped at the partition's layout: with M4 and above held, the router
  found no access point for 18 of the pins that the change needs, and 3
  stayed shut in with M4 opened too (run 049). The spares within reach of
  the decoder sit under M2 wires of nets that also run on M4 and above, so a
  later change there needs those layers or other spares.
