Wider west band and an empty row channel
========================================

Two changes answer the congestion of run 005. The east band is held to 13.5 um for the output
registers, and the west band takes the rest of the width, 60 um with this partition. The row channel
gets a soft placement blockage, so global placement keeps the crossbars and hashes in the west band,
and later buffers may still use the channel's rows. A blockage with a density limit was tried first,
but the detailed placer refuses fixed taps under it.

The wider band alone halved the overflow; the channel blockage removed nearly all of it::

    M6              467929        121902           26.05%             1 /  0 /  5
    Total          2095540        395252           18.86%             1 /  0 /  5
    Tightest area (58.1, 62.7) (60.4, 65.0) um: 98% of what detailed routing can fill

The worst setup paths are now the hash into the edge-3 index registers of the east column's lanes::

    g_lane[3].u_lane.pkt_index[6]$_DFF_P_/D   944.65  847.48   97.17 (MET)

========================  ================  ================  ================
Figure                    Run 005           West band only    Run 006
========================  ================  ================  ================
West / east band          52.0 / 21.5 um    60.1 / 13.5 um    60.1 / 13.5 um
Row channel blockage      none              none              soft
Setup WNS / TNS, SS       0 / 0 ns          0 / 0 ns          0 / 0 ns
Worst path slack, SS      +69 ps            +64 ps            +97 ps
Hold WNS, FF, ideal       -4.3 ps           -4.2 ps           -4.3 ps
Global route overflow     1,217 tracks      654 tracks        5 tracks
Wire length               317,649 um        257,678 um        264,039 um
Standard-cell area        2,396 um2         2,375 um2         2,403 um2
Cells / taps              14,573 / 2,000    14,087 / 2,320    14,293 / 2,320
Drop VDD / VSS, SS        1.50 / 1.36%      not run           1.49 / 1.32%
========================  ================  ================  ================

The early sign-off run passes on this placement. Not checked: paths into and out of the partitions
(no Liberty yet), hold after a clock tree, and detailed routing.
