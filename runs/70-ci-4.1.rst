==================================
Run 70: CI with release 4.1's copy
==================================

1 Run
=====

``.ci/run`` ran from a clean checkout of commit a2da815 with an empty
``HOME``. Its first step now makes release 4.1's copy too (release 4.0's
sources with ``fill/``, its patches and ``fill/eco.patch`` applied); the
eleven groups and their 43 steps are run 62's. All passed::

    test: 43 passed, 0 failed, 1262 s with 5 groups at once

The machine was not idle: runs 67 and 68 (two sign-offs of release 4.1) and
run 69's sign-off of the ECO copy ran beside it, with a load of about 21 on
15 cores. Release 4.0's bench group, which sets the total, took 1,219 s
against 537 s in run 62, and the other benches grew alike (release 2.0's
697 s, release 1.1's 692 s, release 1.0's 555 s). On an idle machine the same
steps took 560 s and 575 s (run 62, commits a409166 and f4f73fc); since then
only the release copies step grew, by release 4.1's copy. A second pass from
a clean checkout of commit b4aec6a, with only run 68's sign-off beside it,
passed again::

    test: 43 passed, 0 failed, 791 s with 5 groups at once

Release 4.0's bench took 753 s there. CI was not timed on an idle machine
this time; both passes passed every step, and the second stayed within the
requirements' 20 minutes.
