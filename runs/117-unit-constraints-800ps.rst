Partition constraints and tree at 800 ps
========================================

The partition was taken to its final layout at 800 ps and judged by sign-off's slack, clocks and
electrical checks, and the constraints and flow were changed where those failed.

**Scan enable.** In ``func`` the scan enable was free, so that the single-mode flow repaired the
scan links. On the final layout at 800 ps that put 211 buffers on ``scan_en``, 96 of them hold
buffers, up to five in series, although the enable is static in ``func``. It is now held at 0 in
``func`` and at 1 in ``shift`` at both levels, and the partition's repair after the tree and in its
ECO round also times the shift mode at SS and FF, where the scan links and ``scan_in`` get their hold
repair. The enable's tree fell to 71 buffers, none of them for hold. Held constant in both modes, the
tree was then passed by in the design-rule repair, and sign-off read eight pins at 438 ps against
320 ps::

    fail slew/func/SS: 8 pins over; worst rebuffer605/A 0.438 ns (at most 0.32)

The flow now lifts the case analysis for its design-rule counts and repair alone, after the tree and
in the ECO round. The round then found the eight pins and repaired them.

**Register-array taps.** With a lead of 25 to 33 ps at SS the arrays stood within the port-register
window, but their inputs fed straight from the ports missed hold at FF by up to 27 ps. The lead went
back to 40 to 50 ps, and the four arrays are listed as clocked apart. The tap branch is mostly wire,
so its lead shrinks to about 3 ps against the flops' mean at FF.

**Port budgets.** With 350 ps outside for every input, the port-to-array paths met setup by 4.5 ps
and missed hold at FF by 11.1 ps, so the repair could not pad them::

    fail hold/func/FF: -0.011057 ns (at least 0), cp_valid to u_array.g_bank[2].u_regfile.u_macro/ren_in

The top after its tree spends at most 164.3 ps on the packet and control fields, once each lane's
registers stand beside their partition (run 034), and 325.0 ps on the broadcast immediate. The fields
now have 250 ps outside and the immediate and write data 350 ps.

**Clock slew.** The constraints limit clock-path slew to 80 ps, and ``make unit-clock-slew`` reads
the slew at every pin of the tree in both modes at SS and FF. Scaling the register-array branch's
resistance by 20 in a copy of the parasitics (``tests/cases/resist_clock_net.py``) made it fail::

    Clock slew: FAIL, salu_unit has 8 clock pins over 80 ps, worst 225.3 ps at u_array.g_bank[0].u_regfile.u_macro/wclk in shift at slow

==========================================  =================  =================
Sign-off check on the final partition       350 ps for all     250 and 350 ps,
                                            inputs             enable repaired
==========================================  =================  =================
Setup, SS                                   +4.5 ps            +29.0 ps
Hold, FF                                    -11.1 ps           +10.0 ps
Slew                                        8 pins over        pass
Clocks (port skew, arrays listed)           pass               pass
Hold buffers, share of area (flow)          7.4%               5.4%
==========================================  =================  =================

Only slack, clocks and electrical were run on these layouts. The top was not rebuilt with them.
