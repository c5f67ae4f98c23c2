=========================================
Run 43: sign-off of release 3.1, recorded
=========================================

1 Run
=====

With the VDD strap beside the east column carried on (run 42), a clean
checkout of commit 739dc8d ran ``make signoff SIGNOFF_FLAGS=--record``: the
copy in ``build/bist`` was built from synthesis to GDS, every own check of
release 3.1 ran, then the whole sign-off of ``signoff/npd_125_bist.toml`` in
both modes, the drop share on its report and the sign-off's power and drop
checks on the self-test's window (``signoff/npd_125_bist_selftest.toml``). It
took 44 minutes beside other runs. Every own check passed (floorplan, final
layout, footprint and abstract against release 3.0's, equivalence, scan
shift, four-state reset run, lane latency, drain, gate check on the workload
and on the resets run, memory fault check 18 of 18, phase power with the
self-test, bank reads, abstract and timing model checks with their faults,
clock report, spare distances and clocks with their faults), and the run
ended as follows::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 684 s
            note: survivor 90 (control): rtl/npd_mbist.sv:231: u_mbist.mode is never reset
            note: survivor 111 (control): rtl/npd_lane.sv:152: g_lane[0].u_lane.acc_read_hop6 is never reset
    PASS  faults       6 of 6 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npd_125_bist: 30 passed; not applicable: lock, frozen, levels, record
    drop_share: VDD 0.0625% (0.750 mV at clk_cfg_delay_06684), share 0.10%: pass
    drop_share: VSS 0.0491% (0.589 mV at clkbuf_0_clk_core), share 0.10%: pass
    signoff 1.6d: npd_125_bist_selftest (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 206 s
            note: activity is counted from 308 to 328084 ns of the run's 1.63637e+06
    PASS  ir           2 of 2 items passed, 359 s
    drop_share: power 14.048 mW, at most 26.12 mW: pass
    drop_share: VDD 0.0624% (0.749 mV at clk_cfg_delay_06684), share 0.10%: pass
    drop_share: VSS 0.0481% (0.577 mV at clkbuf_0_u_accbank_l0_h1__088_), share 0.10%: pass

The record went to ``bist/signoff.csv``, with the self-test's power under
the name ``npd_125_bist_selftest``. The final DEF and GDS
(``bist/release-3.1.sha256``) equal those of the layout built in the
project's own tree from the same settings. The lock check is not applicable
in the copy; ``signoff lock`` in the project's tree passes.

Survivor 90, the ``BIST_EN`` drive flop without its reset, changes no port,
and neither does the lane's busy flag without its first four stages, which
survived in run 42 (survivor 31) and not here (release history, section 6).
Survivor 111 is release 1.0's. Coverage of the new modules is complete (the
bench's own run: lines 99.76% and branches 99.61% over the design, nothing
uncovered in ``npd_mbist``, ``npd_mbist_collar`` and ``npd_regs``).

2 Figures
=========

The main figures are compared with release 3.0's in the following table.

==========================  ===============  ======================
Figure                      3.0 (run 34)     3.1 (run 43)
==========================  ===============  ======================
Die area                    2,639,762 um²    2,639,762 um²
Starting utilization        65.0%            67.3%
Synthesized cells           45,689           48,306
Standard cell area, final   753,219 um²      818,641 um²
Wire length                 2.59 m           2.94 m
Global-route overflow       0                0
Setup, slow                 +0.624 ns        +0.567 ns
Hold, fast                  +0.093 ns        +0.098 ns
``clk_core`` skew, slow     0.122 ns         0.159 ns
``clk_core`` insertion,     1.658 ns         1.970 ns
slow, mean
Power, typical, workload    17.54 mW         18.43 mW
Power, 32 repetitions       21.97 mW         23.03 mW
Power, self-test            n/a              14.05 mW (sign-off),
                                             14.06 mW (phase)
Static drop, workload       0.082%, 0.057%   0.063%, 0.049%
Static drop, self-test      n/a              0.062%, 0.048%
Self-test time              n/a              40,967 cycles
Spare flops on a gate       43 of 45         0 of 45
Farthest register from a    185 um           238 um
spare group
==========================  ===============  ======================

.. image:: img/43-final.png
   :width: 600
