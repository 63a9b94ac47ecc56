Release 2.0 rebuilt from the main branch
========================================

``make release-2.0`` ran once from the main branch, in its build folder. It checked commit a534001
out into ``build/release-2.0`` and ran that commit's own ``make signoff`` there, against the limits
that the commit holds, with ``SIGNOFF_TOP_CPUS=7-14``. The partition's steps ran on 4 threads and the
top's on 8, on CPUs 7 to 14, which other work shared during the run. It started at 2026-12-25 23:59
UTC, took 59 min 42 s (3,582 s) and ended with status 0::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    MONITORS PASS
    COMMIT SWEEP PASS
    SIGNOFF PASS salu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    IR estimate: PASS, 1.97% against 2.0%
    make signoff: every step passed

All 16 steps of the commit passed: the sign-off of both levels, both final checks, both clock
reports, the clock slew of both levels, both scan shift tests (2 chains, and 16 chains on two
clocks), the four-state start, the five pin-monitor runs, the two commit sweeps, flat timing in both
modes at SS and FF, and the top's IR estimate. The lock check is not applicable in this tree, because
no locked limits stand beside ``build/release-2.0``. Run 043 had them and passed it, so the
partition counts 28 checks here against 29 and the top 29 against 30. The tree was a clean checkout
of a534001.

Figures against run 043
-----------------------

Every figure that run 043 recorded, in its record and in the sign-off figures of commit 34966de, came
out the same. The final DEFs, netlists and SPEF files of both levels, the top's final SDC, and the
partition's LEF abstract and its three Liberty views are byte for byte those of run 043's build. The
GDS files of both levels differ only in the dates of their library and cell records (225 records in
the partition's file, 286 in the top's).

==========================================  ======================  ==========================
Figure                                      ``salu_unit``           ``salu``
==========================================  ======================  ==========================
Setup slack at SS, sign-off                 +32.6 ps (+32.6)        +62.6 ps (+62.6)
Hold slack at FF, sign-off                  +10.6 ps (+10.6)        +10.1 ps (+10.1)
Flat timing, SS setup / FF hold                                     +31.7 / +10.3 ps (the same)
Flat timing, boundary paths, SS / FF                                +64.6 / +75.7 ps (the same)
Skew across the hierarchy, SS / FF                                  70.9 / 42.0 ps (the same)
Insertion at SS                                                     264.5 to 335.4 ps (the same)
Clock-path slew, worst pin at SS            64.4 ps (64.4)          64.2 ps (64.2)
Static IR drop, worse rail (estimate)       0.52% (0.52%)           1.50% (1.50%), own 1.97% (1.97%)
Power at the workload, TT (estimate)        37.6 mW (37.6)          170.9 mW (170.9)
Hold buffers                                6.32% (6.32%)           4.07% (4.07%)
SLVT share                                  15.50% (15.50%)         1.82% (1.82%)
Placed cells                                8,680 (8,680)           21,025 (21,025)
Synthesized cells                           6,099 (6,099)           15,620 (15,620)
Standard-cell area                          1,262.1 um2 (the same)  3,705.5 um2 (the same)
Wire length                                 71,030 um (the same)    244,857 um (the same)
Timed endpoints                             7,070 (7,070)           25,066 (25,066)
==========================================  ======================  ==========================

Run 043's figure is in parentheses. The boundary paths and the insertion of run 043 are those that
run 046 compares with. Both levels' bench figures are run 043's too: a latency of 8 cycles, 4,000
updates per 1,000 cycles and 13,493 cycles. The partition's own views agree with the hand-off lines
of run 043::

    View: .../salu_unit/salu_unit_slow.lib, 328 ports, worst setup 31.7 ps and hold 27.2 ps at this corner
    View: .../salu_unit/salu_unit_fast.lib, 328 ports, worst setup 166.1 ps and hold 10.6 ps at this corner

Time
----

The run took 8 min 21 s longer than run 043 (59 min 42 s against 51 min 21 s, 16% more). Run 043 ran
the top's steps on CPUs 0 to 7. Almost all of the difference lies in the top's steps, whose CPUs other
work shared here, while the partition's sign-off was 51 s faster:

===========================================  ===========  ===========
Part                                         Run 043      This run
===========================================  ===========  ===========
Partition sign-off, all checks               1,129 s      1,078 s
Top layout flow, its own stage times         168 s        251 s
Top sign-off, all checks                     1,377 s      1,812 s
Whole ``make signoff``                       3,081 s      3,582 s
===========================================  ===========  ===========

Run 043's parts come from its log. The integration notes give this run's time for ``make
release-2.0``.

Not compared
------------

The lock check did not run, as above. The release runs (``signoff run --release``, with the planted
faults and the mutants judged by each level's own bench), ``make handoff handoff-compare`` and
``make footprint-1.2`` are not part of ``make release-2.0`` and were not run, so the top's hand-off
views, the stage Liberty comparison and the footprint of run 043 were not made again. The mutant
figures of the whole run (96.7% over all modules and 95.0% of control at both levels, survivor 93 in
the partition and survivors 12 and 91 at the top) are not those of a release run and were not
compared with run 043's. The port-register offsets that run 046 lists for release 2.0 were not
compared. The sign-off DRC drew its default windows only (36 of the partition's 48, 58 of the top's
288).
