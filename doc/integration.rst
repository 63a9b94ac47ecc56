======================
Surat-SALU integration
======================

Surat-SALU is the stateful ALU stage of the switch's match-action pipeline,
and the chip places it 48 times, in four pipes of twelve. You integrate it as
one hard block, the stage ``salu``. The stage contains its clock tree, its
supply mesh on M8 and M9, two action RAMs and four copies of the hardened
partition ``salu_unit``. What the stage does at its ports is given in
*Surat-SALU interface*, and how it works in *Surat-SALU specification*.

Each figure that depends on the layout names the run that produced it.
These runs are the signed-off layouts with ``SLOT_COUNT`` = 12: run 115 for
the partition, run 024 for the top's layout with its flat timing and clock
report, and run 025 for the top's sign-off on that layout, all of release
1.1. Run 032 is ECO 1, which gives release 1.2 its partition, and release
1.2 keeps the top's layout of release 1.1. Figures that ECO 1 changed are
given under "Release 1.2". Power and IR drop are estimates, for the reasons
given under "Power".

These notes describe release 1.2 at 1,000 ps (commit c30aab3), the release
that is signed off and handed off. The main branch now builds the 1.25 GHz
grade, whose layouts give SIGNOFF PASS at both levels (run 039) but which is
not yet released, so these notes do not give its figures. Its port delays, partition
budgets, memory power and clock-slew limit are given in *Surat-SALU
specification*, section "The 1.25 GHz grade", and its runs in ``runs/``. You
get release 1.2's views from its own commit: ``make release-1.2`` checks it
out into ``build/release-1.2`` and runs its ``make signoff``, after which its
``make eco-handoff`` writes them there.


Hand-off views
==============

You build the views in two steps from a clean checkout. ``make signoff``
takes both levels from the RTL to GDS and runs the sign-off command and the
project's own checks on them. ``make handoff`` then writes the views from the
final databases into ``build/handoff/`` and runs no layout step again.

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
     - SS, TT and FF
     - the whole stage at SS, TT and FF
   * - Verilog netlist
     - the partition
     - hierarchical, the top with the partition module
   * - SPEF
     - each extraction corner
     - the top at each extraction corner, beside the partition's
   * - SDC
     - ``func`` and ``shift``, with the partition budgets
     - ``func`` and ``shift``

A clock report of both levels at SS and FF in ``func`` comes with them. It
gives the insertion delay from the stage's ``clk`` port to each partition's
registers and to the clock pins of each of the 18 memories, and the skew
across the hierarchy.

The manifest ``build/handoff/MANIFEST`` lists each view with its corner or
mode, the run and the commit it comes from, and whether the working tree had
changes. Take views only from a manifest that names a clean commit.

Release 1.1 is commit 0599bf8 (run 029). ``make signoff`` from a clean
checkout of it passed every step, ``signoff run --release`` gave SIGNOFF PASS
at both levels with every release fault caught, and ``make handoff`` wrote
the 23 views with a manifest that names that commit as clean. Release 1.0 (commit 6f4540c, run 027) has the same timing
views, but its partition GDS, and so its assembled GDS, holds 44 supply vias
whose M4 pads break M4.W.3 (run 028).

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which makes update codes 10 and 11
the unsigned saturating add and subtract (*Surat-SALU interface*, update
operations). The change is an ECO on release 1.1's routed partition
(*Surat-SALU specification*, "ECO 1: saturating updates"), and ``make
eco-handoff`` writes its views into ``build/handoff_eco/`` as ``make handoff``
does for release 1.1. Release 1.2 is commit c30aab3 (run 033): ``make
signoff`` from a clean checkout passed every step, ``signoff run --release``
gave SIGNOFF PASS on both ECO configurations with every release fault
caught, and ``make eco-handoff`` wrote the 23 views with a manifest that
names that commit as clean. The stage's Liberty agrees with flat timing
within 0.6 ps at every port group at SS and FF. Take the views of release
1.2.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - Partition GDS, netlist, SPEF
     - New: 197 cells added (180 of the ECO, 17 hold buffers of its repair)
       and 11 resized. No cell of release 1.1 moved or was removed.
   * - Partition LEF abstract
     - None: the file is the same, byte for byte, so the outline, the pins
       and the blockages are those of release 1.1.
   * - Partition Liberty
     - New. The port timing changed as the table below gives.
   * - Partition SDC
     - None.
   * - Top GDS alone, top netlist and SPEF
     - None: the top's layout is release 1.1's.
   * - Assembled stage GDS
     - New: the top's stream with the ECO partition in its four copies.
   * - Stage LEF abstract, stage SDC
     - None.
   * - Stage Liberty, clock reports
     - New, written from the ECO partition's views and layout.

