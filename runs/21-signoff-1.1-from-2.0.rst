===========================================================
Run 21: release 1.1 signed off from the release 2.0 tree
===========================================================

A clean clone of commit b2f023e, the release 2.0 commit, ran ``make
signoff-1.1`` from an empty ``build/``. It built release 1.0 from synthesis
to GDS with the tree's scripts, which the grade had changed (the read
register and leaf settings, off for release 1.0), found its final DEF and GDS
equal to release 1.0's hashes, made release 1.1 from it in its copy, passed
every own check of release 1.1 and ended with SIGNOFF PASS in 32 minutes.

::

    final/npd.def: OK
    final/npd.gds: OK
    PASS  frozen       12 of 12 items passed, 166 s
    PASS  faults       2 of 2 items passed, 18 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd-1.1: 32 passed; not applicable: lock, levels

The release 1.1 final DEF and GDS equal those of runs 14 and 15 byte for byte
(SHA-256 65e0a62e... and 49dfc3e8...), and its figures equal run 14's: setup
+0.294 ns, hold +0.088 ns, 46,450 synthesized cells. The release bars were
not run here; run 15 ran them on the same layout.
