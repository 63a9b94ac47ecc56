Whole sign-off of salu_unit passes
==================================

Run 108 ended OPEN with the bench's coverage, mutant and gate-level items listed as pending. Three
bench-side faults were behind them, none of them in the design:

* The register-file model marked a read spoiled by a same-address write with a blocking
  assignment, so in builds that ran the write first (coverage, and the RTL as read for mutants) the
  read data turned unknown in the same time step in which the read stage sampled the word of the
  previous edge. The workload run then failed at edge 7208. The flag now changes with nonblocking
  assignments only.
* The bench's window read marked the model's SNAPSHOT as known on a high-half read too. From a
  random start, the high half of an unwritten action word then differed from the stale value, and
  random seeds 2 and 3 failed on both netlists. The same runs were seen to fail on the RTL from a
  random start (+verilator+rand+reset+2) before the fix and to pass after it, from random and
  all-ones starts.
* The bench took 5 minutes to compile, which made coverage and mutants slow; it now builds in
  about 30 s.

The layout is that of run 108, unchanged. The whole run was made at commit 24f1be5 with -j 6 and
--record, which wrote runs/signoff.csv.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS salu_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ============  ============
Figure                      Run 108       Run 109
==========================  ============  ============
Verdict                     OPEN          PASS
Setup slack, SS             +29.0 ps      +29.0 ps
Hold slack, FF              +11.5 ps      +11.5 ps
Cell area                   1,094.3 um2   1,094.3 um2
Power, workload (estimate)  30.3 mW       30.3 mW
Pending rows                7             0
==========================  ============  ============

The power figure rests on the register files' typical-only view and is an estimate. Flat timing of
the partition inside the top is not part of this run.
