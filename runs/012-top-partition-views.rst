Top on the partition's views
============================

The partition's abstract and Liberty views came in, and the whole top was rebuilt on them
(``make -f tools/salu_top.mk salu-backend``). Three things changed.

**Buffering over the partitions.** With Liberty for the partitions, the layout tool's design repair
buffers every net that runs into or over a partition for sharper edges than any limit asks. After
global routing that put in 11,864 buffers on 10,009 nets and the routes overflowed::

    [INFO RSZ-9972] Found 2587 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 11864 buffers in 10009 nets.
    Total          2073131        887944           42.83%            28 / 23 / 71380
    [ERROR GRT-0232] Routing congestion too high.

The step after global routing now skips the stock design repair (``SKIP_INCREMENTAL_REPAIR``) and runs
the timing repair alone (``flow/salu/global_route_repair.tcl``), since the limits were met at the
tree. The same buffering still runs in placement, which left 21,015 cells at placement against
14,505 on the estimated abstract, and 1,171 tracks of global-route overflow, most of it where the
channels cross. Detailed routing cleared it with no violation.

**Clock delay of the partition.** Its slow view gives 170 ps at 10 ps of input slew, not the 150 ps
of the plan, and a branch on the root cannot reach the partition pin earlier than about 115 ps. The
partitions' registers came 40 ps after the top's, and flat timing read 114.9 ps of skew and -3.0 ps
of output hold at FF, because the mean clock arrival now took in the late partition registers. The
tree builder is now given no skew on purpose (``-may_skew 0 -useful_skew 0``), and a BUFx2 between
the root and the register tree (``clock_delay``) holds the top's registers back. The tree builder
itself then builds the tree later, to about 330 ps, to meet the partitions' views.

**RAM taps.** A RAM's aim then lay beyond what a branch on the root can reach (leads of 106 ps). A RAM's
branch may now hang on an inner net of the tree, but only on one that reaches none of the registers
that drive that RAM.

Clock report over both levels (``make -f tools/salu_top.mk salu-clock-report``), SS::

    top registers                                  4143    357.0    366.7    380.9
    u_action.g_bank[0].u_ram.u_macro                  1    308.8    308.8    308.8
    u_unit0 registers                              1274    351.4    362.1    373.1
    u_unit2 registers                              1274    353.8    364.6    375.6
    Clock report: 9257 clock pins, insertion 308.6 to 380.9 ps, skew across the hierarchy 72.3 ps

Flat timing of both levels with their extracted parasitics (``salu-flat-timing``), in ps:

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode, corner  Setup       Hold        Boundary    Boundary    Memory      Memory
                                      setup       hold        setup       hold
============  ==========  ==========  ==========  ==========  ==========  ==========
func, SS      +39.1       +28.7       +63.6       +155.7      +111.9      +96.3
func, FF      +362.7      +8.3        +411.0      +64.2       +508.5      +15.5
shift, SS     +587.3      +28.7       +5694.3     +155.7      +9111.9     +96.3
shift, FF     +766.1      +8.3        +6326.6     +64.2       +9508.5     +15.5
============  ==========  ==========  ==========  ==========  ==========  ==========

Each script was shown to fail on a bad input:

================================================  ===============================================
Bad input                                         Result
================================================  ===============================================
No partition netlist or parasitics yet            ``Flat: FAIL, missing inputs: .../salu_unit.v``
Throw-away constraints with a 900 ps clock        ``Flat timing: FAIL, negative slack in func at
                                                  slow`` (setup -60.9 ps)
Limits of 300 ps and 50 ps                        ``Clock report: FAIL, insertion 380.9 ps over
                                                  300 ps`` and ``FAIL, skew 72.3 ps over 50 ps``
================================================  ===============================================

========================  ================  ================  ================
Figure                    Estimate (011)    Views, first      Views, final
========================  ================  ================  ================
Skew across hierarchy SS  -                 114.9 ps          72.3 ps
Insertion, SS             -                 322.5 ps          380.9 ps
RAM lead, SS              43.7 / 44.2 ps    46.1 / 46.6 ps    44.7 / 45.0 ps
Flat hold, FF             -                 -3.0 ps           +8.3 ps
Flat setup, SS            -                 +39.1 ps          +39.1 ps
Global route overflow     9 tracks          1,116 tracks      1,171 tracks
Router violations         0                 0                 0
Standard cells / area     17,354 / 2,872    -                 22,249 / 3,417
Hold buffers              2,428 (5.6%)      -                 1,688 (3.6%)
========================  ================  ================  ================

The partition's tie cells (203 at the top, 22 in each partition) drive nets that carry no parasitics,
and flat timing reports them as unannotated. The RAM figures rest on their typical-only Liberty.
