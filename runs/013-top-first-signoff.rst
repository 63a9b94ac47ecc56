First whole sign-off of the top
===============================

The top's first whole run (``signoff run signoff/salu.toml -j 4 --out build/signoff/salu``, 18
minutes on 4 cores) read the routed top of run 012, its assembled GDS and the partition's views. The
partition's own whole run had ended OPEN. The verdict::

    SIGNOFF FAIL salu (not signed off): 25 passed; failed: gatesim, ir, drc, record; open: levels

Timing, clocks, crossings, equivalence with the synthesized netlist and with the RTL, LVS, routing,
placement, the grid and power passed. Timing is read from the partition's views, not flat:

    setup_slack_ns=0.067105 hold_slack_ns=0.009072 clock_latency_ns=0.339 clock_skew_ns=0.026
    port_skew_ns=0.014 clock_slew_ps=29.73 power_mw=139.19 ir_drop_pct=7.19 drc_violations=367

**drc.** Two rules that stock blocks do not break, both at the stacked vias from M5 to M8 of the top's
grid, whose M6 pad ran the full 1.6 um height of an M8 strap::

    fail rule/M6.W.2: 304 of 'Max. vertical width of M6 : 640nm' at (12.37, 21.08) in salu ...
    fail rule/V7.M7.EN.1: 63 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The stacks now have at most six rows of cuts (``flow/salu/pdn.tcl``); run 014 checks it.

**ir.** Static drop 7.19% on VDD (50.4 mV at the centre of ``u_unit2``) and 4.48% on VSS, against the
top's share of 2%. Each partition counts the 30.29 mW of its own run, 130.4 mW of the 139.2 mW in all,
about 5.2 W/mm2 over the die. The plan's 1.1 to 1.3 W/mm2, for which the M8 and M9 straps were sized,
is exceeded about four times. The feed points are single points 50 um apart on M9.

**gatesim.** The random-start runs of seeds 2 and 3 fail on the synthesized and the final netlist
alike, as at the partition's level: an APB read of address 0000 (the snapshot register, which no reset
clears) returns the random start state where the bench expects 0. Equivalence and the RTL comparison
pass, so the layout is not at fault.

**levels, record.** The partition's run is OPEN, which leaves the top open, and no whole run has
passed yet to be recorded.

Not run in this pass: a second whole run after the grid fix.
