======================================================
Runs 45 and 47 to 50: earlier releases from 3.1's tree
======================================================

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
48     8dcf7fb  ``signoff-2.0``     ``grade/release-2.0.sha256`` OK    SIGNOFF PASS npd_125: 31 passed; faults 3
                                                                       of 3, record 19 of 19; 49 minutes
49     8dcf7fb  ``signoff-1.1``     ``eco/release-1.0.sha256`` OK for  SIGNOFF PASS npd-1.1: 32 passed; faults 2
                                    the base; masks compared           of 2, record 19 of 19; 48 minutes
50     8dcf7fb  ``signoff-1.0``     held by CI's ``base-check``        SIGNOFF PASS npd: 31 passed; faults 2 of
                                                                       2, record 19 of 19; 44 minutes
=====  =======  ==================  =================================  ===============================================

Run 45's faults and record passed (4 of 4, 19 of 19), with the same figures
as runs 34 and 35. Commit 8dcf7fb differs from 7ba88e2 in the collar step of
release 3.1 alone, which release 3.0 does not run.

Runs 48 to 50 ran side by side with one another, which made each slower
than alone.
