ECO 1: saturating updates
=========================

ECO 1 makes update codes 10 and 11 the unsigned saturating add and subtract in every unit, on
release 1.1's routed partition, and the top is assembled again with the new partition. It ran in the
working build of release 1.1 (``make signoff`` on commit 49439a3, which rebuilt release 1.1 with the
figures of run 029), partition stages on 4 threads and the top's on 8. This record gives the
decisions and the figures. A clean ``make signoff`` of the whole, ECO included, is run 033.

Patch points
------------

The routed netlist keeps the RTL's register names but no gate or net names.
``eco/find_points.py`` simulates it from random register values, 256 vectors at once, and finds each
adder's carry out, its 32 sum bits and the selected slot's code bits by their function::

    Points: 7800 instances in build/salu_unit/final/salu_unit.v
    Points: evaluated 6225 gates, 110 register groups, 481 free inputs
    Points: sum_low_0_17 has no net, the sum bit gated by the add and subtract flags stands in
    Points: sum_low_0_29 has no net, the sum bit gated by the add and subtract flags stands in
    Points: sum_high_0_17 has no net, the sum bit gated by the add and subtract flags stands in
    Points: PASS

Each carry is an ``FAx1`` output (inverted) with an inverter after it, so the adders are ripple
chains, and the carry is the adder's last signal.

Where the fill goes
-------------------

Five placements of the fill were tried on the same start, each through both rounds (flow extraction,
SS):

=============================================================  ===========  ============  ==========
Fill placed                                                    After patch  After repair  Nets again
=============================================================  ===========  ============  ==========
after the half's select, at the word registers                 -112.4 ps    not run       -
on the sum bits, a gate and a buffer level                     -65.5 ps     +3.2 ps       246
on the sum bits, one strong gate per fill signal               -15.5 ps     not run       -
on the update's output bit where a net holds it, else the sum  -10.3 ps     +7.3 ps       96
on the sum bits, one strong gate, gated sum where no sum net   -16.1 ps     +5.9 ps       53
=============================================================  ===========  ============  ==========

After the select, the fill waited for the select of the second update (972 ps at SS), which comes
from both 32-bit compares and is later than the carry, so that placement was dropped. On the sum
bits the fill follows the carry, as the min and max select does. The first sum-bit try drove each
fill signal through a weak gate and a buffer level, 158 ps from the carry to the bit; one ``AND2x6``
or ``OR2x6`` per signal driving its bits took 68 ps.

The output-bit placement gave the best slack, but the equivalence checker could not prove it::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The checker compares registers free, from any state. The fill on an output bit clears every term of
that bit, which equals the patched RTL only for the flag values that the decoder gives, not for
every value of the flag registers. On the sum bit (or the sum gated by the add and subtract flags),
the next word equals the RTL's for every flag value, and the checker proved it in 6 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The last row is the ECO.

Figures
-------

=================================================  ==================  ==================
Figure                                             Release 1.1         ECO 1
=================================================  ==================  ==================
Cells added by the patch / by the repair            -                   180 / 17 (hold)
Cells resized by the repair                        -                   11
Cells moved or removed                             -                   0
Nets routed again, patch round / repair round      -                   361 / 53
Placed standard cells, partition                   7,796               7,993
Standard-cell area, partition                      1,204.4 um2         1,225.3 um2
Registers, partition                               1,535               1,539
Chains of the partition                            768 and 767         768 and 771
Setup at SS, partition, flow extraction            +52.3 ps            +5.9 ps
Setup at SS, partition, sign-off                   +52.0 ps            +15.8 ps
Hold at FF, partition, sign-off                    +13.3 ps            +13.3 ps
Setup at SS, flat, both levels                     +57.3 ps            +5.9 ps
Hold at FF, flat, both levels                      +11.2 ps            +11.2 ps
Hold buffers, partition                            5.10%               5.09%
SLVT share, partition                              4.76%               4.67%
Power at the workload, partition                   30.14 mW            30.18 mW
Skew across the hierarchy, SS / FF                 72.7 / 42.1 ps      72.9 / 42.7 ps
Insertion, clk port to sinks, SS                   263.9 to 336.6 ps   263.9 to 336.7 ps
=================================================  ==================  ==================

