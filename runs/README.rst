====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table, with slow-corner figures in ns and the area of
the standard cells.

====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========
Run   Commit   LANES   Stage        WNS       TNS     Hold    Overflow  DRC    Area (um2)
====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========
01    c07d341  2 / 1   synthesis    -1.50     n/a     n/a     n/a       n/a    682,109
02    c07d341  2       placement    +0.550    0       n/a     n/a       n/a    729,126
03    4debcc4  1       placement    +0.472    0       n/a     n/a       n/a    691,500
04    83b9535  1       final        +0.166    0       +0.088  0         0      747,467
05    83b9535  1       sign-off     +0.592    0       +0.121  0         0      747,467
06    83b9535  1       correlation  +0.591    0       +0.112  n/a       n/a    747,467
07    0362d38  1       ECO          +0.431    0       +0.090  0         0      751,085
08    0362d38  1       clock trees  n/a       n/a     n/a     n/a       n/a    751,085
09    0362d38  1       placement    n/a       n/a     n/a     n/a       n/a    751,085
10a   be7d27c  1       sign-off     +0.652    0       +0.097  0         0      753,805
10    0362d38  1       sign-off     +0.432    0       +0.088  0         0      751,085
11    0362d38  1       sign-off     +0.432    0       +0.088  0         0      751,085
12a   d0e5a5b  1       release      +0.432    0       +0.088  0         0      751,085
12    b862c5c  1       release      +0.432    0       +0.088  0         0      751,085
13    b2cdc0f  1       change       +0.308    0       +0.090  0         0      751,085
14    bb5f08c  1       sign-off     +0.294    0       +0.088  0         0      751,085
15a   2870f5b  1       release      +0.294    0       +0.088  0         0      751,085
15    3aa77f1  1       release      +0.294    0       +0.088  0         0      751,085
16    3aa77f1  1       sign-off     +0.432    0       +0.088  0         0      751,085
17p   76e2174  1       placement    +0.137    0       n/a     n/a       n/a    n/a
17    76e2174  1       final        +0.512    0       +0.094  0         0      765,702
18    0d8f177  1       sign-off     +0.560    0       +0.096  0         0      763,988
19    c00e88b  1       sign-off     +0.560    0       +0.096  0         0      763,988
20    b2f023e  1       release      +0.560    0       +0.096  0         0      763,988
21    b2f023e  1       sign-off     +0.294    0       +0.088  0         0      751,085
22    5139758  1       sign-off     +0.432    0       +0.088  0         0      751,085
23    b9244a9  1       power        +0.560    0       +0.096  0         0      763,988
24    e1f8b0b  1       sign-off     +0.628    0       +0.093  0         0      753,990
25    e1f8b0b  1       sign-off     +0.628    0       +0.093  0         0      753,990
26    b5ad203  1       release      +0.628    0       +0.093  0         0      753,990
27    b5ad203  1       sign-off     +0.560    0       +0.096  0         0      763,988
28    b5ad203  1       sign-off     +0.294    0       +0.088  0         0      751,085
29    b5ad203  1       sign-off     +0.432    0       +0.088  0         0      751,085
30    5d53846  1       trial        +0.664    0       +0.077  1         n/a    n/a
31    5d53846  1       trial        +0.658    0       +0.070  4         n/a    n/a
32    5d53846  1       trial        +0.710    0       +0.068  1         n/a    n/a
33    5d53846  1       sign-off     +0.542    0       +0.094  0         0      752,390
34    991579f  1       sign-off     +0.624    0       +0.093  0         0      753,219
35    9b8de93  1       release      +0.624    0       +0.093  0         0      753,219
36    83aca56  1       sign-off     +0.628    0       +0.093  0         0      753,990
37    83aca56  1       sign-off     +0.560    0       +0.096  0         0      763,988
38    83aca56  1       sign-off     +0.294    0       +0.088  0         0      751,085
39    83aca56  1       sign-off     +0.432    0       +0.088  0         0      751,085
40    42dc88a  1       final        +0.497    0       +0.083  n/a       0      n/a
41    4ba3d0f  1       trial        +0.658    0       +0.088  4         n/a    n/a
42    4ba3d0f  1       sign-off     +0.490    0       +0.089  4         0      818,200
43    739dc8d  1       sign-off     +0.567    0       +0.098  0         0      818,641
44    7ba88e2  1       release      +0.567    0       +0.098  0         0      818,641
45    7ba88e2  1       sign-off     +0.624    0       +0.093  0         0      753,219
46    8dcf7fb  1       release      +0.567    0       +0.098  0         0      818,641
47    8dcf7fb  1       sign-off     +0.628    0       +0.093  0         0      753,990
48    8dcf7fb  1       sign-off     +0.560    0       +0.096  0         0      763,988
49    8dcf7fb  1       sign-off     +0.294    0       +0.088  0         0      751,085
50    8dcf7fb  1       sign-off     +0.432    0       +0.088  0         0      751,085
51    91d0b9f  1       final        +0.385    0       +0.086  0         0      n/a
52    672e0c3  1       sign-off     +0.385    0       +0.094  0         0      825,701
53    f379bdf  1       sign-off     +0.385    0       +0.094  0         0      825,701
54    f379bdf  1       release      +0.385    0       +0.094  0         0      825,701
55    c040097  1       sign-off     +0.567    0       +0.098  0         0      818,641
56    c040097  1       sign-off     +0.624    0       +0.093  0         0      753,219
57    6b365cc  1       sign-off     +0.628    0       +0.093  0         0      753,990
58    ffd1acf  1       sign-off     +0.560    0       +0.096  0         0      763,988
59    17c89a0  1       sign-off     +0.294    0       +0.088  0         0      751,085
60    17c89a0  1       sign-off     +0.432    0       +0.088  0         0      751,085
61    a245e48  1       RTL counts   n/a       n/a     n/a     n/a       n/a    n/a
62    a409166  1       CI           n/a       n/a     n/a     n/a       n/a    n/a
63    e61c5e5  1       sign-off     +0.385    0       +0.094  0         0      825,701
64    d9aaed6  1       release      +0.385    0       +0.094  0         0      825,701
65    ce82303  1       density      n/a       n/a     n/a     n/a       13     825,701
66    14f911b  1       sign-off     +0.385    0       +0.094  0         1      825,701
67    a2da815  1       sign-off     +0.385    0       +0.094  0         1      825,701
68    a2da815  1       sign-off     +0.385    0       +0.094  0         1      825,701
69    a2da815  1       ECO, fill    n/a       n/a     n/a     0         1      n/a
70    a2da815  1       CI           n/a       n/a     n/a     n/a       n/a    n/a
71    aae6df9  1       final        +0.389    0       +0.091  0         n/a    n/a
72    bcc970a  1       sign-off     +0.389    0       +0.091  0         1      832,606
73    bcc970a  1       layout       n/a       n/a     n/a     0         n/a    n/a
74    0167218  1       CI           n/a       n/a     n/a     n/a       n/a    n/a
75    3ded33f  1       sign-off     +0.389    0       +0.091  0         1      832,606
76    07e6be0  1       CI           n/a       n/a     n/a     n/a       n/a    n/a
====  =======  ======  ===========  ========  ======  ======  ========  =====  ===========

