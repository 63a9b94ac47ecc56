Sign-off of the top at 12 slots
===============================

The whole sign-off of the top layout of run 021 (with the assembly fix), on the partition of run 115,
run with ``--record``::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD  1.4211 % (at most 2), 9.95 mV at u_unit0 (100.5, 91.38)
          drop/VSS  1.7414 % (at most 2), 12.2 mV at u_unit3 (184.788, 27.982)
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +62.5 ps and hold slack +8.6 ps in the sign-off's own timing (the partitions by their
Liberty views), 21,145 placed cells, 3,648 um2 of standard cells and 137.4 mW at the workload
(estimate, on typical-only memory views and the assumed macro power). Flat timing of both levels on
the same layout: setup +48.4 ps at SS, hold +11.2 ps at FF, in both modes. Skew across the hierarchy
71.1 ps at SS and 40.5 ps at FF, insertion 290.4 to 361.4 ps at SS.

The drc check draws 58 of the die's 288 windows, so markers outside them go unseen.
