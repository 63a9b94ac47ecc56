Release 2.1
===========

Release 2.1 is commit 63f42f8: release 2.0 with the frozen pin plan and the spare cells of both
levels. A clone of commit 82fb26a was built as a release is, with an empty build folder and an empty
home folder and the locked limits beside it, and ``make signoff SIGNOFF_FLAGS=--record`` recorded its
figures. Commit 63f42f8 adds only those figures and the record of run 045 to 82fb26a, so the clone
was moved to it without any build input changing, and the release runs, the hand-off and the
footprint ran there. The rest of the environment was the development shell's.

Whole sign-off
--------------

``make signoff`` took 58 min 19 s (the partition on 4 threads, the top on 8) and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    MONITORS PASS
    COMMIT SWEEP PASS
    IR estimate: PASS, 1.97% against 2.0%
    make signoff: every step passed

The record check is not applicable in a run that records. The partition's final DEF is byte for byte
that of the trial build of run 045's first fix. Against release 2.0 (run 043):

==========================================  =====================  =====================
Figure                                      ``salu_unit``          ``salu``
==========================================  =====================  =====================
Setup slack at SS, sign-off                 +47.8 ps (+32.6)       +57.9 ps (+62.6)
Hold slack at FF, sign-off                  +9.3 ps (+10.6)        +10.9 ps (+10.1)
Flat timing, SS setup / FF hold                                    +41.0 / +9.5 ps (+31.7 / +10.3)
Flat timing, boundary paths, SS / FF                               +48.7 / +78.6 ps (+64.6 / +75.7)
Skew across the hierarchy, SS / FF                                 76.4 / 42.9 ps (70.9 / 42.0)
Insertion at SS                                                    277.3 to 353.7 ps (264.5 to 335.4)
Clock-path slew, worst pin at SS            62.8 ps (64.4)         63.1 ps (64.2)
Static IR drop, worse rail (estimate)       0.51% (0.52%)          1.51% (1.50%), own 1.97%
Power at the workload, TT (estimate)        37.9 mW (37.6)         172.0 mW (170.9)
Hold buffers, without spares                5.34% (6.32%)          4.63% (4.07%)
SLVT share, without spares                  25.61% (15.50%)        3.08% (1.82%)
Placed cells, spares included               8,662 (8,680)          22,121 (21,025)
Spare clusters, cells, share                14, 224, 2.24%         44, 704, 2.35%
Spare flops                                 28 on ``clk``          60 on ``clk``, 28 on ``pclk``
Farthest logic cell from a cluster          14.10 um               14.20 um
Pins on the plan                            326 of 326             801 of 801
==========================================  =====================  =====================

The partition's register arrays now lead their earliest driving flop by 50.5 to 54.6 ps at SS (55.7
to 60.6 late against late), above the plan's 40 to 50 ps, and its port registers stand within
11.0 ps of their mean (limit 40 ps). The action RAMs' branches found a tree net with sharp edges,
but their pins stand 22 to 28 ps later than the aim (296.5 and 300.1 ps against 289.0). The
partition's SLVT share came out 25.61%, against 28.74% in the first pass of run 045.

Port paths
----------

The pins moved along their edges, so the port paths were compared with release 2.0's:

==============================================  ================  ================
Figure                                          Release 2.0       Release 2.1
==============================================  ================  ================
Partition setup at SS, worst path               +32.6 ps          +47.8 ps
Partition port skew at SS, worst port register  9.5 ps            11.0 ps
Flat boundary paths of the four copies, SS      +64.6 ps          +48.7 ps
Flat boundary paths of the four copies, FF hold +75.7 ps          +78.6 ps
Flat memory-input paths, SS setup / FF hold                       +71.7 / +21.3 ps
Stage port registers, largest offset from mean  9.2 ps            14.7 ps
==============================================  ================  ================

