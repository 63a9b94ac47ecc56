Release 2.0
===========

Release 2.0 is commit a534001, the 1.25 GHz grade with the testbench's 15-cycle core reset. A clone
of that commit was built as a release is, with an empty build folder and an empty home folder and
the locked limits beside it. The rest of the environment was the development shell's.

Whole sign-off
--------------

``make signoff`` took 51 min 21 s (the partition on 4 threads, the top on 8) and ended::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    MONITORS PASS
    make signoff: every step passed

This is the first whole run of the grade in which every step passed. The pin monitors' resets run,
which failed on the 12-cycle reset in runs 039 and 041, passed. Both final DEFs are byte for byte
run 039's, so every layout figure of run 039 stands for this build:

==========================================  ==================  ===========================
Figure                                      ``salu_unit``       ``salu``
==========================================  ==================  ===========================
Setup slack at SS, sign-off                 +32.6 ps            +62.6 ps
Hold slack at FF, sign-off                  +10.6 ps            +10.1 ps
Flat timing of both levels, SS setup                            +31.7 ps
Flat timing of both levels, FF hold                             +10.3 ps
Skew across the hierarchy, SS and FF                            70.9 ps and 42.0 ps
Clock-path slew, worst pin at SS            64.4 ps             64.2 ps
Static IR drop, worse rail (estimate)       0.52%               1.50% (own estimate 1.97%)
Power at the workload, TT (estimate)        37.6 mW             170.9 mW
Hold buffers and SLVT share                 6.32% and 15.50%    4.07% and 1.82%
Placed cells                                8,680               21,025
==========================================  ==================  ===========================

Release runs
------------

``signoff run --release`` then ran on each level with its own folder, the partition first, because
the top's levels check reads its report (``-j 8`` each)::

    PASS  mutants      2 of 2 items passed, 591 s
            note: survivor 7 (all): rtl/salu_unit_compare.sv:26: ... in the logic of u_update.u_alu.g_compare[1].u_compare.group_less
            note: survivor 93 (control): rtl/salu_unit_read.sv:56: u_port.port_write stuck at 1 ...
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       9 of 9 items passed, 68 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS salu_unit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 1252 s
            note: survivor 12 (all): rtl/salu_unit_decode.sv:79: bit 1 of a constant inverted ...
            note: survivor 91 (control): rtl/salu_unit_port.sv:45: ... in the logic of u_unit0.u_port.array_read_enable
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 67 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salu: 31 passed; not applicable: frozen, antenna, rebuilt

The partition took 11 min 2 s and the top 22 min 5 s. ``signoff/pending`` was empty. All 17 planted
faults were caught, the four pin-monitor faults included (``monitors_bank_read_stuck``,
``monitors_read_writes_back``, ``monitors_store_reads_array`` and ``monitors_action_gate_stuck``,
each ``MONITORS FAIL``).

At a release the partition's mutants are judged by its own testbench alone, without the extra
benches. Candidate 7, a merge node of the second condition compare's less-than tree stuck at 0,
then survives: 29 of 30 over all modules against the bar of 85%. The partition compare testbench,
an extra bench, catches it (seed 2, runs 039 and 042). Candidates 93 and 91 are caught by the pin
monitors, and candidate 12 cannot be seen at any port or pin (see the testbench notes).

Hand-off views
--------------

``make handoff handoff-compare`` wrote the 23 views from this build in 43 s, with a manifest that
names commit a534001 as clean::

    View: .../salu_unit/salu_unit_slow.lib, 328 ports, worst setup 31.7 ps and hold 27.2 ps at this corner
    View: .../salu_unit/salu_unit_fast.lib, 328 ports, worst setup 166.1 ps and hold 10.6 ps at this corner
    View: .../salu/salu_slow.lib, 803 ports, worst setup 52.2 ps and hold 19.5 ps at this corner
    View: .../salu/salu_fast.lib, 803 ports, worst setup 291.0 ps and hold 3.4 ps at this corner
    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

Each timing view was written in a session with one corner loaded. The stage's Liberty agrees with
flat timing within 0.6 ps at every header, match, APB and result port at SS and FF. The two LEF
abstracts, the fast Liberty of both levels, both clock reports of the stage and the comparison table
are byte for byte those that ``make handoff`` wrote from run 039's layouts.

Footprint against release 1.2
-----------------------------

``make footprint-1.2`` compared this build with release 1.2's build of run 040::

    salu_unit LEF  Outline: 76.734 x 53.730 um against 76.734 x 53.730 um, the same
                   Footprint: the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 318 moved
    salu pins      Outline: 238.680 x 119.340 um against 238.680 x 119.340 um, the same
                   Footprint: the same outline, 0 pins added or removed, 0 on another layer, 0 on another edge, 778 moved

==============  ====  =====  ==================  ==================
Stage group     Pins  Moved  Release 1.2 (um)    Release 2.0 (um)
==============  ====  =====  ==================  ==================
``hdr_data``    512   511    y 24.864-73.944     y 2.016-51.096
``res_data``    128   128    y 1.824-114.936     y 3.456-118.104
``apb_pwdata``  32    32     x 16.128-25.944     x 47.808-52.344
``clk``         1     0      x 143.376-143.400   x 143.376-143.400
``VDD``         1     0      M9 straps           the same
``VSS``         1     0      M9 straps           the same
==============  ====  =====  ==================  ==================

The stage is not a pin-for-pin replacement for release 1.2. Its outline, pin names, layers, edges,
``clk`` pin and supply straps are kept, and the other pins moved within their edges. The partition's
M5 supply straps changed with its grid (every 2.7 um). The integration notes give each group.

Not run here: the sign-off drc drew its default windows only (36 of the partition's 48, 58 of the
top's 288). The release 1.2 side of the footprint comparison is the build of run 040, not a build
made in this run.
