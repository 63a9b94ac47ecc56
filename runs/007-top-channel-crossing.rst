Port registers at the channel crossing
======================================

In run 006 the soft blockage covered the whole row channel. Global placement then had no rows near the
east column's west pins, and the detailed placer took over a hundred of the east lanes' port registers
(``pkt_*`` of ``g_lane[2]`` and ``g_lane[3]``) to the east band, 75 um past the pins that they drive.
Timing still met, but each of those wires crossed the die and came back.

The blockage now covers only the west half of the row channel, over the width of the west column. The
crossing of the two channels and the east half stay open, and the east lanes' port registers are placed
where the channels cross (x 130 to 150 um, y 50 to 60 um). Wire length falls by a tenth, and the
overflow stays negligible::

    M6              467929         86398           18.46%             1 /  0 / 11
    Total          2095502        351159           16.76%             2 /  0 / 12

The worst setup path runs from the core side's held address through the read-back decode of the slot
tables into ``u_control.read_data``::

    u_control.address[3]$_DFFE_PP_/CLK ... u_control.read_data[22]$_DFFE_PP_/D
    878.46   data arrival time
    943.41   data required time
     64.95   slack (MET)

========================  ================  ================
Figure                    Run 006           Run 007
========================  ================  ================
Row channel blockage      whole channel     west half
Setup WNS / TNS, SS       0 / 0 ns          0 / 0 ns
Worst path slack, SS      +97 ps            +65 ps
Hold WNS, FF, ideal       -4.3 ps           -6.4 ps
Global route overflow     5 tracks          12 tracks
Wire length               264,039 um        237,328 um
Standard-cell area        2,403 um2         2,377 um2
Cells / taps              14,293 / 2,320    14,063 / 2,320
Drop VDD / VSS, SS        1.49 / 1.32%      1.49 / 1.32%
========================  ================  ================

This placement is the starting point for the clock tree. Not checked: paths into and out of the
partitions (no Liberty yet), hold after a clock tree, and detailed routing.
