Third full pass at 800 ps
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran after run 036 with the partition's taps required to keep
their own input under 62 ps at placement, the top's under 50 ps, and the top's ECO round lifting the
scan enable's case analysis for its limit work. It took 52 min 49 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL salu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: failed: monitors salu-signoff

Every own check but the listed pin monitors passed::

    Clock slew: PASS, salu_unit, 7640 pins in 4 reports, worst 66.1 ps at regfile_clock_tap_0/A in func at slow, limit 80 ps
    Clock slew: PASS, salu, 59736 pins in 4 reports, worst 67.4 ps at action_ram_0_clock_driver/A in func at slow, limit 80 ps
    Flat timing: func slow setup worst 34.1 ps, boundary 56.2 ps, memory inputs 74.2 ps
    Flat timing: func fast hold worst 9.4 ps, boundary 60.9 ps, memory inputs 16.2 ps
    Clock report: 11665 clock pins, insertion 266.1 to 351.9 ps, skew across the hierarchy 85.8 ps   (SS)
    Clock report: 11665 clock pins, insertion 155.7 to 203.9 ps, skew across the hierarchy 48.2 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    IR estimate: PASS, 1.97% against 2.0%

The top's scan-enable tree now meets its slew limit, and its one sign-off miss is new::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]

The stitch connects each chain's last flop straight to its ``scan_out`` port. Chain 12 now ends on
``u_control.error``, whose output also feeds logic. In run 036 no chain ended on such a flop. A trial
with a buffer of the stitch's own at each such chain end passed the electrical check, but the changed
placement moved the action RAMs' taps and their inputs read 81.3 ps against 80 ps in the clock-slew
check. Neither was taken into this run, and the miss is listed in ``signoff/pending``.

The tap aims cost the lead that the plan gives the memories. At SS the partition's banks 0 and 1 are
clocked 21 to 23 ps after their earliest driving flop and banks 2 and 3 37 ps ahead of it, and the
action RAMs come at 346.5 and 351.9 ps, the latest pins of the top. Hold into them holds by padding
instead: the partition's hold buffers rose to 7.2% of its cell area (5.4% in run 117), and flat hold
at the memory inputs is +16.2 ps at FF.

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
Setup slack, SS (level alone)          +6.4 ps             +52.1 ps
Hold slack, FF (level alone)           +11.3 ps            +9.3 ps
Power at the workload (estimate)       37.6 mW             170.9 mW
IR drop, worse rail (estimate)         0.51%               1.50%
Hold buffers, share of area            7.17%               4.58%
SLVT share of cells                    20.5%               4.1%
Placed standard cells                  8,826               21,409
Scan chains                            770 and 769         up to 784
=====================================  ==================  ==================

The recorded figures of both levels were renewed from this run. The sign-off drc drew its default
windows only.
