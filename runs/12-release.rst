===============================
Run 12: the release run of 1.0
===============================

1 Runs
======

The release runs were made with ``make signoff SIGNOFF_FLAGS=--release`` from
clean clones, with a plain ``build/`` folder. At a release the sign-off
command also plants the faults marked ``release = true`` in copies of the
project and its build, and its DRC leaves out the kit's extra rules, as it
does for a block of over 10,000 cells.

=====  =======  ===========================================================
Run    Commit   Verdict
=====  =======  ===========================================================
12a    d0e5a5b  SIGNOFF FAIL: faults, 4 of 6 items passed; every other check
                passed, and every own check of ``make signoff``
12     b862c5c  SIGNOFF PASS under the release bars: 31 passed,
                6 of 6 planted faults caught; every own check passed
=====  =======  ===========================================================

Run 12a failed on two of the planted faults:

.. code-block:: text

   ERROR faults       4 of 6 items passed, 220 s
           error model_without_parasitics: the command prints 'OVER at' without the fault too
           error abstract_keepout_closed: the command prints 'lies in the keep-out' without the fault too

Their commands, ``make check-lef`` and ``make check-liberty``, also ran the
checks' own damaged-copy tests, which print these messages on purpose. The
damaged-copy tests became targets of their own (``check-lef-faults``,
``check-liberty-faults``), which ``make signoff`` still runs, and the planted
faults are judged by the plain checks alone (commit b862c5c). The faults of
the floorplan check, the scan shift run, the four-state reset run and the
lane latency bench passed in run 12a.

2 Excerpts of run 12
====================

The verdict, the worst setup and hold path of each mode at its corner, the
electrical and drop lines, and the planted faults of run 12 are these
(``report.json`` of the run). The make target exited 0 after 21 minutes.

.. code-block:: text

   SIGNOFF PASS npd: 31 passed; not applicable: lock, frozen, levels

   setup/func/slow_1p08V_125C   0.43156 ns, u_combiner.comb_data[130]$_DFFE_PP0P_/Q to
                                u_beam_transform.g_twiddle[1].g_point[1].g_general.product_re_q[23]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C    0.088134 ns, replay_data[195] to u_replay_in.beat_data[195]$_DFFE_PP0P_/D
   setup/shift/slow_1p08V_125C  18.146 ns, scan_lockup_0/Q to u_reset_sync_core.stage1$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C   0.088134 ns, replay_data[195] to u_replay_in.beat_data[195]$_DFFE_PP0P_/D

   slew/func/slow_1p08V_125C         0 pins over; worst u_accbank_l0_h1.u_macro/A_BIST_DIN[0] 0.4026 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_accbank_l0_h1.u_macro/A_DOUT[14] 44.35 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _2400_/X 8 (at most 8)
   drop/VDD  0.049083 % (at most 3), 0.589 mV at clkbuf_0_clk_core (7.637, 7.107)
   drop/VSS  0.039417 % (at most 3), 0.473 mV at clkbuf_leaf_0_clk_core (1256.4, 699.689)

   PASS  drc          3 of 3 items passed, 589 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      3 of 3 items passed
   PASS  record       19 of 19 items passed
   PASS  faults       6 of 6 items passed, 230 s
     report_valid_reset          the command exited with 2 and printed 'XPROP report_valid is x'
     abstract_keepout_closed     the command exited with 2 and printed 'lies in the keep-out'
     east_column_r90             the command exited with 2 and printed 'turns its pins away from the core'
     lane_gate_closes_early      the command exited with 1 and printed 'accumulator writes, expected'
     model_without_parasitics    the command exited with 2 and printed 'OVER at'
     transform_gate_test_enable  the command exited with 2 and printed 'flops do not hold their bit'

The own checks of ``make signoff`` printed the same verdicts as in run 11,
and the abstract's nine damaged copies and the model's four broken inputs all
failed as they must. Every figure equals run 11's, and the record check holds
them to ``runs/signoff.csv``. The lock check had nothing to compare in the
clone; DRC left out the kit's extra rules, which run 11 ran with no marker, and
density and the inside of the SRAM macros, as in every run.
