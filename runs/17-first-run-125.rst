===============================================================
Run 17: release 1.1 unchanged at 8.00 ns, the grade's first run
===============================================================

1 Run
=====

The 125 MHz grade starts from release 1.1's RTL, unchanged, through the flow
with the grade's constraints (``constraints/npd_125_func.sdc``: 8.00 ns and
16.00 ns, 260 ps setup and 50 ps hold uncertainty, 5% derates, the port
delays as absolute figures). Scan flops, clock gates, derates and
uncertainty were all in. The run was made at commit 76e2174 by
``make grade-place``, then continued to the final layout by
``make grade-report grade-path-classes`` and
``make grade-path-classes CLASS_STAGE=place``. Placement times on ideal clocks
and placement wires, the final layout on the flow's extraction with the
propagated clock trees. Nothing in the RTL had been changed when this run
was read.

2 Size
======

Synthesis at 8.00 ns gives 47,487 cells against 46,457 at 8.70 ns for the
same RTL (``units.txt`` of both builds). The units are compared in the
following table, logic and flops with their cell counts.

===================  ==========  ==========  ======
Unit                 8.70 ns     8.00 ns     Change
===================  ==========  ==========  ======
u_beam_transform     18,138      18,822      +684
u_timing_search      12,601      12,949      +348
u_combiner           4,567       4,576       +9
g_lane[0].u_lane     4,790       4,775       -15
u_corner_turn        1,308       1,307       -1
u_regs               1,287       1,283       -4
u_replay_in          1,074       1,068       -6
u_hop_gen            619         622         +3
u_sequencer          500         506         +6
u_report             383         381         -2
Banks and top        1,190       1,198       +8
Total                46,457      47,487      +1,030
===================  ==========  ==========  ======

The tighter clock maps the transform's adders and the timing search's
products to faster and larger cells. The flops are unchanged at 4,512.

3 Failing paths by class
========================

No path fails at 8.00 ns, at placement or in the final layout. The classes
are compared in the following table, slow corner, setup slack in ns, with
the endpoints within 0.5 ns of failing (``scripts/path_classes.py``).

===========  =========  =============  ============  ===========  ==========================================
Class        Endpoints  Placed (ideal  Within 0.5    Final        Worst path at placement
                        clocks)        when placed   (extracted)
===========  =========  =============  ============  ===========  ==========================================
Bank reads   224        +0.202         173           +0.757       u_bgbuf_p0_l1 A_DOUT[13] to rdata[13]
Transform    2,645      +0.137         91            +0.512       u_combiner.comb_data[260] to a g_diagonal
                                                                  twiddle product
Ports        904        +0.257         7             +0.720       replay_valid to u_replay_in.replay_ready
Clock gates  4          +2.706         0             +1.576       transform valid_q[3] to the corner turn's
                                                                  gate
Others       5,696      +0.344         6             +0.781       timing search accumulator_h1[24] to sum_i
===========  =========  =============  ============  ===========  ==========================================

The final layout has +0.512 ns setup at the slow corner and +0.094 ns hold
at the fast one, with no overflow and no routing fault. Its worst path is the
transform's first rank, combiner register to twiddle product, as in release
1.0. The plan had put that path at about -0.27 ns, scaled from release 1.0's
+0.432 ns at 8.70 ns, but release 1.0 had been synthesized for 8.70 ns and
its transform carried slack that the faster mapping now spends.

The macro clocks led the registers by 0.640 ns at slow and 0.251 ns at fast.
The bank reads meet with +0.757 ns, but not as the plan lays them out: 201 of
the 224 macro data pins drive a repair buffer before their read register, and
16 more drive over 15 fF (up to 20 fF on ``u_bgbuf_p1_l0``), since the
placer pulls the read registers towards the lane logic
(``scripts/bank_reads.py`` on this layout).

4 Decision
==========

No report calls for a pipeline stage, a skid buffer or a retimed unit at
8.00 ns. The RTL changes of the grade are therefore limited to what finding
G1 asks for, and the transform keeps its two data ranks in four cycles
(finding G3: no cycle is added, so none is pipelined first). The bank reads
get the layout that the plan asks for, each read register beside its data
pin with no buffer between (run 18).

The following picture shows this run's final layout.

.. image:: img/17-first-run.png
   :width: 600
