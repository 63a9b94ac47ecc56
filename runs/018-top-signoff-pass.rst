The top's whole sign-off passes
===============================

The top was rebuilt from the floorplan on the partition of run 113, with every gated branch more than
5 ps late moved to an earlier net of the tree, and run whole at commit c458e41 with -j 14 and
--record, which wrote the top's rows of runs/signoff.csv. Nothing stood in the pending list.

::

  PASS  slack        45 of 45 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the same layout passed: flat timing of both levels in both modes at SS and FF, the
clock report at SS and FF, the final layout check, the scan shift test through all 15 chains, and the
grid estimate.

=============================  ==============  ==============
Figure                         Run 015         Run 018
=============================  ==============  ==============
Setup slack, SS (top views)    +76.5 ps        +69.8 ps
Hold slack, FF (top views)     +8.8 ps         +10.1 ps
Flat setup, SS                 +39.1 ps        +32.9 ps
Flat hold, FF                  +7.8 ps         +10.8 ps
Skew across hierarchy, SS      87.3 ps         88.5 ps
Insertion, SS                  303 to 390 ps   285 to 373 ps
IR drop, VDD / VSS             8.10 / 5.42%    1.52 / 1.90%
Slew misses                    2               0
Longest top scan chain         828 flops       690 flops
Hold buffers, top              4.1%            6.7%
SLVT share, top                3.5%            6.1%
Global route overflow          1,798 tracks    268 tracks
Router violations              0               0
Power (estimate)               139.0 mW        139.1 mW
=============================  ==============  ==============

The drc deck drew 58 of the die's 288 windows, as in every run. Power and the IR drop rest on the
memories' typical-only views and the specification's assumed macro power, so they are estimates.