.. list-table:: Largest change of any value in the partition's Liberty tables, release 1.1 to 1.2 (run 032)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - SS
     - FF
     - Where
   * - ``pkt_*``
     - 36.8 ps
     - 17.2 ps
     - setup of ``pkt_index[1]``
   * - ``cp_*``
     - 36.2 ps
     - 16.9 ps
     - setup of ``cp_addr[1]``
   * - ``res_*``
     - 5.4 ps
     - 1.9 ps
     - clock to ``res_data[3]``
   * - ``scan_*``, ``rst_n``
     - 3.8 ps
     - 1.7 ps
     - setup of ``scan_en``
   * - ``clk``
     - 51.4 ps
     - 1.9 ps
     - minimum period, from the same-index loop

Of the partition's 326 pins, 18 changed by more than 5 ps somewhere in their
tables at SS and 13 at FF. At FF all 13 are inputs, and at SS the same 13
with ``clk``, ``res_data[3]`` and three ``cp_rdata`` bits. The inputs' setup
rose by about the same amount across each table, as a hold buffer or a
resized cell on the way to the first register gives. The
ECO's repair round, which is release 1.1's own, added 17 hold buffers where
hold was met narrowly and resized 11 cells. The ``clk`` row is the partition's
own worst path, the same-index loop, and does not reach a port. The
partition's port budgets and flat timing of both levels pass on the ECO
layouts (run 032).

The kit has one set of RC rules for all corners, so the SPEF files carry the
same wires at SS and FF (46.05 pF of wire capacitance at both, run 025). The
kit's memories have no layout, so the assembled GDS holds the two
``fakeram_256x64`` and sixteen ``fakeregfile_128x64`` instances as empty
cells (run 024). The chip's stream must fill them with the layouts of the
memories that the chip uses.

For chip timing you can use the stage's Liberty, or time the hierarchical
netlist flat with the SPEF of both levels (the partition's read under each
of ``u_unit0`` to ``u_unit3``). The project's flat timing takes the second
way, and in run 024 it met setup at SS with +57.3 ps and hold at FF with
+11.2 ps, in both modes. The stage's Liberty agrees with that flat timing
within 0.6 ps at SS and FF at every header, match, APB and result port (run
026).


Outline and pins
================

The stage is 238.68 x 119.34 um (28,484.07 um2), with its core 1.08 um inside
each edge (run 024). Each partition is 76.734 x 53.73 um (run 115). The
partitions form a 2 x 2 grid between a west band of 61.56 um and an east band
of 13.46 um, with a column channel of 8.03 um and a row channel of 9.67 um
(run 024). The stage places 53,135 cells, 21,951 at the top and 7,796 in each
partition (runs 025 and 115). The west band holds the header registers,
the crossbars and hashes, the action RAMs at its north end and the APB slave
at its south end. The east band holds the output registers.

.. list-table:: Macros of the stage (run 024)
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
the south (run 024).

