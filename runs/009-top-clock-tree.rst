Clock tree of the top
=====================

The trunk's root (``clock_root``, BUFx16f) is placed where the channels cross. The wire from the
``clk`` pin on the south edge runs up the column channel, which has no rows, to the root, and the tree
builder grows the register tree below it. The action RAMs' and the partitions' clock pins are taken off
the clock before the tree is built (``flow/salu/cts.tcl``), and after it each gets a branch of two
buffers beside its pin, hung on the net of the tree that brings it nearest its aim
(``flow/salu/post_cts.tcl``). A partition aims at the mean arrival of the top's registers less its own
clock delay, and a RAM 45 ps ahead of the earliest register that drives it.

The first tree was built on a list of nets, the root's net and the 101 gated nets. The tool balances the
nets of such a list apart, so every register behind a clock gate came about 100 ps after the others,
and the action-word registers after the RAMs 200 ps after the earliest::

    Clock report: 4143 top registers on clk arrive at 220.7 to 420.7 ps, mean 287.3 ps at SS

Built from the pin with no list, the tool keeps the placed root and balances the gated branches with the
rest (CTS-0901: latency 216.7 to 236.7 ps). The second run then hung the partitions on the wire from the
pin to the root, the earliest place there is. Those four long branches slowed the root's edge, and the
whole register tree moved 59 ps later than the aim had been taken from, so the partitions' registers
came 40 ps early. The wire ahead of the root is now never a tap, and the branches are hung twice, the
second time aiming from the tree as the first round loaded it, and twice more around the repair,
which resizes registers. The tree's cells are kept from the timing repair, whose flavour swaps had
moved it too. A branch on an inner net of the tree loaded the very registers that its RAM was aimed
against, and the two RAMs moved each other's aims from round to round (leads of 28 and 54 ps). Every
branch now hangs on the root's net, and its delay is set by its two buffers, the slow HB cells among
them.

Arrivals at SS after the repair on the current netlist (run 011), with the partition's planned clock
delay of 150 ps::

    Clock report: top registers at 259.8 to 281.8 ps, mean 270.2 ps at SS after repair
    Clock report: u_unit0/clk at 124.0 ps, slew 6.4 ps, registers at 274.0 ps
    Clock report: u_unit3/clk at 120.5 ps, slew 6.6 ps, registers at 270.5 ps
    Clock report: u_action.g_bank[0].u_ram.u_macro/clk at 218.3 ps, slew 22.1 ps, 43.7 ps ahead of its earliest driving register
    Clock report: u_action.g_bank[1].u_ram.u_macro/clk at 217.8 ps, slew 21.6 ps, 44.2 ps ahead of its earliest driving register

========================  ================  ================  ================  ================
Figure                    Gated nets listed Taps on the pin   Taps in the tree  On the root, 011
========================  ================  ================  ================  ================
Top registers, SS         220.7 to 420.7    282.4 to 308.5    243.2 to 267.4    259.8 to 281.8
Partition registers, SS   279 to 293        256 to 259        257 to 265        270.5 to 274.0
RAM lead, SS              0 ps (no tap)     73 / 46 ps        42.5 / 44.6 ps    43.7 / 44.2 ps
Setup WNS, SS             +74 ps            +64 ps            +37 ps            +115 ps
Hold WNS, FF              +10.0 ps          +9.6 ps           +10.0 ps          +10.0 ps
Hold buffers              854 (2.3%)        719 (2.3%)        699 (2.1%)        879 (2.6%)
========================  ================  ================  ================  ================

These figures rest on the partition's planned clock delay and on placement estimates. The partition
pins have no Liberty yet, so paths into and out of the partitions are not timed here.
