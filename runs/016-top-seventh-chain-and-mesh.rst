Seventh top chain, a mesh for thin top metal, and bump pads
============================================================

Run 015 left three items open at the top: five ``clk`` scan chains of 827 and 828 flops, a slew
miss on the action word's clock-gate enable, and a static drop of 8.1% (VDD) and 5.4% (VSS)
against the top's 2%. This run rebuilt the top from synthesis at commit b5443ba with the grid of
commit 8b347c9.

Scan. ``TOP_SCAN_CHAINS`` went from 6 to 7 in ``salu_pkg`` and the ``pclk`` chain moved to bit 14
in both top constraints. The stitch built six ``clk`` chains of 689 and 690 flops and the ``pclk``
chain of 85. The new scan shift test passed through all 15 chains of the routed netlist.

Grid. Sign-off gives M8 and M9 the sheet resistance of M7 (0.401 ohm a square), while the mesh had
been sized for thick top metal with an estimate that used the extraction rules' figures per um. The
own grid estimate was rewritten with the kit's sheet resistances and read 4.5% on the old mesh. M8
and M9 now carry 2 um straps at the deck's 1 um spacing for wide metal, on a 6 um pitch, and each
rail is fed at 12 um bump pads on a 50 um checkerboard centred on the die. On the placed top the
estimate read::

  old mesh, point feeds                 4.50% VDD   3.58% VSS
  new mesh, pads on the old bump grid   1.67% VDD   1.93% VSS
  new mesh, pads on the centred grid    1.46% VDD   1.47% VSS

Slew. The ECO round, new in this run's flow, found nothing to repair on this layout (worst slew
slack +36.8 ps).

The whole run (``make salu-signoff``, -j 12) read::

  PASS  slack        45 of 45 items passed
  FAIL  electrical   13 of 15 items passed
          fail pending/slew/func/SS: nothing fails under the pending row salu:electrical:slew/func/SS: remove the row
  OPEN  ir           0 of 2 items passed
          error drop/VDD: power.sources: ['M9', 15.08, 28.05] lies on no wire of VDD
  FAIL  record       19 of 20 items passed
          fail wire_length_um: 3.1749e+05, recorded as 2.8849e+05 (within 5.77e+03)
  SIGNOFF FAIL salu (not signed off): 27 passed; failed: electrical, record; open: ir

The slew rows are removed from the pending list. The feed points had been placed on the straps of
the other rail, because the grid puts the offset at the centre of the first strap, which is VSS's;
``flow/salu/bump_feeds.py`` was corrected and every point was then checked against the DEF's
straps. A run of ``ir`` alone (``--only ir``) then read::

  fail drop/VDD: 3.9634 % (at most 2), 27.7 mV at u_unit3 (180.948, 27.15)
  fail drop/VSS: 4.3191 % (at most 2), 30.2 mV at u_unit2 (180.756, 88.928)

The own estimate on the same layout and powers read 1.47% (VDD) and 1.49% (VSS). The difference lies
in how each analysis loads a partition. The run's current file shows each copy's current leaving the
grid only at the middle node of each of its 28 M5 supply pins: on the strap at x = 183.65 um of
``u_unit3``, 1.2 and 1.6 mA flow into the node at y = 27.15 um from the stacks 3.6 and 2.4 um away,
and a few uA elsewhere. The 0.12 um straps have 3.9 ohm per um, so about 21 mV of the 27.7 mV lie
between the top's nearest stack and that node, and the cells in the channels beside the partitions
read only 4 mV of drop. The estimate spreads a partition's load over all its pin nodes. Run 111
widened the partition's straps for this reason.

===========================  ==============  ==============
Figure                       Run 015         Run 016
===========================  ==============  ==============
Longest scan chain, top      828 flops       690 flops
Setup slack, SS              +76.5 ps        +84.8 ps
Hold slack, FF               +8.8 ps         +7.8 ps
IR drop, VDD / VSS           8.10 / 5.42%    3.96 / 4.32%
Own IR estimate, VDD / VSS   not run         1.47 / 1.49%
Global route overflow        1,798 tracks    714 tracks
Router violations            0               0
Skew across hierarchy, SS    87.3 ps         94.3 ps
Power (estimate)             139.0 mW        139.4 mW
===========================  ==============  ==============

Flat timing passed at SS and FF in both modes (setup +39.1 ps at SS, hold +6.7 ps at FF). The
record was not renewed on this layout.