.. list-table:: Pins of ``salu`` by group (run 024)
   :header-rows: 1
   :widths: 30 8 9 8 45

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``hdr_valid``, ``hdr_data``
     - 513
     - west
     - M4
     - y = 24.780 to 73.932, at a pitch of 0.096
   * - ``match_addr``, ``match_enable``, ``match_slot``
     - 29
     - north
     - M5
     - x = 18.060 to 27.948, over the channel between the action RAMs
   * - ``res_valid``, ``res_data``, ``res_pred``
     - 136
     - east
     - M4
     - y = 1.836 to 114.924
   * - ``apb_*``
     - 85
     - south
     - M5
     - x = 2.028 to 59.916
   * - ``pclk``
     - 1
     - south
     - M5
     - x = 33.612
   * - ``presetn``, ``rst_n``
     - 2
     - south
     - M5
     - x = 53.484 and 56.940
   * - ``test_mode``, ``scan_en``
     - 2
     - south
     - M5
     - x = 33.996 and 45.804
   * - ``scan_in``, ``scan_out``
     - 32
     - south
     - M5
     - x = 62.028 to 138.924
   * - ``clk``
     - 1
     - south
     - M5
     - x = 143.388, under the column channel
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

Only ``clk`` is fixed. The pin placer puts the other pins anywhere within
their group's region, so the order along an edge is not bit order, and a
new layout can move any of them. Take the positions from the LEF abstract of
the run that you integrate, and give the abutting neighbour the same.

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

.. list-table:: What each edge expects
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
     - 355 ps before the pin
     - ``clk``, edge 1
   * - north
     - match tables
     - ``match_addr``, ``match_enable``, ``match_slot``
     - 445 ps before the pin
     - ``clk``, edge 1
   * - east
     - result consumer
     - ``res_valid``, ``res_data``, ``res_pred``
     - 400 ps after the pin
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

The crossbar neighbour abuts the west edge, and its 513 outputs must land on
the header pins. The stage registers the header at edge 1 along its west edge,
so its share of the period is 645 ps less the setup uncertainty. The match
tables sit farther away to the north and bring 29 signals to a narrow group
between the action RAMs. The results leave directly from registers in the east
band. There is no back-pressure in either direction.


Clocks
======

The stage takes ``clk`` at 1,000 ps and ``pclk`` at 5,000 ps (200 MHz),
asynchronous to each other. In scan shift both run at 10,000 ps (100 MHz).

What the chip's tree must deliver at ``clk``
--------------------------------------------

The stage was closed with its clock defined at the ``clk`` pin with no
source latency, driven through a ``BUFx4_ASAP7_75t_L``, and with 27 ps of
setup and 8 ps of hold uncertainty.
Jitter at the pin must fit within those figures, and the chip's last buffer
before the pin must be at least as strong as that cell.

The stage's tree starts at the pin, so the chip's tree must treat the pin as
a sink with the stage's insertion delay. The port budgets count from the
mean clock arrival at the stage's port registers. That arrival is 295.8 ps
after the pin at SS, 215.5 ps at TT and 170.4 ps at FF (run 025). Your tree
must therefore reach the ``clk`` pin earlier than the neighbours' registers
by that much. Any arrival difference that remains between a neighbour's
registers and the stage's port registers comes out of that port's budget
(for setup) or its 0 ps minimum (for hold).

Insertion delay and skew
------------------------

.. list-table:: Clock arrival from the ``clk`` pin in ``func`` (run 024)
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS, earliest to latest
     - FF, earliest to latest
   * - top registers (5,311)
     - 303.4 to 329.1 ps
     - 173.0 to 191.3 ps
   * - action RAMs (2)
     - 263.9 to 264.4 ps
     - 154.3 to 154.5 ps
   * - partition registers, each copy (1,535)
     - 311.6 to 336.6 ps
     - 172.9 to 196.3 ps
   * - register arrays (16)
     - 264.3 to 274.1 ps
     - 160.8 to 165.3 ps
   * - all 11,469 clock sinks
     - 263.9 to 336.6 ps
     - 154.3 to 196.3 ps

