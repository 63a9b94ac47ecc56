Top: scan_out buffers and RAM taps at their tree net
====================================================

Run 037 left the top with one sign-off miss and the action RAMs without their lead::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]
    Clock report: u_action.g_bank[0].u_ram.u_macro/clk at 357.5 ps, slew 26.8 ps, -49.0 ps ahead of its earliest driving register
    Clock report: u_action.g_bank[1].u_ram.u_macro/clk at 363.0 ps, slew 26.9 ps, -54.5 ps ahead of its earliest driving register

Both came from the way each branch was built. The scan stitch tied a chain's last flop straight to its
``scan_out`` port, and chain 12 ended on ``u_control.error``, whose output also feeds logic. Each
RAM's tap buffer stood beside the RAM, at the end of a long wire from the tree net that it hung on.
That input could not stay under its 50 ps aim on any net early enough for the lead, so the search
fell back to a later net, and the delay cell in the middle of the branch (always ``HB4xp67``) added
more. Its slow edge into the branch driver was also the top's worst clock-path slew (67.4 ps at
``action_ram_0_clock_driver/A``). A placement probe of run 037 read that pin at 67.0 ps, the same as
routed, and the long tap input at 41.6 ps against 52.5 ps routed.

Two changes were made:

* The stitch gives ``scan_out`` a buffer of its own wherever the chain's last flop also drives logic
  (all eight of the top's own chains in this placement, from 1 to 11 logic inputs each).
* Each RAM's tap now stands beside the pin of its tree net nearest the RAM and drives the long wire
  itself. The tap is a buffer, the middle stage is chosen from two HB cells and two buffers, and the
  search checks the slew at every input of the branch: 50 ps at the end of the long wire and 60 ps
  at the others. A first trial held every input to 50 ps, which pushed the partitions' branches onto
  fast buffers 30 ps ahead of their aim, so the limit for inputs beside their driver was set at 60 ps.

The trial ran the top's back end and its own checks on run 037's partition (8 threads). Its clock tree
step reports::

    Clock tap: round 4, u_action.g_bank[0].u_ram.u_macro on clknet_2_0_0_clock_tree by BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L and BUFx24_ASAP7_75t_L, pin at 267.9 ps, aim 268.1 ps, inputs action_ram_0_clock_tap/A 57.7, action_ram_0_clock_driver/A 18.1, action_ram_0_clock_delay/A 24.7
    Clock report: u_action.g_bank[0].u_ram.u_macro/clk at 267.9 ps, slew 21.0 ps, 45.3 ps ahead of its earliest driving register
    Clock report: u_action.g_bank[1].u_ram.u_macro/clk at 268.2 ps, slew 25.9 ps, 44.9 ps ahead of its earliest driving register

The sign-off's electrical check then passed, and only the pending row that named the miss and the
recorded wire length (2.3% longer) failed. The row was removed.

=====================================  ===================  ===================
Figure (top)                           Run 037              This trial
=====================================  ===================  ===================
Setup slack, SS                        +52.1 ps             +56.2 ps
Hold slack, FF                         +9.3 ps              +7.4 ps
Flat timing, setup SS / hold FF        +34.1 / +9.4 ps      +34.1 / +9.8 ps
Insertion, SS                          266.1 to 351.9 ps    256.7 to 327.4 ps
Skew across the hierarchy, SS / FF     85.8 / 48.2 ps       70.7 / 40.0 ps
Worst clock-path slew of the top tree  67.4 ps              63.2 ps
Hold buffers, share of area            4.58%                4.05%
IR estimate, own / sign-off            1.97% / 1.50%        1.97% / 1.50%
=====================================  ===================  ===================

The whole top, with the partition's own new taps (run 118), was then signed off in run 039.
