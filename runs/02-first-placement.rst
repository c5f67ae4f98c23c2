=====================================
Run 02: first placement at two lanes
=====================================

1 Setup
=======

The first full netlist (51,841 cells, ``LANES`` = 2, RTL of commit c07d341
before the hopping and configuration fixes) was placed on the plan's floorplan
with scan flops swapped in and eight chains stitched. The die came out at
2,375.52 by 1,583.82 um with 46.05% utilization over the core less the keep-out.

2 Result
========

Placed slow-corner timing with 5% derates and 260 ps of uncertainty is given in
the following table.

======  =========  =====  ==================================================
Mode    WNS        TNS    Worst path
======  =========  =====  ==================================================
func    +0.550 ns  0      u_accbank_l1_h1.u_macro to its read-data register
shift   +18.97 ns  0      scan_lockup_0 to u_reset_sync_core.stage1
======  =========  =====  ==================================================

Wire-length-driven placement had given -1.50 ns in func. Timing-driven global
placement with the scan flops in place brought it to +0.45 ns, and the read
path of the accumulator banks (6.4 to 6.6 ns of access time) became the worst
path, as the plan expected. The next paths are from the combiner's output
register into the transform's twiddle products (+0.559 ns).

3 Notes
=======

The scan enable had no buffer tree, because the functional SDC holds it at 0
and repair ignores a constant net. The flow now builds its own tree of 681
buffers, four levels deep with a fanout of 8 at most.

Hold into the SRAM write-data pins was -0.64 ns at the slow corner with ideal
clocks. It is repaired after the clock tree.
