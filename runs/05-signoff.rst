====================================
Run 05: whole sign-off of the layout
====================================

1 Setup
=======

The sign-off command ran in full on the layout of run 04, in both modes and
at the slow, typical and fast corners, with ``--record`` (commit 83b9535, RTL
frozen at f98684d). It took 26 minutes, most of it in the DRC deck.

2 Result
========

The run ended with this verdict::

    SIGNOFF PASS npd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main items are given in the following table.

=========================================  ===================================================
Item                                       Figure
=========================================  ===================================================
setup, func, slow                          +0.592 ns, combiner to a transform twiddle product
hold, func, fast                           +0.121 ns, replay_data[97] to its port register
setup, shift, slow                         +18.30 ns, lockup latch to the core reset synchronizer
port skew, clk_core, slow                  0.070 ns (at most 0.5), 517 port registers
clock slew, typical                        57 ps (at most 150)
static drop, VDD / VSS                     0.051% / 0.042% (at most 3%), at the 176 and 160 feed points
power, workload                            24.5 mW
DRC                                        862 KLayout rules, no marker
LVS                                        0 opens, 0 shorts
=========================================  ===================================================

3 Earlier full runs
===================

The first full run, on the two-lane layout, failed ten checks. Seven of them
(rtl, equiv, structure, crossings, power, ir and the final gate simulation)
could not read the final netlist, because the scan stitching gave the lockup
latch's net the latch's own name. parasitics flagged the same net, routing a
Metal1 spacing marker, and the bench the configuration-latch bug of the reps
run. The second, at one lane, failed only structure (the lockup latch, the
constant AXI responses and the unread address and data bits, now listed with
reasons) and record. Both runs had their supplies over every strap; this run
feeds them at the top level's crossings.

4 Not checked
=============

The DRC deck did not check metal density, and both SRAM macros are black
boxes to DRC and LVS. The rtl check rests on 20,000 random cycles for 382 of
15,512 compare points in the transform's twiddle products. One mutant
survived (a lost reset of the lane's accumulator-read hop select): the
register is loaded by every operation before a read can use it, so no test
can tell it apart.

5 Rebuild
=========

``make signoff`` in a clean checkout of commit eccdcf4 rebuilt the level from
synthesis to GDS, passed both floorplan checks, the scan shift of the final
netlist, the four-state reset run and the lane latency bench, and ended with::

    SIGNOFF PASS npd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check then compared its figures with runs/signoff.csv and passed.