The limits are 600 ps of insertion delay and 100 ps of skew across the
hierarchy. Run 024 measured a skew of 72.7 ps at SS and 42.1 ps at FF. The
registers of both levels alone span 33.2 ps at SS and 23.4 ps at FF. The rest
is deliberate, because each memory clock pin hangs on an early tap that runs
ahead of the registers that drive it, to cover the memories' hold. The
hand-off clock report lists each partition and each memory pin.

In the sign-off run 025 every ``clk`` port register lies within 10.6 ps of
the mean arrival at SS (limit 50 ps), and the largest slew at a clock pin is
30.2 ps at TT (limit 60 ps).

APB and scan clocks
-------------------

``pclk`` has a small tree in the south of the west band, with a mean arrival
of 57.1 ps at SS and 34.0 ps at FF at its port registers (run 025). It needs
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
     - 12 ``clk`` cycles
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

The APB side sees a core reset through a synchronizer, from at most 20 ns
after ``rst_n`` falls until at most 20 ns after it rises. What happens to an
access in each phase of the handshake is given in *Surat-SALU interface*,
section "Resets at the ports", and the derivation of the minimum lengths in
*Surat-SALU specification*, section "Resets".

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
its M9 straps. M8 carries horizontal and M9 vertical straps, each 2 um wide
at a 6 um pitch with 1 um spacing, so each layer is two thirds covered. Via
stacks join them to the partitions' M5 straps and to the grid of the bands.
M6 and M7 carry no straps, because they are the top's signal layers over the
partitions.

Feed points
-----------

The stage expects the chip's bumps at fixed places over it. Each rail has a
bump every 50 um in x and y, with ``VSS`` half a pitch from ``VDD`` in both,
so the two rails form a checkerboard centred on the die. Each bump lands on a
12 um pad that joins the M9 straps of its rail under it. The sign-off feeds
each rail at these pads and nowhere else.

.. list-table:: Bump centres over the stage (run 025)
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

.. list-table:: Static IR drop at the workload (estimates)
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - partition
     - 1%
     - 0.65%
     - 0.91%
     - 115
   * - top
     - 2%
     - 1.43%
     - 1.69%
     - 025
   * - both
     - 3%
     - 2.08%
     - 2.60%
     - 

The top's worst drops lie inside partitions, at ``u_unit0`` for ``VDD`` and
at ``u_unit3`` for ``VSS`` (run 025). The partition's own worst drop is on
``VSS`` under its macro row (run 115). The sign-off draws each partition's
current at the middle of each of its M5 supply pins. The project's grid
estimate spreads it over all of them, and reads 1.60% on the worse rail
(``VDD``, at the first action RAM, run 027).

Power at the workload
---------------------

.. list-table:: Power of the sustained workload at TT (estimates)
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - Power
     - Run
   * - each partition
     - 30.14 mW, of which 26.85 mW in its four register arrays
     - 115
   * - stage
     - 137.4 mW, about 4.8 W/mm2
     - 025

The memories have typical-only views, and each 128x64 register array counts
1.2 mW and each 256x64 action RAM 1.8 mW on top of its view's power, as the
specification assumes. Activity comes from a zero-delay simulation, so
glitch power is left out. The 48 stages of the chip draw about 6.6 W at this
workload.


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

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 36 14 12 14

   * - Ports
     - Chain
     - Clock
     - Flops
     - Run
   * - ``scan_in[2u+c]``, ``scan_out[2u+c]``, u = 0 to 3, c = 0 and 1
     - chain c of partition ``u_unit<u>``
     - ``clk``
     - 768 (c = 0), 767 (c = 1)
     - 115
   * - ``scan_in[8]`` to ``scan_in[13]`` and the same ``scan_out`` bits
     - top chains 8 to 13
     - ``clk``
     - 759 each
     - 024
   * - ``scan_in[14]``, ``scan_out[14]``
     - top chain 14
     - ``clk``
     - 753
     - 024
   * - ``scan_in[15]``, ``scan_out[15]``
     - top chain 15
     - ``pclk``
     - 85
     - 024

