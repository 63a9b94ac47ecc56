Top global route without overflow
=================================

Run 021 left the top's global route with 13 tracks over the derated capacity on M6, on gcell edges
that each still had free tracks. This run found where they came from, changed the supply stacks and
the clock trunk's rule, and took the top from the floorplan to the final layout again, on 8 threads,
on the partition of run 115. The partition did not change.

Where the overflow was
----------------------

The congestion report of run 021 and a query of the global-routed database (every M5 to M7 shape
in each window) showed two places:

* Three edges at x = 64.41 to 64.98 um, y = 41 to 51 um, over the first M5 strap column of the
  south-west partition ``u_unit1``. Each M8 strap lands on each partition strap through a stack from
  M5 to M8, and each stack of six rows of cuts leaves an M6 pad 444 nm tall, which blocks seven of
  the nine M6 tracks of a 0.57 um gcell. The wires there run from the west band over ``u_unit1`` to
  the east partitions' west pins and to the crossing of the channels, for example ``_06495_`` from
  an inverter at (60.8, 42.1) um to ``u_unit3/pkt_index[1]`` at x = 147.4 um. Over a partition M6 is
  the top's only horizontal layer, since the partition's abstract covers M1 to M5.
* Ten edges over the second action RAM (x = 33 to 45 um, y = 78 to 95 um), at the three columns of
  the band's M5 straps. The RAM covers M1 to M4, so M6 is the only horizontal layer there too. Most
  of these edges held an inner net behind a clock gate, which had the trunk's rule of double width and
  spacing: in the trials below, ``clknet_0__05929_``, from its root buffer at (48.4, 92.3) um east of
  the RAM to leaf buffers at x = 25.9 um between the two RAMs, alone overflowed three edges.

What changed
------------

* The stacks from M5 to M8 have at most four rows of cuts, so their M6 pads block five tracks
  instead of seven. The stacks onto the partitions' straps have four columns instead of three, which
  keeps 16 cuts a layer against 18 (``flow/salu/pdn.tcl``).
* The rule of double width and spacing stays on the trunk: the net from the ``clk`` pin, the root's
  net to the taps, the taps' branches and the inner nets of the register tree before the clock gates,
  23 nets. The inner nets behind the clock gates, which had it too (122 nets with the rule in all),
  keep the default rule (``flow/salu/post_cts.tcl``, specification, "Clocking").
* The global router derates M6 and M7 by 10% instead of the platform's 25%, as the partition derates
  its layers for the same reason: it already counts the stacks' pads as blockages, and these layers
  hold no cell pins. M2 to M5 keep 25% (``flow/salu/global_route.tcl``).

Trials
------

Each trial ran from the floorplan to the global route's repair, on 4 threads unless noted. The last
line is the layout of this run. The overflow is counted after the repair's incremental routing.

======================================================  ========  ==========================================
Stacks, trunk rule, M6 and M7 derating                  Overflow  Where
======================================================  ========  ==========================================
6 rows, 122 nets, 25% (run 021, 8 threads)              13        partition edge and second RAM
4 rows, 122 nets, 25% (8 threads)                       5         second RAM and west band
3 rows, 122 nets, 25%                                   11        not read
4 rows, 122 nets, 15%                                   3         west band at the row channel
4 rows, 122 nets, 10%                                   5         west band at the row channel
6 rows, 122 nets, 10%                                   1         partition edge
3 rows, 122 nets, 10%                                   3         second RAM, ``clknet_0__05929_`` only
2 rows, 122 nets, 10%                                   3         second RAM, ``clknet_0__05929_`` only
4 rows, trunk only, 25%                                 4         partition edge, west band at y = 62.4 um
4 rows, trunk only, 10%                                 3         west band at y = 62.4 um
4 rows (4 columns on partitions), trunk only, 10%,      0         none
8 threads
======================================================  ========  ==========================================

The counts move by a few tracks from one trial to the next with small changes, because each change
moves the placement. Of the last trials, the ones that still overflowed did so where the row channel
leaves the west band, at y = 62.1 to 62.7 um, under the stacks of the M8 strap at 61.5 to 63.5 um,
with the trunk net ``clknet_2_0_0_clock_tree`` and the data wires that run east along the channel.
That place has the least margin left on this layout.

Result
------

The flow of ``make -f tools/salu_top.mk`` from ``salu-scan-place`` gave the same final DEF as the
last trial. Its global route ends with no overflow, and detailed routing with no violation.

=================================  ====================  ====================
Figure                             Run 021               This run
=================================  ====================  ====================
Global route over capacity         13 tracks             0
Flat setup, SS                     +48.4 ps              +57.3 ps
Flat hold, FF                      +11.2 ps              +11.2 ps
Insertion delay, SS                290 to 361 ps         263.9 to 336.6 ps
Skew across the hierarchy, SS      71.1 ps               72.7 ps
Skew across the hierarchy, FF      40.5 ps               42.1 ps
Hold buffers, share of area        4.4% (2,358)          5.6% (3,203)
SLVT share of standard cells       0.3%                  3.3%
IR drop, sign-off (``--only ir``)  1.42% VDD, 1.74% VSS  1.43% VDD, 1.69% VSS
=================================  ====================  ====================

The flat figures come from ``salu-flat-timing`` and ``salu-clock-report`` on this layout, the hold
buffers and the SLVT share from ``salu-final-check``, and the drop from a sign-off run of ``ir``
alone. The scan shift test passed through all 16 chains. The gated branches now run on wires of the
default rule, and the hold repair added 845 more buffers than in run 021; the share stays under the
10% limit. The repair also chose more SLVT cells (mostly inverters of its rebuffering), which stay far
under the 28% limit. The sign-off of this layout is run 025.

Cells of the routed top by kind (``flow/cell_kinds.py`` on the final DEF, fillers and decaps left
out):

=======================  ================  ================
Kind                     Run 021           This run
=======================  ================  ================
Own logic                14,817            14,828
Repair buffers           3,259             3,243
Clock tree               707               672
Hold buffers             2,358             3,203
Taps and tie cells       2,384             2,385
Partitions and RAMs      6                 6
All                      23,531            24,337
=======================  ================  ================
