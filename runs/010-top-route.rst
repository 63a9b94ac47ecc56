Routed top
==========

Global routing after the tree and its repair leaves 9 tracks of overflow, all on M6, where the
header lanes cross the partitions, and all on gcell edges with free tracks. The tightest place is the
corner of the west band under the action RAMs::

    M6              467929        102122           21.82%             1 /  0 /  9
    Total          2072825        414051           19.98%             1 /  0 /  9
    Tightest area (57.0, 69.5) (59.3, 71.8) um: 99% of what detailed routing can fill

Detailed routing on M2 to M7 ends clean in a few seconds, with no antenna violation, and the final
report of the filled database meets setup and hold in both modes at both corners::

    [INFO DRT-0199]   Number of violations = 0.
    clk period_min = 862.41 fmax = 1159.54
    worst slack max 137.59
    setup violation count 0
    hold violation count 0

The repair after global routing pads 243 ends that met hold by less than the 10 ps margin, most of
them header and match inputs and scan links, with 1,549 buffers. All 2,428 hold buffers take 162 um2,
5.6% of the top's standard-cell area.

========================  ================  ================
Figure                    Global route      Routed
========================  ================  ================
Setup WNS / TNS, SS       0 / 0 ns          0 / 0 ns
Worst path slack, SS      -                 +137.6 ps
Hold WNS, FF              met               +6.1 ps
Overflow                  9 tracks          -
Router violations         -                 0
Wire length               -                 232,466 um
Standard cells / area     17,354 cells, 2,872 um2 (taps and fill aside)
SLVT share of cells       2.6%
========================  ================  ================

The top's GDS is streamed with the action RAMs and the partitions empty. These figures rest on the
partition's estimated abstract and its planned clock delay of 150 ps. Paths into and out of the
partitions are not timed here, because the partition has no Liberty view yet.
