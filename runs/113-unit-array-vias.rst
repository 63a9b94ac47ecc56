Partition array vias and hold margin
====================================

The top's whole run 017 found 166 drc markers of M4.W.3 ("M4 vertical width may not be an even integer
multiple of its minimum width") on the partitions' register arrays. With the straps of run 111 the grid
joined each array's M4 supply bar to an M5 strap by a via of seven cuts (``VIA45_1_7``) whose M4 pad
took the bar's whole 96 nm height. The partition's own drc draws 58 of its windows and had not drawn
those. The array connection now has at most three columns of cuts, which gives the via of the core
stacks (``VIA45_1_3``) with a 24 nm M4 pad.

The rebuilt partition's whole run (run 112) then missed hold at FF by 2.5 ps on one path::

  fail hold/func/FF: -0.002529 ns (at least 0), cp_addr[1] to u_array.g_bank[0].u_regfile.u_macro/ren_in

The flow's extraction read +0.9 ps on the same database, so the ECO round, which repaired only on a
negative slack, did nothing. It now repairs when hold is under its 5 ps margin. It padded six nets,
routed them clean, and the whole run passed (run 113, commit 618b9c6); run 114 repeated it on the same
layout with --record and wrote the partition's rows of runs/signoff.csv.

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=======================  ==============  ==============  ==============
Figure                   Run 111         Run 112         Run 113
=======================  ==============  ==============  ==============
Setup slack, SS          +41.2 ps        +47.1 ps        +45.0 ps
Hold slack, FF           +5.9 ps         -2.5 ps         +11.6 ps
Hold buffers             5.1%            5.1%            5.4%
Cell area                1,072.7 um2     1,073.8 um2     1,077.1 um2
Power (estimate)         30.26 mW        30.19 mW        30.19 mW
=======================  ==============  ==============  ==============

The drc of both levels draws a sample of windows (58 of 288 at the top), so a marker outside them
would not be seen. The via that caused this one is no longer generated anywhere in the partition.
