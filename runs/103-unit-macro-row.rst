Macro row, pins, scan order and outline
=======================================

After the tie fix (run 102) the partition still overflowed by 2,083 tracks at global routing. The
overflow was horizontal, on M2 and M4, in the 13.6 um band under the macro row and in the strip above
it. Every wire between the west inputs, the datapath and the four macro channels crosses that band,
and M2 and M4 are the only horizontal layers up to M5. Three more causes showed in the nets of the
crowded cells:

* the index, valid and address inputs entered high on the west edge, so the logic that drives the
  macros' ``raddr_in`` and ``ren_in`` sat in the north-west corner and its wires ran over the macros;
* the scan chains were stitched after the placement that ignores the pins, and the cells moved once
  the pins were placed, which left links such as ``port_slot[1]`` (x = 65 um) to ``port_index[4]``
  (x = 10 um) across the whole strip;
* the chains ran up and down four columns 9.5 um wide, so every link carried a long horizontal part.

The pairs were moved together, 2 um apart, so that the margins beside the row hold the port and
result registers. The west edge was split: valids, slots, indexes, addresses and the control-plane
answer enter below the macro row, and the operand and write-data buses beside the macros. The chains
are stitched after the full global placement, in columns about 2 um wide. The placement density went
from 0.62 to 0.50. Each change was run alone before the next was added:

====================================  ==========  ========
Change                                Setup WNS   Overflow
====================================  ==========  ========
Ties locked (run 102)                 -39.1 ps    2,083
Density 0.55                          +2.2 ps     1,965
Pairs 2 um apart                      +14.6 ps    865
Stitched after full placement         +10.7 ps    1,856
Chain columns about 2 um wide         +10.8 ps    1,385
West edge split                       -43.2 ps    1,067
Density 0.50                          +12.6 ps    1,309
Core 1.44 times as wide as tall       +36.4 ps    138
====================================  ==========  ========

Neighbouring settings move setup by about 50 ps and overflow by a few hundred tracks, so only large
steps count. The large one is the outline. At the same 56% the core went from 76.14 x 47.25 um to
72.09 x 49.95 um, which widens the band under the macros from 13.6 to 16.3 um. Trials at 1.38 and
1.29 times gave 312 and 133 tracks, with setup at +38.1 and -9.7 ps. The die is now 74.25 x 52.11 um.

Final placed figures, at SS with 5% derates, 10% on the macros, 27 ps uncertainty and ideal clocks::

    worst slack max 36.39
    tns max 0.00
    [INFO GRT-9038] Overflow: 138 tracks on 113 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (26.2, 13.7) (28.5, 16.0) um: 107% of what detailed routing can fill;
                    3.0% of the die is above 100%.

=============================  =====================================================
Path                           Figure
=============================  =====================================================
Worst setup path               ``update_word[51]`` to ``update_word[6]``, 18 stages,
                               914 ps, +36.4 ps
Regfile ``rclk`` to read word  240 ps in the macro, 442 ps in all, +480.6 ps
Input to regfile enable        ``cp_valid`` to bank 2 ``ren_in``, 402 ps inside,
                               +70.5 ps
Hold, ideal clocks             -58.5 ps at ``scan_in[0]``, -43.8 ps at ``cp_write``
=============================  =====================================================

The worst path is the same-index loop: the update register's Q drives 16 fF (its loads include the
four macros' ``wdata_in`` and the ``cp_rdata`` port) and takes 142 ps, then the forward select, the
32-bit compare, the enable table and the update select. The paths from the inputs to the macros'
enables and addresses start 450 ps into the cycle and end at the macro's 50 ps setup, so an early
clock tap at the macros comes straight off their slack.

Not checked: anything after a clock tree, hold, and detailed routing. The overflow figures come from
a global route of the placed design with the flow's layer adjustment of 0.25.
