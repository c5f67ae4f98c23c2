===========================================
Run 26: release 2.1 from a clean checkout
===========================================

1 Run
=====

A clean clone of commit b5ad203 ran ``make signoff SIGNOFF_FLAGS=--release``
from an empty ``build/``. It built release 2.1 in its copy from synthesis to
GDS and the hand-off views, passed every own check (the gate check and the
phase power with its 32-repetition limit among them) and ended with SIGNOFF
PASS under the release bars in 31 minutes, with CI running beside it. All
eight planted faults of the configuration were caught, and every figure lay
within 2% of run 25's record.

::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  drc          3 of 3 items passed, 886 s
    PASS  faults       8 of 8 items passed, 228 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd_125_lp: 31 passed; not applicable: lock, frozen, levels

The faults and the messages that caught them are listed in the following
table.

==========================  ======================  ================================
Fault                       Own check               Message
==========================  ======================  ================================
east_column_r90             floorplan check         turns its pins away from the core
transform_gate_test_enable  scan shift, final       flops do not hold their bit
report_valid_reset          four-state reset run    XPROP report_valid is x
lane_gate_closes_early      lane latency bench      belongs to no slot
upstream_stages_wait_8      drain bench             search_after_upstream
report_word_gate_valid      gate check              GATE FAIL u_report.u_word_gate
abstract_keepout_closed     abstract check          lies in the keep-out
model_without_parasitics    timing model check      OVER at
==========================  ======================  ================================

The final DEF and GDS of this run equal those of run 25 byte for byte
(SHA-256 efc67c92... and 1552908c...). The own checks gave run 25's figures:
the phase power's 32-repetition mix of 22.49 mW within 26.46 mW, the gate
check's open shares, the bank reads within their limits, and the abstract
equal to release 2.0's but for its antenna values.

2 CI
====

``.ci/run`` on another clean clone of the same commit, with an empty
``HOME``, passed all 35 steps of ``make test`` in 1,647 s (27 minutes), while
this run and run 27 took most of the machine. Release 2.1 adds 10 steps
(about 9 minutes, the bench with mutants and coverage 349 s of them) and the
grade's hash check adds 216 s. On commit a865030, with the machine to
itself, ``.ci/run`` passed the same 35 steps in 1,116 s (19 minutes).
