=============================================================
Runs 27 to 29: releases 2.0, 1.1 and 1.0 from the 2.1 tree
=============================================================

1 Runs
======

Three clean clones of commit b5ad203, the release 2.1 tree, each ran one of
the earlier releases' sign-off targets from an empty ``build/``, two or three
at a time beside run 26 and CI. Each rebuilt its release from synthesis,
held the final layout to the recorded hashes and ended with SIGNOFF PASS,
with every figure within 2% of the release's record. The results are listed
in the following table.

====  =====================  =======  ================================  =======================  ========
Run   Target                 Release  Hashes                            Verdict                  Time
====  =====================  =======  ================================  =======================  ========
27    ``make signoff-2.0``   2.0      DEF c879f30f..., GDS f093fca6...  SIGNOFF PASS npd_125,    49 min
                                      (runs 19 and 20), checked by      31 passed, record 19 of
                                      ``base-check-2.0``                19
28    ``make signoff-1.1``   1.1      1.0 base fd9fa97a... and          SIGNOFF PASS npd-1.1,    39 min
                                      3952de81... checked; 1.1 DEF      32 passed, frozen 12 of
                                      65e0a62e..., GDS 49dfc3e8...      12
                                      (runs 14, 15)
29    ``make signoff-1.0``   1.0      DEF fd9fa97a..., GDS 3952de81...  SIGNOFF PASS npd,        38 min
                                      (``eco/release-1.0.sha256``,      31 passed, record 19 of
                                      checked by hand after the run)    19
====  =====================  =======  ================================  =======================  ========

Every own check of each target passed. The setup slack and power were those
of the recorded runs: +0.560 ns and 28.1 mW for release 2.0, +0.294 ns and
25.5 mW for release 1.1, +0.432 ns and 25.5 mW for release 1.0. The DRC took
30 to 41 minutes of each run, since the machine carried three sign-offs at
once.

``make signoff-1.0`` does not check the hashes itself; run 29's final DEF and
GDS were checked against ``eco/release-1.0.sha256`` after it, and CI's base
check holds them on every landing.
