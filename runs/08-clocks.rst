=======================================
Run 08: clock trees of the final layout
=======================================

1 Measurement
=============

``flow/report.tcl`` takes the rising-edge arrival at every register clock pin
and SRAM clock pin of the final layout, in the functional mode, at each corner
in a session of its own, with the final stage's parasitics. An arrival is the
mean of the early and the late one, which the symmetric 5% derate puts on the
underated delay. ``scripts/clock_tree.py`` (``make clock-report``) summarizes
them. The spare flops hang on leaf nets of ``clk_core`` and are counted apart.

The figures of run 05's layout (commit 83b9535, measured the same way) and of
run 10's layout are given in the following table, in ns.

========  =========  ======================  ======================  ======================  ======================
Corner    Branch     Run 05 min/mean/max     Run 05 skew             Run 10 min/mean/max     Run 10 skew
========  =========  ======================  ======================  ======================  ======================
slow      clk_core   1.585 / 1.690 / 1.745   0.161                   1.501 / 1.565 / 1.631   0.130
slow      clk_cfg    1.589 / 1.597 / 1.605   0.016                   1.527 / 1.538 / 1.544   0.018
slow      macros     1.158 / 1.172 / 1.178   0.020                   1.110 / 1.126 / 1.144   0.034
slow      spares     none                    none                    1.551 / 1.582 / 1.635   0.084
fast      clk_core   0.658 / 0.706 / 0.730   0.072                   0.637 / 0.678 / 0.705   0.068
fast      clk_cfg    0.665 / 0.671 / 0.678   0.013                   0.642 / 0.647 / 0.651   0.008
fast      macros     0.469 / 0.482 / 0.486   0.017                   0.486 / 0.511 / 0.527   0.041
fast      spares     none                    none                    0.660 / 0.682 / 0.708   0.048
========  =========  ======================  ======================  ======================  ======================

The offsets of run 10 are these: ``clk_cfg`` arrives 0.027 ns before
``clk_core`` on average at slow and 0.031 ns at fast (run 05: 0.093 and
0.035 ns), and the macro branch is 0.439 ns ahead of the registers at slow
and 0.167 ns at fast (run 05: 0.518 and 0.224 ns). Eight delay buffers at the
root of ``clk_cfg`` balance it to ``clk_core`` (nine in run 05).

2 Clock pins nearer the middle
==============================

The pins of both clocks sit on the south edge 10 um from the south-west
corner. The ``clk_core`` registers lie 212 to 2,927 um from them (Manhattan
distance), and the tree is balanced: a straight-line fit of arrival on
distance gives 1.550 ns + 0.009 ns/mm at slow and 0.684 ns - 0.003 ns/mm at
fast. The insertion is therefore set by the depth of the tree that reaches the
farthest registers, and not by each register's distance.

From the middle of the south edge (x = 1,174 um) the farthest register would
be 2,303 um away, 21% nearer. A balanced tree over that reach can save at most
one of its nine levels, about 0.2 ns at slow and 0.08 ns at fast. The two
trees share no path inside the block, so the 5% derate acts on the whole of
both; at slow that is 5% of 1.565 + 1.538 ns, or 0.155 ns, between the
clocks, and a 0.2 ns shorter tree on each would take about 0.02 ns off it.
The paths between the clocks have 3.37 ns of setup slack or more at slow and
0.124 ns of hold slack or more at fast (run 10's layout, flow report), and at
the top level 0.02 ns is 0.2% of the period. The middle of the south edge is also taken by the south strip
of macros from x = 200 to 2,020 um, so the pins would have to enter through a
15 um channel between two macros, or the frozen macro placement would move.

A designed trunk cannot share a path between the two clocks either, since each
has its own pin. The pins stay where they are, and the figures above go into
the release history, section 1, and the integration notes, section 3, for the
top level to balance its tree to.
