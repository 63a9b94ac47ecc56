The stage's Liberty against flat timing at 12 slots
===================================================

``make handoff`` wrote the 23 hand-off views from the layouts of runs 115 (partition) and 024 with
its sign-off run 025 (top), and ``make handoff-compare`` compared the stage's Liberty with flat
timing, in the same way as run 031 did on the 8-slot layouts. Both targets took 36 s together on 4
threads. The manifest of this run names commit 6f4540c with one changed file (a figure of
``runs/024``), which touches no input of the views.

The views' own timing at each corner, from the log of each session (one corner loaded)::

    View: salu_unit_slow.lib, 328 ports, worst setup 57.3 ps and hold 40.4 ps at this corner
    View: salu_unit_fast.lib, 328 ports, worst setup 261.6 ps and hold 12.4 ps at this corner
    View: salu_slow.lib, 803 ports, worst setup 117.7 ps and hold 23.5 ps at this corner
    View: salu_fast.lib, 803 ports, worst setup 399.5 ps and hold 4.6 ps at this corner
    salu at slow: 11451 register pins and 34 clock pins of 18 memories, insertion 263.9 to 336.6 ps, skew across the hierarchy 72.7 ps
    salu at fast: 11451 register pins and 34 clock pins of 18 memories, insertion 154.3 to 196.3 ps, skew across the hierarchy 42.1 ps

The stage's clock report gives the figures of ``salu-clock-report`` on the same layout (run 024).

Worst figure of each group in ps, flat timing of both netlists with their parasitics against the
stage's Liberty in a wrapper of its ports, and the largest difference at any one port of the group
(``build/handoff/compare/table.txt``):

======  =====  ======================  =====  =====  ==========  =================  =====
Corner  Group  Figure                  Flat   View   Difference  Largest at a port  Ports
======  =====  ======================  =====  =====  ==========  =================  =====
slow    apb    input setup             431.2  431.2  +0.0        +0.0               49
slow    apb    input hold              -3.1   -3.1   +0.0        +0.0               49
slow    apb    clock to output, late   302.8  302.9  +0.1        +0.2               34
slow    apb    clock to output, early  193.1  193.1  -0.1        -0.1               34
slow    hdr    input setup             -1.2   -1.2   +0.0        +0.0               513
slow    hdr    input hold              161.9  161.9  +0.0        +0.0               513
slow    match  input setup             -14.5  -14.5  +0.0        +0.0               29
slow    match  input hold              164.0  164.1  +0.0        +0.0               29
slow    res    clock to output, late   519.2  519.5  +0.3        +0.6               136
slow    res    clock to output, early  398.7  398.6  +0.0        -0.1               136
fast    apb    input setup             200.0  200.0  +0.0        +0.0               49
fast    apb    input hold              5.7    5.7    +0.0        +0.0               49
fast    apb    clock to output, late   143.3  143.4  +0.1        +0.1               34
fast    apb    clock to output, early  98.3   98.3   +0.0        -0.1               34
fast    hdr    input setup             -36.9  -36.9  +0.0        +0.0               513
fast    hdr    input hold              118.0  118.0  +0.0        +0.0               513
fast    match  input setup             -42.9  -42.9  +0.0        +0.0               29
fast    match  input hold              112.3  112.3  +0.0        +0.0               29
fast    res    clock to output, late   273.3  273.5  +0.2        +0.4               136
fast    res    clock to output, early  221.5  221.4  +0.0        -0.2               136
======  =====  ======================  =====  =====  ==========  =================  =====

::

    Stage Liberty: 20 figures compared, 0 differ at a port by more than 5 ps

An input's setup is how long before the clock edge at its clock port it must arrive, negative where it
may come after the edge, and its hold how long after the edge it must stay, negative where it may
change before the edge. An output's figures are its late and early arrival after the edge. Every
figure agrees within 0.6 ps, as on the 8-slot layouts, where the remaining differences of up to
0.6 ps were not traced either.

Not checked here, as in run 031: the TT view was written but not compared, no view was written for
``shift``, the reset, scan and test ports were not compared, and only an input slew of 0 ps and a
load of 5 fF were used. In run 031 no port path of the stage passed a partition, so the comparison
did not exercise the partition's views; that was not measured again here. The bad inputs of run 031
were not tried again on this layout.
