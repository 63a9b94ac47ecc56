Placement on the resized partition
==================================

The partition flow moved the partition to 74.25 x 52.11 um, and the early abstract was made again from
its placed DEF. The top's outline stayed at 232.2 x 116.1 um. Two rows of the taller partition and a
10 um channel no longer fit the core, so the macro placement moved the north row down and the row channel
came to 9.67 um. The narrower partitions left a 21.5 um east band.

The partition's west pins now stand in tight groups: each 64-bit bus takes about 6 um of the edge, the
control inputs lie 8.5 to 11 um from its south edge, and the operand, immediate and write-data buses
27 to 45.5 um from it. The placer filled the row channel from end to end with lane logic and repair
buffers (1,051 lane cells and 789 buffers), and global routing overflowed where the channel opens into
the west band::

    M6              469216        150292           32.03%             3 /  0 / 822
    Total          2099867        471104           22.43%             8 /  2 / 1217
    Tightest area (53.6, 58.1) (55.9, 60.4) um: 111% of what detailed routing can fill

Setup still met at the slow corner, with 69 ps on the worst path (``u_control.read_data[20]``). The
fix is in run 006.

========================  ================  ================
Figure                    Run 004           Run 005
========================  ================  ================
Partition abstract        78.30 x 49.41     74.25 x 52.11
Row channel               9.91 um           9.67 um
Setup WNS / TNS, SS       0 / 0 ns          0 / 0 ns
Worst path slack, SS      +111 ps           +69 ps
Global route overflow     65 tracks         1,217 tracks
Wire length               246,012 um        317,649 um
Cells                     13,986            14,573
Drop VDD / VSS, SS        1.27 / 1.38%      1.50 / 1.36%
========================  ================  ================

The partition's clock pin is centred on its south edge, so half of it lies outside the outline. The
estimate clips pin shapes to the outline; the partition's own abstract will need the same pin moved.
