===========================================
Runs 67 and 68: release 4.1 from checkouts
===========================================

1 Runs
======

Run 67 took a clean checkout of commit 14f911b with an empty ``HOME``,
rebuilt release 4.0 in its copy (``make base-check-4.0``, equal to
``sp/release-4.0.sha256``) and release 4.1's fill stage, final stage and GDS
(``make fill-gds``), then moved to b090d26 and ran ``make signoff
SIGNOFF_FLAGS=--record``, which made again what the commits between had
changed (the GDS, whose fill step now writes no timestamps, and the views).
The planted faults' first lines (commit a2da815) were copied into its copy
before the sign-off read them. Run 68 took an empty checkout of b090d26,
moved to a2da815 before its release 4.1 copy was made, and ran the same
command from nothing. Both final DEF and GDS files are equal::

    2d66e48bbd784f877d8c8b39296f8e31abdcc24c9bbb026f691712edd9150459  final/npd.def
    8524573e0393605f30cdb39c92286310b4bcb6e2fbb917639065ef360d5d1792  final/npd.gds

These are ``fill/release-4.1.sha256``, and the DEF is run 66's. Release
4.0's final layout took 8 minutes to rebuild and the fill stage 21 minutes.

2 Own checks
============

Every own check of release 4.1 passed in run 67, among them::

    check_fill: PASS
    9 of 9 faults caught
    compare_footprint: PASS, outline, pins, macros and keep-out are equal
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS
    XPROP PASS
    LANES 1: latency 27 cycles, bound 32, PASS
    UPSTREAM_CYCLES 7, top level 7 at LANES 1, PASS
    GATE CHECK PASS
    MBIST FAULTS PASS 17 of 17 cases as expected, 12 s
    phase_power: the 32-repetition mix draws 20.75 mW, within 26.46 mW
    phase_power: the self-test draws 27.34 mW by accesses, within the accumulation phase's 31.31 mW
    access_counts: PASS, every count equals the schedule's
    check_slack: PASS
    drop_share: VDD 0.0990% (1.190 mV at u_regs.carrier_cfg[192]$_DFFE_PP0P_), share 0.10%: pass
    drop_share: VSS 0.0493% (0.591 mV at u_timing_search.sum_q[1]$_DFF_PP0_), share 0.10%: pass

3 Sign-off
==========

Run 67's sign-off passed every check but two::

    OPEN  drc          3 of 4 items passed, 2060 s
    ERROR faults       2 of 3 items passed, 133 s
            error fill_on_signal_wire: the command prints 'overlapping or touching a drawn shape' without the fault too
    SIGNOFF FAIL npd_125_fill (not signed off): 28 passed; failed: faults; open: drc; not applicable: lock, frozen, levels, record

The DRC's only marker is TM2.c, the pending row. The signal-wire fault's
expected words were those of the fill check's passing line as well; the entry
now expects the failing count (``1 fill shape overlapping or touching a drawn
shape``, commit 14e6548). Run 68's sign-off had read its configuration before
that change and ended the same way (28 passed, faults failed on that entry,
DRC open on TM2.c), with equal figures.

A faults-only run on run 67's layout at commit 14e6548 (``signoff run
signoff/npd_125_fill.toml -D build=build/npd --only faults`` with an
``--out`` of its own) then caught all three planted fill faults::

    metal3_unfilled the command exited with 2 and printed 'Metal3 holds no fill'
    fill_on_signal_wire the command exited with 2 and printed '1 fill shape overlapping or touching a drawn shape'
    fill_in_keepout the command exited with 2 and printed 'keep-out holds 1 shape'
    PASS  faults       3 of 3 items passed, 115 s

The sign-off's figures, written to ``fill/signoff.csv`` by run 67, equal run
66's: setup +0.385 ns at slow, hold +0.094 ns at fast, 17.06 mW, 49,290
synthesized cells. The self-test's own run read 18.21 mW and a drop of
0.0991% on VDD and 0.0582% on VSS, within the block's share, and the power
counted by accesses is 20.33 mW.
