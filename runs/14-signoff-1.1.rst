===========================================
Run 14: sign-off of release 1.1, recorded
===========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` at commit bb5f08c found the release
1.0 base in ``build/npd`` up to date, checked it against release 1.0's
hashes, made the release 1.1 copy in ``build/eco`` with both patches, ran the change
stage, the final stage, the GDS, views and reports there, passed every own
check of release 1.1 and ended with SIGNOFF PASS. It took 41 minutes, 29 of
them in the DRC deck. The figures went to the copy's ``runs/signoff.csv``,
which is committed as ``eco/signoff.csv``.

::

    PASS  frozen       12 of 12 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  rtl          7 of 7 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 542 s
    PASS  drc          3 of 3 items passed, 1756 s
    PASS  faults       2 of 2 items passed, 25 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npd-1.1: 31 passed; not applicable: lock, levels, record

The own checks before it: the keep-out, layers, pins and chains of the final
layout, the scan shift of the final netlist through the base's chains (8
chains of 563 to 564 flops, every bit intact), the four-state reset run on the
1.1 RTL, the lane latency bench (27 cycles at one lane), the abstract and
timing model checks with their damaged copies, the clock report, and the mask
comparison with its damaged copies.

2 Frozen
========

The frozen check compares the final layout with the release 1.0 final DEF.
Its figures are given in the following table.

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       41
==================  =====

The base layers, placement, pins, pin order, outline and clock tree show no
change, and neither do Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1.
The change stage routed 34 nets again; the other 7 are neighbours whose wires
the router moved on Metal2 and Metal3 to clear a marker.

3 Release 1.0 against release 1.1
=================================

The main figures of both releases are compared in the following table
(release 1.0 from run 11).

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1
==============================  ===============  ===============
Setup slack, slow (ns)          +0.432           +0.294
Hold slack, fast (ns)           +0.088           +0.088
Worst setup path                combiner to      ``report_ready`` to report
                                transform        bit 56
Static drop VDD / VSS (%)       0.049 / 0.039    0.049 / 0.039
Power, typical (mW)             25.52            25.52
Cells of the synthesized RTL    46,352           46,450
Wire length (um)                2,761,660        2,767,540
DRC, LVS                        clean            clean
Mutants caught                  30/30, 19/20     30/30, 19/20
==============================  ===============  ===============

The 1.1 RTL synthesizes to 98 more cells than 1.0's, and the equivalence and
RTL checks prove the final netlist (1.0's cells with 16 spare cells
connected) equal to that synthesis and to the 1.1 RTL, register by register:
4,513 registers, 107 outputs and 1,872 macro inputs. As in release 1.0, 386
of 15,518 compare points of the RTL check rest on random cycles. The gate
simulation ran the twelve runs of the 1.1 bench, among them the clipping and
abandon runs, on the synthesized and the final netlist from three random
starts and from all ones. The lane's and the search's clock gates work there
as in silicon, which covers finding E1.

The setup slack fell by 0.138 ns. The worst path is now the report port's
input ``report_ready`` through the report's load term and ``u_report._0595_``
to the spare OR gate and report bit 56. The spare group ``spare_7_0`` lies
about 340 um from that register, so the NAND3 of release 1.0 and the spare OR
gate each drive a wire of that length, with 0.664 and 0.560 ns of delay in
the flow's extracted report, which gave +0.308 ns for the path.

4 Not checked
=============

Sign-off's DRC does not check density and does not look inside the SRAM
macros. The mutant draw of this run put no mutant on the new lines, so they
were mutated by hand in scratch copies of the 1.1 RTL and each copy was run
through the twelve runs of the 1.1 bench in Verilator. Every one was caught,
as the following table gives. The surviving mutant 101 of the draw is
release 1.0's.

=====================  ========================================  ==========================
New line               Mutants                                   Caught by
=====================  ========================================  ==========================
Collecting register    ``!first4`` inverted, stuck at 1 and 0;   saturation, clipping,
                       ``sat`` term and overflow stuck at 1      abandon (the stuck-at-1
                       and 0; ``||`` and ``&&`` swapped          ones by 11 runs)
Load on ``valid4``     stuck at 0, inverted                      saturation, clipping,
                                                                 abandon
Load on ``valid4``     stuck at 1                                clipping (near-limit
                                                                 window)
I or Q overflow        ``||`` as ``&&``, I term stuck at 0       saturation, clipping,
                                                                 abandon
I or Q overflow        Q term stuck at 0                         clipping
Overflow compare       ``!=`` as ``==``, sign extension lost     11 runs
Overflow compare       bit 14 for bit 15                         clipping
Overflow compare       bit 16 for bit 15                         saturation, clipping,
                                                                 abandon
Holding register load  ``search_start`` stuck at 1, inverted     abandon (the stall)
Holding register load  ``search_start`` stuck at 0               saturation, clipping,
                                                                 abandon
Holding register copy  inverted, stuck at 1                      11 runs
Holding register copy  stuck at 0                                saturation, clipping,
                                                                 abandon
Summary bit 56         stuck at 0, moved to bit 55               saturation, clipping,
                                                                 abandon
Summary bit 56         stuck at 1, inverted                      11 runs
ID constant            bit 0, 1 or 31 flipped                    resets, axi, clipping,
                                                                 abandon
=====================  ========================================  ==========================

Three wrong designs of the flag were run as well. A clear at the window's
start (finding E2) is caught by the abandon run alone, in both its early
start and its abort case. The same clear with the unqualified overflow
(finding E3) is caught by the clipping run at 1, 2 and 8 repetitions and by
its near-limit window. A collecting register on the lane's gated clock
passes every run, as the plan allows.
