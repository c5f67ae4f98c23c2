===========================================
Run 01: first synthesis and the lane count
===========================================

1 Purpose
=========

The plan sets ``LANES`` to the value whose first synthesis lies nearer the
planned 32,000 cells. The full RTL was synthesized at the slow corner at both
values, with scan flops not yet swapped in.

2 Result
========

The counts are given in the following table (``make synth``, ``units.txt``).

=========================  ==============  ==============
Figure                     LANES = 2       LANES = 1
=========================  ==============  ==============
Cells                      51,841          46,938
Logic cells                50,676          45,744
Flops                      4,799           4,505
Standard-cell area         682,109 um2     625,645 um2
Worst slack, synthesis     -1.50 ns        -1.15 ns
=========================  ==============  ==============

Both counts are well over the planned size and within the sign-off size bar
(1.5 times the locked 64,000 cells). One lane is nearer, so ``LANES`` was set
to 1 (commit 4311f53), and a slot takes 16 cycles.

3 Breakdown
===========

The count is off the plan at the chosen value. The units at ``LANES`` = 1
(commit 4debcc4, 46,806 cells) are given in the following table.

==================  ======  =====  ===========
Unit                Cells   Flops  Area (um2)
==================  ======  =====  ===========
Beam transform      18,460  1,043  224,718
Timing search       12,604    786  149,880
Combiner             4,636    824   76,622
Lane                 4,751    296   56,561
Corner turn          1,311    412   27,697
Register file        1,277    291   22,795
Replay input         1,079    322   22,072
Hopping generator      615    114   10,344
Sequencer              511    123    9,755
Report                 385     70    6,443
SRAM wrappers        1,156    240  (macros)
==================  ======  =====  ===========

The plan's estimate was about 40,000 cells in 0.87 mm2. The cells are more and
smaller: the standard-cell area is 0.63 mm2. The transform alone holds 18,460
cells in 0.22 mm2, because its constant twiddle products and adder trees map
to many small gates. No function was padded or cut.

The worst slack of synthesis is by ideal clocks and fan-out wires before any
repair; placement (runs 02 and 03) meets the clock.
