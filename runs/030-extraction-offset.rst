Extraction offset and ECO margins
=================================

The ECO rounds of both levels judge slack on the layout tool's own extraction. Sign-off extracts the
layout again with its own settings and times it in sta. This run measures how far apart the two
readings are on the signed-off layouts, the partition of run 114 and the top of run 018, read from a
frozen copy of their build folder. The ECO rounds' hold and setup margins are derived from it.

``make compare-extraction`` (``flow/compare_extraction.tcl``, rule in ``tools/compare.mk``) runs one
timing session per level and corner on two cores. Each session reads the final netlist and the flow's
SPEF, then the functional constraints, and picks the 100 worst endpoints (setup at SS, hold at FF) and,
as a second set, the 100 worst paths that start or end at a port. It then reads sign-off's SPEF and
times the same startpoint and endpoint pairs. It reads the constraints once more and times them again,
because the port budgets count from a register picked near the mean clock arrival, and sign-off makes
that pick on its own parasitics. At the top the partitions keep their flow SPEF in both timings, read
with ``-path`` after the top's file, and paths that start and end in one partition are passed by, so only
the top's own parasitics change. The constraints were those of commit 7af722c, which are unchanged
since both layouts were signed off. Every session ran in the layout tool and again in sta::

  make compare-extraction COMPARE_BUILD=/var/cache/salu-slot8/build COMPARE_CONSTRAINTS=<committed copy>
  make compare-extraction COMPARE_BUILD=... COMPARE_CONSTRAINTS=... COMPARE_TIMER=sta

::

  Compare: salu_unit FF hold, port paths (100), constraints read again: difference mean +2.27, p95 +4.00, max +4.62, min -0.49 ps
  Compare: worst hold slack 12.2 ps with the flow's parasitics, 11.6 ps with sign-off's, 11.6 ps with the constraints read again, 11.6 ps in sign-off's report
  Compare: PASS, salu_unit FF hold compared on 100 paths and 100 port paths

Offset on the same paths
------------------------

The difference is the flow's slack minus sign-off's on the same pair, so a positive difference means
that the flow reads more slack than sign-off does. The statistics are taken after the constraints are
read again, in the layout tool's timer. The last two columns give the largest difference with the flow's
pick of the reference register kept, and the largest difference in sta.

==========  =========  ======  ========  ========  ========  =================  ============
Level       Check      Paths   Mean      P95       Max       Max, flow's pick   Max in sta
==========  =========  ======  ========  ========  ========  =================  ============
salu_unit   setup SS   worst   -7.14     -5.36     -2.95     +0.44              -4.03
salu_unit   setup SS   ports   -6.99     -5.36     -2.95     +0.44              -4.03
salu_unit   hold FF    worst   +0.39     +0.87     +1.18     +1.18              +1.19
salu_unit   hold FF    ports   +2.27     +4.00     +4.62     +3.50              +3.65
salu        setup SS   worst   -8.19     -0.18     +1.54     +1.54              +1.50
salu        setup SS   ports   -4.82     -0.73     +26.17    +5.56              +3.50
salu        hold FF    worst   +0.24     +1.20     +1.46     +1.46              +1.46
salu        hold FF    ports   +0.47     +1.45     +2.12     +2.55              +1.54
==========  =========  ======  ========  ========  ========  =================  ============

All figures are in ps. The worst paths and the largest differences, in the layout tool:

=======  =====================================  ================================================  ======  ========
Check    Startpoint                             Endpoint                                          Flow    Sign-off
=======  =====================================  ================================================  ======  ========
unit SS  ``u_read.read_instruction[77]``        ``u_update.array_word[45]``                       +32.90  +42.70
unit SS  ``pkt_index[5]``                       bank 0 ``raddr_in[3]``                            +34.51  +44.64
unit FF  ``u_store.g_slot[2].condition[6]``     ``u_store.g_slot[5].condition[6]`` scan input     +12.17  +11.87
unit FF  ``cp_addr[4]``                         bank 1 ``raddr_in[2]``                            +23.76  +19.13
top SS   ``u_action.read_bank``                 ``u_control.read_data[1]``                        +66.53  +68.78
top SS   ``u_control.address[5]``               ``u_control.read_data[24]``                       +98.24  +96.70
top FF   ``u_control.address[7]``               lane 1 ``g_slot[7].mask_b_value[26]`` scan input  +10.85  +10.01
top FF   lane 0 ``g_slot[3].mask_a_value[11]``  lane 0 ``g_slot[2].mask_a_value[17]`` scan input  +15.11  +13.65
=======  =====================================  ================================================  ======  ========

The worst slacks beside sign-off's report (ps). The top's ECO round and sign-off time the partitions by
their views, and the comparison times them flat, so at the top the table gives the worst path of the
top's own logic for setup:

==============================  =========  =========  ======================  ============  ======
Figure                          ECO round  Flow SPEF  Sign-off SPEF and pick  Same, in sta  Report
==============================  =========  =========  ======================  ============  ======
Partition setup, SS             +32.9      +32.9      +42.7                   +45.0         +45.0
Partition hold, FF              +12.2      +12.2      +11.6                   +11.6         +11.6
Top setup, SS, top's own paths  +66.5      +66.5      +68.8                   +69.8         +69.8
Top hold, FF                    +10.8      +10.8      +10.0                   +10.1         +10.1
==============================  =========  =========  ======================  ============  ======

Cause
-----

