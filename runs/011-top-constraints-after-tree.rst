Constraints after the tree
==========================

A new synthesis of the top (result outputs cleared on a reset edge) came in, so the flow now starts
from the current netlist at every run. Rebuilt on it, the clock-tree stage put in 3,158 hold buffers,
9.5% of the standard-cell area, nearly all on the header and match inputs::

    0 |  0 |  0 | 0 | +0.0% | -273.152 | -131733.140 | g_lane\[2\]...select_b_value\[3\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3158 hold buffers.

The port delays count from the mean clock arrival at the registers, through a reference pin that the
constraints name once the tree is built. The constraints that the flow writes after each step keep
the delays but lose the reference pins, so every input launched at 0 ps against registers clocked at
about 150 ps at FF. ``flow/salu/constraints.tcl`` now reads the project's constraints again after
the tree, before the repair after global routing, and before the final report.

The same file adds the shift mode, so that the repairs see it too. In shift the reset pins are timed
against their synchronizers' clear (removal -17 ps at SS before the fix), which the functional mode
leaves out. The first mode that the tool is given takes the place of its single mode and drops its
constraints, so the functional mode is named first and the shift mode is added to it with its own
two scenes. A run that named only the shift mode had repaired shift alone, with -460 ps of functional
setup left.

========================  ================  ================  ================
Figure                    Constraints lost  Shift mode only   Both modes
========================  ================  ================  ================
Hold buffers after tree   3,158 (9.5%)      1,046 (2.9%)      879 (2.6%)
Hold buffers, all         -                 1,944             2,428 (5.6%)
Functional setup, final   -                 -460 ps           +137.6 ps
Removal, shift, SS        -17 ps            met               met
========================  ================  ================  ================
