==============================================
Run 72: first sign-off of release 4.2 (and 73)
==============================================

1 Run
=====

``make signoff`` ran in the working tree at commit bcc970a, on run 71's base
layout filled by release 4.1's stage in release 4.2's copy. The fill stage
took 1,755 s on four threads for 205,678 metal and 2,534 Activ and GatPoly
shapes. The own checks, the sign-off and the report checks took 5,890 s in
all, with run 73 and CI (run 74) beside them.

Run 73 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
the same commit. Its base layout passed ``fix/base-4.2.sha256``, and its
filled final DEF and GDS were equal to run 72's byte for byte. It was stopped
in its sign-off once run 72 had shown the two fault entries below to be
wrong, since it had read the same configuration.

2 Results
=========

Every own check passed, among them the fill check and its nine planted
faults, the pin and abstract comparisons, equivalence, scan shift, the
four-state reset run, lane latency, drain, gate, memory fault and access
count checks, the grounded-fill timing and the extraction comparison. The
sign-off's verdict::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  rtl          7 of 7 items passed, 782 s
    PASS  lvs          11 of 11 items passed, 1051 s
    PASS  routing      6 of 6 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1475 s
    OPEN  drc          3 of 4 items passed, 2332 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    FAIL  faults       2 of 4 items passed, 190 s
            fail fill_on_signal_wire: the command exited with 0 and did not print '1 fill shape ...'
            fail cmd_pending_unmasked: the command exited with 1 and did not print 'CMD_PENDING set ...'
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL npd_125_fix (not signed off): 28 passed; failed: faults, record; open: drc

The record had no row for ``npd_125_fix`` yet, as expected of a first run.
The two fault entries were wrong, not the checks:

* Release 4.1's signal-wire patch draws its box against a wire of release
  4.1's routing, which release 4.2's layout does not hold, so the fill check
  passed. The new patch, ``fix/faults/fill_on_signal_wire.patch``, puts the
  box against the east edge of the wire of ``u_timing_search._03003_`` at
  x = 1,102.56 um; a first try 5 nm off the edge also passed, and on the
  edge the fill check fails on the floating rule.
* The resets run did fail on the mend's fault, but the bench runner prints
  only its summary line. The entry now prints the run's ``BENCH FAIL``
  lines, and a copy with the fault printed five of them and exited 1.

Both were mended at commit 3ded33f, which run 75 signs off.

3 Figures
=========

The figures against release 4.1's are given in the following table.

=======================================  ===============  ===============
Figure                                   4.1 (run 66)     4.2 (run 72)
=======================================  ===============  ===============
Setup, slow, sign-off (ns)               +0.385           +0.389
Hold, fast, sign-off (ns)                +0.094           +0.091
Setup, slow, fill tied to ground (ns)    +0.276           +0.164
Hold, fast, fill tied to ground (ns)     +0.083           +0.096
Power, workload (mW)                     17.06            17.26
Power, macros counted by accesses (mW)   20.33            20.53
Self-test power (mW)                     18.21            18.56
Drop VDD, VSS, workload                  0.099%, 0.049%   0.089%, 0.088%
Drop VDD, VSS, self-test                 0.099%, 0.058%   0.081%, 0.078%
Mutants, all and control                 26/30, 17/20     26/30, 16/20
Lines, branches                          99.76%, 99.60%   99.76%, 99.60%
=======================================  ===============  ===============

The control mutants' new survivor is the sent flag without its reset, which
is equivalent at the ports (README, section 3). The DRC with density read
Activ 37.98%, GatPoly 20.34%, Metal1 39.50%, Metal2 36.07%, Metal3 36.56%,
Metal4 36.89%, Metal5 35.69% and TopMetal1 25.93%, and TopMetal2 0.00%,
which is TM2.c, the pending row; the 'tool:' row was tried again by this
run and stays. The final stage's router check counted 374 markers of fill
against macro outlines (release 4.1: 423).
