==============================================
Run 40: first layout with the memory self-test
==============================================

1 Run
=====

The first RTL of release 3.1 went through the flow in release 3.0's
floorplan with the settings of commit 42dc88a and the spare flops hung on
ungated leaves after the tree was built (``make bist-final bist-report
bist-clock-report``). Synthesis gave 48,451 cells against release 3.0's
45,689, and the floorplan check failed on its utilization, which it then
still held to release 3.0's 65% +- 1::

    floorplan utilization 67.28% (cells 739154 um2, macros 921480 um2, free core 2468424 um2)
    FAIL  floorplan utilization 67.28% is not 65% +- 1

The outline is release 3.0's, so the settings of release 3.1 take 67% +- 1
(``flow/config_bist.tcl``), and the check reads the variant's settings.

The placement's constraints also stopped on a new warning. The bound on the
macros' ``BIST_EN`` pins makes pins without a timing check into endpoints,
which the timer reports while the constraints are read::

    set_max_delay: paths end at 'u_accbank_l0_h1.u_macro/A_BIST_EN' and 11 more

The flow counts every warning of the constraints, since one that matches
nothing is only a warning. This notice is now expected by the tool's
settings, and a copy of the constraints with a line on a port that does not
exist still stopped placement (``Place: 1 warnings while reading the
constraints``).

2 Clock tree
============

Routed and extracted, the layout met setup by +0.497 ns at slow and hold by
+0.083 ns at fast, but the clock report showed the spare flops late::

    corner branch     sinks      min     mean      max     skew
    slow   clk_core    4721    1.646    1.701    2.101    0.455
    slow   spares        45    1.679    1.813    2.116    0.438

Release 3.0 hung each spare flop after the tree on its nearest leaf, gated
or not. Restricted to ungated leaves, the nearest one was often far, and the
wire to the spare flop made its leaf's registers late (up to 2.10 ns, the
``reading`` flops of the bank wrappers and the hopping generator's leaves).
The fix keeps the spare flops on ``clk_core``'s root net while the tree is
built, so that the tree builder clusters and balances them like every
register (``spare_free_clock``). The next layout had a skew of 0.167 ns, and
every spare flop on an ungated leaf.
