Partition supply straps of 0.408 um
===================================

The package change of commit b5443ba touched ``rtl/salu_pkg.sv``, which the partition's synthesis
and sign-off read, so the partition was synthesized again. The netlist came out identical, the
layout rebuilt on 4 threads came out identical (the same DEF checksum), and the partition's whole
run passed again with the figures of run 109 (run 110, at commit 2e767d4).

Run 016 then showed that the top's sign-off analysis loads each partition copy at the middle of each
of its M5 supply pins, so that most of the top's drop lay along a few microns of 0.12 um strap. The
partition's straps were widened to 0.408 um, the widest M5 width of the kit's width table under the
deck's 480 nm limit. The stacks from M2 to M5 keep at most three columns of cuts, so M3 and M4 stay
as open as before, and M5 loses about 11 more percent of its tracks. The partition was rebuilt from
the floorplan on 4 threads and run whole at commit 2e767d4 with the grid change in place::

  PASS  routing      6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===========================  ==============  ==============
Figure                       Run 110         Run 111
===========================  ==============  ==============
M5 strap width               0.12 um         0.408 um
Setup slack, SS              +29.0 ps        +41.2 ps
Hold slack, FF               +11.5 ps        +5.9 ps
Cell area                    1,094.3 um2     1,072.7 um2
Wire length                  64,146 um       64,394 um
Router violations            0               0
Power (estimate)             30.29 mW        30.26 mW
===========================  ==============  ==============

Hold inside the partition is 5.6 ps lower than before; flat timing of both levels (run 017) reads
+7.3 ps at FF.
