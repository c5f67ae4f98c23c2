=================================================
Run 10: sign-off of the layout on the new flow
=================================================

1 Runs
======

The new flow (platform Liberty, open extraction, ECO stage, spare cells,
hand-off checks) was signed off twice before the clean-checkout run.

=====  ==========  ==========================================  ==============================
Run    Commit      Layout                                      Verdict
=====  ==========  ==========================================  ==============================
10a    after       Spare flops on the nearest clk_core leaf,   FAIL: record (power 26.21 mW
       be7d27c     several a leaf; no timer hook; rows up to   against 24.47 recorded); every
                   the keep-out (``build/next``)               other check passed
10     0362d38     The release candidate (``build/npd``,       FAIL: record (power 25.52 mW
                   ``make signoff``)                           against 24.47 recorded); 31
                                                               checks passed
=====  ==========  ==========================================  ==============================

Run 10a was made from the working tree between commits be7d27c and 84ba97a.

Between the two, the density measurement of run 10a's GDS found the NWell and
pSD of the filler cells beside the keep-out 0.24 and 0.07 um inside it; the
rows now end 0.96 um short of the keep-out, and the GDS holds nothing there
but the boundary marker. The timing models then asked 39 ps more hold than
the layout needs at the replay controls, which the hook of the layout tool
cured (run 06). Two spare flops on one clock leaf made its registers 0.4 ns
late, and a leaf now takes one at most (run 07).

The only failure left is the record check: the power moved by 4% with the new
layout, more than the 2% that the check allows against ``runs/signoff.csv``.
The clean-checkout run 11 records the new figures.

2 Excerpts of run 10
====================

The verdict and the lines of the timing, electrical and drop checks of run 10
are these.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 286 s
   PASS  ir           2 of 2 items passed, 460 s
           note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 160 points of power.sources
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 25 s
           note: 4 faults are planted only at a release
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 25.521, recorded as 24.465 (within 0.489)
   SIGNOFF FAIL npd (not signed off): 31 passed; failed: record; not applicable: frozen, levels

The worst path of each mode at its corner:

.. code-block:: text

   func  slow  setup  +0.4316  u_combiner.comb_data[130] -> u_beam_transform.g_twiddle[1].g_point[1].g_general.product_re_q[23]
   func  fast  hold   +0.0881  replay_data[195] -> u_replay_in.beat_data[195]
   shift slow  setup  +18.1459 scan_lockup_0 -> u_reset_sync_core.stage1
   shift fast  hold   +0.0881  replay_data[195] -> u_replay_in.beat_data[195]

The static drop was 0.589 mV (0.049%) on VDD and 0.473 mV (0.039%) on VSS, for
25.52 mW at the typical corner on the workload. DRC ran the kit's main and
extra rules with no marker; the SRAMs are black boxes there, and density was
not checked (``make density`` measures it for the integration notes).

The project's own checks of ``make signoff`` all passed: the floorplan and
scan check of the placed and routed layouts, the scan shift of every chain of
the final netlist, the four-state reset run, the lane latency bench (27
cycles of 32 at one lane), the abstract check with its nine damaged copies
and the model check at both corners with its four damaged inputs.