The boundary paths lost 15.9 ps of setup at SS and keep +48.7 ps. The output registers of the top now
stand on the east edge beside their pins (run 045's merge, commit 06dea49), which took back the 69 ps
that the frozen result pins first cost at placement.

Release runs
------------

``signoff run --release`` then ran on each level with its own folder, the partition first, ``-j 8``
each::

    PASS  mutants      2 of 2 items passed, 579 s
            note: survivor 7 (all): rtl/salu_unit_compare.sv:26: ... g_compare[1].u_compare.group_less
            note: survivor 93 (control): rtl/salu_unit_read.sv:56: u_port.port_write stuck at 1 ...
    PASS  faults       12 of 12 items passed, 128 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS salu_unit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The partition took 11 min 52 s. Its twelve faults include the three new ones of this release: a pin
moved to another edge and a pin shifted two tracks along its edge (floorplan check), a spare cluster
removed (spare-cell check) and a spare flop's scan enable taken off its tie (floorplan check)::

    floorplan_check_pin_shifted   'cp_wdata[63]: planned west M4 (0.042, 46.380) 0.024 x 0.084, found west ...'
    spare_report_cluster_removed  'Spare check: reach FAIL'
    floorplan_check_spare_untied  'not tied low spare_c05_flop_0/SE'

The top took 34 min 37 s::

    PASS  mutants      2 of 2 items passed
            note: survivor 12 (all): rtl/salu_unit_decode.sv:79: bit 1 of a constant inverted ...
            note: survivor 91 (control): rtl/salu_unit_port.sv:45: ... in the logic of u_unit0.u_port.array_read_enable
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 139 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salu: 31 passed; not applicable: frozen, antenna, rebuilt

Its ten faults include the two new ones, a top pin shifted two tracks (``Final check: pins FAIL``)
and a spare cluster removed (``Spare check: reach FAIL``). ``signoff/pending`` was empty. The mutant
figures are release 2.0's at both levels (29 of 30 and 19 of 20 in the partition, survivors 7 and
93, and the same counts at the top, survivors 12 and 91).

Hand-off and footprint
----------------------

``make handoff handoff-compare`` wrote the 23 views in 1 min 5 s, and the manifest names commit
63f42f8 as clean. The stage's Liberty agrees with flat timing within 0.5 ps at every port::

    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

=============================================  =============  =============  =============  =============
Worst port of each group, ps                   2.0 at SS      2.1 at SS      2.0 at FF      2.1 at FF
=============================================  =============  =============  =============  =============
``hdr_*`` setup                                -22.1          -28.8          -43.5          -53.6
``hdr_*`` hold                                 173.1          185.8          123.0          130.7
``match_*`` setup                              -22.5          -38.9          -48.1          -56.6
``match_*`` hold                               177.9          184.7          121.4          126.9
``res_*`` clock to output, late                518.9          509.5          275.5          274.5
``res_*`` clock to output, early               387.4          397.3          217.7          224.2
``apb_*`` setup                                529.4          479.5          248.9          223.9
``apb_*`` hold                                 9.7            23.7           15.7           23.1
``apb_*`` clock to output, late                425.4          529.1          200.9          241.1
=============================================  =============  =============  =============  =============

The stage's tree delays its registers by 16 ps more than in release 2.0 at SS (mean port-register
arrival 309.7 ps against 293.7 ps), so the header and match inputs may arrive up to 16 ps later
against the ``clk`` pin. The APB outputs leave up to 104 ps later against ``pclk``, because the
``pclk`` tree is 17 ps later and the APB pins now spread at 13 tracks over 55 um of the south edge.
The APB budgets of 2.5 ns leave room for both.

``make footprint-2.0`` against run 043's build::

    Footprint: the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 312 moved
    Footprint: the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 799 moved

The moved pins are committed as ``doc/pins/salu_unit_moves_2.0.csv`` and ``doc/pins/salu_moves_2.0.csv``.

Not run here: CI on commit 63f42f8 itself (a clean clone of 0f8738c, the same flow, passed ``.ci/run``
in 14 min 26 s), the whole assembled die's DRC, and any metal-only change with the spare cells.
