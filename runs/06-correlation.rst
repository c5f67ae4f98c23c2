==============================================
Run 06: timing of the flow against sign-off
==============================================

1 Problem
=========

On the layout of runs 04 and 05 the flow's final stage read setup +0.166 ns at
the slow corner, and sign-off read +0.592 ns. Hold was 33 ps apart at the fast
corner. The worst setup path was the same in both, and the flow's wire loads
and cell delays were about 5 to 10% higher along it. The two reports of that
path are compared in the following table (commit 83b9535, slow corner).

======================================  ================  ================
Point of u_combiner.comb_data[182] to   Flow (run 04)     Sign-off (run 05)
product_re_q[21]
======================================  ================  ================
Load of the launching flop's Q          25.0 fF           22.9 fF
Clock-to-Q (sg13g2_sdfrbpq_2)           0.448 ns          0.439 ns
u_beam_transform._26920_ (xor2_1)       0.482 ns          0.463 ns
Data arrival                            9.617 ns          9.214 ns
Data required                           9.783 ns          9.807 ns
Slack                                   +0.166 ns         +0.592 ns
======================================  ================  ================

2 Cause
=======

The flow and sign-off differed in two inputs, which were taken apart on the
same layout by timing it in the flow's timer with one input changed at a time
(func mode, slow corner).

==========================================================  =============  =============
Cell Liberty and parasitics                                 Setup (ns)     Hold, fast (ns)
==========================================================  =============  =============
Kit release Liberty, flow's own extraction (run 04)         +0.166         +0.088
Kit release Liberty, sign-off's parasitics                  +0.250         +0.083
Platform Liberty, flow's own extraction                     +0.506         +0.112
Platform Liberty, sign-off's parasitics                     +0.591         +0.112
Sign-off (run 05)                                           +0.592         +0.121
==========================================================  =============  =============

* Liberty, 0.34 ns. The flow read the standard-cell Liberty of the kit's
  release (revision 0.1.4). Sign-off reads the flow platform's copy
  (revision 0.1.3), whose delay tables differ in many arcs.
* Extraction, 0.09 ns. The layout tool's own extraction read 2.4% more
  capacitance in total than sign-off's extractor with the same rules file,
  and 7% more on the mean net. Sign-off extracts once with nominal rules and
  scales the capacitance by 1.12 at slow and 0.88 at fast through the SPEF
  unit; the flow scaled the rules' tables, which gave the same factor.
* Early delays, 9 ps of hold. The layout tool takes two inputs of one gate
  that carry the same signal as switching together, which shortens early
  delays; the open timer of sign-off does not.

3 Fix
=====

* Synthesis, layout and the views read the platform's Liberty.
* Routed stages are extracted by the open extractor, with sign-off's rules and
  corner factors, from the stage's DEF (``flow/extract.tcl``). The ECO stage
  and the reports read these files.
* ``flow/report.tcl`` times one mode at one corner in a session of its own,
  with recovery, removal and clock-gate checks on, as sign-off does. The final
  stage's timing comes from these four sessions (``make report``).
* The layout sessions source ``tools/hooks.tcl``, which turns the joint
  switching of a gate's inputs off.

4 Result
========

The flow's reports of the final layout of run 10 (``make report``) and
sign-off on the same layout are compared in the following table.

====================  ============  ============  ============  ============  ============
Mode, corner, check   Flow before   Sign-off      Flow after    Sign-off      Difference
                      (run 04)      (run 05)      (run 10)      (run 10)      after
====================  ============  ============  ============  ============  ============
func, slow, setup     +0.166        +0.592        +0.431        +0.432        -0.8 ps
func, slow, hold      +0.270        +0.343        +0.311        +0.311        +0.7 ps
func, fast, setup     +2.646        +2.761        +2.777        +2.779        -1.9 ps
func, fast, hold      +0.088        +0.121        +0.090        +0.088        +1.5 ps
shift, slow, setup    none          +18.299       +18.146       +18.146       +0.1 ps
shift, slow, hold     none          +0.343        +0.311        +0.311        +0.7 ps
shift, fast, setup    none          +19.071       +19.051       +19.051       +0.0 ps
shift, fast, hold     none          +0.121        +0.090        +0.088        +1.5 ps
====================  ============  ============  ============  ============  ============

Slack in ns. The flow timed no shift mode at its final stage before the fix.

The worst paths of run 10 in both reports are these (slack in ns):

.. code-block:: text

   Mode, corner, check   Report    Start and end                                          Slack
   func slow setup       flow      u_combiner.comb_data[130] -> u_beam_transform.         +0.4308
                                   g_twiddle[1].g_point[1].g_general.product_re_q[23]
                         sign-off  same path                                              +0.4316
   func fast hold        flow      replay_data[195] -> u_replay_in.beat_data[195]         +0.0896
                         sign-off  same path                                              +0.0881
   shift slow setup      flow      scan_lockup_0 -> u_reset_sync_core.stage1              +18.1460
                         sign-off  same path                                              +18.1459
   shift fast hold       flow      replay_data[195] -> u_replay_in.beat_data[195]         +0.0896
                         sign-off  same path                                              +0.0881

The flow's final figures now lie within 2 ps of sign-off's in both modes at
both corners, against the bar of 50 ps.
