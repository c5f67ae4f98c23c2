=========================================
Run 15: release 1.1 from a clean checkout
=========================================

1 Run
=====

A clean clone of commit 3aa77f1 ran ``make signoff SIGNOFF_FLAGS=--release``
from an empty ``build/``. It built release 1.0 from synthesis to GDS, found its
final DEF and GDS equal to release 1.0's (``final/npd.def: OK``,
``final/npd.gds: OK``), made release 1.1 in the copy, passed every own check
and ended with SIGNOFF PASS under the release bars in 21 minutes. All six
planted faults of release 1.1's configuration were caught, and every figure
lay within 2% of run 14's record.

::

    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       6 of 6 items passed, 159 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd-1.1: 32 passed; not applicable: lock, levels

The faults and the messages that caught them are listed in the following
table.

========================  ======================  ================================
Fault                     Own check               Message
========================  ======================  ================================
report_valid_reset        four-state reset run    XPROP report_valid is x
lane_gate_closes_early    lane latency bench      accumulator writes, expected
change_takes_scan_input   scan shift, final       output matches no input
spare_gate_mirrored       mask comparison         outside
abstract_keepout_closed   abstract check          lies in the keep-out
model_without_parasitics  timing model check      OVER at
========================  ======================  ================================

The release 1.1 final DEF and GDS of this run equal those of run 14, byte for
byte (SHA-256 65e0a62e... and 49dfc3e8...), and so does the mask table of
``make masks``. The figures are those of run 14: setup +0.294 ns, hold
+0.088 ns, 0 cells added, removed, resized or moved, 41 nets rerouted.

2 First attempt
===============

Run 15a, on a clean clone of commit 2870f5b, failed the ``gatesim``, ``size``,
``equiv`` and ``record`` checks with one cause: ``files.synth: there is no file
build/npd/synth/npd.v``. Release 1.1 reaches its layout from release 1.0's and
never synthesizes its own RTL on the way, and the working tree had that
netlist from an earlier ``make eco-synth``. The sign-off target now builds the
synthesis first (commit 3aa77f1). Every other check of run 15a passed,
including the six faults.
