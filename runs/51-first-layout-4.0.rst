=======================================================
Run 51: first layouts of release 4.0 in its new outline
=======================================================

1 Run
=====

Release 4.0's first netlist (49,296 cells, 5,177 registers, six macros) was
laid out in the largest outline under the die-area limit on whole sites and
rows, 3,822 sites by 323 rows, 1,834.56 x 1,220.94 um (2,239,888 um², aspect
1.503). Its core less the 393.12 um keep-out is 2,070,027 um², so the
starting utilization is 64.64%. The outline was not shrunk to 65.0%, since the
logic band is 4% smaller than release 3.1's and the trials below left no
routing margin to spare. The north strip's halo ends at x = 1,407.60 um, 33.84
um short of the keep-out (design review, S3).

Four arrangements were judged at global route, with the congestion map and
placed timing (``make sp-place sp-trial sp-congestion``, four threads), and
the last was routed. They are listed in the following table (slow corner;
overflow as GCell edges over capacity).

==  =================================================  ==========  ========  =============================================
    Arrangement                                        Placed      Overflow  Result
                                                       WNS (ns)
==  =================================================  ==========  ========  =============================================
A   The plan's strips, column flush with the core's    +0.036      2         Both at the channel's mouth on Metal3 (20 of
    east edge, channel of 64.34 um                                           19 and 22 of 21 tracks)
B   As A, channel of 90.38 um                          +0.065      2         On Metal4 in the 1.6 um strip between the
                                                                             column and the die's edge
C   As B, column 4.80 um inside the core's east edge   +0.065      0         Routed +0.424 ns; spare check failed at
                                                                             458.8 um in the southeast
D   As C, seven spare groups in the channel, the       +0.065      0         Routed +0.385 ns setup, +0.086 ns hold,
    southeast, the pocket and the southwest                                  every project check passing
==  =================================================  ==========  ========  =============================================

In A the column's channel carries the read registers, the collars' pin
registers and the data and address nets of two 48-bit banks, half as many wires
again as release 3.1's 32-bit channels through the same mouth. Its wires
averaged 0.78 of the tracks, with a 95th percentile of 1.28
(``runs/img/51-congestion-a.png``). B cured the mouth, but the timing search's
nets then passed the column in the 1.6 um strip east of it, where Metal4 has 3
tracks a GCell, as in release 3.0's run 32. C kept 6.40 um without rows east of
the column and routed without overflow. Its spare grid ended at the column's
halo, which left the search's registers in the southeast, the read registers of
``u_bgbuf_p0_l0`` and the channel's ends beyond 250 um of a group, so D added
seven groups (48 in all, 576 cells, 1.0% of the placed cells).

Synthesis now splits each collar's even and odd write bits over buffers, since
each drives 24 or 32 BIST data pins, and timing-driven placement adds its own,
so B first stopped in the collar step: no collar cell drove the BIST pins of
``u_bgbuf_p0_l0``. The step now follows those buffers back to their pin
register and moves them beside the pins as well (``collar_buffers`` in
``flow/config_sp.tcl``, 196 cells). The GDS merge first failed on the kit's
empty bit-cell frames, which both new macros hold, and which the merge reads a
second time with a suffix; the allowed names now ignore it.

2 Result
========

The congestion of D's trial, worst layer of each GCell (mean and 95th
percentile of wires), is given in the following table
(``runs/img/51-congestion.png``).

========================  =============  =============  ============
Region                    Run A          Run D          Release 3.0
========================  =============  =============  ============
Beam transform            0.645 / 0.941  0.661 / 0.963  0.585
Corner turn               0.617 / 0.889  0.628 / 0.889  0.636
Column channel            0.782 / 1.283  0.794 / 1.185
Replay input, west edge   0.827 / 1.185  0.824 / 1.185
========================  =============  =============  ============

The setup slack by path class at slow is compared with release 3.1's layout
(runs 43 and 44, read with the same script) in the following table (ns).

===========  ===========  ==========  ===========  ==========
Class        4.0 placed   4.0 final   3.1 placed   3.1 final
===========  ===========  ==========  ===========  ==========
Bank reads   +0.644       +1.080      +0.502       +0.873
Transform    +0.098       +0.551      +0.055       +0.566
Ports        +0.453       +0.724      +0.061       +0.749
Clock gates  +2.904       +2.214      +2.857       +0.713
Self-test    +0.851       +0.977      +1.987       +1.631
Others       +0.065       +0.385      +0.170       +0.708
===========  ===========  ==========  ===========  ==========

The worst path at both stages lies inside the timing search, from the odd
half of the held A6 word to the metric's sum, the new pair-read logic, not a
wire across the die. The placer, which has no regions, put the search in the
southeast below the column and the lane in the northeast under
``u_bgbuf_p0_l1`` (``runs/img/51-place.png``), not between the accumulator
banks as the plan drew it, and timing meets there.

Of D's layout::

    Final: 0 wiring faults, 0 router markers, 0 antenna violations
    clk_core  4,856 sinks  insertion 1.841 / 1.921 / 1.990 ns  skew 0.149 ns (slow)

The read registers lie 15 to 39 um from their data pins, with at most 13.1 fF
on a pin. The farthest register lies 228.8 um from a spare group. Scan has 8
chains of 647 and 648 flops. Run at eight threads from a clean tree, the
layout's final DEF and GDS are byte-equal to D's at four (3186c667... and
7f0bb1e2...). Power, drop, DRC and LVS were not run here (run 52).
