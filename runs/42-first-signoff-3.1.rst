==========================================================
Run 42: first sign-off of release 3.1, drop over the share
==========================================================

1 Run
=====

With the collars' pin registers beside their pins (run 41), the layout was
built to GDS and ``make bist-signoff`` ran the project's own checks, the
whole sign-off of ``signoff/npd_125_bist.toml`` and the checks on its report,
on the tree of commit 4ba3d0f. The command passed every check but the
record, which had no row yet::

    PASS  slack        36 of 36 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  ir           2 of 2 items passed, 667 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  faults       6 of 6 items passed, 135 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL npd_125_bist (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

Three of the project's own checks failed:

- ``drop-share``: VDD 0.1215% (1.460 mV at ``clkbuf_3_2__f_clk_core``), over
  the block's share of 0.1% (VSS 0.0504%).
- ``check-liberty``: every port group of the timing models 26 to 51 ps off
  the layout's static timing. The views stage drops the port drivers from
  the constraints by their lines, and release 3.1's constraints source the
  grade's file, whose drivers stayed. Taken in line, they go, and the check
  matches within 1 ps (commit b42c4c3).
- ``spare-check``: the self-test controller's registers belonged to no unit
  of the unit map (commit b42c4c3).

2 Drop
======

The lowest VDD voltages lay along one row of rails (y = 340.2 um) from
x = 1,513 to 1,556 um, west of the east column. These rails end at the
column's halo 86 um beyond their last VDD strap (x = 1,476.44 um), and the
short VDD strap beside the column (x = 1,549.80 um) ends at y = 212.31 um.
A clock leaf buffer of 44 uW at the rail end drew 44 uA through the rail::

    Metal1 1477.48->1480.50 Metal1 4.417e-05
    Metal1 1546.49->1547.71 Metal1 3.965e-05

Two fixes were tried on the routed layout, each judged by the sign-off's
power and drop checks in a folder of their own.

==============================================  =========  =========  ==========
Change                                          VDD drop   VSS drop   Skew, slow
==============================================  =========  =========  ==========
None (this run)                                 0.1215%    0.0504%    0.173 ns
Tree buffers within 50 um of a strap on their   0.1109%    0.0435%    0.165 ns
rails
As above, within 25 um, both sides counted      0.1132%    0.0495%    0.219 ns
Short VDD strap carried to the column's top     0.0624%    0.0490%    0.147 ns
==============================================  =========  =========  ==========

Moving the buffers moved the worst point to the next cell on the same rail
ends and spread the clock. The strap's extension feeds the rails where they
end and leaves the supply pins as they were, so it was kept
(``flow/pdn.tcl``, ``rail_feeds``), and the buffer moves were dropped. Its via
stacks first put 4 GCell edges over capacity at the lower channel's mouth,
so they leave out the rows within 20 um of that channel; global routing then
had no overflow (+0.576 ns on global routes). Run 43 is the sign-off of that
layout.

3 Self-test power
=================

The self-test's own power run (``make selftest-power``) read 14.06 mW and
the phase power's self-test window 14.07 mW, against the bound of 26.12 mW,
with the VDD drop also at the rail ends (0.1035%). The phase power of the
workload's accumulation rose from 26.12 mW (release 3.0, run 34) to
27.37 mW, and the 32-repetition mix from 21.97 to 23.05 mW, within its limit
of 26.46 mW.
