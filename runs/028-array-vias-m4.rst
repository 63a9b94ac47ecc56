Array vias found by other drc draws
===================================

The sign-off drc draws a sample of windows: 58 of the top's 288 and 36 of the partition's 48 with
the default draw. After release 1.0 (run 027), the drc of both levels ran alone with other draws
(``signoff run ... --only drc --seed N``) on the same layouts, runs 115 and 024:

=========  ========  ===============================================================
Level      Draw      Result
=========  ========  ===============================================================
salu       seed 1    FAIL, 26 markers of M4.W.3 at x = 161.06 and 161.17 um, y = 100.0 to 109.3 um
salu       seed 2    FAIL, 20 markers of M4.W.3 at x = 76.30 and 76.40 um, y = 2.3 to 9.3 um
salu       seed 3    PASS
salu_unit  seed 1    PASS
salu_unit  seed 2    PASS
=========  ========  ===============================================================

::

    fail rule/M4.W.3 | 26 of 'M4 vertical width may not be an even integer multiple of its minimum
    width' at (161.06, 106.22) in salu, (161.17, 106.22) in salu, (161.06, 108.53) in salu and 23 more

Cause
-----

Both places lie at the west edge of a register array in a partition (``u_unit2`` and ``u_unit1``,
at x = 13.66 to 13.76 um in the partition). There the M5 strap at the array's edge overlaps the
array's M4 supply bars by only two cuts, and the grid's via for two cuts (``VIA45_1_2_58_58``) has
an M4 pad 108 nm wide and 96 nm tall, the bar's full height. Run 113 removed the seven-cut vias of
this kind, whose pads were as tall, and left these 44. The partition's own drc takes each array as
its LEF pins, whose bars cover the pads, so it has no marker. In the assembled stream the arrays are
empty cells, the pads stand alone, and the top's drc marks them. The top's default draw did not
reach either array edge.

Fix
---

The partition's ECO round now removes every supply via whose M4 pad is taller than the M4 wire
width: the 44 vias of two cuts. Each bar keeps its vias of three cuts to the straps that cross it
whole. The partition's netlist, parasitics, abstract and Liberty views are byte for byte those of
run 115, so the top's layout did not change, and only the assembled stream was rebuilt. It now
renames no partition cell, since the partition no longer holds a via cell named like one of the top's.

=================================  ======================  ====================
Figure                             Before (runs 115, 025)  After (this run)
=================================  ======================  ====================
Top drc, seed 1                    FAIL, 26 markers        PASS
Top drc, seed 2                    FAIL, 20 markers        PASS
Top drc, seed 4                    not run                 PASS
Top sign-off, default draw         PASS                    PASS
Partition IR drop                  0.65% VDD, 0.91% VSS    0.65% VDD, 0.91% VSS
Partition sign-off                 PASS                    PASS, record passing
=================================  ======================  ====================

The partition's whole run (``make unit-signoff``, with its final check, clock report and scan shift
test) passed, and its record check passed against ``runs/signoff.csv``. The top's whole run on the
new assembled stream, with ``--record``, gave SIGNOFF PASS (29 passed) and wrote the same figures
to ``runs/signoff.csv``.

Not covered: each draw covers 58 of the top's 288 windows, and seeds 0 to 4 together still leave
part of the die undrawn. Release 1.0 (commit 6f4540c) holds the 44 vias.
