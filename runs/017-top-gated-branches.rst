Gated branches and the top on the widened partition
===================================================

The top was rebuilt from the floorplan on the views of run 111, whose M5 supply straps are 0.408 um
wide, with the stacks from the top's M8 limited to three columns of cuts. Global routing ended with
559 overflowed tracks against 714 in run 016, and detailed routing with none.

The clock report then read 116.6 ps of skew across the hierarchy at SS, against 100 ps. The latest
pins were the 64 registers of the action word, behind its clock gate::

  clock_root/Y                       55.5 ps
  clkbuf_leaf_1_clock_tree/Y        260.5 ps
  u_action.u_action_gate.u_icg/GCLK 299.7 ps
  clkbuf_0__04859_/Y                347.2 ps  (slew 70 ps)
  clkbuf_leaf_3__04859_/Y           415.4 ps

The tree builder balances the branches behind clock gates coarsely, and the action word's registers
lie around the channel crossing, where they fan out to the four partitions. After the partition taps
are hung, each gate whose registers arrive late against the mean of the top's registers now takes its
clock from an earlier net of the tree, chosen by the estimated mean of its registers. With a threshold
of 15 ps three gates moved and the skew read 90.4 ps. The whole run of this layout (commit 74ceeb8
with the feed points of c458e41, -j 14) read::

  PASS  slack        45 of 45 items passed
  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row salu:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row salu:ir:drop/VSS: remove the row
  FAIL  drc          3 of 4 items passed
          fail rule/M4.W.3: 166 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The static drop was 1.52% on VDD (at ``u_unit3``) and 1.91% on VSS (at ``u_unit2``), both within the
top's 2%, and the IR rows left the pending list. The drc markers lay on the partitions' register
arrays: with the wider straps, the partition's grid had joined each array's M4 supply bar with a
seven-cut via whose M4 pad took the bar's whole 96 nm height. The partition's own runs had not drawn
those windows. The partition's array vias now have three cuts and a 24 nm pad (run 113).

On the top rebuilt over run 113 the slot tables' mask gates, which the estimate placed 14 ps after
the mean, came 33 ps after it once routed, and the skew read 102.4 ps. Routing slows a gated branch
by about 20 ps more than the estimate, so the threshold is now 5 ps. Nineteen gates moved in the
second round, and the ECO round buffered ten long partition ``cp_rdata`` nets over the 320 ps slew
limit (up to 428 ps).

=============================  ==============  ==============  ==============
Figure                         Run 016         Run 017         Final layout
=============================  ==============  ==============  ==============
Skew across hierarchy, SS      94.3 ps         90.4 ps         88.5 ps
Skew across hierarchy, FF      50.9 ps         50.1 ps         45.5 ps
Flat setup, SS                 +39.1 ps        +42.5 ps        +32.9 ps
Flat hold, FF                  +6.7 ps         +7.3 ps         +10.8 ps
IR drop, VDD / VSS             3.96 / 4.32%    1.52 / 1.91%    run 018
Hold buffers, top              3.7%            4.9%            6.7%
Global route overflow          714 tracks      559 tracks      run 018
=============================  ==============  ==============  ==============