The flow's parasitics carry more capacitance than sign-off's, 12.67 against 11.62 pF in the partition
(+9.0%) and 57.60 against 53.32 pF at the top (+8.0%), summed over the nets of both files. The median
net has 10 to 13% more in the flow's file between 0.5 and 1 fF and 4 to 8% more above 4 fF. The flow's
extraction puts most of it to ground (coupling is 37% of the total against 57 to 60% in sign-off's), and
the timer counts coupling as ground, so only the total matters. The flow's resistance is only 1.5 to
1.7% lower, so both files carry via resistance, which would add about 1.4 MOhm to the partition's
3.0 MOhm. More capacitance slows every path, so the flow reads setup lower than sign-off on long paths
(up to 27 ps on a partition-to-top path) and hold higher on short ones (up to 1.5 ps on scan paths).

Port paths add the pick of the reference register. The port budgets count from the clock pin of one
register near the mean arrival, and that register changes with the parasitics, with the tool (the
layout tool and sta pick differently from the same layout) and with the number of corners in the
session. The ECO round reads its constraints before it extracts, with both corners loaded. A separate
session that read the partition's final database in that order and timed the same pairs gave the flow
SPEF's slack to 0.01 ps on every internal path, and 1.45 ps more hold (0.37 ps more setup) on every port
path. Against sta on sign-off's SPEF with its own pick, which gives sign-off's worst slacks, the ECO
round's reading of hold on the partition's port paths is higher by up to 4.89 ps (p95 4.09, mean 2.21).

The same order explains part of run 112. On the routed partition before the ECO round (the layout of run
112, whose ECO round changed nothing) that session read +0.95 ps from ``cp_addr[1]`` to bank 0
``ren_in``, and the flow's SPEF with the constraints read after it read -0.01 ps. Sign-off read -2.5 ps,
so 1.0 ps of the 3.4 ps came from the ECO round's order and 2.5 ps from the extraction and sign-off's
own pick. Run 112's sign-off parasitics were not kept, so those two were not separated.

At the top, flat timing in the layout tool picked a partition register (``u_unit1`` on the flow's
parasitics, ``u_unit0`` on sign-off's), and the clock reconvergence credit then follows the pick: the
path to ``scan_out[3]`` had 41.5 ps of credit with the first and 6.9 ps with the second. That changed
the setup slack of the top's scan outputs by up to 34 ps either way. Sign-off's own run times the
partitions by their views, and its constraints as read count from top registers (``g_lane[3]`` at SS,
``g_lane[0]`` at FF), so these differences are not sign-off's. The ports keep at least 147 ps of setup
slack in every reading. Note that the flat timing of the project's own checks picks its reference in the
same way.

On the 100 worst paths the layout tool's timer reads setup up to 6 ps lower than sta in the partition
and up to 14 ps lower at the top, on the same parasitics, and hold within 0.4 ps of it. The difference
between the two files agrees between the timers within 0.2 ps in the partition and 1.6 ps at the top.
Through the ports the two timers also pick different registers.

Margins
-------

The offset bound is the largest amount by which the flow's reading exceeds sign-off's. For the partition
the flow's reading is the ECO round's own, and for the top it is the layout tool on the flow's SPEF. The
sign-off reading is sta on sign-off's SPEF with its own pick, on the pairs that both timers picked.

=========  ====================  ====================  ======  =========  ======
Check      Partition             Top                   Bound   Allowance  Margin
=========  ====================  ====================  ======  =========  ======
Hold, FF   4.9 ports, 1.2 other  1.6 ports, 1.5 other  4.9 ps  2 ps       7 ps
Setup, SS  -3.6 at most          2.1 ports, 1.4 other  2.1 ps  2 ps       5 ps
=========  ====================  ====================  ======  =========  ======

Each margin is the bound rounded up to the whole picosecond plus the allowance. The allowance of 2 ps is
a judgement, not a measurement, and covers what was not compared (below). With these margins an ECO
round repairs hold where slack is under 7 ps and setup where it is under 5 ps, and repairs up to them.
The partition's round now repairs hold under 5 ps and setup under 0 ps, with margins of 5 and 0 ps. The
top's round repairs hold and setup only where they miss, with margins of 5 ps.

The comparison was seen to fail on bad inputs. With sign-off's SS parasitics missing from a copy of the
build folder, the rule stopped before reading anything::

  Compare: FAIL, cannot read /tmp/cmp/bad/signoff/salu_unit/parasitics/SS.spef
  make: *** [tools/compare.mk:53: compare-extraction-unit] Error 1

The top's SPEF given as the partition's failed on its design name, a copy cut to 8 MB failed on its net
count (5,698 of 7,905 nets), and a report without the ``setup_slack_func_SS_ns`` figure failed on that
figure. An earlier version of the script crashed sta (a segmentation fault) because it read the paths of
one search after starting the next, and the rule failed on it. The script now reads each search out
first.

Not checked
-----------

* One layout of each level. The bound of another layout can differ, in particular on port paths, whose
  offset depends on the register picked.
* The functional mode at SS for setup and at FF for hold only. Hold at SS, setup at FF, the typical
  corner and shift mode were not compared.
* Only the 100 worst endpoints and the 100 worst port paths of each check.
* The top's ECO round times the partitions by their views with both corners loaded. Its own reading was
  not reproduced, and the top was compared flat.
* Sign-off's own picks in the partition were ``u_port.port_a[9]`` at SS and ``u_read.read_b[19]`` at FF,
  where sta in this comparison picked ``u_port.port_a[15]`` and ``u_port.port_a[3]``. The worst slacks
  still matched, but the port paths' sign-off reading is only as close as those registers' arrivals.
* Sign-off reads copies of the register Liberty that differ from the platform's in the clock-gate
  conditions. The comparison read the platform's, and sta still gave sign-off's worst slacks.
* Nets missing from sign-off's files keep the flow's parasitics: ``pkt_slot[3]`` in the partition,
  ``apb_paddr[0]`` and ``apb_paddr[1]`` at the top.
* The cause of the 1.5% difference in resistance was not looked for.
