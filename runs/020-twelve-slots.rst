Twelve instruction slots
========================

The specification's sizing rule sets ``SLOT_COUNT``, within 4 to 12, to the value whose cell count
comes nearest the estimate of a stage of about 98,000 cells. The first synthesis (run 101) measured
5,224 cells per partition and 12,378 in the top's own logic at 8 slots, about 33,300 for the stage.
Each slot adds about 120 cells to a unit and about 650 to the top, so every accepted value leaves the
stage far below the estimate and 12 comes nearest it. ``SLOT_COUNT`` was kept at 8 before, because the
top's own logic alone lies nearer its share there, which reads the rule per level instead of for the
stage. It is now 12. This is an RTL change after freeze, and its reason is the sizing rule.

Synthesis at the slow corner, both levels (``make unit-synth top-synth``)::

    salu_unit   cells 5692   registers 1535   area 2019.000 (with 1,123.6 um2 of macros)
    salu        cells 37817  registers 11542  area 12172.061 (four partitions inside)
    salu        14,967 own standard cells and clock gates after the partitions are cut out

========================  ==============  ==============
Figure                    8 slots         12 slots
========================  ==============  ==============
``salu_unit`` cells       5,224           5,692
``salu`` own cells        12,378          14,967
Stage, standard cells     about 33,300    37,735
Top ``clk`` flops         4,139           5,307
========================  ==============  ==============

The partition's floorplan step measured 1,030.1 um2 of standard cells after the scan swap and stopped
on the outline of 8 slots (FLW-0901, 59.8% against 56%). It proposed a core of 74.57 x 51.57 um at
the proportion of 1.44, which the partition took (die 76.734 x 53.73 um). Placed, it met setup at
+61.4 ps on ideal clocks, and the whole back end of the partition reached the ECO stage at +52.2 ps of
setup and +6.2 ps of hold, with hold buffers at 4.1% of the standard-cell area.

The top's scan stitch then found 5,307 flops on ``clk``, which six chains would hold at 885 each,
over the 800 of the scan target (FLW-0942). ``TOP_SCAN_CHAINS`` went from 7 to 8, so ``scan_in`` and
``scan_out`` are 16 bits wide, the ``pclk`` chain moved to bit 15 in both constraint files, and the
seven ``clk`` chains hold 753 to 759 flops.

Not checked here: the testbench, coverage and mutants at 12 slots, and the top's layout, which
follow in their own runs.
