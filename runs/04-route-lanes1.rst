=====================================
Run 04: clock tree, routing and GDS
=====================================

1 Setup
=======

The layout of run 03 was taken through the clock tree, routing and the final
stage with the frozen outline (commit 60aed61 and later, RTL unchanged since
commit 4debcc4 but for comments). The whole flow from synthesis to GDS takes
about a minute on 8 threads.

2 Clock tree
============

The SRAM clock pins are taken off ``clk_core`` before the register trees are
built, and get a branch of their own from a root buffer beside the clock pin.
Delay buffers are then added one at a time against the routed arrivals: nine
at the root of ``clk_cfg`` and one in the macro branch. The arrivals after the
final stage are given in the following table.

=======  ==============  ================================  ====================
Corner   clk_core mean   clk_cfg against clk_core          Macro clocks ahead
=======  ==============  ================================  ====================
slow     1.685 ns        0.082 ns early                    0.516 ns
fast     0.671 ns        0.008 ns early                    0.211 ns
=======  ==============  ================================  ====================

3 Routing
=========

Global routing ends with no overflow after five extra iterations; the final
congestion report reads::

    Metal2          270779         63661           23.51%             0 /  0 /  0
    Metal3          437162         79038           18.08%             0 /  0 /  0
    Metal4          540776        113812           21.05%             0 /  0 /  0

The first routed layout (two lanes) left one Metal1 spacing marker beside a
flop's pin, which the sign-off routing check reported and the foundry deck
did not. Signal routing now starts on Metal2, and the router leaves no marker
and no antenna violation.

4 Figures
=========

The timing after each stage, by the flow's own extraction, is given in the
following table (ns, TNS 0 throughout).

======================  ==========  =========  ==========  =========
Stage                   Setup slow  Hold slow  Setup fast  Hold fast
======================  ==========  =========  ==========  =========
Clock tree              0.382       0.277      2.581       0.095
Global route            0.456       0.225      2.619       0.058
Repair on global route  0.379       0.326      2.619       0.100
Final                   0.166       0.270      2.646       0.088
======================  ==========  =========  ==========  =========

Standard cells take 747,467 um2 without fill (47.7% over the core less the
keep-out), of which 4,512 flops and 4 clock gates. The layout is
``runs/img/04-final.png``, and the floorplan check passes on the routed DEF.
