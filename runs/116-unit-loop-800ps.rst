Partition RTL at 800 ps
=======================

The first placement of the partition at 800 ps, on release 1.2's RTL synthesized for that period, met
the same-index loop with room to spare, against the plan's reckoning from release 1.1's netlist. The
worst path was a port path::

    cp_valid -> u_port.port_index[2]            arrival 713.0 ps, slack -5.0 ps
    u_read.read_b[4] -> u_update.update_word[19]  arrival 694.4 ps, slack +54.3 ps (the loop)

``cp_valid`` fed about 80 pins, and the placement buffered that net with slews of 100 to 190 ps. The
netlist held 71 full adders: synthesis for 800 ps had already built the loop's adders and compares
for speed, so the 150 ps that the plan asked to remove were not there. Placed loop slack moved by
about 20 ps either way between synthesis runs of equal RTL.

Two changes followed, each judged on the placed path:

* The update adders became Sklansky parallel-prefix adders and the condition compares tree
  comparators. The loop read +25.8 ps and the worst path +19.7 ps, within the spread above, and the
  netlist became 29 cells smaller, so they were kept.
* The immediate register selects on ``pkt_valid`` and the port index has a select of its own, so
  ``cp_valid`` drives only the array address, slot and enables. The write-back word and the result
  read the registered array word, so the update word drives only the forward mux. No flop was added.

The read-stage preselection of the plan was not made: it needs 64 to 160 more flops in a partition
whose two chains hold 1,539 of their 1,600, and the loop did not need it.

================================  ===================  ==================
Figure                            Release 1.2 RTL      New RTL
================================  ===================  ==================
Synthesized cells                 6,003                5,914
Registers, scan chains            1,539, 770 and 769   1,539, 770 and 769
Placed WNS and TNS, SS            -5.0 and -5.0 ps     +45.0 and 0 ps
Worst path                        port to port index   the loop, +45.0 ps
================================  ===================  ==================

The new loop path starts at compare 0's select of the high immediate half, which fans out to 31
loads, and runs through the comparator, the enable table and the update select. The function checks
passed (bench, coverage, mutants 30 of 30 and 19 of 20), and the equivalence checker proved the
placed netlist equal to the RTL. The survivor is the one of release 1.1 that the pin monitors catch.
A partition bench of the compares (``tests/salu_unit_compare_tb.sv``) was added for a mutant of the
comparator tree that the top-level bench left alive. Clock tree, routing and sign-off were not run in
this step, and the cell counts are those of the partition's synthesis with the budgets of the time.
