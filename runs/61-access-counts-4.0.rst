===================================
Run 61: release 4.0's access counts
===================================

1 Run
=====

The access count check (``make sp-access-counts``, design plan, section
14.12) ran on release 4.0's RTL at commit a245e48, which holds the check's
files as they were merged. It builds the sign-off's workload with the access
counters and the phase harness in 45 s on four threads, runs it in 3 s and
passes, with every one of the 216 counts equal to the schedule's. The first
window's rows, which the seven other windows repeat, are::

    Workload test=workload, case set tests/cases/workload: 8 windows, repetitions 8 8 8 8 8 8 8 8
    macro          window  carrier  phase         reads  expected  writes  expected
    u_accbank_l0   0       0        accumulation   4224      4224    4608      4608
    u_bgbuf_p0_l0  0       0        accumulation   3072      3072    3072      3072
    u_bgbuf_p1_l0  0       0        accumulation   1536      1536    1536      1536
    u_accbank_l0   0       0        search          384       384       0         0
    u_bgbuf_p0_l0  0       0        search            0         0       0         0
    access_counts: 216 counts of 6 macros checked in 48 s
    access_counts: PASS, every count equals the schedule's

The whole run makes 147,456 reads and as many writes, the figure of the power
counted by accesses (run 53). With the counters under the harness, the counts
that ``scripts/access_power.py`` reads from a run without it were compared
before and after the change and were equal byte for byte. A scratch build at
``LANES`` = 2 passed as well. The planted fault
``sp/faults/search_extra_read.patch``, applied to a scratch copy, left the
bench passing and failed the check::

    access_counts: FAIL u_accbank_l0 window 0 search: 576 reads counted, 384 expected (16 mismatches)

``make access-counts-faults`` caught nine of nine damaged copies of the run's
log (an extra search read, a write outside the phases, a self-test read, a
lost phase count, an unreadable line, a search or a window never seen, a
failing bench and a failed assertion).

2 Survivors of release 4.0's sign-off
=====================================

Each of the seven mutants that survived runs 52 and 53 was made by hand in a
scratch copy of release 4.0 and run against the access count check and the
gate check (``bash tb/run_gate_check.sh``). The results are given in the
following table.

==================================================  ============================  ==========================  =========
Mutant                                              Access counts                 Gate check                  Caught by
==================================================  ============================  ==========================  =========
Read gate of ``u_bgbuf_p1_l1`` stuck open           pass (no access)              open 100.00%, bar 4.60%     gate
Collar inversion, bit 1 of ``u_accbank_l0``         pass                          pass                        none
Accumulator read hit, lane 0, lane compare stuck 0  8,448 reads, 4,224 expected   open 11.96%, bar 7.45%      both
Extra search read (``read_next_h1``)                576 reads, 384 expected       pass                        access
``u_mbist.mode`` without its reset                  pass                          2 loads due with the gate   gate
                                                                                  closed (resets run)
Beam-group read hit, ``u_bgbuf_p1_l0``              3,072 reads, 1,536 expected   pass (4.16%, bar 4.60%)     access
Accumulator read hit, lane 1, lane compare stuck 1  8,448 reads, 4,224 expected   open 11.96%, bar 7.45%      both
==================================================  ============================  ==========================  =========

The four extra reads now fail the access count check, which runs in ``make
signoff`` and in CI. The collar's
inversion of bit 1 fails nothing: the memory fault check, the four-state
reset run and the gate check pass with it, and only a check-mode self-test
aimed at bit 1 of ``u_accbank_l0`` would show it. The sign-off's own mutant
figures are unchanged, since its bench is unchanged.

3 Not checked
=============

The check covers the workload's case set alone and starts from a zero state,
as the power count does: the RTL's bank assertions fire before reset from a
random start. The mutant copies were scratch builds and are not kept.
