Sign-off of the top without global-route overflow
=================================================

The whole sign-off of the top layout of run 024, on the partition of run 115, run with ``--record``
on 10 cores in 11 minutes::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD  1.4277 % (at most 2), 9.99 mV at u_unit0 (100.5, 91.38)
          drop/VSS  1.6904 % (at most 2), 11.8 mV at u_unit3 (184.788, 27.982)
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +125.8 ps and hold slack +11.0 ps in the sign-off's own timing (the partitions by
their Liberty views), 21,951 placed cells, 3,705 um2 of standard cells and 137.4 mW at the workload
(estimate, on typical-only memory views and the assumed macro power). Flat timing of both levels on
the same layout (run 024): setup +57.3 ps at SS, hold +11.2 ps at FF, in both modes; skew across
the hierarchy 72.7 ps at SS and 42.1 ps at FF, insertion 263.9 to 336.6 ps at SS.

The record replaced the top's figures of run 022 in ``runs/signoff.csv``: setup slack 62.5 to
125.8 ps, hold slack 8.6 to 11.0 ps, cell area 3,648 to 3,705 um2, wire length 286,565 to
288,764 um, power 137.44 to 137.37 mW.

The drc check draws 58 of the die's 288 windows, so markers outside them go unseen.
