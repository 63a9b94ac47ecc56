make signoff at 12 slots
========================

``make signoff`` ran in a clone of commit 1aaa06a with an empty home folder and no environment but
``PATH`` and ``PDK_ROOT``, into a build folder that started empty at commit cb8d0f0. That first run
built and signed off the partition (SIGNOFF PASS, record passing) and then stopped at the top's stream
merge, because an empty environment has no ``PYTHON_EXE`` and the top's make rules had no default for
it (fixed in 1aaa06a). ``make signoff`` then ran again on that build: the partition's stages were
kept by their content stamps, its sign-off ran again, and the top was rebuilt from its floorplan::

    SIGNOFF PASS salu_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Final check: PASS                                    (partition: hold buffers 5.10%, SLVT 4.76%)
    SCAN PASS: 2 chains shift in their stitched order
    xprop: PASS
    MONITORS PASS
    Final check: PASS                                    (top: hold buffers 4.38%, SLVT 0.34%, channels 8.03 and 9.67 um)
    Flat timing: PASS, func and shift at slow and fast
    Clock report: 11469 clock pins, insertion 290.4 to 361.4 ps, skew across the hierarchy 71.1 ps   (SS)
    Clock report: 11469 clock pins, insertion 172.9 to 213.4 ps, skew across the hierarchy 40.5 ps   (FF)
    SCAN PASS: 16 chains on 2 clocks shift in their stitched order
    SIGNOFF PASS salu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    IR estimate: PASS, 1.44% against 2.0%
    make signoff: every step passed
    real 22m25.893s

Both final DEFs are byte-identical to those of runs 115 and 022, and the record checks of both
levels pass against runs/signoff.csv. Not run: ``signoff run --release`` at either level and
``make handoff`` on this build, so release 1.0 is not cut.
