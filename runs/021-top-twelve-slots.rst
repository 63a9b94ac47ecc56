Top at 12 slots: repair buffers, channels and the gated clock branches
======================================================================

The top was taken to the 12-slot netlist (run 020) and the outline frozen with it (238.68 x 119.34
um). Every run below went from the stage named to the final layout, on 8 threads, with the flat
timing and the clock report of both levels on the partition of run 115.

Repair buffers
--------------

The layout tool's design repair buffered every net that runs into or over a partition against
crosstalk (RSZ-9970, RSZ-9972), which no limit of this design asks for. Its noise cures are now off
from the floorplan on. On the same placed top of 12 slots, a design repair inserted 3,383 buffers in
1,131 nets with the cures and 1,020 in 787 nets without them, and found no "long wires" to cure. The
ports' own buffers (779 at the top of run 018) are left out too (``DONT_BUFFER_PORTS``), because every
port with a budget has its registers at the pin. Timing-driven placement's repair grew the cell area
by 5.7% instead of 21.3%. The partition's runs show no noise cures, so nothing changed there. The
sign-off command's electrical check then failed 59 APB and match ports that met logic with no
buffer, so the ports' buffers came back in the last layout below.

Cells of the routed top by kind (``flow/cell_kinds.py`` on the final DEF, fillers and decaps left
out):

=======================  ================  ================
Kind                     Run 018, 8 slots  Run 021, 12 slots
=======================  ================  ================
Own logic                12,672            14,817
Repair buffers           7,442             3,259
Clock tree               334               707
Hold buffers             3,672             2,358
Taps and tie cells       2,326             2,384
Partitions and RAMs      6                 6
All                      26,452            23,531
=======================  ================  ================

The repair buffers of run 021 include the ports' buffers (about 780).

Skew across the hierarchy
-------------------------

The first 12-slot layout missed the skew limit: 109.5 ps at SS (insertion 286.4 to 395.9 ps), with
hold buffers at 8.0% and global routing 705 tracks over the derated capacity. The latest registers
were the mask registers of lane 3, behind their slot gates::

    395.9 g_lane[3].u_lane.u_table.g_slot[4].mask_b_value[20]/CLK   net clknet_leaf_4__06049_
    gate CLK 223.2 ps, GCLK 264.2 ps (slew 58.8 ps), then 130 ps to the registers

On the placement estimate the top's registers spread over 24 ps, and on the global routes the gate's
registers stood 6 ps after the mean, so neither estimate showed the branch late. The extracted
wires showed why: the first net behind each slot gate reached from x = 33 um to x = 226 um, the whole
width of the die, with a slew of up to 150 ps at the buffers it drives. The placer had spread the
lanes' slot tables along the row channel, whose east half was open to placement, and had put the
action word's registers (mean x = 202 um) and part of the control-plane read mux in the east band.

Three tries that worked on the tree alone failed and were dropped:

===========================================  ================================================
Try                                          Result
===========================================  ================================================
Balance gated branches on the global routes  108.7 ps: the routes did not foresee the branch
Move late gates on the extracted wires       133.5 ps: moves were chosen by a model of the wire
                                             that the new routes did not follow
Tree buffers at most 50 um apart             hold at FF -7.7 ps, registers 80 ps apart
Copies of the clock gates allowed            no copy made, 108.7 ps
===========================================  ================================================

The cause was the placement, so the fix went there. A soft blockage now covers the whole row
channel, not only its west half, and another the east band but for a strip of 5 um at the east edge,
where the output registers stand. The lanes, the action word and the read mux stay in the west band,
the gated branches are short, and no gate needed to move in any balancing round:

=================================  ==========  ==========  ==========  ==========
Figure                             First try   Row chan.   Both        Port bufs.
=================================  ==========  ==========  ==========  ==========
Skew across hierarchy, SS          109.5 ps    83.2 ps     88.0 ps     71.1 ps
Skew across hierarchy, FF          not run     46.0 ps     50.1 ps     40.5 ps
Flat setup, SS                     +57.6 ps    +57.6 ps    +57.3 ps    +48.4 ps
Flat hold, FF                      +6.4 ps     +9.1 ps     +11.9 ps    +11.2 ps
Hold buffers, share of area        8.0%        6.0%        4.7%        4.4%
Global routing over capacity       705         538         7           13
=================================  ==========  ==========  ==========  ==========

The last column is the layout of run 021, with the ports' buffers back.

While the gated branches were balanced, a gate could be hung on a net behind another clock gate,
which would have given it that gate's enable too. The first 12-slot run made such moves (for example
onto ``clknet_0__05943_``). Run 018's moves were all onto the ungated tree. The candidate nets are
now found by a walk of the tree from its root that stops at every clock gate.

Global routing
--------------

The global route of run 021 ends with 13 tracks over the derated capacity, all on M6, on gcell edges
that each still have free tracks, against 268 in run 018. They lie over the pin band of the
south-west partition at its west edge (x = 64.4 um, y = 41 to 51 um) and over the east half of the
second action RAM (x = 33 to 45 um, y = 78 to 95 um). Detailed routing ends with no violation. This
stays open: the cause was not taken further. The global route of the partition ends with none.

Assembled stream
----------------

The first whole sign-off of this layout failed drc (9,614 M4 markers in the west band) and lvs (a
short of a supply via stack to an input wire at the west edge, at 1.572, 59.640 um). The assembly
reads the partition's stream over the top's and keeps the partition's cell where both have one of
the same name. Both streams name their generated vias by size alone, and the partition's
``VIA_VIA45_1_2_58_58`` has an M4 pad 96 nm tall where the top's has 24 nm, so every via stack of
the top's M5 straps grew. Cells that differ from the top's of the same name are now renamed before
the merge (one cell here).
