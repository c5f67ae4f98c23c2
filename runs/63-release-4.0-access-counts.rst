=================================================
Runs 63 and 64: release 4.0 with the access check
=================================================

1 Runs
======

Both runs took a clean checkout and ran ``make signoff
SIGNOFF_FLAGS=--release``, which now holds the access count check and its
planted fault (run 61), beside the twelve faults of run 54.

Run 63, at commit e61c5e5, rebuilt release 4.0, passed every own check (the
access counts among them, 216 of 216) and every sign-off check but one. The
faults check could not judge two entries, because their commands failed on
the clean copy::

    ERROR faults       11 of 13 items passed, 409 s
            error upstream_stages_wait_8: the command fails without the fault: [318000] %Fatal: npd_drain_tb.sv:161: ...
            error lane_gate_closes_early: the command fails without the fault: make[2]: *** [Makefile:603: lane-latency] ...
            note: the project is over 3 GB, so its copies lack 226 built files of over 1 MB; a fault's needs = [paths] ...
    SIGNOFF FAIL npd_125_sp (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, levels

The drain bench of both commands reads the late-clip case set, whose beats
file (2.4 MB) the case generator writes in the release copy. The access
count check's simulation build (176 MB) took the copy over the sign-off's
3 GB, above which the fault copies leave out built files of over 1 MB, so
the file was missing there (``BENCH FAIL cycle 36: cannot open
tests/cases/lateclip/w00.beats``). Both entries now name it under ``needs``
(commit d9aaed6). A faults-only run on run 63's layout with that change
passed eight of eight, the release faults aside.

Run 64, at commit d9aaed6, ended with SIGNOFF PASS under the release bars,
with all thirteen planted faults caught and the record matched::

    access_counts: 216 counts of 6 macros checked in 44 s
    access_counts: PASS, every count equals the schedule's
    access_counts: 9 of 9 faults caught
    PASS  faults       13 of 13 items passed, 390 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npd_125_sp: 31 passed; not applicable: lock, frozen, levels

The drop share, the self-test's power and drop run (18.18 mW) and the power
counted by accesses (20.30 mW, eight of eight damaged inputs caught) passed
after it, and the target exited 0 after 2,391 s. The new entry printed what it
names: "the command exited with 2 and printed
'u_accbank_l0 window 0 search: 576 reads counted, 384 expected'". The final
DEF and GDS of both runs equal ``sp/release-4.0.sha256``::

    3186c66701f85b2ea7249094bd24d075182bd33054764f50b2a50f30fd9c306b  final/npd.def
    7f0bb1e261c5a70380419ea926cd4013b00654e2003c025123fb6407692873ae  final/npd.gds

2 Figures
=========

Run 64's figures equal run 53's record, which the record check compared
item by item. The items below were read from the run and are given in the
following table.

==================================  =====================  =====================
Item                                Run 53                 Run 64
==================================  =====================  =====================
Setup slow, hold fast (ns)          +0.385, +0.094         +0.385, +0.094
Power, sign-off (mW)                17.03                  17.03
Drop VDD, VSS (workload)            0.069%, 0.046%         0.069%, 0.046%
Faults caught                       12 of 12               13 of 13
rtl check, random compare points    not recorded           386 of 17,078
==================================  =====================  =====================

The rtl check proved all but 386 of its 17,078 compare points and ran 20,000
random cycles for those; the three that its note names lie in the transform's
twiddle products, and the report does not list the rest. The
release's DRC ran without the kit's extra rules, as for every release of over
10,000 cells, and checked no density.
