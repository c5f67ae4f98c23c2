===============================
Run 62: CI's steps side by side
===============================

1 Run
=====

``make test`` ran its 40 steps one after another and took 1,469 s from a
clean checkout of commit c1951a7, against the requirements' 20 minutes. The
steps were then put into eleven groups that share no build folder and no
release copy, and ``scripts/run_steps.py`` runs five groups at once. A
group's steps keep their order, and a failed layout stage leaves the rest of
its group not run, as before. The release copies are made first, alone, as
one more step. Two changes let groups run in one tree. The testbench target
writes its sign-off report to a folder of its own, since the early sign-off
of the same configuration empties the default folder, and runs on four
pinned cores. Stage stamps take a temporary name of their own, since two
makes entering one copy wrote the same file. The access count check and its
damaged-log test join the release 4.0 group, so the target has 43 steps.

``.ci/run`` ran from a clean clone of commit a409166 with an empty ``HOME``
and the machine to itself::

    test: 43 passed, 0 failed, 558 s with 5 groups at once
    ci: make test took 559 s
    ci exit 0 after 560 s

After runs 63 and 64 had added the fault entries' needs and their records,
``.ci/run`` passed again from a clean clone of commit f4f73fc: 43 steps in
575 s, 577 s in all.

The groups' times are given in the following table. The load average stayed
near 19 on 15 cores while the four testbench groups ran together. The
testbench of release 4.0, whose mutants take most of it, sets the total.

===========  ====================================================  =====
Group        Steps                                                 s
===========  ====================================================  =====
first        copies                                                21
sp-bench     sp-bench                                              537
flow         synth to early (80 s), base-check (121 s),            332
             eco-equivalence (131 s)
sp-checks    sp-mbist-faults, sp-lane-latency, sp-gate-check,      196
             sp-access-counts (55 s), sp-access-counts-faults
grade-bench  grade-bench (301 s), grade-lane-latency, grade-drain  318
eco          eco-model, cases-check, eco-bench (305 s)             307
bench        model, bench (254 s)                                  255
grade-flow   grade-synth to grade-early (77 s), base-check-2.0     169
             (92 s)
sp-flow      sp-synth to sp-early                                  82
3.1          base-check-3.1                                        106
2.1          base-check-2.1                                        86
3.0          base-check-3.0                                        66
===========  ====================================================  =====

Each base check matched its recorded hashes, so the layouts built beside
other groups are the same as those built alone. The testbench's mutants
drew and judged the same verdicts on four cores as with every core, which a
run of release 1.0's bench at both settings showed (136 s and 234 s).

2 Before and after
==================

The two measurements are given in the following table.

=================  =============  ==============
Item               Serial         Groups
=================  =============  ==============
Commit             c1951a7        a409166
Steps              40             43
Time               1,469 s        560 s
=================  =============  ==============

A first try of the new target failed its first step and marked all the
others not run, since the copies' rule named folders that the Makefile sets
later; the rule was moved after them.
