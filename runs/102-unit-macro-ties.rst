Tie cells of the mirrored register arrays
=========================================

The first placement of the partition used a core of 76.14 x 47.25 um, the plan's proportion of 103 to
64 at 56% utilization. The four register arrays stand along the north edge as two pairs, ``MY`` beside
``R0``, with a 7 um channel between the pin edges of each pair. Placement met setup at the slow corner
(+10.1 ps with ideal clocks), but global routing of the placed design overflowed badly::

    [INFO GRT-9038] Overflow: 7657 tracks ...
    [INFO GRT-9011] Tightest area (43.3, 14.8) (45.6, 17.1) um: 160% of what detailed routing can fill;
                    26.4% of the die is above 100%.

The overflow ran along the 1.1 um strip above the macros. Its nets were the write-mask ties of the two
``MY`` macros: each of their 64 ``wmask_in`` pins is tied high, the flow gives each pin its own tie
cell, and the legalizer then moved every such tie to the side of the macro that faces away from its
pin. Bank 2's ``wmask_in[27]`` lies at x = 52.25 um, and its tie went from x = 53.8 um after global
placement to x = 42.6 um after detailed placement, so its wire ran round the macro. The legalizer pulls
a tie towards the block pin as if the block were not mirrored.

The fix places and locks each tie that feeds a macro pin on the pin's own side, in the row of the pin,
before global placement (``flow/salu_unit/macro_ties.tcl``). The channels became hard placement
blockages with a lane along each macro for the row's end cap and the two ties of that row. Two earlier
attempts failed: partial blockages at 30% stopped legalization (DPL-0033), because the end caps of the
channel rows lay under them, and ties locked only before legalization left global placement free to
fill the channels, so the legalizer moved cells up to 14 um and setup fell to -158 ps.

========================  ===========  ===========
Figure                    Before       After
========================  ===========  ===========
Setup WNS, SS, ideal      +10.1 ps     -39.1 ps
Setup TNS, SS             0            -342 ps
Hold WNS, ideal           -47.4 ps     -46.8 ps
Global route overflow     7,657        2,083
Die above 100%            26.4%        14.0%
========================  ===========  ===========

The worst path after the fix is the same-index loop into the update register, whose length moves by
about 50 ps from one placement to the next. The overflow left lies in the band under the macros and in
the strip above them, which the next run deals with. Overflow here is the global router's figure in
tracks on the placed design, before a clock tree, and hold is with ideal clocks.
