============================================
Runs 74 and 76: CI with release 4.2's copies
============================================

1 Run
=====

``.ci/run`` ran from a clean checkout of commit 0167218 with an empty
``HOME``. Its first step now makes release 4.2's two copies as well (the
base copy with release 4.0's settings, and the release's own), and three
groups changed: release 4.2's bench (lock, bench, coverage and mutants under
``npd_125_fix``) in place of release 4.0's, release 4.2's RTL checks (memory
fault check, lane latency, gate check, access counts with their damaged-log
test, and the four-state reset run) in place of release 4.0's, and release
4.2's flow through placement in the base copy (floorplan, pin and
equivalence checks, early sign-off) in place of release 4.0's. A new group
rebuilds release 4.0's layout against its recorded hashes
(``make base-check-4.0``). All passed::

    test: 45 passed, 0 failed, 1128 s with 5 groups at once
    ci: make test took 1129 s

2 Times
=======

The machine was not idle: run 72 (release 4.2's sign-off in the working
tree) and the layout and fill of run 73 ran beside it, with a load of about
19 on 15 cores. The longest steps are given in the following table.

=======================  ========  ========================================
Step                     Time (s)  Beside it
=======================  ========  ========================================
``fix-bench``            1,043     mutants 1,042 s, bench 299 s, coverage
                                   303 s
``grade-bench``          549
``eco-bench``            549
``bench``                502
``base-check-4.0``       258       release 4.0 rebuilt, DEF and GDS equal
                                   to the hashes of runs 53 and 54
``base-check``           245
``fix-lane-latency``     160
``fixbase-equivalence``  128
=======================  ========  ========================================

Release 4.2's bench sets the total, as release 4.0's did (1,219 s in run 70
under a like load, 537 s on an idle machine in run 62). Its mutant draw caught
26 of 30 and 16 of 20; the new survivor among the control mutants is the
sent flag without its reset (README, section 3). The four-state reset run
took 1 s of simulation on its 404 checked cycles.

3 Run 76: the same steps on an idle machine
===========================================

``.ci/run`` ran again from a clean checkout of commit 07e6be0 (run 75's
record committed) with an empty ``HOME`` and nothing else on the machine::

    test: 45 passed, 0 failed, 666 s with 5 groups at once
    ci: make test took 667 s

Release 4.2's bench took 620 s and set the total again; release 2.0's bench
took 356 s, release 1.1's 346 s and release 1.0's 284 s, and release 4.0's
rebuild against its hashes 128 s.
