Fourth full pass at 800 ps: SIGNOFF PASS at both levels
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f40a303, with the taps of both levels standing
by their tree nets (runs 038 and 118) and the top's ``scan_out`` buffers. The partition ran on 4
threads and the top on 8. It took 54 min 27 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: failed: monitors

Both levels are signed off by the sign-off command. Every own check passed but the pin monitors, whose
resets run fails on the locked testbench's 12-cycle ``rst_n``, below the grade's 15-cycle minimum
(listed in ``signoff/pending`` since run 035)::

    Clock slew: PASS, salu_unit, 7640 pins in 4 reports, worst 64.4 ps at regfile_clock_tap_0/A in func at slow, limit 80 ps
    Clock slew: PASS, salu, 59584 pins in 4 reports, worst 64.2 ps at u_unit0/regfile_clock_tap_0/A in func at slow, limit 80 ps
    Flat timing: func slow setup worst 31.7 ps, boundary 64.6 ps, memory inputs 97.1 ps
    Flat timing: func fast hold worst 10.3 ps, boundary 75.7 ps, memory inputs 14.6 ps
    Clock report: 11665 clock pins, insertion 264.5 to 335.4 ps, skew across the hierarchy 70.9 ps   (SS)
    Clock report: 11665 clock pins, insertion 153.0 to 195.0 ps, skew across the hierarchy 42.0 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    IR estimate: PASS, 1.97% against 2.0%

The partition's clock report gives the arrays' routed lead at SS, late against late::

    g_bank[0]/rclk    1    134.8    134.8    144.3    40.9   24.8 ps ahead of its earliest driving flop (30.3 late to late)
    g_bank[2]/rclk    1    126.3    126.3    135.8    40.2   33.3 ps ahead of its earliest driving flop (38.8 late to late)

so every array is clocked 30 to 39 ps ahead of its earliest driving flop (banks 0 and 1 came 21 to
23 ps after it in run 037). At the top the action RAMs stand at 264.5 and 265.7 ps, 32 ps ahead of
the top's earliest register, where they were the latest pins of the die in run 037 (346.5 and
351.9 ps). The skew across the hierarchy fell from 85.8 to 70.9 ps at SS.

=====================================  ===================  ===================  ===================  ===================
Figure                                 Partition, run 037   Partition, run 039   Top, run 037         Top, run 039
=====================================  ===================  ===================  ===================  ===================
Setup slack, SS (level alone)          +6.4 ps              +32.6 ps             +52.1 ps             +62.6 ps
Hold slack, FF (level alone)           +11.3 ps             +10.6 ps             +9.3 ps              +10.1 ps
Power at the workload (estimate)       37.6 mW              37.6 mW              170.9 mW             170.9 mW
IR drop, worse rail (estimate)         0.51%                0.52%                1.50%                1.50%
Hold buffers, share of area            7.17%                6.32%                4.58%                4.07%
SLVT share of cells                    20.5%                15.5%                4.1%                 1.8%
Placed standard cells                  8,826                8,680                21,409               21,025
Worst clock-path slew                  66.1 ps              64.4 ps              67.4 ps              64.2 ps
=====================================  ===================  ===================  ===================  ===================

Flat timing of the assembled design passed at SS and FF in both modes (setup +31.7 ps against
+34.1 ps in run 037, hold +10.3 ps against +9.4 ps). Scan chains are 770 and 769 flops in the
partition and up to 784 at the top. The recorded figures of both levels were renewed from this run.

Hand-off views
--------------

``make handoff handoff-compare`` then wrote the 23 views from this run's layouts in 65 s, on commit
2ddb373 with a clean tree::

    Hand-off: 23 views, listed in build/handoff/MANIFEST
    Stage figures: flat slow res latest worst 518.9 ps, 136 of 136 ports on clk
    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

The stage's Liberty agrees with flat timing within 0.6 ps at every port group at SS and FF. The
views are not a release: the integration notes still describe release 1.2.

Not run or not checked here: the sign-off drc drew its default windows only (36 of the partition's 48 and 58 of the top's 288),
the release faults (``--release``) were not run, and the pin monitors' resets run stays a listed
miss.