Run 04 gives the flow's own extraction, run 05 the sign-off's. Run 06 times
run 05's layout in the flow with sign-off's Liberty and parasitics, and
runs 07 to 09 are records of run 10's layout. Hold is the worst over both
corners. Runs 11 and 12 were made from clean checkouts. Runs 13 and 14 are
release 1.1, the metal-only change on release 1.0; run 13 gives the flow's
extraction of its first routings, run 14 the sign-off's. Run 15 is release
1.1 from a clean checkout, and run 16 release 1.0 signed off from the same
tree. Runs 17 to 20 are release 2.0, the 125 MHz grade, at 8.00 ns: run 17
took release 1.1's RTL through the flow unchanged (17p its placement on
ideal clocks, 17 its final layout with the flow's extraction), run 18 placed
the read registers beside the macros and ran the sign-off on that layout,
run 19 is the grade's recorded sign-off and run 20 its release from a clean
checkout. Runs 21 and 22 signed releases 1.1 and 1.0 off again from the
release 2.0 tree. Run 23 measured release 2.0's power by unit, class and
phase on run 20's layout, before release 2.1's RTL was written. Runs 24 and
25 are release 2.1's first layout and its recorded sign-off, on one layout.
Run 26 is release 2.1 from a clean checkout, and runs 27 to 29 signed releases
2.0, 1.1 and 1.0 off again from the release 2.1 tree. Runs 30 to 34 are
release 3.0, the compact outline: runs 30 to 32 are global route trials of
the floorplan after the clock tree (slack on global routes before repair,
overflow as GCells over capacity), run 33 the first routed layout and its
sign-off without a record, and run 34 the recorded sign-off. Run 35 is
release 3.0 from a clean checkout, and runs 36 to 39 signed releases 2.1,
2.0, 1.1 and 1.0 off again from the release 3.0 tree. Runs 40 to 43 are
release 3.1: run 40 its first layout, run 41 the trials of the collars'
placement on global routes (the row gives the chosen one), run 42 the first
sign-off with the drop over the block's share, and run 43 the recorded
sign-off from a clean checkout. Runs 44 and 46 are release 3.1 from clean
checkouts (run 44 stopped on a planted fault's build), and runs 45 and 47 to
50 signed releases 3.0, 2.1, 2.0, 1.1 and 1.0 off again from the release 3.1
tree. Runs 51 to 54 are release 4.0, the single-port banks in a smaller
outline: run 51 the global route trials of its floorplan and the routed
layout of the last (the row gives that layout, by the flow's extraction),
run 52 the first whole sign-off, which failed on two planted-fault entries
alone, run 53 the recorded sign-off and run 54 the release, both from clean
checkouts. Runs 55 to 60 signed releases 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0 off
again from the release 4.0 tree. Run 61 held release 4.0's macro reads and writes on
the workload to the access schedule and tried the sign-off's surviving
mutants against that check. Run 62 timed CI's steps in groups side by side. Runs 63 and 64 are release
4.0 under the release bars with the access count check's planted fault: run
63 failed only on two fault entries whose copies lacked a case file, and run
64 passed. Runs 65 to 70 are release 4.1, release 4.0 filled: run 65 the
sign-off's DRC with density on release 4.0's unfilled layout (the row counts
its failed rules), run 66 the first sign-off of the filled layout, runs 67
and 68 ``make signoff`` from clean checkouts (run 67 recorded), run 69 a
later ECO of one buffer on the filled layout in a copy, and run 70 CI with
release 4.1's copy. Runs 71 to 75 are release 4.2, the command-pending mend
in a new layout with release 4.1's fill: run 71 the base layout and its
sign-off timing, run 72 the first whole sign-off, which failed on two fault
entries and the empty record, run 73 a clean checkout whose layout equalled
run 72's and which was stopped in its sign-off, run 74 CI with release 4.2's
copies, run 75 ``make signoff`` from a clean checkout, recorded, and run 76
CI again on an idle machine. The DRC
column of runs 66 to 69, 72 and 75 counts TM2.c, the pending row.

Hold is judged from the clock tree on. The synthesis figures are by ideal
clocks and fan-out wires.
