==============================================
Run 71: release 4.2's layout of the mended RTL
==============================================

1 Run
=====

Release 4.0's flow and settings laid out the mended RTL (``fix/rtl.patch``)
from synthesis to GDS in release 4.2's base copy, with the sources that
commit aae6df9 holds and the flow's eight threads (``make fixbase-final
fixbase-gds``, about six minutes). The sign-off's timing groups were then
run on that layout alone (``make fixbase-signoff-timing``, release 4.0's
configuration). The final DEF and GDS are recorded in
``fix/base-4.2.sha256``, and run 73's clean checkout rebuilt them equal.

2 Results
=========

Synthesis gave one register more than release 4.0 (the sent flag) and a
netlist of about the same size; placement, the tree and repair then took a
path of their own, so every cell after synthesis differs from release 4.0's.
The figures are given in the following table against release 4.0's rebuild
on the same machine at commit a4d610d (``make base-check-4.0``, equal to the
hashes of runs 53 and 54); the slacks of release 4.0 are run 53's.

===============================  =============  =============
Figure                           Release 4.0    Release 4.2
===============================  =============  =============
Synthesized cells, registers     49,290, 5,177  49,171, 5,178
Placed cells, with fill cells    124,821        125,405
Timing repair buffers            3,513          4,285
Global route, first overflow     3,853 tracks   10,050 tracks
Global route, final overflow     0              0
Wire length, global route (m)    3.89           4.06
Router violations, final         0              0
Setup at slow, sign-off (ns)     +0.385         +0.389
Hold at fast, sign-off (ns)      +0.094         +0.091
===============================  =============  =============

The sign-off's groups on the layout::

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  clocks       16 of 16 items passed, 309 s
    figures: period_ns=8 setup_slack_ns=0.38939 hold_slack_ns=0.090601

Its clock figures are 0.158 ns of skew and 1.820 ns of insertion at slow.

The global route started with more overflow than release 4.0's and cleared
it in its extra passes; the tightest gcell after them (1,512 to 1,541 um in
x, 547 to 576 um in y) is at 119% of what detailed routing can fill, on
0.1% of the die, and the router finished with no violation. Nothing else of
the sign-off was run on this copy; release 4.2's own runs 72 and 73 judge
the filled layout.
