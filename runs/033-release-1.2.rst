Release 1.2
===========

Release 1.2 is commit c30aab3: release 1.1 with ECO 1, the saturating updates of run 032. It was cut
as release 1.1 was, in a clone of the commit with an empty build folder, an empty home folder and no
environment but ``PATH`` and ``PDK_ROOT``.

``make signoff``
----------------

``make signoff`` rebuilt release 1.1 from the RTL, signed it off as before, applied ECO 1 and signed
off both ECO configurations, and passed every step in 95 min 27 s, the partition on 4 threads and the
top on 8, beside a CI run and four drc draws in the first half hour::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    IR estimate: PASS, 1.60% against 2.0%                                  (release 1.1)
    SIGNOFF PASS salu_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ECO abstract: PASS, identical to release 1.1's
    Verdict: EQUIVALENT (exit 0)                                           (ECO netlist, patched RTL)
    Final check: hold buffers PASS 5.09% of standard-cell area (899 cells, 62.4 of 1225.3 um2)
    Final check: SLVT share PASS 4.67% of standard cells (373 of 7993), limit 28%
    Clock report at slow: insertion within 600.0 ps
    SCAN PASS: 2 chains shift in their stitched order                      (768 and 771 flops)
    xprop: PASS                                                            (patched sources)
    MONITORS PASS                                                          (patched sources)
    Final check: PASS                                                      (top)
    Flat timing: PASS, func and shift at slow and fast
    Clock report: 11485 clock pins, insertion 263.9 to 336.7 ps, skew across the hierarchy 72.9 ps   (SS)
    Clock report: 11485 clock pins, insertion 154.3 to 197.0 ps, skew across the hierarchy 42.7 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    SIGNOFF PASS salu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    IR estimate: PASS, 1.60% against 2.0%                                  (release 1.2)
    make signoff: every step passed

The final DEFs of release 1.1's partition and of the ECO partition are byte for byte those of the
working build of run 032, so every figure of run 032 holds. The top's sign-off figures equal release
1.1's but for power, 137.53 mW against 137.37 mW.

Two earlier clean runs did not get this far. The first, of commit febde89, reached the partition's ECO
sign-off before anything had synthesized the patched partition, so that run's size, equiv and gatesim
checks found no ``files.synth``; ``eco-unit-signoff`` now depends on the patched synthesis (commit
cb2d694). The second was stopped after three minutes, when two faults of the ECO partition were seen
to name the ECO layout by its absolute path, which is a rule's target, so that make would have tried
to rebuild the layout in the release run's copy of the build (commit c30aab3).

Release runs
------------

``signoff run --release`` then ran on the ECO configurations of that build, the partition first,
since the top's sign-off reads the partition's report::

    signoff run signoff/salu_unit_eco.toml --release -j 4          22 min 24 s
    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS salu_unit_eco: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/salu_eco.toml --release -j 8               32 min 46 s
    PASS  faults       5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS salu_eco: 32 passed; not applicable: antenna, rebuilt

Each of the ten ECO faults (``tests/README.rst``) passed on a clean copy and failed on its bad input
with its failure line. The partition's mutant check on the patched RTL gave release 1.1's survivor
92, which the pin monitors catch.

Hand-off views
--------------

``make eco-handoff`` wrote the 23 views of release 1.2 in 58 s, with ``make handoff-compare``, and its
manifest names the layouts ``build/eco/release`` (the ECO partition's layouts and views and the top's
layout of release 1.1) and commit c30aab3 as clean::

    Hand-off: 23 views, listed in build/handoff_eco/MANIFEST
    Stage Liberty: slow res clock to output, late: flat 519.2 ps, view 519.5 ps, largest port difference +0.6 ps at res_pred[3]
    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

The stage's Liberty agrees with flat timing within 0.6 ps at every port group at SS and FF, as in
release 1.1.

drc draws of the ECO layouts
----------------------------

In the working build of run 032, the drc alone ran on the ECO layouts with other seeds, and every draw
passed. A project script, since removed, counted the windows that the draws reached::

    salu_unit_eco  draws: default and seeds 1 and 2    (36 of 48 windows each)
    Drawn: 45 of the die's 48 windows (8 x 6 of 9.592 x 8.955 um)
    Undrawn (3), column,line from the south-west: 3,3 4,3 4,5

    salu_eco       draws: default and seeds 7 and 8    (58 of 288 windows each)
    Drawn: 96 of the die's 288 windows (24 x 12 of 9.945 x 9.945 um)
    Drawn inside partitions: 10 of 112; elsewhere: 86 of 176

The cells of the ECO stand in 12 of the partition's windows (lines 0 and 1 for the low half's fill,
column 0 for the high half's), all of which the partition's draws reached. The three undrawn partition
windows lie in the middle and at the north edge, away from the ECO. The assembled
stream's partition windows were drawn in 10 of 112.
