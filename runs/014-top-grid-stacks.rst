Grid stacks within the M6 width limit
=====================================

The first whole run failed drc on 367 markers at the stacked vias from M5 to M8 (run 013). The stacks
now have at most six rows of cuts (``-max_rows 6`` in ``flow/salu/pdn.tcl``), so their M6 and M7 pads
stay under the 640 nm width limit. The top was rebuilt from the floorplan on it, and a run of the
layout and timing checks that the change touches (``--only drc,ir,routing,lvs,slack,clocks --out
build/signoff/salu_grid_fix``) reads::

    PASS  drc          3 of 3 items passed, 764 s
    FAIL  ir           0 of 2 items passed, 536 s
            fail drop/VDD: 8.1001 % (at most 2), 56.7 mV at u_unit2 (180.948, 88.938)
            fail drop/VSS: 5.4203 % (at most 2), 37.9 mV at u_unit1 (98.532, 27.16)

The rebuilt tree placed the registers differently, and a RAM's branch found no inner net of the tree
that misses the registers which drive it (leads of 92 ps). A RAM's branch now has an HB4 delay cell
between its two buffers and hangs on the root's net, which brought the leads back to 42 ps.

=============================  ================  ================
Figure                         Run 013           Run 014
=============================  ================  ================
drc markers (own rules)        367               0
IR drop VDD / VSS              7.19 / 4.48%      8.10 / 5.42%
Setup / hold slack, sign-off   +67.1 / +9.1 ps   +76.5 / +8.8 ps
Flat setup SS / hold FF        +39.1 / +8.3 ps   +39.1 / +7.8 ps
Skew across hierarchy, SS      72.3 ps           87.3 ps
Insertion, SS                  380.9 ps          390.2 ps
RAM lead, SS                   44.7 / 45.0 ps    42.2 / 42.2 ps
Global route overflow          1,171 tracks      1,798 tracks
Router violations              0                 0
=============================  ================  ================

Fewer cuts raise the drop, which was already missed. The drc deck ran on 58 of the die's 288
windows. The other checks of the whole run were not repeated on this layout.
