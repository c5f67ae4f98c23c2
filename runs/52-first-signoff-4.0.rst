=====================================
Run 52: first sign-off of release 4.0
=====================================

1 Run
=====

A clean checkout of commit 672e0c3 ran ``make signoff
SIGNOFF_FLAGS=--record``: release 4.0 in its copy from synthesis to GDS, the
project's own checks, the whole sign-off, the drop share, the self-test's
power and drop run and the power counted by accesses. The layout is run 51's
D, byte for byte (final DEF 3186c667..., GDS 7f0bb1e2...). Every own check
passed, and so did every item of the sign-off but its planted faults::

    FAIL  faults       5 of 7 items passed, 208 s
            fail acc_write_on_read_cycle: the command exited with 1 and did not print 'read and write in one cycle'
            fail lane_gate_closes_early: the command exited with 2 and did not print 'belongs to no slot'
    SIGNOFF FAIL npd_125_sp (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, levels, record

Both faults were caught, but their entries named the wrong output. The bench
script prints a run's verdict alone, and the bank assertion's message stands
in the run's log, so the entry now prints the log's assertion line when the
run fails. Release 4.0's lane bench reports the lane gate that closes early as
late pair writes (``word 167 of bank lane 0 written 6 cycles after its
read``), since the pair's write now waits for the odd beam, and no longer as a
beam without a slot; the entry now expects that line. With the fault applied
to a copy, the bank assertion's entry printed::

    [20545000] %Error: npd_sram_sp.sv:170: Assertion failed in npd_tb.dut.u_accbank_l0.bank_read_write: npd_tb.dut.u_accbank_l0.bank_read_write: read and write in one cycle

2 Result
========

The figures, which run 53 repeats, are given in the following table.

=================================  ===================
Figure                             Run 52
=================================  ===================
Setup, slow / hold, fast           +0.385 / +0.094 ns
Power, workload (sign-off)         17.03 mW
Power, macros counted by accesses  20.30 mW
Drop VDD / VSS, workload           0.069% / 0.046%
Self-test power (sign-off)         18.18 mW
Drop VDD / VSS, self-test          0.069% / 0.052%
Mutants                            26 of 30, 17 of 20
Coverage, lines / branches         99.76% / 99.60%
=================================  ===================

The figures were recorded in ``sp/signoff.csv``. Not run here: the five
faults that are planted only at a release (run 54).