The loop's worst path after the ECO (flow extraction, SS) runs from an operand register through the
adder of the high half's first update to its borrow, the fill, and the update select::

    814.1 v _08278_/CON (FAx1_ASAP7_75t_SL)          borrow of the high half's update 0
    888.6 v eco1_zeros_2/Y (AND2x6_ASAP7_75t_R)      zero fill, 18 loads
    948.8 v eco1_fill_2_1/Y (OA21x2_ASAP7_75t_R)     sum bit 1 filled
   1094.5 ^ u_update.array_word[33]$_DFF_P_/D        after the select, 4 gates
      5.9   slack (MET)

Sign-off reads the partition's worst setup 9.9 ps better than the flow's, in the direction that run
030 found: the flow's parasitics hold more capacitance.

The repair round is release 1.1's own ECO script. It repaired 42 setup endpoints by resizing (2 up, 6
down, 7 to another threshold voltage, 11 cells changed in the end) and padded 23 endpoints that met
hold narrowly with 17 hold buffers, as the layout tool does (RSZ-9495). The resized cells are listed in
``signoff/salu_unit_eco.toml``.

Checks
------

On the ECO layouts, in the working build::

    ECO abstract: PASS, identical to release 1.1's
    Final check: hold buffers PASS 5.09% of standard-cell area (899 cells, 62.4 of 1225.3 um2)
    Final check: SLVT share PASS 4.67% of standard cells (373 of 7993), limit 28%
    Clock report at slow: insertion within 600.0 ps
    SCAN PASS: 2 chains shift in their stitched order              (partition, 768 and 771 flops)
    xprop: PASS                                                    (patched sources)
    MONITORS PASS                                                  (patched sources)
    Final check: PASS                                              (top, release 1.1's layout)
    Flat timing: PASS, func and shift at slow and fast
    Clock report: 11485 clock pins, insertion 263.9 to 336.7 ps, skew across the hierarchy 72.9 ps   (SS)
    Clock report: 11485 clock pins, insertion 154.3 to 197.0 ps, skew across the hierarchy 42.7 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    SIGNOFF FAIL salu_unit_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The partition's ECO configuration passed every check but the record, which had no figures of its
own yet, frozen among them::

    PASS  frozen       8 of 8 items passed
    cells_added 197, cells_removed 0, cells_resized 11, cells_moved 0, nets_rerouted 664

The partition's configuration then passed with ``--record``, which wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS salu_unit_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's configuration, run with ``--record`` beside it, passed every check but two::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed
            fail salu_unit: build/signoff/salu_unit_eco/report.json says FAIL
    SIGNOFF FAIL salu_eco (not signed off): 28 passed; failed: frozen, levels

The levels check read the partition's first run, whose record had failed. The frozen check refuses a
start that is the final layout, and the top's layout of release 1.2 is release 1.1's. The top's table
now starts from release 1.1's final netlist of the top (ports, netlist, clock tree and logic kept),
and the ECO's top layout is a copy of release 1.1's DEF; ``--only frozen`` then passed 4 of 4 items.
The top's sign-off figures equal release 1.1's (setup +125.8 ps, hold +11.0 ps, 21,951 placed cells)
but for power, 137.53 mW against 137.37 mW, and the grid's worst drop, 1.69% in both to two places.

The sign-off command counts 664 nets routed again against the ECO's 361 and 53, because the router
also rewires neighbours of the changed nets. Its function checks of the ECO configuration, as CI runs
them, passed in 2 min 43 s: bench 15 of 15, coverage 100% of lines and branches, mutants 30 of 30 and
19 of 20, with release 1.1's survivor 92.

Not checked in this run: the drc of the assembled die outside the sign-off's drawn windows, as in run
029, and the ECO's layouts against the release faults, which run 033 plants.
