Release 2.2: ECO 2
==================

ECO 2 is a metal-only change on release 2.1's routed databases. Of its two planned changes, the top's
read-only ``SNAPSHOT`` was made, and the partition's strict greater-than (compare operators 6 and 7)
stopped at its layout, with no cell added. Release 2.2 is therefore release 2.1 with the top's change
alone: its partition is release 2.1's, file for file.

The partition: what the exchange needs, and what stopped it
-----------------------------------------------------------

Before the script was written, the spares within reach of the read stage's decoder and the decoder's
slack were counted on run 046 (sign-off's SS parasitics). The decode registers of the compares' one-hot
source selects (``read_instruction`` bits 0 to 11 and 17 to 28) stand at x 29.9 to 36.4 um, y 5.7 to
16.5 um, with 188 to 265 ps of setup slack at SS. The test and signed registers (bits 12 to 16 and
29 to 33) stand at x 55.6 to 58.0 um, y 6.8 to 10.3 um, with 121 to 231 ps. The clusters within reach
are c05 (28.2, 6.8) and c06 (31.4, 17.0), within 8 um of the source decoders, c07 (45.6, 16.8) and c08
(48.2, 6.7), 10 to 16 um away and 9 to 12 um from the test registers, and c11 (68.1, 6.8), 10 to 12 um
from the test registers: 80 cells, of them 20 inverters, 10 each of NAND2 and NOR2, 5 each of AOI21 and
OAI21 and 10 AOI22.

The exchange needs, for each compare, a two-way select on each of the six source-field bits (an AOI22
and an inverter, or three NAND2 or NOR2 functions where AOI22s run out, since the decoder takes both
polarities of most bits), a decode of operators 6 and 7 (a NOR2 and an inverter), operator 6 added
to the signed flag (two cells each), and operators 6 and 7 added to the less test (two cells for
compare 1; compare 0's less gate took the existing term "not op 1 or 5" on one input, with no cell).
That is 43 spares: 16 inverters, 7 AOI22, 6 each of NAND2 and NOR2, 5 OAI21 and 3 AOI21, in c05 (12),
c06 (12), c07 (7), c08 (10) and c11 (2). The count fits, and the added delay (an AOI22 and an
inverter on the data, a NOR2 and an inverter before the select) was expected to fit the source
registers' slack; no timing of the changed partition was run, since it never routed.

The layout did not. ``make eco2-unit-attempt`` runs the partition's script (``eco/salu_unit_eco2.tcl``)
on release 2.1's final database: it moves 70 decoder inputs and joins the spares, 84 nets change,
and the preparation routes 61 of them again and keeps the wires of the 23 that run on M4 or M5,
pruning the branches of 19 of them to lost pins (on M1 to M3 only) and extending 12 of them to their
new pins. The router
then stops:

::

    ECO route: 8956 nets held as special wires, 43498 of their wires shown to the global router
    ECO route: 73 nets to route on M2 to M3, 0 nets near them may move
    [ERROR DRT-0073] No access point for spare_c06_aoi22_1/A2 (AOI22x1_ASAP7_75t_R). 18 pins have
    none (AND3x1/A FN: 1, AND3x1/B FN: 1, AND3x1/B S: 1, AND3x1/C FN: 1, AND3x1/C S: 1, AOI21x1/A2 ...)
    ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Every track of M2 over those pins carries a wire of a net that also runs on M4 or above, and the
spares' inputs were reached only through their tie net's own tracks. Each attempt below fixed a
cause that was found, and none routed:

======================================================  ==================================================
Attempt                                                 Result
======================================================  ==================================================
M2 and M3, every other net held, OpenROAD 26Q2          no pin-access message; 870 violations at the first
                                                        iteration, 250 to 650 over 28 iterations
The held wires shown to the global router as            still 560 at the fourth iteration: the guides were
blockages (its guides had run over full tracks)         not the cause
The layout tool's router, which names the cause         18 pins with no access point (``DRT-0073``)
Nets within 2 um on M1 to M3 only free to move          15 pins with no access point
M4 opened, and nets within 2 um on M1 to M4 free to     3 pins with no access point (two decoder inputs and
move                                                    one extension's kept pin), shut in by M5 wires
======================================================  ==================================================

The plan allows M4 to open at a level whose nets can't be routed on M3 and below, and only the
changed nets to be routed again. Even with M4 opened and nearby nets moved, three pins stay shut in by
wires of M5, so the partition's change was stopped and no cell was added. The RTL change stays as
``eco/eco2_compare_rtl.patch`` and ``eco/eco2_compare_bench.patch``, outside release 2.2, and ``make
function-eco-compare`` checks its function on a tree of its own (run 047). A later release that moves
the spares out from under the long wires, or that may change M4 and M5, can carry it.

The top: the read-only SNAPSHOT
-------------------------------

``eco/find_points.py`` found the ``SNAPSHOT`` hit in release 2.1's final netlist by simulation: net
``_07472_``, the output of AND3 ``_17542_``, whose three copies after it feed the local targets and
the read-data select. The held write flag's register output ``_05558_`` is its complement. The
qualifying gate went on the AND3's input with the most slack, so that the hit's latest path stays as it
was:

::

    ECO: _17542_/A on _07377_ has 91.5 ps of setup slack
    ECO: _17542_/B on _07050_ has 165.6 ps of setup slack
    ECO: _17542_/C on _07053_ has 124.0 ps of setup slack
    ECO: 2 spares used, 5 nets changed

``spare_c20_nand2_0`` takes ``_07050_`` and ``_05558_``, ``spare_c20_inv_0`` inverts it, and the AND3's
input B takes the result (``eco2_snapshot_read``). Cluster c20 is the ``clk`` cluster beside the
control block, 18 um from the hit. The five changed nets (``_05558_``, ``_07050_``,
``eco2_snapshot_write_n``, ``eco2_snapshot_read`` and the tie net ``spare_c20_low``) were routed again
on M2 and M3 with every other wire held, with no violation at the end. The hit's path through B now has
51.2 ps of setup slack at SS in the flow's timing (it had 165.6 through B and 91.5 through A); the
design's worst setup and hold slack in the flow's final report are release 2.1's (44.7 ps and 10.2 ps).

Release build
-------------

Release 2.2 is commit 71114d5. A clone of commit c6985e3 was built as a release is, with an empty build folder, an empty home folder
and the locked limits beside it (CPUs 7 to 14 for the top's steps), and ``make signoff
SIGNOFF_FLAGS=--record`` took 101 min 26 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    IR estimate: PASS, 1.97% against 2.0%
    SIGNOFF PASS salu_unit_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS salu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    IR estimate: PASS, 1.97% against 2.0%
    make signoff: every step passed

Commit 71114d5 adds to c6985e3 the figures that this build recorded (the rows of ``salu_unit_eco`` and
``salu_eco`` in ``runs/signoff.csv``) and commits that change documents and the hand-off comparison
alone, no input of the build, so the clone was moved to it and the release runs and the hand-off ran
there. Release 2.1's stages rebuilt byte for byte: the final DEFs of both levels are run 046's. The
top's frozen check passed its 19 items (no cell added, removed, resized or moved, 5 nets routed
again, every wire and via of M4 and above, the cells, the clock tree, ports, pins, their order and the
outline as release 2.1's). Its equivalence check proved the ECO netlist equal to the synthesized
patched RTL; its RTL check proved it equal to the patched RTL but for 36 of 17,966 compare points
(the lanes' packet index behind the hash), which rest on 20,000 random cycles, as in release 2.1. The ECO
route of the top ended with no violation and spliced the five nets:

::

    Prepare: PASS, 5 nets to route, 0 to extend, 0 pruned
    [INFO DRT-0199]   Number of violations = 0.
    Splice: PASS, 5 nets
    Masks: 5 of 43 layers differ; 0 differences in placed cells

Before and after, from the release build (release 2.1's figures are those of run 046, which this build
repeated):

==========================================  =====================  =====================
Figure                                      Release 2.1            Release 2.2
==========================================  =====================  =====================
Spares used, top                            0 of 704               2 (c20: one inv, one nand2)
Spares used, partition                      0 of 224               0 of 224
Cells added, removed, moved, resized        -                      0, 0, 0, 0 (frozen figures)
Nets routed again                           -                      5, at the top
Layers with changed shapes, top             -                      M1, V1, M2, V2, M3
Layers with changed shapes, partition       -                      none (its own file)
Setup at SS, sign-off, partition / top      +47.8 / +57.9 ps       +47.8 / +57.9 ps
Hold at FF, sign-off, partition / top       +9.3 / +10.9 ps        +9.3 / +10.9 ps
Flat timing, SS setup / FF hold             +41.0 / +9.5 ps        +41.0 / +9.5 ps
Flat timing, boundary paths, SS / FF        +48.7 / +78.6 ps       +48.7 / +78.6 ps
The SNAPSHOT hit through the changed gate   +165.6 ps (input B)    +51.2 ps (flow timing, SS)
Decode registers / loop of the partition    +188 to +265 / +47.8   the same (its own file)
Insertion at SS / FF                        277.3-353.7 / 159.5-202.4  the same
Skew across the hierarchy, SS / FF          76.4 / 42.9 ps         76.4 / 42.9 ps
Clock-path slew, partition / top            62.8 / 63.1 ps         62.8 / 63.1 ps
Hold buffers, partition / top               5.34% / 4.63%          5.34% / 4.63%
SLVT share, partition / top                 25.61% / 3.08%         25.61% / 3.08%
Power at the workload, top (estimate)       172.0 mW               172.0 mW
IR drop, top (sign-off / own estimate)      1.51% / 1.97%          1.51% / 1.97%
Stage wire length                           246,857.6 um           246,922.0 um
==========================================  =====================  =====================

Release runs
------------

In the clone at 71114d5, ``signoff run --release`` on both ECO configurations, each with its own
``--out``, with ``signoff/pending`` empty::

    SIGNOFF PASS salu_unit_eco: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (11 min 48 s)
    SIGNOFF PASS salu_eco: 32 passed; not applicable: antenna, rebuilt                        (24 min 0 s)

Every planted fault was caught: the partition's 12 (release 2.1's own, on release 2.1's layout,
which release 2.2 keeps) and the top's 10, ECO 2's own among them (a free spare taken off its tie on
the ECO layout, a stranger in the list of used spares, a removed cluster, a shifted pin, a cut scan
link, a late partition clock, a fast core clock, the partition's power scaled, the error flag's reset
and a stuck action gate, all on the ECO build). The partition's configuration has no frozen table:
release 2.2 keeps release 2.1's partition files themselves, and the sign-off refuses a frozen start
that is the final layout itself.

Hand-off
--------

``make handoff`` wrote release 2.1's views and ``make eco2-handoff`` release 2.2's, 23 each, with the
manifest naming commit 71114d5, clean. ``make eco2-handoff-compare``::

    Abstract: PASS, .../handoff_eco2/salu_unit/salu_unit.lef: 328 pins, each the same as in .../handoff/salu_unit/salu_unit.lef, in the same order
    Abstract: PASS, .../handoff_eco2/salu/salu.lef: 803 pins, each the same as in .../handoff/salu/salu.lef, in another order
    Liberty: pclk (related pclk): up to 0.16748 apart            (slow; 64 pin pairs differ)
    Liberty: apb_penable (related pclk): up to 0.11 apart        (typical; 128)
    Liberty: apb_penable (related pclk): up to 0.08 apart        (fast; 668, most by 0.01 ps)

The partition's abstract is byte for byte release 2.1's. The stage's lists its supply pins in another
order, because the ECO's database was read back from DEF, and every pin is the same. The stage's
layer table (``salu.csv`` in the hand-off)::

    19/0,M1 drawing,18,0.0000,salu
    20/0,M2 drawing,184,1.0832,salu
    21/0,V1 drawing,18,0.0000,salu
    25/0,V2 drawing,107,0.0000,salu
    30/0,M3 drawing,156,0.2565,salu
    # vias: 18 instances of VIA_VIA12 (M1 drawing M2 drawing V1 drawing) in salu
    # vias: 107 instances of VIA_VIA23 (M2 drawing V2 drawing M3 drawing) in salu

The partition's table is empty: its stream is release 2.1's own file.

Own checks that fail on a bad input
-----------------------------------

Each script of the ECO was seen to fail once: ``eco/find_points.py`` on the partition's netlist given
as the top's (``Points: FAIL: no register u_control.address``); ``eco/prepare_routes.py`` on a changes
file with an unread line; ``eco/splice_routes.py`` with the unrouted DEF given as the routed one
(``Splice: FAIL: net _05558_ has no wires in the routed DEF``); ``eco/compare_masks.py`` on a stream
that is not GDS; ``eco/compare_lef.py`` on a copy of the stage's abstract with one VDD strap moved by
10 nm; ``eco/compare_liberty.py`` on a view cut short; and ``eco/route_changed.tcl`` stops on the
partition's attempt (``DRT-0073``).

Not run or not checked
----------------------

* No timing was run on a changed partition, since its change never routed.
* No check of release 2.2 saw a used spare flop; the floorplan check, which holds a used flop's scan
  pins, runs on the partition alone, and was tested on a made-up layout only (tests/README.rst).
* The compare change's bench runs on its own tree in the four-state simulator only (``make
  function-eco-compare``); no gate-level, mutant or coverage run was made of it.

