Release 2.3: ECO 3
==================

Release 2.3 is release 2.2 with ECO 3, a metal-only change of the top that takes ``presetn`` off the
APB side's core-reset synchronizer (run 050 gives the cause and the development build). Its partition
is release 2.1's, file for file, and its top keeps every cell and every wire of M4 and above of
release 2.1.

Release build
-------------

Release 2.3 is commit 0f3da39. A clone of commit 41fe26d was built as a release is, with an empty
build folder, an empty home folder and the locked limits beside it, the whole run on CPUs 0 to 7, and
``make signoff SIGNOFF_FLAGS=--record`` took 85 min 54 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS salu_unit_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS salu_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    IR estimate: PASS, 1.97% against 2.0%
    make signoff: every step passed

The recorded figures of every configuration but the new ``salu_eco3`` came out as they stood in
``runs/signoff.csv``, so releases 2.1 and 2.2 rebuilt with their own figures. Commit 0f3da39 adds to
41fe26d the rows of ``salu_eco3`` and commits that change documents and CI's test target alone, no
input of ``make signoff``, so the clone was moved to it and the release runs and the hand-off ran
there.

ECO 3 on release 2.2's top, as in the development build::

    ECO: moved u_apb.u_core_reset_sync.first$_DFF_PN0_/RESETN from net608 to net9
    ECO: moved u_apb.u_core_reset_sync.second$_DFF_PN0_/RESETN from net608 to net10
    ECO: 0 spares used, 3 nets changed
    Prune: net608: 5 of 32 pieces removed, on M2 M3 V2
    Prepare: PASS, 2 nets to route, 0 to extend, 1 pruned
    [INFO DRT-0199]   Number of violations = 0.
    Masks: 5 of 43 layers differ; 0 differences in placed cells

The top's frozen check, against release 2.1's final DEF, passed its 19 items with no change (base
layers, placement, clock tree, ports, pins, their order, the outline, and M4 to M9 and V3 to V8). Its
equivalence check proved the ECO netlist equal to the synthesized patched RTL; its RTL check proved it
equal to the patched RTL but for 36 of 17,966 compare points (the lanes' packet index behind the
hash), which rest on 20,000 random cycles, as in releases 2.1 and 2.2. The crossing check found the
core-reset flag in its synchronizer (1 crossing) and ``presetn`` reaching the two flops of the APB
reset synchronizer alone::

    synchroniser/u_core_reset.pipelined_n pass 1 crossings
    reset/presetn pass 2 crossings

Timed endpoints went from 25,066 in release 2.2 to 25,062, since the two flops' clear pins no longer
end a path from ``presetn``. The mutant figures are release 2.2's at both levels (29 of 30
and 19 of 20, survivors 7 and 93 in the partition and 12 and 91 at the top; 91 is caught by the pin
monitors and 12 cannot be seen at any port or pin, run 043), and coverage stays at 100% of lines and
branches.

Before and after, from this build (release 2.2's figures are those of run 049, which it repeated):

==========================================  =====================  =====================
Figure                                      Release 2.2            Release 2.3
==========================================  =====================  =====================
Spares used, top / partition                2 of 704 / 0 of 224    2 of 704 / 0 of 224
Cells added, removed, moved, resized        0, 0, 0, 0             0, 0, 0, 0 (frozen figures)
Nets routed again in the ECO                5                      3 (two tie nets, one pruned)
Layers changed against release 2.2          -                      M1, V1, M2, V2, M3
Setup at SS, sign-off, partition / top      +47.8 / +57.9 ps       +47.8 / +57.9 ps
Hold at FF, sign-off, partition / top       +9.3 / +10.9 ps        +9.3 / +10.9 ps
Flat timing, SS setup / FF hold             +41.0 / +9.5 ps        +41.0 / +9.5 ps
Flat timing, boundary paths, SS / FF        +48.7 / +78.6 ps       +48.7 / +78.6 ps
Skew at the pclk port registers, SS         1.3 ps                 1.3 ps
Clock-path slew, partition / top            62.8 / 63.1 ps         62.8 / 63.1 ps
Timed endpoints, top sign-off               25,066                 25,062
Power at the workload, top (estimate)       172.0 mW               172.0 mW
IR drop, top (sign-off / own estimate)      1.51% / 1.97%          1.51% / 1.97%
Stage wire length                           246,922 um             246,921 um
APB reset sweep, three runs                 fails: 280, 260, 340   passes
==========================================  =====================  =====================

Release runs
------------

In the clone at 0f3da39, ``signoff run --release`` on the partition's and the top's ECO configurations,
each with its own ``--out``, with ``signoff/pending`` empty::

    SIGNOFF PASS salu_unit_eco: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (13 min 15 s)
    SIGNOFF PASS salu_eco3: 32 passed; not applicable: antenna, rebuilt                       (16 min 36 s)

Every planted fault was caught: the partition's 12 (release 2.1's own, on release 2.1's layout,
which release 2.3 keeps) and the top's 11, ECO 2's ten run on ECO 3's files and the sweep's own::

    eco3_apb_reset_sweep_clear_kept pass the command exited with 2 and printed 'APB RESET SWEEP FAIL'

Hand-off
--------

``make handoff`` wrote release 2.1's views and ``make eco3-handoff`` release 2.3's, with the
patched constraints and the manifest naming commit 0f3da39, clean. ``make eco3-handoff-compare``::

    Abstract: PASS, .../handoff_eco3/salu_unit/salu_unit.lef: 328 pins, each the same as in .../handoff/salu_unit/salu_unit.lef, in the same order
    Abstract: PASS, .../handoff_eco3/salu/salu.lef: 803 pins, each the same as in .../handoff/salu/salu.lef, in another order
    Liberty: presetn (related pclk): up to 7.45 apart     (slow; then pclk 0.16748, apb_penable 0.16)
    Liberty: presetn (related pclk): up to 5.07 apart     (typical; then apb_penable 0.11)
    Liberty: presetn (related pclk): up to 3.67 apart     (fast; then apb_penable 0.08)

The abstracts are release 2.1's, the stage's with its supply pins in another order as in release 2.2.
``presetn``'s setup and hold arcs against ``pclk`` now come from the APB reset synchronizer's clear
pins alone: at SS its setup requirement falls by up to 7.45 ps and its hold requirement rises by up
to 2.2 ps. Every other arc is within 0.17 ps of release 2.1's, as in release 2.2. The layer tables
against release 2.2 and 2.1 (``salu_from_2.2.csv``, ``salu_from_2.1.csv`` in the hand-off)::

    19/0,M1 drawing,1,0.0000,salu
    20/0,M2 drawing,13,0.0175,salu
    21/0,V1 drawing,1,0.0000,salu
    25/0,V2 drawing,8,0.0000,salu
    30/0,M3 drawing,12,0.0133,salu
    # vias: 1 instances of VIA_VIA12 (M1 drawing M2 drawing V1 drawing) in salu
    # vias: 8 instances of VIA_VIA23 (M2 drawing V2 drawing M3 drawing) in salu

Against release 2.1 the same layers differ (19 VIA12, 115 VIA23, 197 M2 and 168 M3 polygons).

Not checked
-----------

The sign-off's drc ran on 58 of the top's 288 windows, which need not include the synchronizer's
corner. No simulation shows the metastability that release 2.2's clear allowed. The APB reset sweep
sends no packets, so no cut access waits for a slot. ``make model`` was not run again, since the
handshake model already kept the synchronizer out of ``presetn``.
