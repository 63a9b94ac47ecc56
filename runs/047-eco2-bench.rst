ECO 2: testbench and reference model
====================================

Release 2.2 carries the top's change of ECO 2 alone: a write to ``SNAPSHOT`` ends with
``apb_pslverr``, zero ``apb_prdata`` and no effect. The partition's change, compare operators 6 and 7
as a strict greater-than, stopped at its layout, because the metal-only route could not be finished
with M4 and above held (the router found no access point for 18 of the pins it needs). The partition
therefore stays release 2.1's, and the bench patch is split as the RTL patch was:

============================== ==================================================================
Patch                          Contents
============================== ==================================================================
``eco2_bench.patch``           Release 2.2: the model answers a ``SNAPSHOT`` write with an error and
                               zero read data, ``+test=snapshot_write`` and its three cases, test
                               lists and ``+case=``. Operators 6 and 7 never match, and the random
                               runs draw as in release 2.1.
``eco2_compare_bench.patch``   The stopped compare change, applied after it: the model's a > b on
                               operators 6 and 7, their counts in the random runs,
                               ``+test=compare_bounds`` and its six cases.
============================== ==================================================================

The ECO designs run ``+test=saturate,snapshot_write`` in their combined entry, so the sign-off
command judges release 2.2's bench. ``make function-eco-compare`` builds a tree of its own with all
four patches (RTL, compare RTL, bench, compare bench) and keeps the compare change's function
checked. Both orders apply with ``patch -p1`` without offset or fuzz. The bench in ``tb/`` stays
release 2.1's. The function checks ran on commit 7883945, the compare tree on 6dca60b, and later
commits change only the testbench guide's text.

The draft of this run had the model's snapshot run draw operators 0 to 5 alone, so that its cases
could run on release 2.1's RTL beside a greater-than model. Release 2.2's model keeps operators 6
and 7 false, as release 2.1's RTL does, so that restriction is gone from both patches.

Each case alone
---------------

Every case was built in the four-state simulator and run with its plusargs, ``+seed=1`` and
``+period_ns=0.8``. The ``SNAPSHOT`` cases ran with release 2.2's bench on release 2.1's RTL and on
the patched RTL. The compare cases ran with both bench patches on release 2.1's RTL and on the tree
with all four patches.

=========================================== ========================= ======================
Plusargs                                    Release 2.1 RTL           Patched RTL
=========================================== ========================= ======================
``+test=snapshot_write +case=traffic``      BENCH FAIL, 12 errors     BENCH PASS, 0 errors
``+test=snapshot_write +case=apb_reset``    BENCH FAIL, 8 errors      BENCH PASS, 0 errors
``+test=snapshot_write +case=core_reset``   BENCH FAIL, 6 errors      BENCH PASS, 0 errors
``+test=snapshot_write``                    BENCH FAIL, 26 errors     BENCH PASS, 0 errors
``+test=saturate,snapshot_write``                                     BENCH PASS, 0 errors
``+test=compare_bounds +case=distance1``    BENCH FAIL, 240 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=distance2``    BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=distance3``    BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=array``        BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=written``      BENCH FAIL, 20 errors     BENCH PASS, 0 errors
``+test=compare_bounds +case=bits``         BENCH FAIL, 1,536 errors  BENCH PASS, 0 errors
``+test=compare_bounds``                    BENCH FAIL, 3,236 errors  BENCH PASS, 0 errors
=========================================== ========================= ======================

Each ``SNAPSHOT`` write on release 2.1 ends ``OKAY``, under traffic with ``apb_prdata`` equal to the
value in ``SNAPSHOT``::

    ERROR under traffic: SNAPSHOT write 0000 = 263e9d52 ended with pslverr 0 and prdata d9c162ad, expected 1 and 0
    ERROR first access after an APB reset: SNAPSHOT write 0000 = 3b2e2ddd ended with pslverr 0 and prdata c4d1d222, expected 1 and 0
    ERROR pclk edge 5 after rst_n rose: SNAPSHOT write 0000 = bac90b71 ended with pslverr 0 and prdata 00000000, expected 1 and 0

The first failure of each compare case on release 2.1 is a predicate of 0 where compare 1 (operator
7) must hold::

    ERROR edge 20959 unit 1: res_valid/res_pred/res_data expected 1/1/16681590, seen 1/0/16681590

