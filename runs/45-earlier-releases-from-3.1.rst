====================================================
Runs 45 and 47: releases 3.0 and 2.1 from 3.1's tree
====================================================

Each run took a clean checkout of the release 3.1 tree and ran the make
target that the README names for an earlier release, which rebuilds it in its
copy, holds its final DEF and GDS to the recorded hashes and signs it off
with the project's own checks.

=====  =======  ==================  =================================  ===============================================
Run    Commit   Target              Hashes                             Result
=====  =======  ==================  =================================  ===============================================
45     7ba88e2  ``signoff-3.0``     ``compact/release-3.0.sha256`` OK  SIGNOFF PASS npd_125_compact: 31 passed;
                                                                       drop 0.0822% VDD, 0.0566% VSS; 38 minutes
47     8dcf7fb  ``signoff-2.1``     ``lp/release-2.1.sha256`` OK       SIGNOFF PASS npd_125_lp: 31 passed;
                                                                       faults 4 of 4, record 19 of 19; 50 minutes
=====  =======  ==================  =================================  ===============================================

Run 45's faults and record passed (4 of 4, 19 of 19), with the same figures
as runs 34 and 35. Commit 8dcf7fb differs from 7ba88e2 in the collar step of
release 3.1 alone, which release 3.0 does not run.

Releases 2.0, 1.1 and 1.0 were not signed off again in this work. Their
final DEF and GDS were rebuilt from the release 3.1 tree and held to their
recorded hashes by CI (``base-check``, ``base-check-2.0`` and the release
1.1 steps, 39 steps passed from a clean checkout of commit cdcb2a8), and
their last sign-offs from an earlier tree are runs 37 to 39 on the same
layouts.
