========================================
Run 19: sign-off of the 125 MHz grade
========================================

1 Run
=====

At commit c00e88b, ``make grade-signoff SIGNOFF_FLAGS=--record`` built release
2.0 in its copy from synthesis to GDS and the hand-off views, ran the
project's own checks and then the whole sign-off of ``signoff/npd_125.toml``
in both modes. The grade's RTL (``grade/rtl.patch``) synthesizes to the same
netlist as release 1.1's RTL at 8.00 ns, so the layout is run 18's, with the
same final DEF (SHA-256 c879f30f...). The run ended as follows::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 101 (control): rtl/npd_lane.sv:149: g_lane[0].u_lane.acc_read_hop6 is never reset
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  faults       3 of 3 items passed
            note: 4 faults are planted only at a release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npd_125: 30 passed; not applicable: lock, frozen, levels, record

The record went to ``grade/signoff.csv``. The lock check is not applicable in
the copy, which has no locked folder beside it; ``signoff lock`` in the
project's own tree passes, and CI runs the lock check there.

An earlier attempt at commit 9b31980 failed on ``mutants`` alone: the drain
bench had been listed as an extra bench, and the mutant build, which holds the
design flat, could not resolve its probe inside the design. The drain bench
stays the project's own check (commit c00e88b).

2 Figures
=========

The main figures are compared with release 1.1's in the following table.

=========================  =============  =============
Figure                     1.1 (run 14)   2.0 (run 19)
=========================  =============  =============
Clock period               8.70 ns        8.00 ns
Setup, slow                +0.294 ns      +0.560 ns
Hold, fast                 +0.088 ns      +0.096 ns
Synthesized cells          46,450         47,480
Standard cell area         751,085 um²    763,988 um²
Utilization                n/a            46.2%
Wire length                2.77 m         2.79 m
Power, typical             25.5 mW        28.1 mW
Static drop                0.049%         0.063%
Mutants caught             30/30, 19/20   30/30, 19/20
Coverage, lines and        99.7%, 99.2%   99.7%, 99.2%
branches
=========================  =============  =============

3 Own checks
============

Every own check of the target passed: the floorplan and final-layout checks
(keep-out, layers, pins, 8 chains of 551 to 577 flops), the equivalence of
the final netlist with the grade's RTL, the scan shift of the final netlist
through every chain, the four-state reset run, the lane latency bench (27 of
32 cycles at one lane, the package's count of 7 equal to the 7 measured at
the top level), the drain bench, the bank reads, the abstract and timing
model checks with their planted faults, the abstract against release 1.0's,
and the clock report.

The hand-made mutants of the grade's changed RTL lines are listed in the
following table, with what catches each.

=========================================  ========================================
Mutant                                     Result
=========================================  ========================================
Drain wait ``UPSTREAM_CYCLES - 2`` (5)     Caught: drain bench (assertion, and
                                           ``SAT`` = 0 with assertions off), locked
                                           ``+test=gaps +seed=2``
Drain wait ``UPSTREAM_CYCLES - 1`` (6),    Survive: the search starts in the same
``UPSTREAM_CYCLES`` (7),                   cycle (49,212 cycles after the last
``UPSTREAM_CYCLES + 2`` (9)                beat with a 22-cycle gap), since the
                                           last slot keeps the lanes busy past the
                                           wait; no port shows a difference
``TRANSFORM_CYCLES`` 3 or 5                Caught: lane latency bench, package
                                           count 6 or 8 against 7 measured
=========================================  ========================================

The three survivors change no output in any bench run. A test cannot tell them
apart without reading the search start inside the design, so they stay listed
as survivors. The assertion ``search_after_upstream`` is not mutated, since
the draw leaves assertions out.
