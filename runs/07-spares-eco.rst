=============================================
Run 07: spare cells and the routed ECO stage
=============================================

1 Spare cells
=============

The block carries 39 groups of 12 spare cells, 468 cells or 1.0% of the
46,516 logic cells of the final netlist, with a tie-low and a tie-high cell in
each group. The count, the mix and the grid are derived in the design plan,
section 7.7. ``flow/spares.tcl`` creates them after global placement on a grid
of 8 by 5 points over the logic band; the grid point in the keep-out holds
none. Their inputs are tied and the gates and tie cells are kept from repair.
The final stage lists them (``final/spares.tsv``), and ``scripts/spare_list.py``
writes the table of the integration notes from that list. All 546 cells reach
the final layout with their masters unchanged.

Three ways of clocking the spare flops were tried, on builds from commit
be7d27c onwards.

================================================  ===========================================
Spare flop clock                                  Result
================================================  ===========================================
Tied low                                          Early sign-off fails: 39 register clock
                                                  pins have no clock (check ``constrained``)
On ``clk_core`` while the tree is built           The tree grew a level: mean insertion
                                                  1.469 to 1.704 ns at slow
Off the tree while it is built, then on the       Insertion unchanged; two spare flops on
nearest leaf net with a free load                 one leaf made its registers 0.4 ns late
As above, one spare flop a leaf at most           Insertion and skew as without spares
================================================  ===========================================

The last is the flow's. The spare flops hang on leaf nets with fewer than
eight loads, so no clock buffer breaks the library's fanout limit of 8, and
they are reported apart from the registers in the clock figures (run 08).
The placed netlist with the spares is proved equal to the RTL by the
equivalence check, and sign-off's ``equiv``, ``rtl``, ``structure`` and
``gatesim`` checks pass on the final netlist (run 10).

2 ECO stage
===========

``flow/eco.tcl`` runs between detailed routing and the final stage in every
build. It reads the routed database and the parasitics that the open
extractor takes from it at each corner, and repairs, in this order, slew and
capacitance with 5% margins, setup with a 0.05 ns margin and hold with a
0.03 ns margin, by sizing and buffering only. Every other cell is held in
place while the new and resized cells are legalized, the nets whose pins or
cells changed lose their wires and are routed again incrementally, and the
fill and supply connections are renewed. It writes ``eco/changes.tsv``.

Its figures for the build that signs off (run 10) are given in the following
table. Slack before comes from the extracted parasitics of the routed layout,
slack after from the final stage's extraction.

====================  ============  ============
Figure                Before        After
====================  ============  ============
Setup, slow           +0.431 ns     +0.431 ns
Hold, slow            +0.235 ns     +0.311 ns
Setup, fast           +2.778 ns     +2.778 ns
Hold, fast            +0.070 ns     +0.090 ns
Slew, capacitance,    0             0
fanout violations
Cells added           none          17 buffers
Cells resized         none          0
Nets routed again     none          33
Antenna violations    0             0
====================  ============  ============

Every end met its margin before the repair. The hold repair also pads ends
that meet the margin narrowly, which is its default, and so took 17 buffers.
With the margins raised to 0.70 ns of setup and 0.20 ns of hold on the
routed layout of run 05, as a test of the stage, it added 3,152 cells,
resized 431, routed 6,833 nets again in 1 s of detailed routing, and left no
wiring fault, unrouted net or router marker.
