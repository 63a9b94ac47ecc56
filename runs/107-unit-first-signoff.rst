First whole sign-off of the partition
=====================================

The routed partition went through the ECO stage, which extracts the routed wires, reads the
constraints as after the tree and repairs only if a check fails. In this first run nothing failed::

    ECO before: setup 36.6 ps (TNS 0.0), hold 3.8 ps (TNS 0.0), 0 slew, 0 capacitance and 0 fanout violations
    ECO: hold buffers 56.9 um2 of 1087.8 um2 of standard cells, 5.2%

The whole sign-off (``signoff run signoff/salu_unit.toml -j 4``, both modes, SS, TT and FF) passed
timing, clocks, layout, both decks, equivalence and crossings, and ended in 12 minutes with::

    FAIL  structure    5 of 6 items passed, 37 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": pkt_slot[3]
    ERROR mutants      0 of 1 items passed, 628 s
    ERROR coverage     1 of 2 items passed, 651 s
    FAIL  gatesim      16 of 20 items passed, 701 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL salu_unit (not signed off): 23 passed; failed: coverage, mutants, gatesim, structure, record

``pkt_slot[3]`` is unread by design, because the top sends only slots below ``SLOT_COUNT`` (8), and is
now listed under ``[[allow]]``. Coverage, mutants and gatesim fail in the bench, which is being
finished: the first two on the run ``test=workload``, the last on an APB read of the top's
``SNAPSHOT`` register from a random start, on the synthesized netlist as on the final one. They stand
in ``signoff/pending`` with the run's text, and so does ``record``, which needs a passing run.

The clock report of the routed partition showed the register-array leads below the window of 40 to
50 ps that the clock-tree stage had met (43.3 to 45.5 ps on estimated wires)::

    g_bank[0]/rclk    1    125.7    125.7    134.7     40.1   32.8 ps ahead of its earliest driving flop (37.3 late to late)
    g_bank[1]/wclk    1    124.6    124.6    133.3     33.5   33.9 ps ahead of its earliest driving flop (38.7 late to late)

Late against late, as the tap is chosen, the routed leads were 36.1 to 38.7 ps, about 7 ps below the
estimate. The clock-tree stage now aims 7 ps higher (run 108).

=======================================  ==========================
Figure (first run)                       Sign-off
=======================================  ==========================
Setup WNS, func, SS                      +28.9 ps (``scan_en`` to an SE pin)
Hold WNS, func, FF                       +3.4 ps (``cp_space`` to its port register)
Clock latency, SS, mean                  166.4 ps
Port skew, SS                            11.2 ps (limit 50 ps)
Clock slew, TT                           25.5 ps (limit 60 ps)
Static IR drop                           0.64% (limit 1%)
Power, test=workload, TT                 30.3 mW (26.9 mW in the arrays)
DRC, LVS, routing                        0 markers, passed
Cells, cell area, utilization            7,306, 1,087.8 um2, 62.4%
=======================================  ==========================

Figures that rest on the register arrays' typical-only view (paths to and from the arrays, their
power) are estimates.
