Global and detailed routing
===========================

The first global route of the partition after the tree, with the platform's 25% derating of every
layer, overflowed on the horizontal layers::

    [INFO GRT-9010] 344 gcell edges exceed the adjusted capacity by 452 tracks; all have free tracks.
    Total           322250        112117           34.79%             5 /  2 / 452

The congestion report puts the overflow in narrow columns at x = 29.3, 34.7, 40.1 and 45.5 um in the
band under the macros, and in the strip above the middle macros. The columns are the M5 supply
straps, each of which joins the M2 rails through a via stack in every row. The router already counts
the stacks' M3 and M4 pads as blockages, and the derating came on top. With every layer derated by
10% the overflow fell to 1 to 9 tracks, which the repairs' incremental routes leave and a full route
with 100 iterations does not remove. Every edge keeps free tracks, and no edge is short of tracks.
A pitch of 10.8 um for the straps left as many (5 tracks), so the grid was kept.

Detailed routing then left 6 to 14 markers in every run, all at register-array pins of banks 1 and 2::

    violation type: Metal Spacing
        srcs: net:net884 inst:u_array.g_bank\[2\].u_regfile.u_macro
        bbox = (46.3840, 35.5200) - (46.4530, 35.5440) on Layer M4
    [WARNING DRT-9910] 12 violations are left after 11 rounds; this layout does not close.

The arrays' M4 pins abut their supply bars, which start 48 nm inside the macro edge, and the macro
leaves M4 open for 0.1 um behind its pins. The router reached the failing pins by a via from an M5
track over the pin, and the via's M4 metal reached into the macro beside the bar. These tries failed:

==========================================================  =====================================
Try                                                         Markers left
==========================================================  =====================================
Nets at the markers routed again                            13, on the same nets
Every net within 0.6 um of a marker routed again, 3 rounds  5, on other nets each round
M4 obstruction behind the pins                              6,561 (every pin lost its access)
V4 obstruction over the pins                                14 (the via stayed, as a short)
Vias held inside M4 pins                                    12
Wires off the tracks                                        12
M5 tracks over the pins and the open strip closed           0
==========================================================  =====================================

With the eight M5 tracks closed (two at each array), every pin is reached by an M4 stub to a track
in the channel, and detailed routing closes in 20 s::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

==========================  =============================  ==============================
Figure                      25% derating                   10% derating, M5 over pins shut
==========================  =============================  ==============================
Overflow, derated capacity  452 tracks                     9 tracks
Edges short of tracks       0 at the end                   0
Setup WNS after GRT repair  not routed                     +28.5 ps
Hold WNS after GRT repair   not routed                     +10.7 ps
Detailed-route markers      12 (with 10% derating alone)   0
Cells, cell area            not routed                     7,340, 1,086.6 um2
==========================  =============================  ==============================

The global route still ends above the derated capacity by a few tracks. That was accepted because
every edge had free tracks and the detailed route closed with no marker. Antenna rules do not exist
for the kit, and the check found none.
