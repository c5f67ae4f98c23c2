===============================================
Runs 55 to 60: earlier releases from 4.0's tree
===============================================

Each run took a clean checkout of the release 4.0 tree and ran the make
target that the README names for an earlier release, which rebuilds it in its
copy, holds its final DEF and GDS to the recorded hashes and signs it off
with the project's own checks. Since release 3.1 the flow takes its macros
from ``design.json``, the collar step follows buffers before BIST pins under a
setting that the earlier releases leave off, the GDS merge accepts the kit's
empty frames of a second macro type, and the ``BIST_EN`` bound matches either
port's pin; these runs show that none of it moved an earlier layout.

=====  =======  ==================  =================================  ===============================================
Run    Commit   Target              Hashes                             Result
=====  =======  ==================  =================================  ===============================================
55     c040097  ``signoff-3.1``     ``bist/release-3.1.sha256`` OK     SIGNOFF PASS npd_125_bist: 31 passed; faults
                                                                       6 of 6, record 22 of 22; drop 0.0625% VDD,
                                                                       0.0491% VSS; 75 minutes
56     c040097  ``signoff-3.0``     ``compact/release-3.0.sha256`` OK  SIGNOFF PASS npd_125_compact: 31 passed;
                                                                       faults 4 of 4, record 19 of 19; 61 minutes
57     6b365cc  ``signoff-2.1``     ``lp/release-2.1.sha256`` OK       SIGNOFF PASS npd_125_lp: 31 passed; faults 4
                                                                       of 4, record 19 of 19; 44 minutes
58     ffd1acf  ``signoff-2.0``     ``grade/release-2.0.sha256`` OK    SIGNOFF PASS npd_125: 31 passed; faults 3 of
                                                                       3, record 19 of 19; 47 minutes
59     17c89a0  ``signoff-1.1``     ``eco/release-1.0.sha256`` OK for  SIGNOFF PASS npd-1.1: 32 passed; faults 2 of
                                    the base; masks compared           2, record 19 of 19; 41 minutes
60     17c89a0  ``signoff-1.0``     held by CI's ``base-check``        SIGNOFF PASS npd: 31 passed; faults 2 of 2,
                                                                       record 19 of 19; 45 minutes
=====  =======  ==================  =================================  ===============================================

The commits differ from one another in release 4.0's files, records and
documents alone, none of which the earlier releases read. On run 55's
layout, release 3.1's power with its macros counted by accesses is 20.955 mW
on run 43's workload (``make bist-access-power``, 5.104 mW of macros against
the analysis's 2.578 mW), within the goal of 22.5 mW::

    sign-off total                18.429 mW
    sign-off macro power           2.578 mW
    macro power by accesses        5.104 mW
    block, macros by accesses     20.955 mW
    limit                         22.500 mW: pass

A first attempt at runs 57 and 58 beside four other sign-offs ran the machine
out of memory: the system killed both sign-off commands after their own
checks had passed, and they were run again alone. Runs 55 to 60 otherwise ran
two to four at a time beside release 4.0's runs, which made each slower than
alone.
