First synthesis of the partition
================================

The partition ``salu_unit`` was synthesized from its first RTL at ``SLOT_COUNT`` = 8, at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT, every register kept under its own name and
polarity, and the functional constraints (1,000 ps, 27 ps setup uncertainty, 5% derates, 10% on the
register arrays). It took 1.4 s on 4 threads.

=============================  ===========================================
Figure                         Run 004
=============================  ===========================================
Cells                          5,224
Flops                          1,210 (all ``DFFHQN``, none ``DFFHQx4``)
Clock gates                    24 (``ICGx1``, from the wrapper)
Logic cells                    3,986, of which 903 buffers and inverters
Macros                         4 ``fakeregfile_128x64``
Standard-cell area             804.6 um2
Macro area (Liberty)           1,100.8 um2
SLVT share                     528 cells, 10.1%
Slack, layout estimate         +2 ps
Slack, ideal clocks            +18.2 ps
=============================  ===========================================

The latest path runs from the decoded instruction in the read stage through the compares to the
update register, which is the same-index loop of the plan.

The count is a quarter of the 21,000 cells that the plan estimated. A trial at ``SLOT_COUNT`` = 12,
the largest that the specification accepts, gave 5,570 cells and 1,471 flops, so no accepted value
brings the partition near the estimate. The outline therefore follows the real size. After scan each
flop grows by 0.0729 um2 (``SDFHx1`` against ``DFFHQNx1``), which gives 892.8 um2 of standard cells.
With the four macros (1,123.6 um2 by their LEF) at 56% utilization the core needs 3,600 um2, against
6,592 um2 for the planned 103 x 64 um, where the utilization would have been 31%.

Not checked here: timing after placement, which the following runs cover.
