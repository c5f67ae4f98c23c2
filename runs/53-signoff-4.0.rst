===============================
Run 53: sign-off of release 4.0
===============================

1 Run
=====

A clean checkout of commit f379bdf, with the planted-fault entries mended
after run 52, ran ``make signoff SIGNOFF_FLAGS=--record``. The layout is run
52's, byte for byte (final DEF 3186c667..., GDS 7f0bb1e2...,
``sp/release-4.0.sha256``). Every own check passed, and the sign-off ended::

    PASS  faults       7 of 7 items passed, 250 s
    SIGNOFF PASS npd_125_sp: 30 passed; not applicable: lock, frozen, levels, record

The self-test's configuration (``signoff/npd_125_sp_selftest.toml``, ``--only
power,ir`` with its own ``--out``) was recorded beside it, and the power
counted by accesses ran on the sign-off's report::

    drop_share: power 18.181 mW, at most 26.12 mW: pass
    drop_share: VDD 0.0687% (0.824 mV at clk_cfg_delay_05616), share 0.10%: pass
    drop_share: VSS 0.0520% (0.624 mV at clkbuf_2_1__f_u_accbank_l0__080_), share 0.10%: pass
    block, macros by accesses     20.301 mW
    limit                         22.500 mW: pass

2 Result
========

The figures are given in the following table, against release 3.1's run 43.

=================================  ===================  ===================
Figure                             Run 43 (3.1)         Run 53 (4.0)
=================================  ===================  ===================
Die area                           2,639,762 um²        2,239,888 um²
Synthesized cells                  48,299               49,290
Cell area, final                   818,641 um²          825,701 um²
Setup, slow / hold, fast           +0.567 / +0.098 ns   +0.385 / +0.094 ns
Sign-off's clock skew              0.203 ns             0.248 ns
Power, workload (sign-off)         18.43 mW             17.03 mW
Power, macros counted by accesses  20.96 mW (run 55)    20.30 mW
Drop VDD / VSS, workload           0.063% / 0.049%      0.069% / 0.046%
Self-test power (sign-off)         14.05 mW             18.18 mW
Drop VDD / VSS, self-test          0.062% / 0.048%      0.069% / 0.052%
Self-test cycles (bench)           40,970               20,488
Search cycles                      49,215               49,218
Wire length                        2.94 m               2.94 m
=================================  ===================  ===================

The phase power held the self-test to the accumulation phase counted by
accesses (27.31 against 31.28 mW), the mutant bars passed at 26 of 30 and 17
of 20 with the seven survivors that the README lists, and coverage reached
99.76% of lines and 99.60% of branches. The figures are recorded in
``sp/signoff.csv``, equal to run 52's. Not run here: the five faults that
are planted only at a release (run 54).
