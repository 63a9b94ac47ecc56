Supply mesh sized for static IR drop
====================================

The top's share of the static IR-drop allowance is 2% of the supply on each rail. With no power figure
from the partitions yet, each partition was given 1.3 W/mm2 over its outline and 1.2 mW for each of its
four register-array macros (9.8 mW), and each action RAM 1.8 mW. The top's own cells came from the
placed netlist at the slow corner with the default activity. Each rail was fed at points on a 50 um
grid, VSS half a pitch from VDD, on the nearest M9 strap of its net. The drop was estimated on the run
003 placement, at the slow corner (0.63 V, 46.5 mW).

With M8 straps 1.6 um wide every 10.8 um for each rail, the estimate came close to the limit::

    Net              : VDD
    Worstcase IR drop: 1.16e-02 V
    Percentage drop  : 1.84 %
    Net              : VSS
    Percentage drop  : 1.89 %

The worst points are the action RAMs and the north partitions, which lie farthest from the feed rows.
Widening the M9 straps from 1.6 to 2.4 um changed nothing, so the lateral spread in M8 and the stacked
vias down to M5 set the drop. M8 straps every 7.2 um (44% of M8) brought it to 1.27% and 1.38%. They
cost some M6, because each M8 strap lands on every M5 strap with a stacked via, and the M6 overflow
after global routing rose from 34 to 61 tracks.

========================  ==============  ==============
Figure                    M8 every 10.8   M8 every 7.2
========================  ==============  ==============
Drop VDD / VSS, SS        1.84 / 1.89%    1.27 / 1.38%
Setup WNS / TNS, SS       0 / 0 ns        0 / 0 ns
Global route overflow     39 tracks       65 tracks
Wire length               243,828 um      246,012 um
========================  ==============  ==============

The denser M8 straps were kept. The figures rest on assumed partition power and on the partitions'
abstract pins as the points where their current enters the grid, so the drop inside the partitions is
not in them. Via and strap spacing above M6 was not checked against the DRC deck.
