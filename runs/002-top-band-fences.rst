Fences for the top's bands
==========================

Run 001 placed part of the lane logic in the row channel. This run fenced every top cell but the output
registers into the west band and the output registers into the east band, both as inclusive regions, so
buffers added later stay free.

The fences made things worse. The output registers spread over the whole height of the east band, the
pin placer put the ``res_*`` pins in three clusters far from most of them, and slew repair strung up to
ten buffers on each path to a port::

    res_data[9] (output)   573.00 1149.44 -576.44 (VIOLATED)
    res_pred[1]            slack -406.3
    res_valid[0]           slack -370.3

With the crossbars held in the west band, wire length grew by half and the overflow tripled, mostly on
M6 at the band's east edge. All register-to-register paths still met.

========================  ===========  ===========
Figure                    Run 001      Run 002
========================  ===========  ===========
Setup WNS, SS             0 ns         -0.576 ns
Setup TNS, SS             0 ns         -26.84 ns
Global route overflow     147 tracks   464 tracks
Wire length               304,947 um   464,782 um
Cells                     14,294       14,501
========================  ===========  ===========

The fences were dropped. The bands are kept by the macro placement and the channel rows alone.
