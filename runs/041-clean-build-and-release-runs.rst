Clean build of the grade and its release runs
=============================================

A clone of commit 1b4e484 was built as a release would be, with an empty build folder, an empty home
folder and no environment but ``PATH`` and ``PDK_ROOT``, and with the locked limits beside it.
``make signoff`` took 59 min 59 s (the top on eight cores, beside the sign-off of run 039's build)
and ended::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: failed: monitors

The lock and record checks, which run 039's working build left out or renewed, passed here. Every own
check gave run 039's figures, and both final DEFs are byte for byte run 039's. Both GDS files differ
from run 039's only in the dates of their library and structure records.

``signoff run --release`` then ran on each level of that build, each with a folder of its own, the
partition on 4 threads (24 min) and the top on 8 (30 min)::

    ERROR faults       6 of 9 items passed
            error monitors_bank_read_stuck: the command fails without the fault: make: *** [Makefile:68: monitors] Error 1
            error monitors_read_writes_back: the command fails without the fault: ...
            error monitors_store_reads_array: the command fails without the fault: ...
    SIGNOFF FAIL salu_unit (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

    FAIL  levels       0 of 1 items passed
            fail salu_unit: build/signoff/release_salu_unit/report.json says FAIL
    ERROR faults       7 of 8 items passed
            error monitors_action_gate_stuck: the command fails without the fault: make: *** [Makefile:68: monitors] Error 1
    SIGNOFF FAIL salu (not signed off): 29 passed; failed: levels, faults; not applicable: frozen, antenna, rebuilt

Every fault of an own check was caught on its bad input and passed on the clean copy, 13 in all.
They include the partition's clock-slew check on a resistive branch and the top's commit sweep with
its planted core reset, which no release run had tried before.
The four pin-monitor faults could not be judged, because ``make monitors`` fails on the clean copy as
well. Its resets run fails on the locked testbench's 12-cycle ``rst_n``, below the grade's 15-cycle
minimum, which ``signoff/pending`` lists. The top's levels check failed only because it read the
partition's release report. The record check passed at both levels (19 of 19 and 20 of 20), and so
did the mutant check and the lock.

So the grade cannot pass a release run until the testbench holds ``rst_n`` for the grade's minimum.
Nothing else in these runs stands in the way of release 2.0.
