==============================================
Run 20: release 2.0 from a clean checkout
==============================================

1 Run
=====

A clean clone of commit b2f023e ran ``make signoff SIGNOFF_FLAGS=--release``
from an empty ``build/``. It built release 2.0 in its copy from synthesis to
GDS and the hand-off views, passed every own check and ended with SIGNOFF
PASS under the release bars in 19 minutes. All seven planted faults of the
grade's configuration were caught, and every figure lay within 2% of run
19's record.

::

    PASS  slack        36 of 36 items passed, 84 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  faults       7 of 7 items passed, 171 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd_125: 31 passed; not applicable: lock, frozen, levels

The faults and the messages that caught them are listed in the following
table.

==========================  ======================  ================================
Fault                       Own check               Message
==========================  ======================  ================================
east_column_r90             floorplan check         turns its pins away from the core
transform_gate_test_enable  scan shift, final       flops do not hold their bit
report_valid_reset          four-state reset run    XPROP report_valid is x
lane_gate_closes_early      lane latency bench      accumulator writes, expected
upstream_stages_wait_8      drain bench             search_after_upstream
abstract_keepout_closed     abstract check          lies in the keep-out
model_without_parasitics    timing model check      OVER at
==========================  ======================  ================================

The final DEF and GDS of this run equal those of run 19 byte for byte
(SHA-256 c879f30f... and f093fca6...). The own checks gave run 19's
results: lane latency 27 of 32 cycles with the package's count equal to the
measured 7, the drain bench passing, every data pin beside its register, and
the abstract equal to release 1.0's but for antenna values. The lock check is
not applicable in the copy; ``signoff lock`` in the project's tree passes.

Release 2.0 is commit b2f023e. The layout is run 18's picture.

.. image:: img/18-final-125.png
   :width: 600
