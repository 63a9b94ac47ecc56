Top RTL and placement at 800 ps
===============================

The top was placed at 800 ps on the partition's first views at that period. With release 1.2's RTL
and flow it read -311.1 ps of setup at SS (TNS -21,105 ps), and its worst paths were the control
plane's shared registers and the hash::

    u_control.wdata -> u_unit2/cp_wdata          -311.1 ps
    u_unit1/cp_rdata -> u_control.read_data      -244.8 ps
    u_action.action_word -> u_unit1/pkt_imm      -240.1 ps
    u_control.address -> read_data               -217.1 ps
    hash into lane 3's index registers             +7.0 ps

One set of write-data and address registers fed all four partitions across the die, and the hash's
cycle held the masks' AND besides the parity trees. The scan swap also replaced every flop after the
constraints were read, which dropped eight of the bridge's exceptions, so the placement timed the held
request against edges 200 ps apart.

The changes, all within their stages:

* The lane registers its operands under the hash masks at edge 2.
* Each lane keeps its own copy of the control-plane fields, loaded in every cycle, and the read-back
  selects are registered a cycle ahead.
* The constraints are read again after the scan swap.
* Each lane's registers that drive its partition alone are moved to the height of the pin that each
  drives, beside the partition's west pins, by ``flow/salu/lanes.tcl``. The column channel keeps rows
  of 5.87 um for the east column's lanes.
* The placement density is 0.70. On the same netlist 0.60 read -68.8 ps.

=====================================  ===================  ===================
Figure                                 Release 1.2 RTL      New RTL and flow
=====================================  ===================  ===================
Placed WNS and TNS, SS                 -311.1, -21,105 ps   +25.6 ps, 0 ps
Placed global-route overflow           56 tracks            3 tracks
Wire length                            370,048 um           296,266 um
Top's own cells, flops                 14,922, 5,402        15,637, 5,582
=====================================  ===================  ===================

The flow's changes alone left -49.0 ps, and the RTL took the rest. The worst path after the change is
``u_control.read_low`` to ``read_data`` (+25.6 ps), then the index registers (+59.6 ps). The 180 new
flops are the lanes' copies of the control-plane fields, and they grow the seven ``clk`` chains from
759 to 784 flops. The top's function checks, the pin monitors (at 1 ns) and the four-state start
passed. Routing and sign-off were not run in this step.
