Second full pass at 800 ps
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran after run 035 with three changes: the partition's M5
straps every 2.7 um for each rail, the top's taps required to keep their own input under 60 ps at
placement, and the clock-slew check's walk fixed at the partitions. It took 55 min 43 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL salu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: failed: unit-clock-slew monitors salu-clock-slew salu-signoff

Both IR drops now pass: the partition's worse rail drops 0.52% (1.10% in run 035) and the top's
1.51% (2.10%). The project's own grid estimate reads 1.97% at action RAM 0. The record was renewed
at both levels, and the top's levels check passed on the partition's run.

The misses:

* **Top scan enable.** ``fail slew/func/SS: 88 pins over; worst g_lane[2].u_lane.operand_cp$_DFF_P_/SE
  0.5312 ns (at most 0.32)``. Both modes hold ``scan_en`` constant, and the top's ECO round counted and
  repaired limits under that case analysis, as the partition did before run 117. The round now lifts
  it for its limit work. In a trial of the whole top on the next partition, the round found the two
  nets and left no slew miss.
* **Clock slew.** ``Clock slew: FAIL, salu_unit has 4 clock pins over 80 ps, worst 82.0 ps at
  regfile_clock_tap_0/A`` and ``Clock slew: FAIL, salu has 20 clock pins over 80 ps, worst 83.1 ps at
  action_ram_0_clock_tap/A``: the inputs of the tap buffers, at the end of a long wire from the tree
  net that gives the lead. The routed edge there was up to 25 ps slower than the placement estimate,
  so the aims are now 62 ps in the partition and 50 ps at the top. In the trials these gave 66.1 ps
  and 67.4 ps at worst. The price is the lead: two of the partition's arrays hang on a later net and
  stand about 10 ps behind the flops' mean at placement, and the action RAMs lose their lead.
* **Pin monitors**, listed as in run 035.

=====================================  =========================  =========================
Figure                                 Partition                  Top
=====================================  =========================  =========================
Setup slack, SS (level alone)          +18.9 ps                   +52.4 ps
Hold slack, FF (level alone)           +12.2 ps                   +9.3 ps
Flat timing, setup SS and hold FF      \-                         +23.8 ps and +10.4 ps
Insertion and skew, SS (clock report)  \-                         269.3 to 347.2 ps, 77.8 ps
Power at the workload (estimate)       37.6 mW                    171.2 mW
IR drop, worse rail (estimate)         0.52%                      1.51%
Hold buffers, share of area            6.79%                      4.05%
SLVT share of cells                    22.0%                      2.3%
Placed standard cells                  8,777                      21,220
=====================================  =========================  =========================
