Second whole sign-off of the top
================================

After the partition's run gave SIGNOFF PASS (run 109) and the bench's SNAPSHOT fix, the top was run
whole again on the layout of run 014, at commit 55a0acd with -j 6 and --record, which wrote the top's
rows of runs/signoff.csv.

::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_action.u_action_gate.u_icg/ENA 0.3602 ns (at most 0.32)
  PASS  gatesim      22 of 22 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 8.1001 % (at most 2), 56.7 mV at u_unit2
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL salu (not signed off): 26 passed; failed: electrical, levels, record; open: ir

The levels and record items failed only because their pending rows no longer had anything to
cover: the partition's run now passes and the figures are recorded. Those rows are removed. The
slew miss on the action word's load enable is new against run 013 and is listed as pending, to be
mended by upsizing its driver in an ECO round. The IR drop stays open with the cause given in run
014. With the pending list as it now stands the expected verdict is OPEN; that run has not been made.

=========================  ==============  ==============
Figure                     Run 013         Run 015
=========================  ==============  ==============
Setup slack, SS            +76.5 ps        +76.5 ps
Hold slack, FF             +8.8 ps         +8.8 ps
IR drop, VDD               7.19%           8.10%
DRC markers                367             0
Gate-level runs            4 failing       0 failing
Power (estimate)           139 mW          139 mW
=========================  ==============  ==============
