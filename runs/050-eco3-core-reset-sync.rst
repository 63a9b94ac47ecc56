ECO 3: the core-reset synchronizer without a clear
==================================================

Release 2.2's APB side took ``presetn`` on two paths. The APB reset synchronizer and its two plain
flops gave the APB registers the reset at the third ``pclk`` edge after the fall, but ``presetn`` also
cleared the core-reset synchronizer (``u_apb.u_core_reset_sync``) at once. For two edges the APB side
then saw the core domain in reset while it was running, and rule 1 of the handshake refused every
access that started there. The request, held access and answer registers, which the pin does not
clear, sampled that flag directly, so a fall near a ``pclk`` edge could also load them inconsistently.

Cause and fix
-------------

The specification's rule 4 asked for the clear, to show the core domain in reset after an APB reset.
The handshake model had passed both that and a synchronizer that no reset clears
(``FLAG_HELD_IN_APB_RESET``), and the model itself keeps the flag uncleared. ECO 3 takes that second
form: ``eco/eco3_rtl.patch`` ties the synchronizer's clear inactive, as the acknowledge synchronizer's
already is, and ``eco/eco3_constraints.patch`` bounds ``presetn`` only to the APB reset synchronizer.
A search of both levels' RTL for asynchronous clears found the five ``salu_sync`` instances and no
other: the two reset synchronizers, whose outputs two plain flops resample, the acknowledge and request
synchronizers, which no reset clears, and this one. The partition has no asynchronous clear.

In the layout the flag's two flops are ``DFFASRHQNx1`` cells whose set pins are each tied high by a
``TIEHIx1`` beside them. ``eco/salu_eco3.tcl`` moves each clear pin from ``net608`` (``presetn``
behind ``input608``) to its own set pin's tie net, on release 2.2's final database, so no cell is used.

The first route
---------------

The first ECO route on M2 and M3 left 5 violations::

    [INFO DRT-0199]   Number of violations = 5.
    Violations left: 2 Lef58EolKeepOut on M2, 2 Min Area on M2, 1 Lef58SpacingEndOfLine on M2.
    violation type: Min Area  srcs: net:net608  bbox = (54.0670, 13.8780) - (54.0950, 13.8960) on Layer M2

The preparation had pruned only the two M2 wires that ran to the lost clear pins (2 of 32 pieces). The
VIA23 above each of them stayed, with an M2 pad on nothing, because it touched both the M3 wire above
it and the pad of the held VIA34, so no piece of the branch was a dead end. The orphan pads broke min
area and, at the second flop, the end-of-line rule against net10's new wire. With the preparation's new
``--loops`` option every piece of a lost branch goes where the kept pins and the held pieces stay joined
without it. The prune then took 5 of 32 pieces (M2, V2, M3), the two tie nets routed with no violation,
and the held VIA34 at each branch's end keeps its own M3 pad. ECO 2 runs without the option.

Checks in the development build
-------------------------------

The ECO top of the development build (main's build folder, release 2.1 and 2.2 rebuilt first) passed
the final layout check, the spare-cell check with ECO 2's list of used spares, flat timing, the clock
report, the clock-slew check, the scan shift, the four-state start and the pin monitors on the patched
sources. Its first sign-off (``signoff/salu_eco3.toml``) passed every check but ``record``, which had no
row for the new configuration yet. A run with ``--record`` wrote the rows, and the release run
followed (run 051).

======================================  ==========================  ==========================
Figure                                  Release 2.2 (run 049)       Release 2.3, this build
======================================  ==========================  ==========================
Setup at SS, top sign-off               +57.9 ps                    +57.9 ps
Hold, top sign-off                      +10.9 ps                    +10.9 ps
Flat setup at SS / hold at FF           +41.0 / +9.5 ps             +41.0 / +9.5 ps
Clock slew at SS                        63.1 ps                     63.1 ps
IR drop, own estimate                   1.97%                       1.97%
Power at the workload                   172.0 mW                    172.0 mW
Nets routed again, spares used          5, 2                        3 more, none more
Masks changed against release 2.2       -                           M1, V1, M2, V2, M3
======================================  ==========================  ==========================

The layer comparison against release 2.2's stream finds 1 VIA12 and 8 VIA23 changed, 13 M2 and 12 M3
polygons (0.018 and 0.013 um2), and no placed cell. The APB reset sweep (``tb/salu_apb_reset_tb.sv``)
passed its three runs on the patched sources in 19 s, and failed all three on release 2.2's sources::

    apb reset sweep: 1120 tries, 392 OKAY, 504 cut (294 of them with their effect), 224 pslverr, 280 failed, 280 errors
    [702.300 ns] ERROR try 0, write ARRAY.LO 4000, fall 0.010 ns after a pclk edge, first access edge 1st after it, clk phase 100 ps (measured 100 ps): answered at edge A+1 with pslverr, expected OKAY or no answer

Every access whose first access edge was the 1st or 2nd ``pclk`` edge after the fall was refused, and
transfers whose fall came 3 edges after their first access edge were held for the core reset that the
flag showed and then cut. On the patched sources a transfer whose answer precedes the first reset
edge ends ``OKAY`` from the fall after A+1 on.

Not checked here: the clean-clone build, the release runs' planted faults and the hand-off (run 051).
The sweep sends no packets, so no cut access waits for a slot, and no simulation shows the
metastability that the old clear allowed, which only the structure (no register samples a signal that
changes with a reset pin) rules out.
