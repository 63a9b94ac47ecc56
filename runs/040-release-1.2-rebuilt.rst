Release 1.2 rebuilt from the main branch
========================================

``make release-1.2`` ran once from the main branch (commit a7e0825). It checked commit c30aab3 out into
``build/release-1.2`` and ran that commit's own ``make signoff`` there, against the limits that the
commit holds, pinned to eight cores beside run 039. It took 92 min 18 s and ended::

    SIGNOFF PASS salu_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS salu_unit_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS salu_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make signoff: every step passed

The lock check is not applicable there, because the checked-out tree has no locked limits beside it.
Every figure matches release 1.2's record (run 033):

=====================================  ===================  ===================
Figure                                 Run 033              This run
=====================================  ===================  ===================
ECO partition setup / hold             +15.8 / +13.3 ps     +15.8 / +13.3 ps
Top setup / hold                       +125.8 / +11.0 ps    +125.8 / +11.0 ps
Flat timing, setup SS / hold FF        +5.9 / +11.2 ps      +5.9 / +11.2 ps
Skew across the hierarchy, SS / FF     72.9 / 42.7 ps       72.9 / 42.7 ps
Hold buffers, partition / top          5.09% / 5.64%        5.09% / 5.64%
SLVT share, partition / top            4.67% / 3.30%        4.67% / 3.30%
Top IR estimate                        1.60%                1.60%
=====================================  ===================  ===================

Both scan shift tests, the final checks, the four-state start, the pin monitors and the equivalence
of the ECO netlist with the patched RTL passed in the same run. The release faults (``--release``)
and ``make eco-handoff`` were not run, and the build's files were not compared byte for byte with
run 033's, whose build no longer exists.
