Partition: the frozen pin plan
==============================

The partition's pins are now placed by ``flow/salu_unit/pins.tcl`` before the pin placer runs, at
the positions of the frozen plan (``flow/salu_unit/pin_plan.csv``). Every group keeps its span of
release 2.0 but ``res_valid`` and ``res_pred``. Each bus now runs from bit 0 at its south end, so 312
of the 326 signal pins moved, all but 2 of them within their own group's span. The pin placer then
finds nothing to place::

    Pins match the frozen plan, 22 groups
    place_pins -hor_layers M4 -ver_layers M5
    [INFO PPL-0002] Number of I/O             0
    [INFO PPL-0012] I/O nets HPWL: 0.00 um.

The first route of this placement left 327 violations at the foot of the register-array channels,
where each channel's wires fan out to the logic under the macro row::

    [WARNING DRT-9910] 327 violations are left after 4 rounds; this call does not close the route.
      41 at ( 47.59 17.35 ) - ( 48.91 18.65 ): more nets than tracks
      30 at ( 26.46 17.29 ) - ( 27.34 18.71 ): more nets than tracks

The same floorplan was placed with other placement seeds, in a build folder of its own. Half of the
placements failed the route in the same places, and release 2.0's pin order failed with one seed of
two, so the pins only changed which draw the flow takes. A soft placement blockage over the eight
rows under each channel and its halos closed the route in all four placements, and the cells in
those rows fell from 57 and 66 to 9 and 18 (taps and end caps among them). The blockage is now part
of ``floorplan.tcl``.

===============  =====================  =====================  ===================================
Placement seed   No blockage            Blockage under feet    Sign-off setup at SS, worst path
===============  =====================  =====================  ===================================
default          327 violations left    0, +4.0 ps             ``cp_addr[7]`` to bank 3 address
2                0, +32.4 ps            0, +17.7 ps            ``cp_valid`` to bank 0 or 2 enable
3                466 violations left    0, +9.2 ps             ``cp_addr[5]`` to bank 2 address
4                0, +38.7 ps            0, +29.9 ps            ``pkt_imm`` to its port register
===============  =====================  =====================  ===================================

Each cell gives the violations left by detailed routing and the sign-off's setup slack at SS. With
release 2.0's pin order, no blockage and the default seed, the route closed and setup missed by 10.3
ps at sign-off (``cp_addr[0]`` to the enable of bank 3). In every draw the worst setup path is a
west input into a register array or a port register. In the committed build that path carries six
hold buffers, which take about 215 ps of it at SS. Over these draws the slack spread from -10.3 to
+38.7 ps, and the blockage cost 9 to 15 ps in the two seeds that routed without it.

The build of the committed flow (default seed) against release 2.0 (run 043):

=====================================  ==================  ==================
Figure (partition)                     Release 2.0         This run
=====================================  ==================  ==================
Setup slack at SS, flow after the ECO  +31.7 ps            +10.7 ps
Hold slack, flow after the ECO         +9.5 ps             +9.8 ps
Setup slack at SS, sign-off            +32.6 ps            +4.0 ps
Hold slack at FF, sign-off             +10.6 ps            +9.4 ps
Hold buffers, share of area            6.3%                6.9%
SLVT share of cells                    15.5%               18.0%
Flop spread at SS, clock report        18.4 ps             26.8 ps
=====================================  ==================  ==================

The sign-off ran the slack and clocks checks alone (``--only slack,clocks``), and both passed. The
whole sign-off, the release faults and the top on this partition's views were not run.
