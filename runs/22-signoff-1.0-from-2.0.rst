===========================================================
Run 22: release 1.0 signed off from the release 2.0 tree
===========================================================

A clean clone of commit 5139758, which holds release 2.0 (b2f023e) and its
run record, ran ``make signoff-1.0`` from an empty ``build/``. It built
release 1.0 from synthesis to GDS with the tree's scripts, passed every own
check of release 1.0 and ended with SIGNOFF PASS in 30 minutes.

::

    PASS  faults       2 of 2 items passed, 19 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd: 31 passed; not applicable: lock, frozen, levels

Its final DEF and GDS have the SHA-256 hashes of release 1.0
(``final/npd.def: OK``, ``final/npd.gds: OK`` against
``eco/release-1.0.sha256``), and its figures equal run 11's: setup
+0.432 ns, hold +0.088 ns, 46,352 synthesized cells. The grade's changes to
the shared scripts (the read registers, the leaf size and the spare hanging's
fanout limit) leave release 1.0 as it was. The release bars were not run
here; run 12 ran them on the same layout.
