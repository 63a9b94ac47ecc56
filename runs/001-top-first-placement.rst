First placement of the top
==========================

The top was synthesized with the partition kept as a module of its own, which was then cut out of the
netlist, so each of the four copies is a black box placed from an abstract. The partition flow had
written no DEF yet, so the abstract came from a stand-in partition DEF of the planned 103 x 64 um
outline with the pins spread along their edges. The outline was the first estimate, 284 x 142 um, with
the 52 um west band, an 8 um column channel, a 10 um row channel and a 15.8 um east band.

Placement met setup at the slow corner. The worst paths are the crossbar selects into the edge-2
operand registers::

    g_lane[0].u_lane.operand_b[6]$_DFF_P_/D   962.32  865.09   97.23 (MET)
    wns max 0.00
    tns max 0.00
    wns min -4.18

Global routing after placement leaves 147 tracks of overflow, most of it where the row channel opens
into the west band (52 to 66 um across, 55 to 70 um up). Part of the lane logic is placed in the row
channel, beside the east column's inputs.

========================  ===========
Figure                    Run 001
========================  ===========
Setup WNS / TNS, SS       0 / 0 ns
Worst path slack, SS      +97 ps
Hold WNS, FF, ideal       -4.2 ps
Global route overflow     147 tracks
Wire length               304,947 um
Standard-cell area        2,393 um2
Cells / taps              14,294 / 2,513
========================  ===========

Not checked: paths into and out of the partitions, which have no Liberty yet, and hold, which waits for
the clock tree.
