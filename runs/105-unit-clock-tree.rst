Clock tree and register-array taps
==================================

The RTL change that duplicates the update register for the array write data and ``cp_rdata`` was
placed again with ``make unit-ci``. Placement met setup at SS by +36.4 ps with ideal clocks (22.9 ps
in the first placement after the change, before the clock pin was moved inside the die edge), and
the placed netlist was proved equal to the RTL.

The tree is built from LVT buffers with a skew bound of 20 ps and a slew aim of 45 ps at the
register pins, with clock wires estimated on M5. The four register arrays are taken off the clock
before the tree is built, so the tree balances the 1,274 flops and 24 clock gates alone::

    [INFO CTS-0901]  Latency 156.5 - 164.7 ps, skew 8.2 ps, largest slew at a register 37.5 ps, wire 2125 um

After the tree each array gets a branch of two buffers, and the branch is joined to the inner net of
the tree that brings the array's ``rclk`` and ``wclk`` 40 to 50 ps ahead of the earliest flop that
drives the array at SS. Three tries decided the branch:

* A single buffer at the mouth of the pair's channel drove 34 um of wire up the channel to the clock
  pins, which sit near the top of the macro. The pins saw a slew of 153 ps and 54 ps of wire delay.
* A single buffer beside the pins gave leads of about 33 ps from the tree's second level and 57 ps
  from its root. The tree's levels lie about 25 ps apart, so no tap fell in the window.
* A driver in the row of the clock pins and a tap buffer in the row below it, both in the middle of
  the channel, with the tap buffer's size chosen from five and the driver's from three, met the
  window at every array. A second round of the choice is needed, because each branch loads the root
  net and moves the flops about 10 ps later.

The channel's placement blockage is cut for the two rows of the branch cells, because a locked cell
under a hard blockage fails the placement check. The nets of the tree that drive other clock buffers
get a rule of double width and spacing.

=====================================  ==========================  ==========================
Figure (clock tree stage, estimate)    Single buffer at the mouth  Two-buffer branch, 2 rounds
=====================================  ==========================  ==========================
Slew at the array clock pins, SS       153 ps                      40 ps
Lead of the array pins, SS             none in 40 to 50 ps         43.3 to 45.5 ps
Setup WNS after repair                 not run                     +14.7 ps
Hold WNS after repair                  not run                     +10.1 ps
Hold buffers                           not run                     420
=====================================  ==========================  ==========================

The repair after the tree reads the constraints again with ``::clock_tree_built`` set, so the port
delays count from the mean register arrival, and pads the ports to their -50 ps minimums. Of the
420 hold buffers, 140 end at the D pins of the port registers and 148 stand in chains before them.
``scan_en`` reaches its 1,274 loads through a tree of buffers built at placement.

Not checked here: the routed lead, which came out 7 ps lower (run 107).