A name that a test does not know fails the run (``+case=nothing`` gives ``no SNAPSHOT case is named
nothing``). Three broken copies of the RTL fail as in the draft: a ``SNAPSHOT`` write that ends with
``apb_pslverr`` while the read data still selects ``SNAPSHOT`` (46 errors in
``+test=snapshot_write``, first ``apb_prdata d9c162ad with apb_pslverr``), operators 6 and 7 decoded
without exchanging the sources (6,472 in ``+test=compare_bounds``), and the signed flag on operator 7
in place of 6 (2,136).

Function checks
---------------

``make function-eco-unit`` and ``make function-eco-top`` ran lock, design, bench, coverage and mutants
with ``JOBS=4`` on four CPUs, on the tree of release 2.2's patches. Both passed. The draft's figures
were taken with the combined bench.

================================= ====================== ====================== ====================== ======================
Figure                            Partition, draft       Partition, release 2.2 Top, draft             Top, release 2.2
================================= ====================== ====================== ====================== ======================
Bench items                       15 of 15               15 of 15               16 of 16               16 of 16
Lines covered                     185 of 185             182 of 182             382 of 382             379 of 379
Branches covered                  32 of 32               32 of 32               104 of 104             104 of 104
Mutants, all modules              30 of 30, all by       30 of 30 (29 by        29 of 30               29 of 30
                                  ``salu_tb``            ``salu_tb`` alone)
Mutants, control logic            19 of 20               19 of 20               19 of 20               19 of 20
Survivors                         93                     93, and 7 for          12 and 91              12 and 91
                                                         ``salu_tb``
================================= ====================== ====================== ====================== ======================

The three lines fewer are the compare decode of the stopped change. Mutant 7 of the partition
(``group_equal & group_less`` of a lower group stuck at 0 in a merge of compare 1's less tree) survives
``salu_tb`` again, as in release 2.1. The mutant check lists it as caught by
``salu_unit_compare_tb +seed=1``, the partition's extra bench, which a release does not count::

    7,all,caught,salu_unit_compare_tb.seed=1,"...salu_unit_compare.sv:26: 'group_equal[Lower+2*pair+1] & group_less[Lower+2*pair]' stuck at 0 ..."
    note: all: 96.7% by the design's own bench alone, which is what binds at a release

In the draft, ``+test=random +seed=3`` caught it through operators 6 and 7, which now never match.
The RTL is unchanged. Survivor 93, a control-plane read that writes its word back, changes no port.
The pin monitors passed all five runs on a copy of release 2.2's tree (``MONITORS PASS``). The top's
survivors are release 2.1's.

The sign-off command's ``rtl_simulation_s`` figure was 18.7 s for the partition and 13.4 s for the
top. The combined run checks 115,849 cycles with 0 errors.

The compare change on its own tree
----------------------------------

``make function-eco-compare`` patched ``build/eco2_compare/tree`` and ran the compare run and the four
random runs of the ECO designs in 14 s::

    eco2 compare: test=compare_bounds PASS, 7832 compares with operator 6 or 7, 3236 held
    eco2 compare: test=random,seed=1 PASS, 13641 compares with operator 6 or 7, 5849 held
    eco2 compare: test=random,seed=2 PASS, 8697 compares with operator 6 or 7, 4458 held
    eco2 compare: test=random,seed=3 PASS, 7847 compares with operator 6 or 7, 2972 held
    eco2 compare: test=random,seed=4,cycles=40000 PASS, 53032 compares with operator 6 or 7, 18083 held
    ECO2 COMPARE PASS

With ``ECO2_COMPARE_TREE="eco/eco2_bench.patch eco/eco2_compare_bench.patch"``, the two bench patches
on release 2.1's RTL, every run failed (3,236 errors in the compare run, 3,629 to 16,445 in the random
runs) and the target ended with ``ECO2 COMPARE FAIL``. On release 2.2's tree the compare run fails as
an unknown test and each random run with ``no compare with operator 6 or 7 held``. A missing tree
fails at once (``/nonexistent/rtl/salu_pkg.sv missing``), and a bench cut short fails on its build.

Not checked
-----------

The gate-level check of the sign-off command (gatesim) was not run, because no ECO netlist was
built. ``make eco2-monitors`` and ``make eco2-xprop`` fail as they stand, because both read the
clock period from ``designs/salu.json`` inside the patched tree, which holds only ``rtl/``, ``tb/``
and ``models/``. The monitors above ran on a copy of the tree with that file added, and the four-state
start run was not run on it. No mutant check ran on the compare tree. The partition's compare bench
(``tests/salu_unit_compare_tb.sv``) still tests operators 0 to 5 alone.
