Top outline from the partition's size
=====================================

The partition flow sized the partition at 56% starting utilization to 78.30 x 49.41 um, well under the
planned 103 x 64 um. The early abstract was therefore made from the partition's own placed DEF, with its
pins and M5 supply straps, and the top outline was drawn anew around it at the same 2:1 ratio:

- height: two partitions (98.82 um) and the row channel (10 um), with a 1.08 um core margin and 2.6 um
  left between each row and the core edge, 116.1 um in all;
- width: the 52 um west band, two partitions (156.6 um), the 8 um column channel and a 13.4 um east
  band, with the same margin, 232.2 um in all.

The die area falls from 40,340 to 26,960 um2. The top's cells and taps fill 33% of the rows that the
bands, channels and margins leave (2,366 of 7,145 um2), so the west band could narrow once routing shows
what the crossbars need.

Placement meets setup at the slow corner, and the overflow after global routing falls to 39 tracks::

    u_control.read_data[20]$_DFFE_PP_/D   943.79  832.87  110.92 (MET)
    g_lane[1].u_lane.operand_b[14]$_DFF_P_/D   962.32  836.46  125.86 (MET)
    Tightest area (51.3, 54.7) (53.6, 57.0) um: 103% of what detailed routing can fill

========================  ================  ================
Figure                    Run 001           Run 003
========================  ================  ================
Die                       284.04 x 142.02   232.2 x 116.1
Partition abstract        stand-in, 103x64  placed DEF, 78.3x49.4
Setup WNS / TNS, SS       0 / 0 ns          0 / 0 ns
Worst path slack, SS      +97 ps            +111 ps
Hold WNS, FF, ideal       -4.2 ps           -4.2 ps
Global route overflow     147 tracks        39 tracks
Wire length               304,947 um        243,828 um
Standard-cell area        2,393 um2         2,365 um2
Cells / taps              14,294 / 2,513    13,986 / 2,043
========================  ================  ================

The early sign-off run (lock, taps, constraints and exceptions in both modes) passes on this placement.
Not checked: paths into and out of the partitions (no Liberty yet), hold after a clock tree, and the
static IR drop of the M8 and M9 mesh, which needs a power figure of the partitions.
