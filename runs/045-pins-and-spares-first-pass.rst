Frozen pins and spare cells: first whole pass
=============================================

The first ``make signoff`` with the frozen pin plans of both levels and the spare cells of both levels,
on commit 1c7d6cb (4 threads for the partition, 8 for the top), in the development build folder. It
was stopped during the top's sign-off run, once its own checks had shown the faults below. The fixes
were tried on the partition in a build folder of its own, and at the top up to the clock tree.

What failed
-----------

The partition's sign-off failed LVS on five n-wells, all in the rows of the two spare clusters that
stand in the register arrays' pair channels, and its record (wire length 65,800 um against 71,030)::

    FAIL  lvs          6 of 7 items passed, 76 s
            fail wells: 5 n-wells reach no tap (fill every row): 50.49,39.15 um, 50.49,38.07 um, ...

Each of those clusters stood in a hole of the channel's placement blockage that was just its own
size. Fill does not enter the blockage, so the wells of the cluster's rows were cut off from the taps
in the lanes beside the macros. The top's LVS failed on the same 20 wells, five in each partition
copy.

The partition's final check failed the SLVT share, 28.74% of the standard cells without the spares
(2,348 of 8,169) against 28%. Release 2.0 stood at 15.50%.

At the top, the spare-cell check failed the reach::

    Spare check: reach FAIL worst 45.90 um, limit 15 um, from rebuffer2674 (189.86, 56.30) to c27
    (234.00, 43.72); 140 of 21354 logic cells beyond

The row channel and most of the east band are soft placement blockages, which keep global placement
out and leave their rows to the repairs. The insertion counted every blockage as closed, so no cluster
covered the row channel, and the repairs then put 140 buffers there.

The top's clock-slew check failed at the second action RAM's branch::

    Clock slew: FAIL, salu has 4 clock pins over 80 ps, worst 121.3 ps at action_ram_1_clock_delay/A

The top's register tree came out 41 ps later than in release 2.0 (registers at 358.1 to 381.3 ps,
mean 370.7, against a mean of 329.4), with 703 tree cells against 821 and leaf fanouts up to 33. The
RAM branches aim 40 to 50 ps ahead of the registers, and no tree net left a branch with sharp edges
at that aim, so the branch took the root's net with a two-input buffer driving the wire to the RAM.
The skew across the hierarchy was 90.1 ps at SS, against 70.9 ps in release 2.0.

What passed
-----------

The partition's sign-off passed every other check, with +28.8 ps of setup at SS and +9.7 ps of hold
at FF, and the pin checks held all 326 partition pins and all 801 top pins to their plans. Flat
timing passed (+32.4 ps setup at SS, +9.7 ps hold at FF), and so did both scan shift tests and the
partition's clock slew (73.6 ps worst).

Fixes
-----

============================================  =================================================
Fault                                         Fix
============================================  =================================================
wells of a channel cluster cut off            the blockage is opened across the channel's
                                              width for the cluster's rows and one row more
top row channel without a cluster             rows under soft blockages are sampled, and a
                                              cluster may stand there where nothing else reaches
============================================  =================================================

With the first fix, a partition built in a folder of its own (the same code as the release build,
whose placement it equals byte for byte) gave::

    PASS  lvs          7 of 7 items passed, 21 s
    PASS  drc          3 of 3 items passed, 376 s
    Final check: SLVT share PASS 25.61% of standard cells without spare cells (2161 of 8438), limit 28%
    Spare check: reach PASS worst 14.10 um, limit 15 um, ... 0 of 8182 logic cells beyond
    ECO after: setup 38.5 ps (TNS 0.0), hold 9.5 ps (TNS 0.0)

With the second fix the placed top has 45 clusters, and its farthest row sample and logic cell
stand 14.0 um from a cluster. Its tree, built on 3 threads with release 2.0's partition views, put
the top's registers at 324.8 to 346.4 ps (mean 336.1 ps), and both RAM branches found a tree net with
sharp edges (inputs 17.1 to 39.5 ps). A tree with leaf clusters of at most 12 sinks, tried once
against the same placement, gave a mean of 331.1 ps but a spread of 305.7 to 345.6 ps, so the stock
clustering was kept.

The SLVT share and the top's tree depend on the draw of the repairs and of the tree builder, and
were not changed by a fix here. The release build shows where they land.
