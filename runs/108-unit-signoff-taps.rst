Register-array leads after routing, and the second sign-off
===========================================================

The first routed partition (run 107) had its register-array clock pins 36.1 to 38.7 ps ahead of the
earliest flop that drives each array at SS, late against late, while the clock-tree stage had
estimated 43.3 to 45.5 ps. The clock-tree stage now aims at the window raised by those 7 ps, 47 to
57 ps on its own estimate, and no other setting changed. The branches came out as:

=========  ================  ============  ============  ==============  =============
Array      Tap               Tap buffer    Driver        Estimate        Routed, SS
=========  ================  ============  ============  ==============  =============
bank 0     ``clknet_0_clk``  BUFx6f        BUFx16f       45.5 ps         41.4 ps
bank 1     ``clknet_0_clk``  BUFx6f        BUFx16f       46.1 ps         42.1 ps
bank 2     ``clknet_0_clk``  BUFx12f       BUFx16f       52.2 ps         43.5 ps
bank 3     ``clknet_0_clk``  BUFx12f       BUFx24        52.0 ps         42.6 ps
=========  ================  ============  ============  ==============  =============

Banks 0 and 1 missed the raised window on the estimate, because no pair of sizes on the root net
gives more, and still landed in 40 to 50 ps when routed. The routed figures are those of ``rclk``;
``wclk`` lies 0.5 to 0.7 ps apart.

This time the ECO stage found seven hold misses on the extracted wires, the last of them at an ``SE``
pin that ``scan_en`` reaches with its -50 ps minimum, and padded them and the ends under its 5 ps
margin with 132 hold buffers in one round::

    ECO before: setup 39.1 ps (TNS 0.0), hold -3.0 ps (TNS -4.4), 0 slew, 0 capacitance and 0 fanout violations
    ECO after: setup 39.1 ps (TNS 0.0), hold 10.9 ps (TNS 0.0), 0 slew, 0 capacitance and 0 fanout violations
    ECO: hold buffers 61.1 um2 of 1094.3 um2 of standard cells, 5.6%

The detailed route of the ECO closed with no marker. The second whole sign-off, with
``pkt_slot[3]`` listed under ``[[allow]]`` and the bench's misses in ``signoff/pending``, ended::

    SIGNOFF OPEN salu_unit (not signed off): 24 passed; open: coverage, mutants, gatesim, record

Clock report of this run (``make unit-clock-report``), times from the ``clk`` pin:

==============================  ===================  ===================
Figure                          SS                   FF
==============================  ===================  ===================
Flops, earliest to latest       156.4 to 191.9 ps    88.8 to 116.4 ps
Flop spread, middle arrivals    21.8 ps              19.8 ps
Array clock pins, late          128.3 to 131.1 ps    79.4 to 81.8 ps
Lead of the arrays, late        40.8 to 43.5 ps      19.0 to 21.1 ps
Flops and arrays, spread        58.7 ps              34.1 ps
Largest slew at a flop          37.6 ps              23.5 ps
==============================  ===================  ===================

The scan shift simulation of the final netlist shifted a random pattern and its complement through
both chains of 637 flops, and every flop held the bit that the stitched order gives::

    Scan flops after the second fill: chain 0, 637 of 637 flops hold the expected bit
    SCAN PASS: 2 chains shift in their stitched order

With the scan input of the flop at place 300 of chain 0 tied low in a copy of the netlist, it failed::

    SCAN FAIL: chain 0 position 301 (u_read.read_instruction[98]$_DFF_P_) holds 0, 1 expected
    Scan flops after the first fill: chain 0, 471 of 637 flops hold the expected bit
    SCAN FAIL: 974 mismatches

=======================================  ==============  ==============
Figure                                   Run 107         This run
=======================================  ==============  ==============
Setup WNS, func, SS                      +28.9 ps        +29.0 ps
Hold WNS, FF                             +3.4 ps         +11.5 ps
Clock skew, port skew (sign-off)         22.4, 11.2 ps   22.0, 11.2 ps
Clock slew, TT                           25.5 ps         26.5 ps
Static IR drop                           0.64%           0.66%
Hold buffers, share of cell area         5.2%            5.6%
Cells, cell area, utilization            7,306, 1,088    7,472, 1,094
                                         um2, 62.4%      um2, 62.6%
Verdict                                  FAIL            OPEN
=======================================  ==============  ==============

The worst setup path at SS runs from ``rst_n`` to ``u_read.read_write``, within the 450 ps input
budget; the same-index loop has more slack. Figures on paths to and from the register arrays, and
their power (26.9 of 30.3 mW), rest on the arrays' typical-only view and are estimates.

Not run: flat timing with the top, which waits for the top's own route on these views. Coverage,
mutants and gate simulation stay open on the bench, and ``record`` on a passing run.
