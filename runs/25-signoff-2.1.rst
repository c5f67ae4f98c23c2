====================================
Run 25: sign-off of release 2.1
====================================

1 Run
=====

``make lp-signoff SIGNOFF_FLAGS=--record`` built release 2.1 in its copy, ran
the project's own checks and then the whole sign-off of
``signoff/npd_125_lp.toml`` in both modes. It ran on the tree of commit
e1f8b0b with the release's fault patches of ``lp/faults/`` rewritten and the
documents in progress; the layout is run 24's (same final DEF). Every own
check passed, and the run ended as follows::

    PASS  slack        36 of 36 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 408 s
            note: survivor 101 (control): rtl/npd_lane.sv:152: g_lane[0].u_lane.acc_read_hop6 is never reset
    PASS  drc          3 of 3 items passed, 1570 s
            note: density was not checked
    PASS  faults       4 of 4 items passed, 43 s
            note: 4 faults are planted only at a release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npd_125_lp: 30 passed; not applicable: lock, frozen, levels, record

The record went to ``lp/signoff.csv``. The lock check is not applicable in
the copy; ``signoff lock`` in the project's own tree passes. The run took 34
minutes, with the DRC slowed by a phase power run beside it.

2 Figures
=========

The main figures are compared with release 2.0's in the following table.

=========================  =============  =============
Figure                     2.0 (run 19)   2.1 (run 25)
=========================  =============  =============
Clock period               8.00 ns        8.00 ns
Setup, slow                +0.560 ns      +0.628 ns
Hold, fast                 +0.096 ns      +0.093 ns
Synthesized cells          47,480         45,682
Standard cell area         763,988 um²    753,990 um²
Wire length                2.79 m         2.73 m
Power, typical             28.10 mW       18.02 mW
Static drop                0.063%         0.072%
Mutants caught             30/30, 19/20   30/30, 19/20
Coverage, lines and        99.7%, 99.2%   99.7%, 99.2%
branches
=========================  =============  =============

The mutant survivor is release 2.0's, a lost reset of a register that every
operation loads before a read can use it. The drawn mutants touched one line
of release 2.1's change, the lost reset of a read strobe flop, which was
proved to change no output. The sign-off's rtl check proved the next state of
4,145 of 4,526 registers and found no difference in 64 random runs of 20,000
cycles for the rest.

3 Power
=======

The power by class and by unit (``make lp-power-table``, from this run's
instance table) is given in the following table against run 23, in mW.

======================  =====  =====
Item                    2.0    2.1
======================  =====  =====
Flops                   13.39  6.98
Clock network           7.25   4.29
Logic                   4.54   4.17
SRAM macros             2.93   2.58
Leakage                 0.01   0.01
Replay input            1.56   0.39
Combiner                3.80   0.59
Beam transform          0.71   0.72
Corner turn             1.36   1.32
Lane                    1.69   1.33
Timing search           6.84   6.57
Sequencer               0.59   0.47
Report                  0.34   0.03
Register file           0.74   0.13
Beam-group macros       2.70   2.35
Bank read registers     1.07   0.23
Free tree buffers       5.00   2.28
Total                   28.10  18.02
======================  =====  =====

The phase power of the same layout (``python3 scripts/phase_power.py
build/lp OUT --carriers 2,5 --threads 6 --signoff REPORT --mix-limit 26.46``,
with the whole-run window) is given in the following table, in mW.

==============  ======  =====  =============  =====  ===========  =====
Window          Cycles  Flops  Clock network  Logic  SRAM macros  Total
==============  ======  =====  =============  =====  ===========  =====
Whole run       590650  6.97   4.29           4.17   2.58         18.02
Accumulation 2  24564   9.67   4.64           4.46   7.90         26.69
Search 2        49214   5.79   4.12           4.03   0.17         14.12
Accumulation 5  24564   9.67   4.64           4.44   7.90         26.66
Search 5        49214   5.81   4.12           4.03   0.17         14.14
==============  ======  =====  =============  =====  ===========  =====

The whole run equals the sign-off's 18.021 mW. The accumulation draws 26.68
mW (2.0: 36.69 mW) and the search 14.13 mW (2.0: 25.86 mW). At 32
repetitions the mix is 22.49 mW against 33.08 mW, 32% less, within the limit
of 26.46 mW. The phases mixed at 8 repetitions read 18.31 mW, 1.6% above the
whole run. The energy table stands in the integration notes, section 15.

4 Gate check
============

``make lp-gate-check`` on the workload (590,651 ``clk_core`` cycles) gave
the following open shares, with no load missed and no beam-group word
written without a read::

    gate                             open    loads  open % loads/open  bar %
    u_replay_in.u_beat_gate         61868    61440   10.47      0.993  11.50
    u_sequencer.u_window_gate       61868        8   10.47      0.000  11.50
    u_combiner.u_partial_gate       49169    49152    8.32      1.000   9.20
    u_combiner.u_total_gate         12305    12288    2.08      0.999   2.30
    u_bgbuf_p0_l0.u_read_gate       49169    49152    8.32      1.000   9.20
    u_bgbuf_p1_l0.u_read_gate       24593    24576    4.16      0.999   9.20
    u_accbank_l0_h1.u_read_gate     49169    49152    8.32      1.000   9.20
    u_accbank_l0_h6.u_read_gate     24593    24576    4.16      0.999   9.20
    u_report.u_word_gate               46       29    0.01      0.630   0.10
    u_regs.u_config_gate               26       16    0.01      0.615   0.10
    g_lane[0].u_lane.u_clock_gate  147840   147776   25.03      1.000  27.50

The other read gates equal their pairs. With the fault
``report_word_gate_valid`` the check fails (``GATE FAIL u_report.u_word_gate
cycle 73816 of clk_core: load due with the gate closed``), and so do 11 of
the locked bench's 12 runs. Hand-made mutants of the changed lines were run
on the locked bench and the gate check, as listed in the following table.

==============================================  ==========================  ===========================
Mutant                                          Locked bench                Gate check
==============================================  ==========================  ===========================
Each enable stuck at 0 (ten gates)              Caught (11 or 12 runs)      Caught, loads missed
Each enable stuck at 1 but the partial sums'    Survives, no port changes   Caught, open share over bar
Partial sums enable stuck at 1                  Caught (11 runs)            Caught
Reset term dropped, core banks (seven)          Survives                    Caught, closed in reset
Reset term dropped, configuration gate          Caught (workload, axi)      Caught
``unread`` stuck at 0                           Survives                    Caught, 24,576 unread words
``unread`` stuck at 1                           Caught (11 runs)            Caught by the bench verdict
Lane narrowing removed                          Survives                    Caught, 33.29% open
Read strobe delayed a cycle                     Caught (11 runs)            Caught, loads missed
==============================================  ==========================  ===========================

A mutant that only opens a gate more, or drops the reset term where the
reset value equals the simulator's start value, changes no port; the gate
check catches every one of them.
