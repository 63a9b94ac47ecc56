Release 1.0
===========

Release 1.0 is commit 6f4540c. It was cut in three steps in a clone of that commit, with an empty
build folder, an empty home folder and no environment but ``PATH`` and ``PDK_ROOT``.

``make signoff``
----------------

``make signoff`` built both levels from the RTL and passed every step in 28 min 55 s::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Final check: PASS                      (partition: hold buffers 5.10%, SLVT 4.76%)
    Clock report at slow: insertion within 600.0 ps   (190.3 ps to flops, 128.5 ps to array pins)
    SCAN PASS: 2 chains shift in their stitched order
    xprop: PASS
    MONITORS PASS
    Final check: PASS                      (top: hold buffers 5.64%, SLVT 3.30%, channels 8.03 and 9.67 um)
    Clock report: 11469 clock pins, insertion 263.9 to 336.6 ps, skew across the hierarchy 72.7 ps   (SS)
    Clock report: 11469 clock pins, insertion 154.3 to 196.3 ps, skew across the hierarchy 42.1 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    IR estimate: PASS, 1.60% against 2.0%
    make signoff: every step passed

Flat timing passed in both modes at SS and FF. The final DEFs of both levels are byte for byte those
of runs 115 and 024, and both sign-off runs passed their record check against ``runs/signoff.csv``.
The grid estimate's worst point is now on ``VDD`` at the first action RAM (11.2 mV), where run 023
read 1.44% on the layout before run 024: the four-row stacks of run 024 have fewer cuts over the RAM.

Release runs
------------

``signoff run --release`` then ran at each level on that build, the partition first, since the top's
faults read the partition's report::

    signoff run signoff/salu_unit.toml --release -j 12     5 min 36 s
    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS salu_unit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/salu.toml --release -j 12          11 min 8 s
    PASS  faults       7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS salu: 31 passed; not applicable: frozen, antenna, rebuilt

Each of the 15 release faults (``tests/README.rst``) passed on a clean copy and failed on its bad
input with its failure line:

==========  ===============================  ===========================================================
Level       Fault                            Failure line
==========  ===============================  ===========================================================
salu_unit   placed_checks_result_ports       ``constraint query matches nothing: get_ports result_*``
salu_unit   floorplan_check_pin_moved        ``res_valid on west M4, planned east M4``
salu_unit   final_check_slvt                 ``Final check: SLVT share FAIL``
salu_unit   clock_report_loaded_root         ``FAIL: flops: insertion``
salu_unit   scan_shift_cut                   ``SCAN FAIL``
salu_unit   monitors_bank_read_stuck         ``MONITORS FAIL``
salu_unit   monitors_read_writes_back        ``MONITORS FAIL``
salu_unit   monitors_store_reads_array       ``MONITORS FAIL``
salu        xprop_error_flag                 ``xprop: FAIL``
salu        ir_estimate_partition_power      ``IR estimate: FAIL``
salu        final_check_channel              ``Final check: column channel FAIL``
salu        monitors_action_gate_stuck       ``MONITORS FAIL``
salu        clock_report_late_partition      ``Clock report: FAIL, skew``
salu        scan_shift_cut                   ``SCAN FAIL``
salu        flat_timing_fast_clock           ``Flat timing: FAIL, negative slack in func at slow``
==========  ===============================  ===========================================================

A release run of the same configurations on the layouts of runs 115 and 022 failed one fault at the
top: the grid estimate's fault needs the powers that ``make salu-ir-estimate`` keeps, and that
build had none. ``make signoff`` runs the estimate after the top's sign-off, so a clean build has them.

Hand-off views
--------------

``make handoff`` and ``make handoff-compare`` then took 39 s on 4 threads. The manifest names commit
6f4540c as clean and lists the 23 views. Every Liberty view and both abstracts equal those of run 026
byte for byte, and the stage's Liberty agrees with flat timing as in run 026 (20 figures, the largest
difference at a port 0.6 ps). The GDS files differ from run 026's only in the dates of their library
and structure records.

Open at this release
--------------------

* Power and IR rest on the memories' typical-only views and the specification's assumed macro power,
  and are estimates. The stage draws about 4.8 W/mm2, four times the plan's first figure.
* The sign-off drc draws 58 of the top's 288 windows, so markers outside them go unseen.
* The constraints set no slew limit on clock paths. The sign-off command's clocks and electrical
  checks judge the tree's edges.
* Three mutants change no port output and survive the sign-off mutant check; ``make monitors``
  catches each on the wrapper pins.
* The top's global route ends with no overflow, but its margin is small where the row channel leaves
  the west band (run 024).
* The stage is about 53,000 placed cells against the plan's estimate of about 98,000, because no
  accepted ``SLOT_COUNT`` comes nearer (run 020).
