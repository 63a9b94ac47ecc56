Partition: register-array taps at their tree net
================================================

In run 037 the partition's tap search kept each tap's input under 62 ps at placement. The taps stood in
the channel beside the arrays, at the end of a long wire from their tree net, so the early nets failed
that aim and two arrays took a later one (placement estimate)::

    Register-array lead: u_array.g_bank[0].u_regfile.u_macro -14.6 ps ahead of its earliest driving register, -9.5 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[1].u_regfile.u_macro -13.8 ps ahead of its earliest driving register, -8.6 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[2].u_regfile.u_macro 39.6 ps ahead of its earliest driving register, 44.7 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[3].u_regfile.u_macro 40.2 ps ahead of its earliest driving register, 45.3 ps ahead of the flops' mean

On the routed layout banks 0 and 1 came 21 to 23 ps after their driving flops and banks 2 and 3 37 ps
ahead. The inputs of banks 0 and 1 were padded for hold instead:
hold buffers rose to 7.2% of the cell area (5.4% in run 117), and the ECO round ended at +10.6 ps of
setup.

Each tap now stands beside the pin of its tree net nearest the array's clock pins and drives the wire
to the branch driver in the channel. The tap's input is a short stub, held to 60 ps at placement, and
the driver's input ends the long wire, held to 50 ps. Only the drivers' row is cut out of the
channel's placement blockage, and detailed placement moves each tap to a free site by its net.

The trial ran the partition from run 037's placement to its final layout in a build folder of its
own (4 threads)::

    Register-array lead: u_array.g_bank[0].u_regfile.u_macro 26.3 ps ahead of its earliest driving register, 29.6 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[1].u_regfile.u_macro 24.9 ps ahead of its earliest driving register, 28.3 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[2].u_regfile.u_macro 35.4 ps ahead of its earliest driving register, 38.7 ps ahead of the flops' mean
    Register-array lead: u_array.g_bank[3].u_regfile.u_macro 36.2 ps ahead of its earliest driving register, 39.5 ps ahead of the flops' mean
    ECO after: setup 31.7 ps (TNS 0.0), hold 9.5 ps (TNS 0.0), 0 slew, 0 capacitance and 0 fanout violations
    ECO: hold buffers 79.8 um2 of 1262.1 um2 of standard cells, 6.3%

Every array now hangs on the first inner net of the tree (``clknet_0_clk``) with the fastest pair of
cells, so 25 to 36 ps is the most lead that this tree gives. It is short of the plan's 40 to 50 ps,
but no array now comes after its driving flops, and every array stands within 40 ps of the flops'
mean at placement.

=====================================  ==================  ==================
Figure (partition, flow's parasitics)  Run 037             This trial
=====================================  ==================  ==================
Lead of banks 0 and 1 at placement     -14.6 and -13.8 ps  +26.3 and +24.9 ps
Lead of banks 2 and 3 at placement     +39.6 and +40.2 ps  +35.4 and +36.2 ps
Setup slack after the ECO round        +10.6 ps            +31.7 ps
Hold slack after the ECO round         +8.1 ps             +9.5 ps
Hold buffers, share of area            7.2%                6.3%
=====================================  ==================  ==================

This trial was not signed off on its own. The same flow signed off in run 039.
