The stage's Liberty against flat timing
=======================================

``make handoff`` wrote the hand-off views of both levels from the layouts of runs 018 (top) and 114
(partition), built with ``SLOT_COUNT`` = 8, read from a frozen copy of their build folder with the
constraints they were built with. It wrote 23 views on 2 threads in 29 s, and in 42 s when run again
beside other jobs, and ``make handoff-compare`` took 8 s and 16 s. The partition's three Liberty
views and its abstract came out byte for byte equal to those of run 114. The stage's clock report
gives the figures of ``salu-clock-report`` (284.7 to 373.2 ps and 88.5 ps of skew across the
hierarchy at SS, 169.5 to 215.0 ps and 45.5 ps at FF) and adds the 34 clock pins of the 18 memories,
``rclk`` and ``wclk`` apart.

The comparison times every port of each group from its clock port (``pclk`` for ``apb_*``, ``clk``
for the rest), once on the flat design with both levels' netlists and parasitics and once on the
stage's Liberty in a wrapper of its ports. Both sides read the ``func`` constraints without port
drivers and with the 5 fF load, take off the clock uncertainty and replace the port budgets by a
zero delay. An input's setup is how long before the clock edge at its clock port it must arrive
(negative where it may come after the edge), its hold how long after the edge it must stay, and an
output's figures are its late and early arrival after the edge. Every figure agrees within 0.6 ps::

  Stage Liberty: slow res clock to output, late: flat 530.2 ps, view 530.8 ps, worst differs by +0.6 ps, largest port difference +0.6 ps at res_data[45] (136 ports)
  Stage Liberty: fast res clock to output, late: flat 282.8 ps, view 283.3 ps, worst differs by +0.4 ps, largest port difference +0.5 ps at res_data[57] (136 ports)
  Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

Worst figure of each group in ps, and the largest difference between the view and flat timing at
any one port of the group:

=====  ======================  ========  ========  ========  ========  ===========  ===========
Group  Figure                  SS flat   SS view   FF flat   FF view   Largest, SS  Largest, FF
=====  ======================  ========  ========  ========  ========  ===========  ===========
hdr    input setup             -16.5     -16.5     -48.6     -48.6     0.0          0.0
hdr    input hold              206.6     206.6     137.1     137.1     0.0          0.0
match  input setup             -54.9     -54.9     -64.5     -64.5     0.0          0.0
match  input hold              215.9     215.9     143.2     143.2     0.0          0.0
apb    input setup             377.6     377.6     178.7     178.7     0.0          0.0
apb    input hold              3.4       3.5       11.7      11.7      0.0          0.0
res    clock to output, late   530.2     530.8     282.8     283.3     +0.6         +0.5
res    clock to output, early  398.1     398.1     221.8     221.8     -0.2         -0.2
apb    clock to output, late   299.3     299.5     145.2     145.4     +0.4         +0.2
apb    clock to output, early  184.8     184.6     97.3      97.2      -0.2         -0.2
=====  ======================  ========  ========  ========  ========  ===========  ===========

The first reading of the view was made without the constraints' derates, on the assumption that the
view held them, and every clock-to-output figure then differed by about 5%. The view's delay arcs
carry no derate, while its setup and hold checks do: the input figures were the same with and
without derates, and each output's arrival moved by the 5% of the constraints. With the derates
read, as the top reads the partition's views, the differences fell below 1 ps:

======  =====  ======================  =====  ====================  =================
Corner  Group  Figure                  Flat   View without derates  View with derates
======  =====  ======================  =====  ====================  =================
SS      res    clock to output, late   530.2  505.6                 530.8
SS      res    clock to output, early  398.1  419.1                 398.1
SS      apb    clock to output, late   299.3  285.3                 299.5
SS      apb    clock to output, early  184.8  194.4                 184.6
FF      res    clock to output, late   282.8  269.8                 283.3
FF      res    clock to output, early  221.8  233.5                 221.8
FF      apb    clock to output, late   145.2  138.5                 145.4
FF      apb    clock to output, early  97.3   102.3                 97.2
======  =====  ======================  =====  ====================  =================

The remaining differences of up to 0.6 ps were not traced. They stayed the same with an output load of
11.52 fF, a point of the view's load tables, so they do not come from interpolation between loads.

Checked and not checked:

* Every port of the four groups was compared at SS and FF. Two APB inputs (``apb_paddr[1:0]``) have
  no path on either side, since they are not read.
* No port path of the stage passes a partition: flat timing finds no path from a port or to a port
  through any pin of the four partitions but clk (1,316 pins). The comparison therefore agrees so
  closely because both sides time the same top netlist and parasitics, and it does not exercise the
  partition's views.
* The TT view was written but not compared, and no view was written for ``shift``. ``rst_n``,
  ``presetn``, ``scan_*``, ``scan_en`` and ``test_mode`` were not compared. The view has setup and
  hold checks at ``rst_n`` and ``presetn`` that the constraints replace by a bound on the wire, so it
  is tighter than the constraints there.
* Only the input slew of 0 ps and the load of 5 fF were compared, with one more run at 11.52 fF at SS.
* The stage's netlist with the partition module was linked once (53,448 instances, 7,329 of them in
  ``u_unit0``, 799 ports), and both abstracts were read back by OpenROAD (``salu`` 232.2 x 116.1 um
  with 801 pins, ``salu_unit`` 74.25 x 52.11 um with 328). The GDS files are copies and were not
  checked again.

Each check was shown to fail on a bad input:

==========================================================  ==================================================
Bad input                                                   Result
==========================================================  ==================================================
Stage views with the timing of every ``res_*`` pin removed  ``Stage figures: FAIL, a group has no figure on the
                                                            model side at slow``
Figures of the view cut after 600 lines                     ``Stage Liberty: FAIL, fast res latest: figure on
                                                            one side only at res_data[0], ...``
A missing figures file                                      ``Stage Liberty: FAIL, fast: [Errno 2] No such file
                                                            or directory``
A build folder without layouts                              ``handoff: missing inputs: ...``
Extraction rules with two models                            ``handoff: ... holds 2 extraction models, and the
                                                            hand-off writes one``
Constraints that stop ``clk`` at an action RAM's clock pin  ``Clock report: FAIL, a clock pin has no arrival on
                                                            clk``
The build folder as the output folder                       ``handoff: ... holds layouts (salu/flow), name
                                                            another HANDOFF_OUT``
==========================================================  ==================================================
