First full pass at 800 ps
=========================

``make signoff`` ran on the grade's RTL and constraints at both levels (the partition on 4 threads,
the top on 8), from the layouts of runs 034 and 117 onwards, in 55 min 16 s. It ended with::

    make signoff: failed: unit-signoff monitors salu-clock-slew salu-signoff

Both levels routed with no router violation, and timing passed at both levels and flat::

    SIGNOFF FAIL salu_unit (not signed off): 27 passed; failed: ir, record
    SIGNOFF FAIL salu (not signed off): 27 passed; failed: ir, levels, record
    Flat timing: func slow setup worst 31.6 ps, boundary 83.9 ps, memory inputs 71.2 ps
    Flat timing: func fast hold worst 10.1 ps, boundary 76.3 ps, memory inputs 22.1 ps
    Clock report: 11665 clock pins, insertion 281.0 to 354.3 ps, skew across the hierarchy 73.3 ps   (SS)
    Clock report: 11665 clock pins, insertion 165.6 to 207.3 ps, skew across the hierarchy 41.7 ps   (FF)

The misses and their causes:

* **Partition IR drop.** ``fail drop/VSS: 1.0974 % (at most 1), 7.68 mV at regfile_clock_driver_1
  (26.028, 50.76)``. The worst point is the top row of the channel between the first pair of register
  arrays, where the M2 rail is fed from one end, 4 um from its strap. The power rose to 37.7 mW
  (30.1 mW at 1,000 ps). The partition's M5 straps now repeat every 2.7 um for each rail instead of
  5.4 um, which a trial on the same RTL read at 0.52% (specification, "Power").
* **Top IR drop.** ``fail drop/VSS: 2.104 % (at most 2), 14.7 mV at u_unit3``. Each partition is
  loaded at its M5 pins, so the denser partition straps halve the current of each pin and lower the
  top's drop too (1.51% in the same trial). The project's own estimate read 1.97% on VDD at action
  RAM 0.
* **Levels.** The top's check fails because the partition's run failed.
* **Record.** The recorded figures are those of release 1.2 at 1,000 ps (period, power, slack,
  cells, bench cycles), so every run of the grade differs. The next whole run records them.
* **Clock slew at the top.** The check walked through each partition instance as if it were a mux
  and judged 1,498 data pins (worst 210.5 ps at ``u_unit1/cp_rdata[43]``). With the walk fixed, the
  same layout has 14,766 pins of the tree and four over 80 ps at SS, the inputs of the action RAMs'
  tap buffers at up to 85.7 ps. The tap search now also keeps each tap's input under 60 ps at
  placement.
* **Pin monitors.** Listed as open: the locked bench's 12-cycle ``rst_n`` is below the grade's
  15-cycle minimum (``signoff/pending``).

The partition's clock slew (75.9 ps worst, at ``regfile_clock_tap_0/A``), the final checks of both
levels, the clock reports, both scan shift tests, the four-state start and the commit sweep passed.

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
Setup slack, SS (level alone)          +29.0 ps            +49.1 ps
Hold slack, FF (level alone)           +10.0 ps            +10.6 ps
Power at the workload (estimate)       37.7 mW             171.2 mW
IR drop, worse rail                    1.10% (VSS)         2.10% (VSS)
Hold buffers, share of area            5.37%               4.41%
SLVT share of cells                    21.6%               3.2%
Placed standard cells                  8,186               21,282
Scan chains                            770 and 769         up to 784
=====================================  ==================  ==================

The partition's SLVT share rose from 4.7% at 1,000 ps to 21.6%, under the 28% limit, because the
repair swaps threshold flavours to meet 800 ps.
