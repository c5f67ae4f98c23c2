====================================================
Run 75: release 4.2's sign-off from a clean checkout
====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
3ded33f, which holds run 72's mended fault entries. It built release 4.2's
base layout with release 4.0's flow, held it to ``fix/base-4.2.sha256``,
filled it in release 4.2's copy (1,770 s on four threads), and ran the own
checks, the whole sign-off and the report checks. No other run shared the
machine with its sign-off.

2 Results
=========

The final DEF and GDS are run 72's byte for byte, and their hashes are
recorded in ``fix/release-4.2.sha256`` for ``make base-check-4.2``. Every
own check passed. The sign-off's verdict::

    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  lvs          11 of 11 items passed, 587 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  ir           2 of 2 items passed, 786 s
    OPEN  drc          3 of 4 items passed, 1545 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
            [open: tool: the density switch runs the kit's chip deck whole, ...]
    PASS  faults       4 of 4 items passed, 115 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN npd_125_fix (not signed off): 29 passed; open: drc; not applicable: lock, frozen, levels, record

The four planted faults were caught with the messages that the configuration
names::

    metal3_unfilled       exited with 2 and printed 'Metal3 holds no fill'
    fill_in_keepout       exited with 2 and printed 'keep-out holds 1 shape'
    fill_on_signal_wire   exited with 2 and printed '1 fill shape overlapping or touching a drawn shape'
    cmd_pending_unmasked  exited with 1 and printed 'CMD_PENDING set with no command outstanding'

The figures equal run 72's: setup +0.389 ns at slow, hold +0.091 ns at
fast, 17.26 mW, drop 0.089% on VDD and 0.088% on VSS, 49,165 synthesized
cells, and the record in ``fix/signoff.csv``. TM2.c is the only open item,
the pending row with its 'tool:' reason, so release 4.2 fails the release
bars as release 4.1 did. The report checks passed: the drop share, the
self-test's power (18.56 mW) and drop, and the power counted by accesses
(20.53 mW), each with its damaged inputs caught. The whole target took
6,098 s. The lock item reads no locked files from inside the
release copy, and ``signoff lock`` in the working tree passes.
