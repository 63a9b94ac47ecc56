Release 1.1
===========

Release 1.1 is commit 0599bf8. It differs from release 1.0 (run 027) only in the partition's ECO
round, which removes the 44 supply vias whose M4 pads broke M4.W.3 in the assembled stream (run
028). It was cut as 1.0 was, in a clone of the commit with an empty build folder, an empty home
folder and no environment but ``PATH`` and ``PDK_ROOT``.

``make signoff``
----------------

``make signoff`` built both levels from the RTL and passed every step in 50 min 36 s on a replacement machine of the same kind (15 cores),
the partition on 4 threads and the top on 8::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Final check: PASS                      (partition)
    Clock report at slow: insertion within 600.0 ps
    SCAN PASS: 2 chains shift in their stitched order
    xprop: PASS
    MONITORS PASS
    Final check: PASS                      (top)
    Flat timing: PASS, func and shift at slow and fast
    Clock report: 11469 clock pins, insertion 263.9 to 336.6 ps, skew across the hierarchy 72.7 ps   (SS)
    Clock report: 11469 clock pins, insertion 154.3 to 196.3 ps, skew across the hierarchy 42.1 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    IR estimate: PASS, 1.60% against 2.0%
    make signoff: every step passed

Every figure above equals run 028's. The earlier build of run 028 did not survive the machine's
replacement, so the DEFs were not compared file by file this time; the clean build of the same commit
on the earlier machine (31 min 20 s) had given DEFs byte for byte those of run 028.

Release runs
------------

``signoff run --release`` then ran at each level on that build, the partition first, since the top's
faults read the partition's report::

    signoff run signoff/salu_unit.toml --release           7 min 14 s
    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS salu_unit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/salu.toml --release                18 min 4 s
    PASS  faults       7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS salu: 31 passed; not applicable: frozen, antenna, rebuilt

Each of the 15 release faults (``tests/README.rst``) passed on a clean copy and failed on its bad
input with its failure line, as in run 027. The top's run shared the cores with a drc draw of
another seed (below), which is why it took longer than run 027's.

The sign-off figures are those of run 028: partition setup +52.0 ps and hold +13.3 ps, 30.14 mW;
top setup +125.8 ps and hold +11.0 ps, 21,951 placed cells, 137.37 mW.

Hand-off views
--------------

``make handoff`` and ``make handoff-compare`` then took 64 s on 4 threads. The manifest names commit
0599bf8 as clean and lists the 23 views, and the stage's Liberty agrees with flat timing as in runs
026 and 027::

    Stage Liberty: slow res clock to output, late: flat 519.2 ps, view 519.5 ps, worst differs by +0.3 ps,
      largest port difference +0.6 ps at res_pred[3] (136 ports)
    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

Each Liberty view is written in a session with one corner loaded. The fast views carry the fast
corner's delays: the partition's clock to ``res_valid`` reads 183.0 ps in ``salu_unit_fast.lib``,
240.7 ps in the typical view and 342.1 ps in the slow one (the first delay table of the arc, at its
smallest slew and load).

The release 1.0 build did not survive the machine's replacement, so these views were not compared
file by file with release 1.0's. Run 028 found the partition's netlist, parasitics, abstract and
Liberty views unchanged by the removal of the 44 vias, which changed only the GDS files.

Drc draws on the release layouts
--------------------------------

The sign-off drc of a large block runs its deck on a draw of the die's windows of about 10 um, and
the draw favours the windows that hold more wires. On the release build, the drc alone ran with
other seeds (``signoff run signoff/NAME.toml --only drc --seed N -j 4 --out ...``, one folder a
draw), and every draw passed. ``flow/drc_windows.py`` then counted which windows the draws reached,
from the window files in each draw's folder::

    salu_unit  draws: default and seeds 1 to 7   (36 of 48 windows each, 6 to 8 min each)
    Drawn: 47 of the die's 48 windows (8 x 6 of 9.592 x 8.955 um)
    Undrawn (1), column,line from the south-west: 4,5

    salu       draws: default and seeds 7 to 11  (58 of 288 windows each, 16 to 23 min each)
    Drawn: 126 of the die's 288 windows (24 x 12 of 9.945 x 9.945 um)
    Drawn inside partitions: 22 of 112; elsewhere: 104 of 176

The partition's one undrawn window is the middle of its north edge, between the two pairs of
register arrays. At the top, the 72 undrawn windows outside the partitions lie along the north and
south edges of the die, in the east band of output registers, in the row channel and in the column
channel: the windows with the fewest wires, which the draw rarely picks. Further seeds reach about 10
new windows each, so random draws were stopped there. Inside the partitions, the partition's own
draws reached 47 of its 48 windows, but those take each register array as its LEF pins; the
assembled stream, in which the 44 vias of run 028 were found, is drawn in 22 of its 112 partition
windows.

Run 028 drew the top with seeds 1 to 6 on the same layout; their folders did not survive the
machine's replacement and are not counted above.

``flow/drc_windows.py`` fails on a folder in which two window files hold the same window (checked on
a copy of one draw's ``window0.gds`` as ``window1.gds``), and on a file in which fewer than 95% of
the shapes touch one window enlarged by the draw's 0.6 um margin. It judges no layout.

Open at this release
--------------------

* Power and IR rest on the memories' typical-only views and the specification's assumed macro power,
  and are estimates. The stage draws about 4.8 W/mm2, four times the plan's first figure.
* The sign-off drc draws samples of windows. Six draws of the top reached 126 of its 288 windows,
  and eight of the partition 47 of its 48 (this run). No run has drawn the whole assembled die.
* The constraints set no slew limit on clock paths. The sign-off command's clocks and electrical
  checks judge the tree's edges.
* Three mutants change no port output and survive the sign-off mutant check; ``make monitors``
  catches each on the wrapper pins.
* The top's global route ends with no overflow, but its margin is small where the row channel leaves
  the west band (run 024).
* The stage is about 53,000 placed cells against the plan's estimate of about 98,000, because no
  accepted ``SLOT_COUNT`` comes nearer (run 020).
