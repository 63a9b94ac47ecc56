Core reset from both clocks, and the arrays' clock window
=========================================================

The testbench now derives the minimum length of ``rst_n`` from both clock periods, as the
specification does ("Resets"), which gives 15 cycles at 800 ps in place of release 1.2's 12. The
limits of both levels now hold the frozen outlines as die-area goals, so the configurations' own
goals were removed. These runs were made on commit 8b06227 and its successors, on the layouts of
run 039, before the release build.

Pin monitors
------------

``make monitors`` on the RTL, 5 threads::

    monitors: test=resets PASS, 24316 reads, 22863 writes and 15116 loads judged (6.7 s)
    monitors: 5 of 5 runs passed in 23.3 s
    MONITORS PASS

With the 12-cycle reset the same resets run had failed 1,288 checks (run 039). The row of
``signoff/pending`` was removed.

Each of the four monitor faults of the release runs was applied to a copy of ``rtl/``, ``models/``,
``tb/`` and ``designs/``, and the check was run on the copy:

===================== ========== =================== ======================================================
Fault                 Passed     Pin failures a run  First failure
===================== ========== =================== ======================================================
bank_read_stuck       0 of 5     79,222 to 542,761   6.00 ns, unit 0 bank 1: read with no access on the bank
read_writes_back      0 of 5     18 to 1,282         5,390.80 ns, unit 0 bank 1: write with no write on the bank
store_reads_array     0 of 5     52 to 1,308         268.40 ns, unit 0 bank 0: read with no access on the bank
action_gate_stuck     0 of 5     15,710 to 134,719   6.00 ns, action-word clock gate open with no load
===================== ========== =================== ======================================================

The first attempt left ``designs/`` out of the copies, and every copy failed on the missing clock
period before any simulation. That attempt showed nothing about the faults and is not counted.

Function checks
---------------

``make function JOBS=8`` (lock, design, bench, coverage and mutants at both levels) took 9 min 3 s.
Both levels passed every item, with 100% of lines and branches. The mutant figures are run 039's:

============= ============ ============ ==========================================
Level         All modules  Control      Survivors
============= ============ ============ ==========================================
``salu_unit`` 30 of 30     19 of 20     93 (``port_write`` stuck at 1)
``salu``      29 of 30     19 of 20     12 (saturate flag of a control access), 91
                                        (bank match stuck at 1); 104 set aside
============= ============ ============ ==========================================

Clocks check without the arrays listed
--------------------------------------

The partition configuration listed the four register arrays as registers clocked apart, with a
reason that rested on a tap 40 to 50 ps ahead of the earliest driving flop. The routed tap of run
039 is 30 to 39 ps ahead (late against late). A copy of the configuration without that entry was
run with ``--only clocks`` on run 039's partition layout (3 min 32 s)::

    PASS  clocks       10 of 10 items passed, 211 s
    port_skew/func/SS/clk  0.0095382 ns (at most 0.04), ... mean 0.1643; 0 of 1032 port registers over
    port_skew/func/FF/clk  0.010084 ns (at most 0.04), ... mean 0.0944; 0 of 1032 port registers over

The check passes without the entry, so the entry was removed. The partition's clock report of run
039 puts the array clock pins at 126.3 to 134.9 ps at SS and 77.8 to 83.5 ps at FF (the middle of
early and late), which is 29.4 to 38.0 ps and 10.9 to 16.6 ps ahead of those means, inside the
40 ps window in any case.

Footprint against release 1.2
-----------------------------

``flow/handoff/compare_footprint.py`` compares the outline and pins of two LEF abstracts or two
DEF files. On run 039's layouts against release 1.2's (run 040)::

    salu_unit LEF: the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 318 moved
    salu pins:     the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 778 moved

The script stops with status 1 on a LEF without its SIZE line and on a DEF whose pin entry it
cannot read (one with a pin's name line deleted), and it reports one pin moved by 0.096 um when the
partition's ``clk`` pin is shifted by that much in a copy of the abstract.

Not run here: no layout step and no whole sign-off. The release build is run 043.
