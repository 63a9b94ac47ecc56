Partition at 12 slots
=====================

The partition was taken to 12 instruction slots (run 020) in the outline frozen with it: core 74.574
x 51.57 um, die 76.734 x 53.73 um, for 1,030.1 um2 of standard cells after scan and 1,123.6 um2 of
register arrays at 56.0%. The floorplan, pins, grid and clock settings are those of run 113. The
flow ran on 4 threads.

Placed on ideal clocks it met setup by +61.4 ps. Global routing ended with no overflow (the final
congestion table holds none on any layer; the repairs' incremental routes leave up to 11 gcell edges
over the derated capacity, every one with free tracks). Detailed routing ended with no violation.
Each scan chain holds 767 or 768 flops.

The ECO round now repairs under 7 ps of hold and 5 ps of setup, the margins that the specification
derives from the offset between the flow's and sign-off's parasitics (run 030). Before the round hold
stood at +6.2 ps, inside the new margin, so the round ran::

    ECO before: setup 52.2 ps (TNS 0.0), hold 6.2 ps (TNS 0.0), 0 slew, 0 capacitance and 0 fanout violations
    ECO: 24 nets to route again
    ECO after: setup 52.3 ps (TNS 0.0), hold 13.8 ps (TNS 0.0), 0 slew, 0 capacitance and 0 fanout violations

The whole sign-off run, with ``--record``, gave SIGNOFF PASS with 28 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD  0.65486 % (at most 1), 4.58 mV at _06072_ (27.675, 51.03)
          drop/VSS  0.908 % (at most 1), 6.36 mV at _06072_ (27.675, 50.76)
    SIGNOFF PASS salu_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==============  ==============
Figure                                  Run 114         Run 115
======================================  ==============  ==============
Slots                                   8               12
Die                                     74.25 x 52.11   76.734 x 53.73
Setup slack, SS                         +45.0 ps        +52.0 ps
Hold slack, FF                          +11.6 ps        +13.3 ps
Hold buffers, share of area             5.4%            5.1%
SLVT share of cells                     6.5%            4.8%
IR drop, worst rail                     0.64%           0.91%
Power at the workload (estimate)        30.2 mW         30.1 mW
Placed standard cells                   7,325           7,796
======================================  ==============  ==============

The worst drop is on VSS, 0.91% against the partition's 1% share, at the south-west corner under
the macro row. It rose with the outline, since the straps are those of run 111 and the partition's
current is about the same. The own checks on the same layout passed: final layout check, clock report
at SS and FF (insertion at most 113.0 ps), scan shift through both chains.
