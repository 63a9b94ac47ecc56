ECO 2: testbench and reference model
====================================

ECO 2 gives compare operators 6 and 7 the strict greater-than and makes a write to ``SNAPSHOT`` end
with ``apb_pslverr``. The model and the testbench follow it in ``eco/eco2_bench.patch``, which
``make eco2-tree`` applies after ``eco/eco2_rtl.patch``. The bench in ``tb/`` stays release 2.1's.
The new runs, ``+test=compare_bounds`` and ``+test=snapshot_write``, and their cases are described
in the testbench guide of the patched tree (section "ECO 2: strict greater-than and a read-only
SNAPSHOT"). These runs were made on commit 84780b2.

Each case alone
---------------

Every case was built once on the patched tree and once on release 2.1's ``rtl/`` with the patched
``tb/``, in the four-state simulator, and run with its plusargs, ``+seed=1`` (the default) and
``+period_ns=0.8``. Each fails on release 2.1 and passes on the patched RTL. Two of the summary
lines on release 2.1 were::

    compare_bounds: 25225 cycles checked with 4736 unit results, 510 APB checks, 1184 packets, 510 APB accesses, 1 core resets, 240 errors
    snapshot_write: 21757 cycles checked with 6917 unit results, 447 APB checks, 11437 packets, 447 APB accesses, 4 core resets, 6 errors

=========================================== ========================= ======================
Plusargs                                    Release 2.1 RTL           Patched RTL
=========================================== ========================= ======================
``+test=compare_bounds +case=distance1``    BENCH FAIL, 240 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=distance2``    BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=distance3``    BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=array``        BENCH FAIL, 480 errors    BENCH PASS, 0 errors
``+test=compare_bounds +case=written``      BENCH FAIL, 20 errors     BENCH PASS, 0 errors
``+test=compare_bounds +case=bits``         BENCH FAIL, 1,536 errors  BENCH PASS, 0 errors
``+test=compare_bounds``                                              BENCH PASS, 0 errors
``+test=snapshot_write +case=traffic``      BENCH FAIL, 12 errors     BENCH PASS, 0 errors
``+test=snapshot_write +case=apb_reset``    BENCH FAIL, 8 errors      BENCH PASS, 0 errors
``+test=snapshot_write +case=core_reset``   BENCH FAIL, 6 errors      BENCH PASS, 0 errors
``+test=snapshot_write``                                              BENCH PASS, 0 errors
=========================================== ========================= ======================

The first failure of each compare case on release 2.1 is a predicate of 0 where compare 1 (operator
7) must hold. Each ``SNAPSHOT`` write on release 2.1 ends ``OKAY``, under traffic with
``apb_prdata`` equal to the value in ``SNAPSHOT``::

    ERROR under traffic: SNAPSHOT write 0000 = 263e9d52 ended with pslverr 0 and prdata d9c162ad, expected 1 and 0
    ERROR pclk edge 5 after rst_n rose: SNAPSHOT write 0000 = bac90b71 ended with pslverr 0 and prdata 00000000, expected 1 and 0

The first ``snapshot_write`` runs on release 2.1 failed on the traffic instead, because its random
slots drew operators 6 and 7. The run's traffic now draws operators 0 to 5 alone.

Three broken copies of the patched RTL fail as well: 6 and 7 decoded without exchanging the sources
(6,472 errors in ``+test=compare_bounds``), the signed flag on operator 7 in place of 6 (2,136), and
a ``SNAPSHOT`` write that ends with ``apb_pslverr`` while the read data still selects ``SNAPSHOT``
(46 in ``+test=snapshot_write``, first ``apb_prdata d9c162ad with apb_pslverr``).

Function checks
---------------

The sign-off command takes twelve runs at most, and both ECO designs already held twelve, so the new
tests run in the saturate entry as ``+test=saturate,compare_bounds,snapshot_write``. ``make
function-eco-unit`` and ``make function-eco-top`` ran lock, design, bench, coverage and mutants on 4
threads, and ``make function-unit FUNCTION_CHECKS=mutants`` gave the partition's figures of release
2.1. The top's figures of release 2.1 are those of run 046 (29 of 30 and 19 of 20, survivors 12 and
91).

================================= ====================== ====================== ======================
Figure                            Partition, release 2.1 Partition, ECO 2       Top, ECO 2
================================= ====================== ====================== ======================
Bench items                                              15 of 15               16 of 16
Lines covered                                            185 of 185             382 of 382
Branches covered                                         32 of 32               104 of 104
Mutants, all modules              30 of 30 (29 by        30 of 30, all by       29 of 30
                                  ``salu_tb`` alone)     ``salu_tb``
Mutants, control logic            19 of 20               19 of 20               19 of 20
Survivors                         93                     93                     12 and 91
================================= ====================== ====================== ======================

In release 2.1, mutant 7 (``group_equal & group_less`` of a lower group stuck at 0 in a merge of
compare 1's less tree) is caught only by the extra bench ``salu_unit_compare_tb``, which a release
does not count. On the patched RTL ``+test=random +seed=3`` catches it first. Run alone on the
mutated bench with ``+signoff_mutant=7``, ``+test=compare_bounds`` fails with 72 errors, all of them
in ``+case=bits``, while the other five cases pass, because none of their boundary pairs decides at
that merge. Survivor 93, a control-plane read that writes its word back, changes no port and is
caught by ``make monitors``, as in release 2.1. The top's survivors are release 2.1's.

The combined run took 7.6 s of the top's bench check and the twelve runs 30.3 s together, under the
40 s that the check allows, measured while the check ran four jobs on four CPUs. The saturate run
alone took 3.7 s, ``compare_bounds`` 1.6 s and ``snapshot_write`` 1.7 s, under the same load.

Not checked
-----------

The gate-level check of the sign-off command (gatesim) runs every entry of the design's bench list on
the synthesized and final netlists, so the new tests reach the ECO netlists through the saturate
entry, or alone with ``+test=compare_bounds`` and ``+test=snapshot_write`` on the same bench top. No
ECO netlist exists yet, so it was not run. The pin monitors were not run on the patched tree. The
partition's compare bench (``tests/salu_unit_compare_tb.sv``) still tests operators 0 to 5 alone.
