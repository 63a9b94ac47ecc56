R6 sweep at the minimum reset length
====================================

The testbench's second R6 sweep, which makes ``rst_n`` fall in each ``clk`` cycle of an APB write,
held the reset for a fixed 12 cycles. At 800 ps the minimum is 15 (specification, "Resets"), so the
sweep had not been run at the specification's length. The bench now holds ``rst_n`` low for the
derived minimum there too. Nothing else in the bench changed. These runs were made on commit 3d06f75
with the layouts of run 043 in the build folder.

Function checks
---------------

``make function-unit`` and ``make function-top``, side by side at 4 jobs each (lock, design, bench,
coverage and mutants)::

    salu_unit  PASS lock 3 of 3, design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
    salu       PASS lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
    [ 38732.76 ns] resets: R6: rst_n low for 15 clk cycles, the shortest the interface allows

Both levels kept 100% of lines and branches. The mutant figures are those of run 043 outside a
release, where the partition's extra bench counts:

============= ============ ============ ==========================================
Level         All modules  Control      Survivors
============= ============ ============ ==========================================
``salu_unit`` 30 of 30     19 of 20     93 (``port_write`` stuck at 1)
``salu``      29 of 30     19 of 20     12 (a constant bit of the decoded control
                                        access), 91 (bank match stuck at 1)
============= ============ ============ ==========================================

Pin monitors
------------

``make monitors`` passed 5 of 5 runs in 21.4 s, the resets run included::

    monitors: test=resets PASS, 24316 reads, 22863 writes and 15116 loads judged (7.3 s)
    MONITORS PASS

Not run here: the layouts, the release runs and the partition's mutants at a release, where only
the locked bench counts (run 043 gave 29 of 30 there, survivor 7).
