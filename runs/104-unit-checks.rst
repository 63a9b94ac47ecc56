Checks of the placed partition
==============================

The partition's flow through placement runs as one target, ``make unit-ci``, in about 30 s from an
empty build folder. After placement it reads the placed design with the functional constraints alone
and stops on any of four faults, then checks the floorplan and scan targets on the placed DEF and
proves the placed netlist equal to the RTL.

Each check was shown to fail on a bad input:

==============================  ==========================================  =====================================
Bad input                       Check                                       Result
==============================  ==========================================  =====================================
``get_ports result_*``          constraint query                            ``FAIL: constraint query matches
in place of ``res_*``                                                       nothing: get_ports result_*``
Same, so ``res_*`` lose their   unconstrained endpoints                     ``There are 34 unconstrained
output delays                                                               endpoints``
Bank 1 moved onto bank 0        macro placement                             ``macros ... overlap``, DPL-0033
One flop's VDD pin opened       supplies                                    ``1 supply pins are not connected``
``res_valid`` moved to the      floorplan check                             ``res_valid on west M4, planned
west edge in the DEF                                                        east M4``, exit 1
One AND2 of the netlist         equivalence                                 NOT-EQUIVALENT, exit 1
made an OR2
==============================  ==========================================  =====================================

The supply check counts unconnected supply pins itself, because the grid check passed the opened pin:
it judges the connection of the grid's shapes, not of each cell.

The first equivalence job compared registers one to one and ended with no answer::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers cp_rdata[0] differs, with registers that no name pairs

The job now uses the replace mode that the synthesis tool's reference is written for, in which
registers are matched by the search. The synthesized and placed netlists both pass in about 2 s,
with ``scan_en`` held at 0 and ``scan_out`` removed from both sides.

Not checked: shift mode, which the proof leaves out by holding ``scan_en``, and chain order against
a shift simulation.