No chain holds more than 800 flops. Run 115 shifted a random pattern and its
complement through both chains of the partition's final netlist in
simulation, and each flop held the bit that the stitched order gives. The
same test through all 16 chains of the stage passed on the layout of run
024.


Partition budgets
=================

The partition's port budgets are derived from the top floorplan in
*Surat-SALU specification*, section "Port budgets". One set serves all four
copies.

.. list-table:: Budgets of ``salu_unit`` in ``func``
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Ports
     - Edge
     - Maximum
     - Minimum
     - Set by
   * - ``pkt_*``, ``cp_*`` inputs
     - west
     - 450 ps
     - -50 ps
     - an east-column input, which starts at an edge-3 register in the west
       band and crosses the west column on M6 and M7
   * - ``cp_rvalid``, ``cp_rdata``, ``res_*``
     - west, east
     - 500 ps
     - -50 ps
     - a west-column result, which crosses the east column to the east band
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - south
     - 450 ps
     - -50 ps
     - as the inputs
   * - ``scan_out``
     - south
     - 500 ps
     - -50 ps
     - as the outputs

In ``shift`` each partition port has 3,000 ps (30% of the period) as its
maximum and -50 ps as its minimum.

One set holds in all four placements for three reasons. The far column sets
each budget, so the near column only gains slack. The south row is mirrored
about the x axis, so each copy has its inputs on the west, its outputs on the
east and its clock pin on the row channel. The -50 ps minimums cover the
clock skew between the levels at FF, and the partition pads its port paths
for them in its own run, so the four copies carry the same pads. Flat timing
of all four copies in run 024 met the boundary paths with +159.4 ps of setup
at SS and +76.9 ps of hold at FF.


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
* The sign-off drc draws a sample of 10 um windows, 58 of the top's 288 (run
  025) and 36 of the partition's 48 (run 115), favouring those with more
  wires. Six draws of the top on the release 1.1 layouts reached 126 of its
  windows, and eight of the partition 47 of its 48 (run 029). A marker
  outside the drawn windows is not seen. No run has checked the whole
  assembled die.
* The kit has no LVS deck. The sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device. The memories are taken as their
  LEF pins, and the top traces only to the partitions' pins, which the
  partition's run checks inside.
* The kit has no antenna rules.
* The stage's constraints hold ``test_mode`` and ``scan_en`` constant in each
  mode, so neither their switching nor a capture cycle (``test_mode`` 1,
  ``scan_en`` 0) is timed. No test patterns or fault coverage come with the
  stage.
* The proof of the top against its RTL leaves 36 of 17,426 compare points to
  64 random runs of 20,000 cycles (run 025). The equivalence and RTL checks
  compare with ``scan_en`` and ``test_mode`` at 0, and the scan shift test
  covers the chains.
* The shift-mode reset bypass (``test_mode`` selects ``rst_n`` over the
  synchronized reset) is listed with its reason in the crossing check and not
  verified by it (run 025).
* ECO 1's layouts were drawn by the sign-off drc in its default windows
  only, and the partition's ECO Liberty was compared with release 1.1's
  view table by table, not with flat timing port by port (run 032).
* The stage's Liberty was compared with flat timing at SS and FF in
  ``func`` only, with an input slew of 0 ps and a load of 5 fF, and not at
  the reset, scan and test ports (run 026). The TT view was not compared, and
  no view is written for ``shift``.


Open items
==========

* The pin map is not frozen. The abutting crossbar needs a fixed header pin
  order before the chip floorplan can rely on it.
* The chip's bump plan is not yet known to match the bump array that the
  stage assumes.
* After ECO 1 the partition's same-index loop keeps +15.8 ps of setup at SS
  in its sign-off and +5.9 ps in flat timing on the flow's parasitics (run
  032), against about 52 ps before it. A later functional change in the
  update logic has little room left there.
