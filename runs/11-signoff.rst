====================================================
Run 11: make signoff from a clean checkout, recorded
====================================================

1 Run
=====

A clean clone of commit 0362d38, with a plain ``build/`` folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It built the level from the RTL to
GDS and the hand-off views (the final DEF equals run 10's byte for byte), ran
every check of the project's own, and then the whole sign-off, which wrote its
figures to ``runs/signoff.csv``. The make target exited 0 after 35 minutes.

The project's own checks printed these verdicts:

.. code-block:: text

   check_floorplan: pass                         (placed layout)
   check_floorplan: pass                         (final layout)
   scan_shift: PASS                              (8 chains of the final netlist)
   XPROP PASS                                    (both resets, four-state)
   LANES 1: latency 27 cycles, bound 32, PASS    (lane latency bench)
   check_lef: PASS                               (and 9 of 9 damaged copies failed)
   PASS                                          (model check, slow and fast)
   FAULT TEST PASS: the check failed on all 4 broken inputs

2 Sign-off report
=================

The verdict, the worst setup and hold path of each mode at its corner, and the
electrical and drop lines are these (``report.json`` of the run).

.. code-block:: text

   SIGNOFF PASS npd: 30 passed; not applicable: lock, frozen, levels, record

   setup/func/slow_1p08V_125C    0.43156 ns, u_combiner.comb_data[130]$_DFFE_PP0P_/Q to
                                 u_beam_transform.g_twiddle[1].g_point[1].g_general.product_re_q[23]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C     0.088134 ns, replay_data[195] to u_replay_in.beat_data[195]$_DFFE_PP0P_/D
   setup/shift/slow_1p08V_125C   18.146 ns, scan_lockup_0/Q to u_reset_sync_core.stage1$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C    0.088134 ns, replay_data[195] to u_replay_in.beat_data[195]$_DFFE_PP0P_/D

   slew/func/slow_1p08V_125C         0 pins over; worst u_accbank_l0_h1.u_macro/A_BIST_DIN[0] 0.4026 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_accbank_l0_h1.u_macro/A_DOUT[14] 44.35 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _2400_/X 8 (at most 8)
   drop/VDD  0.049083 % (at most 3), 0.589 mV at clkbuf_0_clk_core (7.637, 7.107)
   drop/VSS  0.039417 % (at most 3), 0.473 mV at clkbuf_leaf_0_clk_core (1256.4, 699.689)

   PASS  rebuilt      3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The lock check had nothing to compare in the clone, which lies outside the
folder that holds the locked limits; in the working repository
``signoff lock`` passes. The planted faults that rebuild layout stages run
only at a release (run 12). DRC left out density and the inside of the SRAM
macros, and the rtl check rests on random cycles for 382 of 15,512 compare
points, as in run 05.

3 Figures
=========

The recorded figures against run 05's are given in the following table.

======================  ================  ================
Figure                  Run 05            Run 11
======================  ================  ================
Setup slack (slow)      +0.592 ns         +0.432 ns
Hold slack (fast)       +0.121 ns         +0.088 ns
Synthesized cells       46,798            46,352
Cell area               747,467 um²       751,085 um²
Wire length             2.743 m           2.762 m
Power (typical)         24.46 mW          25.52 mW
Static drop VDD, VSS    0.051%, 0.042%    0.049%, 0.039%
======================  ================  ================

The setup slack is 0.16 ns lower than run 05's, on the same kind of path
(combiner to the transform's twiddle products). Before the fix of run 06 the
flow repaired against timing that read 0.43 ns worse than sign-off's and so
left that much more slack; it now repairs against sign-off's own timing and
stops at its margins. The power rose 4%; the layout gained 468 spare cells,
17 ECO buffers and a different clock tree, whose shares were not measured
apart.
