make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of commit 9261ca9 with an empty build folder and an empty
home folder. It built the partition on 4 threads and the top on 8, ran both whole sign-off runs and
every own check, and ended::

  SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  IR estimate: PASS, 1.19% against 2.0%
  make signoff: every step passed

It took 40 minutes 40 seconds, while CI ran beside it. The partition's and the top's final DEFs came
out byte for byte equal to those of runs 113 and 018, and the record items of both runs passed
against runs/signoff.csv (20 of 20 at the top).

The grid estimate reads lower here (1.19% against the sign-off's 1.90% on VSS), because it spreads
each partition's load over all the partition's supply pins, while the sign-off analysis sinks it at
the middle of each pin.
