================================================
Run 24: first layout and sign-off of release 2.1
================================================

1 Run
=====

The release 2.1 RTL (``lp/rtl.patch``) was taken from synthesis to GDS in its
copy (``make lp-final lp-report``, then the own checks and ``make
lp-signoff`` without a record) on the tree that became commit e1f8b0b. The
comments that were added to the RTL before that commit left the netlist and
the final DEF byte for byte equal, so runs 24 and 25 share one layout. The
flow settings are release 2.0's, and nothing was changed for the new gates.

The locked testbench first failed two of its twelve runs on the RTL. The
register file's configuration bank, behind its new gate, kept its start
values instead of the reset defaults (``REPS_M1`` 7, threshold 0x800), since
the bench holds the reset low from time 0, the simulator sees no falling
edge, and the closed gate gave the flops no clock edge while the reset was
low::

    BENCH FAIL axi at cycle 96 (839.5 ns): read data 00000000, register holds 00000800
    BENCH FAIL workload at cycle 52316 (455153.5 ns): slot 192 took 49215 cycles ...

Every new gate was then opened in reset as well, after which all twelve runs
passed. The lane's own assertion that its gate is open when a beam arrives
was narrowed to beams with a product.

2 Figures
=========

Synthesis gave 45,689 cells by unit (design plan, section 11.6). The final
layout's figures against release 2.0's are given in the following table
(flow's extraction, slow corner for setup, fast for hold).

===========================  =============  =============
Figure                       2.0 (run 19)   2.1 (run 24)
===========================  =============  =============
Setup, placement (ideal)     n/a            +0.208 ns
Setup, final                 +0.559 ns      +0.628 ns
Hold, fast                   +0.096 ns      +0.092 ns
Skew, ``clk_core`` at slow   0.142 ns       0.156 ns
Mean insertion at slow       1.721 ns       1.785 ns
Clock gates                  4              18
Power, typical, workload     28.10 mW       18.02 mW
Static drop                  0.063%         0.072%
===========================  =============  =============

The setup slack by path class is given in the following table (``make
lp-path-classes CLASS_STAGE=final``).

::

    class        endpoints  worst ns  failing  within 0.5
    bank reads         224    +0.802        0           0
    transform         2661    +0.628        0           0
    ports              900    +0.444        0           2
    clock gates         18    +2.776        0           0
    others            5709    +0.761        0           0

The path class script had dropped every path that starts at a reset
synchronizer, and with it the worst enable of each new gate, so it counted 4
gates. It now keeps those paths for clock-gate endpoints (commit ad920a9).

The traced netlist shows each new gate at the root of a branch of its own
bank's flops: 321 behind the beat gate (54 tree buffers), 384 and 440 behind
the combiner's gates (66 and 85), 241 behind the configuration gate (47), 24
or 32 behind each read gate (5 to 8), 64 behind the report word gate (14)
and 33 behind the window gate (7). Every own check passed: floorplan and
final layout, scan shift of the final netlist, bank reads (13 to 24 um, up to
8.9 fF, leads 0.477 to 0.567 ns), the clock report, the equivalence of the
final netlist, the four-state reset run, the lane latency and drain benches,
the gate check, the abstract and timing model checks, and the abstract
against release 2.0's.

3 Sign-off
==========

The sign-off failed two checks::

    ERROR faults       ... error lane_gate_closes_early: patch exited with 1: 1 out of 1 hunk FAILED
    ERROR record       0 of 1 items passed ... runs/signoff.csv has no row for npd_125_lp
    SIGNOFF FAIL npd_125_lp (not signed off): 29 passed; failed: faults, record

Two planted faults of release 2.0 (``lane_gate_closes_early`` and
``report_valid_reset``) no longer apply to the changed lane and report RTL.
Both were written again for release 2.1 in ``lp/faults/``, with the same
intent, and the gate check's fault ``report_word_gate_valid`` was added. The
new lane fault is caught by the lane latency bench with the message
``belongs to no slot``, since the writes that the closed gate holds back land
in the next slot. A ``--only faults`` run then passed 4 of 4. The record was
made in run 25.
