Scan chains of the top
======================

The top's own flops are swapped for scan flops after the floorplan (``flow/salu/scan_swap.tcl``) and
stitched by location after global placement (``flow/salu/scan_stitch.tcl``). The handshake and reset
synchronizers stay plain, so no chain starts or ends on a synchronizer stage. Each clock domain is
traced from the flop's clock pin, through the clock gates, back to its port, and the chains follow the
constraints: chains 8 to 12 on ``clk`` and chain 13 on ``pclk``. The partitions' chains 0 to 7 pass
through to their ports unchanged::

    Scan swap: 4224 flops replaced by scan flops, 10 synchronizer flops left plain
    Scan stitch: 4139 flops on clk, 5 chains of up to 828
    [WARNING FLW-0942] clk needs 6 chains to stay within 800 flops; 5 chains hold 828 each
    Scan stitch: 85 flops on pclk, 1 chains of up to 85
    Scan enable tree: 301 buffers in 9 levels, largest fanout 32

The core domain holds 4,139 scan flops, and the five core chains that the RTL provides
(``TOP_SCAN_CHAINS`` = 6 in ``salu_pkg``, one of them on ``pclk``) cannot hold them within the
specification's 800 flops. The chains are kept whole and even at 828 flops, so every flop is scanned,
and the limit is missed by 28 flops a chain. Meeting it takes a sixth core chain, which is a change of
the RTL (``TOP_SCAN_CHAINS`` = 7) and of both constraint files, whose APB chain would become chain 14.

Timing-driven global placement already buffers ``scan_en``, so the stitch script only reports its tree.
Traced on the routed database of run 014, every chain runs from its ``scan_in`` to its ``scan_out`` through hold
buffers and inverter pairs only:

=========  ========  =======  ==================
Chain      Clock     Flops    Buffers on links
=========  ========  =======  ==================
8          clk       828      133
9          clk       828      199
10         clk       828      115
11         clk       828      166
12         clk       827      173
13         pclk      85       1
=========  ========  =======  ==================

========================  ================  ================
Figure                    Run 007           Run 008
========================  ================  ================
Scan flops                none              4,224
Setup WNS / TNS, SS       0 / 0 ns          -21 / -21 ps
Hold WNS, FF, ideal       -6.4 ps           -7.5 ps
Global route overflow     12 tracks         26 tracks
Wire length               237,328 um        268,529 um
Cells / taps              14,063 / 2,320    14,505 / 2,320
========================  ================  ================

The one placed setup miss (``u_control.read_data[29]``, -21 ps with ideal clocks) is closed after the
clock tree. Not checked: a shift simulation through the top's chains.
