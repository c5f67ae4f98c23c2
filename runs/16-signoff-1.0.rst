========================================================
Run 16: release 1.0 signed off from the release 1.1 tree
========================================================

A clean clone of commit 3aa77f1, the release 1.1 commit, ran ``make
signoff-1.0`` from an empty ``build/``. It built release 1.0 from synthesis to
GDS with the tree's unchanged RTL, scripts and configuration, passed every own
check of release 1.0 and ended with SIGNOFF PASS in 36 minutes.

::

    PASS  faults       2 of 2 items passed, 21 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS npd: 31 passed; not applicable: lock, frozen, levels

Its final DEF and GDS have the SHA-256 hashes of release 1.0
(``eco/release-1.0.sha256``), and its figures equal run 11's: setup
+0.432 ns, hold +0.088 ns, 46,352 synthesized cells, 25.52 mW. Release 1.0
therefore stays buildable and signed off from the same tree as release 1.1.
The release bars (``--release``) were not run here; run 12 ran them on the
same layout.
