==============================================
npd NPRACH beamspace detector: release history
==============================================

npd has eight releases, which the README lists with their commits, runs and
make targets (README, section 2). Each was signed off from a clean checkout
of its commit, and each stays buildable from the present tree: release 1.0 in
the tree itself, every later release in a copy of the project under
``build/`` with its patches applied. A release's sign-off target rebuilds it
and signs it off again. For releases 2.0 to 3.1 it first holds the final DEF
and GDS to the hashes recorded at the release, for release 1.1 it holds the
base to release 1.0's hashes, and CI holds release 1.0 to its own.

CI keeps every step of releases 1.0, 1.1 and 2.0, because each guards what
the later releases stand on: the flow scripts are shared by all of them, and
the base checks hold 1.0's, 2.0's, 2.1's, 3.0's and 3.1's layouts to their
recorded hashes after every change of those scripts. The benches, lane
latency and gate check steps of releases 2.1, 3.0 and 3.1 are not run: their
RTL and bench patches are frozen in ``lp/``, ``compact/`` and ``bist/``,
release 4.0's steps exercise the same scripts and checks, and the flows of
2.1, 3.0 and 3.1 run inside their base checks.

1 Release 1.0
=============

Release 1.0 is npd at 115 MHz in an outline of 2,347.20 by 1,564.92 um, with
eight SRAM macros. The RTL was frozen at commit f98684d with that outline,
and the design plan's freeze record (section 9.5) lists the changes since.

Release 1.0 is commit b862c5c. ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of it rebuilt the level and its views, passed every check of
the project's own, and ended with SIGNOFF PASS under the release bars,
including the six planted faults of the project's own checks (run 12). The
release's abstract and timing models are committed in ``views/``, and every
sign-off run checks them against the views just built.

The targets of the specification against the measured figures of run 11, at
commit 0362d38, are given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 1.0 (run 11)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers
workload
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench)
Clock, both modes          no negative slack at         setup +0.432 ns,
                           115 MHz                      hold +0.088 ns
Port registers             near the mean arrival        0.064 ns of 0.5 ns
Cells                      46,806 planned by unit       46,352 (1% under); first
                           (design plan, section 7.1)   estimate 32,000
Outline                    3:2, 46% utilization,        2,347.20 x 1,564.92 um,
                           die area <= 3,673,200 um2    3,673,180 um2
Keep-out                   H/4 square, north-east       393.12 um, empty on all
                                                        layers
Layers                     Metal1 to TopMetal1          nothing on TopMetal2
Scan                       8 chains within 10%          563 to 564 flops (0.2%)
Static IR drop             <= 3% of 1.2 V per rail      0.049% VDD, 0.039% VSS
Power, typical, workload   no target                    25.52 mW at 8.70 ns
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 within 2 ps (run 06)
Spare cells                about 1% of logic cells      468 in 39 groups (1.0%)
=========================  ===========================  ============================

The clock insertion that the top level balances to is 1.565 ns (``clk_core``)
and 1.538 ns (``clk_cfg``) at slow, 0.678 and 0.647 ns at fast, on average at
the registers (run 08 and the integration notes, section 3).

Release 1.0's RTL, testbench, cases, scripts and sign-off configuration
(``signoff/npd.toml``) stay in this tree as they were, so that make rebuilds
its layout unchanged. ``make base-check`` builds it and compares the final DEF
and GDS with the SHA-256 hashes that run 12 gave (``eco/release-1.0.sha256``);
CI runs it on every change. ``make signoff-1.0`` signs release 1.0 off from
this tree, with ``SIGNOFF_FLAGS`` as for ``make signoff``, and ``make views``
writes its hand-off views, which ``make release-views`` copies into
``views/``. In run 16 a clean checkout of the release 1.1 commit ran ``make
signoff-1.0`` and ended with SIGNOFF PASS, with run 11's figures and release
1.0's hashes, and run 22 did the same from the release 2.0 tree.

For release 1.0, ``make test`` runs the model's unit tests, the sign-off
command on the testbench and its mutants, synthesis, floorplan, power grid
and placement, the floorplan and scan check, the equivalence check of the
placed netlist against the RTL and the early sign-off of the placed layout.

Closed for release 1.0: the specification (design plan and interface
specification), the reference model, the full-size RTL at ``LANES`` = 1, the
testbench with ten runs passing, coverage and mutants, the constraints of
both modes, the layout from synthesis to GDS with scan, spare cells and the
routed ECO stage, the flow's timing within 2 ps of sign-off's, and the
hand-off views with their own checks (integration notes). Open, besides the
general items that every release shares (README, section 3):

* One mutant survives, a lost reset of the lane's accumulator-read hop select.
  The register is loaded by every operation before a read can use it, so no
  test can tell it apart.
* The sign-off's rtl check rests on random cycles for 382 of 15,512 compare
  points in the transform's twiddle products.

2 Release 1.1
=============

Release 1.1 is commit 3aa77f1. It changes two functions and keeps every base
layer of release 1.0 (design plan, section 9).

* Summary word bit 56 is ``SAT``, 1 when at least one accumulator add of the
  window clipped. A collecting register in the lane is set by a clip and
  cleared by the lane's first writes, and a holding register copies it when
  the window's search starts, so that a summary word waiting at a stalled
  port keeps its own flag.
* The ``ID`` register reads 0x4E504432, so that software tells the metal
  revision from 1.0's 0x4E504431.

The RTL change is ``eco/rtl.patch``, and the model, case and testbench change
``eco/bench.patch``. make applies both to a copy of the project in
``build/eco``, where ``flow/change.tcl`` connects 16 spare cells of 7 groups
on the 1.0 final layout and routes the touched nets again on Metal2 and
Metal3 (run 13). The copy is signed off with ``eco/npd-1.1.toml``, whose
frozen table holds the base layers, placement, pins, pin order, outline and
clock tree, and Via3 to TopMetal1. ``make eco-TARGET`` makes any target in the
copy (``eco-final``, ``eco-report``, ``eco-views``, ``eco-equivalence``).

The spare cells used and left are listed in ``doc/spares.rst``: 16 of 468
used (2 flops, 2 multiplexers, 3 AND, 3 OR, 1 NAND, 2 inverters, 3 buffers).
Timing before and after the change is given in the following table
(sign-off, slack in ns).

=================================  ============  ============
Figure                             Release 1.0   Release 1.1
=================================  ============  ============
Setup, slow, functional mode       +0.432        +0.294
Hold, fast, functional mode        +0.088        +0.088
Clip path, setup at slow (flow)    none          +1.485
Summary bit 56 path (flow)         none          +0.308
=================================  ============  ============

The frozen check found 0 cells added, removed, resized or moved, and 41 nets
rerouted (34 by the change stage, 7 neighbours moved by the router). The
masks to be made again, from ``make masks``, are given in the following
table; the router was allowed Metal2 and Metal3 alone, and the Metal1 and
Via1 changes are the via stacks on the cells' pins.

=====  ==============  ==============  ============  ==================  ================
Layer  Name            Shapes removed  Shapes added  Placements removed  Placements added
=====  ==============  ==============  ============  ==================  ================
8/0    Metal1.drawing  0               0             23                  39
10/0   Metal2.drawing  118             362           79                  267
19/0   Via1.drawing    0               0             23                  39
29/0   Via2.drawing    0               0             56                  228
30/0   Metal3.drawing  59              224           56                  228
=====  ==============  ==============  ============  ==================  ================

The runs of the release are 13 (first routing of the change), 14 (sign-off,
recorded) and 15. In run 15 a clean checkout of commit 3aa77f1 ran ``make
signoff SIGNOFF_FLAGS=--release``, rebuilt release 1.0 equal to its hashes,
made release 1.1 equal byte for byte to run 14's and ended with SIGNOFF PASS
under the release bars, all six planted faults caught. The abstract is
release 1.0's, byte for byte, and the timing models of release 1.1 are
committed in ``views/1.1/``. In run 21 a clean checkout of the release 2.0
commit ran ``make signoff-1.1``, rebuilt release 1.0 equal to its hashes,
made release 1.1 equal byte for byte to run 14's and ended with SIGNOFF
PASS.

The targets of the specification against the measured figures of run 14, at
commit bb5f08c, are given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 1.1 (run 14)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers,
workload                                                summary bit 56 checked
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench)
Clock, both modes          no negative slack at         setup +0.294 ns,
                           115 MHz                      hold +0.088 ns
Port registers             near the mean arrival        unchanged tree (frozen)
Cells                      46,806 planned by unit       1.0's cells, 16 spare cells
                           (design plan, section 7.1)   connected; RTL synthesizes
                                                        to 46,450
Outline                    3:2, 46% utilization,        unchanged (frozen)
                           die area <= 3,673,200 um2
Keep-out                   H/4 square, north-east       393.12 um, empty on all
                                                        layers
Layers                     Metal1 to TopMetal1          change on Metal1 to Metal3
Pins and abstract          release 1.0's                abstract byte for byte
                                                        1.0's
Scan                       8 chains within 10%          563 to 564 flops (0.2%),
                                                        2 new registers not scanned
Static IR drop             <= 3% of 1.2 V per rail      0.049% VDD, 0.039% VSS
Power, typical, workload   no target                    25.52 mW at 8.70 ns
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 14 ps (+0.308 against
                                                        +0.294 ns)
Spare cells                about 1% of logic cells      452 left
=========================  ===========================  ============================

Release 1.1 keeps release 1.0's clock tree, and its clock report gives the
same insertion (section 1). ``make signoff-1.1`` rebuilds release 1.0 in the
copy, equal to its hashes, and signs release 1.1 off there with its mask
comparison. ``make eco-views`` writes release 1.1's hand-off views, and
``make release-views-1.1`` copies its timing models into ``views/1.1/``. For
release 1.1, ``make test`` runs the patched model's tests, the comparison of
the 1.1 cases with 1.0's, the 1.1 testbench with its mutants and coverage,
the base check and the equivalence check of the 1.1 final netlist against
the 1.1 RTL.

Closed for release 1.1: the change with its own sign-off, and the testbench
with twelve runs passing. Open, besides release 1.0's items:

* Release 1.1's two new registers are not on a scan chain, which leaves the
  stuck-at faults of 10 cells untested by scan (integration notes, section 13).
* Release 1.1's worst setup path (+0.294 ns) runs through two 340 um wires to
  and from the spare group nearest the report register.
* The sign-off's rtl check rests on random cycles for 386 of 15,518 compare
  points.

3 Release 2.0
=============

Release 2.0 is release 1.1's function closed at 125 MHz (8.00 ns, with
``clk_cfg`` at 16.00 ns), a drop-in replacement for the 115 MHz macro in the
same slot (design plan, section 10). Its outline, keep-out, layers, pins,
pin order and pin positions are release 1.0's, and it is a new layout from
synthesis on, so every mask is new. It is built in a copy of the project in
``build/grade`` with release 1.1's patches and ``grade/rtl.patch`` and
``grade/bench.patch`` applied, and signed off with ``signoff/npd_125.toml``,
which includes the locked ``signoff/npd_125.limits.toml``. ``make
grade-TARGET`` makes any target in the copy (``grade-final``, ``grade-views``,
``grade-report``, ``grade-path-classes``, ``grade-bank-reads``).

Release 1.1's RTL first went through the flow at 8.00 ns unchanged (run 17),
and no path failed, at placement or in the final layout. The RTL changes are
therefore only those that finding G1 of the design review asks for, and they
leave the netlist as it was:

* The stage counts upstream of the lanes stand in the package
  (``UPSTREAM_CYCLES`` = 7), and the sequencer's drain wait is that count
  plus one, so a stage added upstream raises it.
* The assertion ``search_after_upstream`` holds that the search never starts
  while a slot lies between its fifth beat and the lanes.

The layout places each macro data pin's read register beside the pin with no
buffer between (run 18), and the clock leaves take seven registers so that
every spare flop finds a leaf. The transform keeps its two data ranks
(finding G3), and no cycle is added. The drain bench (``tb/run_drain.sh``)
replays a window whose last slot alone clips, with its last fifth beat 22
cycles late; it passes on the grade and fails on a copy with three stages
added upstream and the wait left at 8. The lane latency bench takes the
upstream count from the package and fails when the drain bench measures
another. The twelve runs of the locked release 1.1 testbench pass unchanged.
Both ``SAT`` registers, which were spare flops off the chains in release 1.1,
are scan flops on the grade's chains.

Timing before and after by path class is given in the following table
(slow corner, setup slack in ns from the flow's extraction, which met
sign-off within 1 ps).

===========  =============  ===============  ===============
Class        Run 17, 1.1    Run 19, 2.0      Release 1.0 at
             RTL at 8.00    final            8.70 (run 11)
             ns, final
===========  =============  ===============  ===============
Bank reads   +0.757         +0.864           n/a
Transform    +0.512         +0.559           +0.432
Ports        +0.720         +0.462           n/a
Clock gates  +1.576         +4.115           n/a
Others       +0.781         +0.688           n/a
===========  =============  ===============  ===============

Release 1.0's run reports its worst path alone, the transform's. The
grade's targets against the measured figures of run 19, at commit c00e88b,
are given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 2.0 (run 19)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers,
workload                                                summary bit 56 checked
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench,
                                                        count held to the top)
Clock, both modes          no negative slack at         setup +0.560 ns,
                           125 MHz                      hold +0.096 ns
Port registers             near the mean arrival        report outputs +0.462 ns,
                                                        the least port slack
Bank reads                 register within about 100    13 to 26 um, up to
                           um, under 15 fF, no logic    9.4 fF, none (run 19)
Cells                      47,487 planned by unit       47,480 synthesized
                           (design plan, section
                           10.4)
Outline                    3:2, 46% utilization,        the same, 3,673,180 um2,
                           die area <= 3,673,200 um2    46.2%
Keep-out                   H/4 square, north-east       393.12 um, empty on all
                                                        layers
Layers                     Metal1 to TopMetal1          nothing on TopMetal2
Pins and abstract          drop-in for release 1.0      1.0's but for antenna
                                                        values
Scan                       8 chains within 10%          551 to 577 flops (4.6%)
Static IR drop             <= 3% of 1.2 V per rail      0.063%
Power, typical, workload   no target                    28.10 mW at 8.00 ns
Power, 32 repetitions      no target, the reference     33.08 mW (run 23)
(phase method)             of later releases
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 within 1 ps (+0.559
                                                        against +0.560 ns)
Spare cells                about 1% of logic cells      468 in 39 groups (1.0%)
=========================  ===========================  ============================

The grade's clock insertion is 1.721 and 1.689 ns at slow, 0.714 and 0.709 ns
at fast (run 19, integration notes, section 14). ``make signoff-2.0``
rebuilds the grade in its copy, holds its final DEF and GDS to the hashes of
runs 19 and 20 and signs it off, and ``make grade-views`` writes its hand-off
views, which ``make release-views-2.0`` copies into ``views/2.0/``. For
release 2.0, ``make test`` runs the sign-off command on the grade's testbench
with its mutants and coverage (the lock check included), the lane latency and
drain benches, the flow through placement at 8.00 ns, the floorplan and scan
check, the equivalence check of the placed netlist and the early sign-off,
and carries the grade on to its final layout and GDS to hold them to release
2.0's recorded hashes (``make base-check-2.0``).

Closed for release 2.0: every target of the grade's limits, the whole
sign-off in both modes and under the release bars, the own checks, the
findings G1 to G3, the views and the integration notes. Open, besides the
items that the grade shares with release 1.0 (metal fill, the rtl check's
random points, the SRAM-based estimates):

* In release 2.0 the drain wait could be 6 to 9 cycles with the same search
  start, since the last slot keeps the lanes busy past it; a hand-made
  mutant of 6, 7 or 9 therefore survives every bench and is not a fault at
  the ports. A wait of 5 fails the drain bench and the locked gaps run.
* The sign-off's rtl check rests on random cycles for 383 of 15,518 compare
  points.

The spare table of the grade is ``doc/spares-2.0.rst``. The abstract and
timing models are committed in ``views/2.0/``; the abstract equals release
1.0's line for line but for its antenna values (``make
grade-compare-abstract``). The runs of the release are 17 (first run), 18
(read registers, sign-off of the layout with release 1.1's RTL), 19 (sign-off,
recorded) and 20. Release 2.0 is commit b2f023e. In run 20 a clean checkout of
it ran ``make signoff SIGNOFF_FLAGS=--release`` and ended with SIGNOFF PASS
under the release bars, all seven planted faults caught, with a final DEF and
GDS equal byte for byte to run 19's.

4 Release 2.1
=============

Release 2.1 is release 2.0 with its typical power cut by more than a fifth
(design plan, section 11). Its slot, function, register map, clocks, port
budgets and cycle counts are release 2.0's, and it is a new layout from
synthesis on. It is built in a copy of the project in ``build/lp`` with the
patches of releases 1.1 and 2.0 and then ``lp/rtl.patch`` and
``lp/bench.patch`` applied, and signed off with ``signoff/npd_125_lp.toml``,
which includes the locked ``signoff/npd_125_lp.limits.toml``. ``make
lp-TARGET`` makes any target in the copy.

Release 2.0's power was measured by unit, class and phase before the RTL was
changed (run 23). Of its 28.1 mW, 13.4 mW were in flops, most of them clocked
in every cycle while they held, and 7.3 mW in the clock network. The RTL
changes follow from those figures:

* Clock gates on the banks that hold in most cycles, each defined by its
  flops' load condition: the replay beat register (1.56 mW), the window
  context, the combiner's partial sums and output (3.80 mW), the eight bank
  read registers (1.07 mW), the report word and the register file's
  configuration (0.74 mW). Each gate sits at the root of its bank's branch,
  so the tree buffers behind it stop too (5.00 mW in free tree buffers).
* Enables built from flops alone, with the port handshake as the load enable
  inside the gated bank where a bank loads on one (findings P2 and P4).
  Ready, toggle, sticky, counter, state and handshake flops stay free.
* The lane's gate narrowed to product slots (open in 25.0% of the cycles
  against 33.3%), and the beam-group writes of the last group of each
  repetition dropped, since no product reads them (finding P3).

The gates of the transform, the corner turn and the timing search stay as
they were. The twelve runs of the locked testbench pass unchanged, and the
final netlist is proved equal to the RTL. ``make lp-gate-check`` holds each
gate's open cycles against its bank's loads on the workload, and fails on a
gate that misses a load (the planted fault ``report_word_gate_valid``) or
opens beyond its expected share. Power before and after is given in the
following table (sign-off workload, typical corner, 8.00 ns, in mW; phases
from ``make lp-phase-power``).

=========================  =============  =============
Item                       2.0 (run 23)   2.1 (run 25)
=========================  =============  =============
Flops                      13.39          6.98
Clock network              7.25           4.29
Logic                      4.54           4.17
SRAM macros                2.93           2.58
Leakage                    0.01           0.01
Total, workload            28.10          18.02
Replay input               1.56           0.39
Combiner                   3.80           0.59
Lane                       1.69           1.33
Bank read registers        1.07           0.23
Register file              0.74           0.13
Report                     0.34           0.03
Free tree buffers          5.00           2.28
Accumulation phase         36.69          26.68
Search phase               25.86          14.13
Mix at 32 repetitions      33.08          22.49
=========================  =============  =============

Timing before and after by path class is given in the following table (slow
corner, setup slack in ns from the flow's extraction, final layouts).

===========  ===============  ===============
Class        2.0 (run 19)     2.1 (run 25)
===========  ===============  ===============
Bank reads   +0.864           +0.802
Transform    +0.559           +0.628
Ports        +0.462           +0.444
Clock gates  +4.115           +2.776
Others       +0.688           +0.761
===========  ===============  ===============

The clock gates' worst enable now starts at the core reset synchronizer,
since each new gate is also open in reset (design plan, section 11.3); the
functional enables have more slack. The skew among the ``clk_core`` sinks is
0.156 ns at slow (2.0: 0.142 ns), and hold at fast +0.093 ns.

The targets against the measured figures of run 25, at commit e1f8b0b, are
given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 2.1 (run 25)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers,
workload                                                summary bit 56 checked
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench,
                                                        count held to the top)
Clock, both modes          no negative slack at         setup +0.628 ns,
                           125 MHz                      hold +0.093 ns
Port registers             near the mean arrival        report outputs +0.444 ns,
                                                        the least port slack
Bank reads                 register within about 100    13 to 24 um, up to
                           um, under 15 fF, no logic    8.9 fF, none
Cells                      47,487 planned for 2.0       45,682 synthesized
                           (design plan, section
                           10.4)
Outline                    3:2, 46% utilization,        the same, 3,673,180 um2,
                           die area <= 3,673,200 um2    45.9%
Keep-out                   H/4 square, north-east       393.12 um, empty on all
                                                        layers
Layers                     Metal1 to TopMetal1          nothing on TopMetal2
Pins and abstract          drop-in for release 2.0      2.0's but for antenna
                                                        values
Scan                       8 chains within 10%          565 to 566 flops (0.2%)
Static IR drop             <= 3% of 1.2 V per rail      0.072%
Power, typical, workload   <= 22.5 mW                   18.02 mW at 8.00 ns
Power, 32 repetitions      a fifth below 2.0's, by      22.49 mW (-32%)
(phase method)             the same method
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 within 1 ps (+0.628
                                                        against +0.628 ns)
Spare cells                about 1% of logic cells      468 in 39 groups (1.0%)
=========================  ===========================  ============================

``make signoff-2.1`` rebuilds release 2.1 in its copy, holds its final DEF and
GDS to the hashes of runs 25 and 26 and signs it off, with the abstract
against release 2.0's. ``make lp-views`` writes its hand-off views, which
``make release-views-2.1`` copies into ``views/2.1/``. ``make test`` carries
release 2.1 to its final layout and GDS and holds them to the hashes of runs
25 and 26 (``make base-check-2.1``).

Closed for release 2.1: every target of its limits, with power at 18.02 mW
against the goal of 22.5 mW; the 32-repetition mix a third below release
2.0's; the whole sign-off in both modes and under the release bars; the own
checks, the gate check and the phase power among them; findings P1 to P4;
the views and the integration notes (section 15). Open, besides the items
that release 2.1 shares with release 2.0:

* In release 2.1, 34 of the 39 spare flops hang on a gated leaf, because
  most leaves now lie behind a gate (2.0: 24). A metal fix that needs a
  register on the free clock has five flops to choose from; the spare table
  names each flop's gate.
* The port class of the path-class tables before release 3.0 (+0.444 ns for
  release 2.1 above) was read with the port budgets' reference register
  chosen before the tree counted as built. Read as the sign-off reads it,
  release 2.1's ports have +0.817 ns (section 5). The sign-off's own slack
  was not affected.
* The sign-off's rtl check proves the next state of 4,145 of 4,526 registers
  and runs 64 random runs of 20,000 cycles for the rest.

The spare table is ``doc/spares-2.1.rst``, and the abstract and timing models
are committed in ``views/2.1/``; the abstract equals release 2.0's line for
line but for its antenna values. The runs of the release are 23 (power of
release 2.0), 24 (first layout and sign-off), 25 (sign-off, recorded) and 26.
In run 26 a clean checkout of commit b5ad203 ran ``make signoff
SIGNOFF_FLAGS=--release`` and ended with SIGNOFF PASS under the release bars,
all eight planted faults caught, with a final DEF and GDS equal byte for byte
to run 25's. From the same commit, ``make signoff-2.0``, ``signoff-1.1`` and
``signoff-1.0`` each rebuilt their release equal to its recorded hashes and
ended with SIGNOFF PASS (runs 27 to 29).

5 Release 3.0
=============

Release 3.0 is release 2.1 in a compact outline for the next radio-unit die
(design plan, section 12). Its RTL, function, register map, clock gates,
clocks, port budgets, cycle counts, scan and power goal are release 2.1's,
and no report called for an RTL change. It is a new layout from the floorplan
on and not a drop-in for the 2.x macros: the outline, the pin positions
(interface specification, section 10), the abstract and the clock insertion
are new. It is built in a copy of the project in ``build/compact`` with
release 2.1's patches, where ``flow/config_compact.tcl`` follows the grade's
settings, and signed off with ``signoff/npd_125_compact.toml``, which
includes the locked ``signoff/npd_125_compact.limits.toml``. ``make
compact-TARGET`` makes any target in the copy.

The outline is 1,989.60 by 1,326.78 um, 2,639,762 um² against 3,673,180 um²
(28% less), at an aspect of 1.500 and 65.00% starting utilization, with the
same 393.12 um keep-out. The accumulator banks stand in a north and a south
strip, and the beam-group banks of each lane as a pair in the east column,
facing a channel that opens west to the band. The floorplan was judged at
placement and global route before any detailed routing, as given in the
following table (slow corner; overflow as GCells over capacity).

====  =========================================  ========  ======  ======
Run   Arrangement                                Overflow  Placed  Global
                                                           (ns)    route
                                                                   (ns)
====  =========================================  ========  ======  ======
30    The architecture's first arrangement       1         +0.043  +0.664
31    Lower channel widened for the report port  4         +0.074  +0.658
32    TopMetal1 with all its tracks              1         +0.074  +0.710
33    Column 4.80 um inside the core edge        0         +0.089  +0.636
34    Spare groups by the register file and in   0         +0.089  +0.698
      the pocket by the keep-out
====  =========================================  ========  ======  ======

Each change was read from the congestion report and the route guides: the
report port's wires and the banks' shared controls crossed the column on
TopMetal1, the only vertical layer over the banks, and up the core margin
beside it. The die-area goal was met with the first arrangement, so no
other arrangement was needed for it. Against release 2.1 the transform is
as crowded as before (wires at 0.585 of the supply against 0.579, mean) and
the corner turn a little more (0.636 against 0.561), with no violation
after routing. Timing by path class before and after is given in the
following table (slow corner, setup slack in ns; placed on ideal clocks,
final from the flow's extraction, both releases read with the same script).

===========  ==========  ==========  ==========  ==========
Class        2.1 placed  3.0 placed  2.1 final   3.0 final
===========  ==========  ==========  ==========  ==========
Bank reads   +0.502      +0.502      +0.802      +0.819
Transform    +0.298      +0.089      +0.628      +0.624
Ports        +0.208      +0.284      +0.817      +0.811
Clock gates  +3.458      +3.750      +2.776      +2.723
Others       +0.260      +0.136      +0.761      +0.670
===========  ==========  ==========  ==========  ==========

The denser placement costs the transform 0.2 ns before the tree, which the
repair on global routes wins back. The tree is shorter: the mean insertion of
``clk_core`` at slow is 1.658 ns (2.1: 1.785 ns) with a skew of 0.122 ns
(0.156 ns), and hold at fast is +0.093 ns. Power before and after is given in
the following table (sign-off workload, typical corner, 8.00 ns, in mW).

=========================  =============  =============
Item                       2.1 (run 25)   3.0 (run 34)
=========================  =============  =============
Flops                      6.98           6.96
Clock network              4.29           3.82
Logic                      4.17           4.19
SRAM macros                2.58           2.58
Leakage                    0.01           0.01
Total, workload            18.02          17.54
Timing search              6.57           6.53
Lane                       1.33           1.33
Corner turn                1.32           1.34
Beam transform             0.72           0.73
Free tree buffers          2.28           1.86
Accumulation phase         26.68          26.12
Search phase               14.13          13.68
Mix at 32 repetitions      22.49          21.97
=========================  =============  =============

The static drop is 0.082% on VDD and 0.057% on VSS with the 2.x strap pitch
and the feed points of the integration notes, section 16.1, within the
block's share of 0.1% a rail (finding C3). The 45 spare groups (540 cells)
add groups in each channel, beside the report register, in the southwest
corner and in the pocket by the keep-out, so that every register class lies
within 185 um of a group (finding C2, ``doc/spares-3.0.rst``). The
floorplan check holds the aspect range, the halos and the channels (finding
C1) and fails on the planted fault ``compact/faults/macro_in_halo.patch``.

The targets against the measured figures of run 34, at commit 991579f, are
given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 3.0 (run 34)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers,
workload                                                summary bit 56 checked
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench,
                                                        count held to the top)
Clock, both modes          no negative slack at         setup +0.624 ns,
                           125 MHz                      hold +0.093 ns
Port registers             near the mean arrival        ports +0.811 ns, read
                                                        with the tree built
Bank reads                 register within about 100    13 to 50 um, up to
                           um, under 15 fF, no logic    10.4 fF, none
Cells                      47,487 planned for 2.0       45,682 synthesized
                           (design plan, section
                           10.4)
Outline                    65%, <= 2,640,000 um2,       1,989.60 x 1,326.78 um,
                           aspect 1.48 to 1.58          2,639,762 um2, 65.0%
Keep-out                   393.12 um, over H/4,         393.12 um (the level's),
                           north-east                   empty on all layers
Layers                     Metal1 to TopMetal1          nothing on TopMetal2
Pins and abstract          new (not a drop-in for       new, same edges and
                           2.0 and 2.1)                 order
Scan                       8 chains within 10%          565 to 566 flops (0.2%)
Static IR drop             block 0.1% of the chip's     0.082% VDD, 0.057% VSS
                           3% of 1.2 V per rail
Power, typical, workload   <= 22.5 mW                   17.54 mW at 8.00 ns
Power, 32 repetitions      a fifth below 2.0's, by      21.97 mW (-34% of 2.0)
(phase method)             the same method
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 within 1 ps (+0.624
                                                        against +0.624 ns)
Spare cells                about 1% of logic cells      540 in 45 groups (1.2%)
=========================  ===========================  ============================

``make signoff-3.0`` rebuilds release 3.0 in its copy, holds its final DEF and
GDS to the hashes of runs 34 and 35 and signs it off. ``make compact-views``
writes its hand-off views, which ``make release-views-3.0`` copies into
``views/3.0/``. ``make compact-trial`` routes the compact floorplan globally
after the clock tree with overflow allowed, ``make compact-congestion`` draws
and measures its congestion by GCell, and ``make compact-power-table`` gives
the last sign-off's power by unit and class. ``make test`` carries release
3.0 to its final layout and GDS and holds them to the hashes of runs 34 and
35 (``make base-check-3.0``).

Closed for release 3.0: every target of its limits, with the die area at
2,639,762 um² against the goal of 2,640,000 um² and power at 17.54 mW
against 22.5 mW; the whole sign-off in both modes and under the release bars;
the own checks, among them the floorplan, the gate check, the phase power,
the spare distances and the drop share; findings C1 to C3; the views and the
integration notes (section 16). Open, besides the items that release 3.0
shares with release 2.1:

* In release 3.0, 43 of the 45 spare flops hang behind a gate (release 3.1:
  none), and the corner turn is a little more crowded than in release 2.1
  (see above).

The abstract and timing models are committed in ``views/3.0/``. The runs of
the release are 30 to 32 (global route trials), 33 (first routed layout and
sign-off), 34 (sign-off, recorded) and 35. In run 35 a clean checkout of
commit 9b8de93 ran ``make signoff SIGNOFF_FLAGS=--release`` and ended with
SIGNOFF PASS under the release bars, all eight planted faults caught, with a
final DEF and GDS equal byte for byte to run 34's. From the tree of commit
83aca56, which differs from it only in the header of one fault patch, ``make
signoff-2.1``, ``signoff-2.0``, ``signoff-1.1`` and ``signoff-1.0`` each
rebuilt their release equal to its recorded hashes and ended with SIGNOFF PASS
(runs 36 to 39).

6 Release 3.1
=============

Release 3.1 is release 3.0 with a built-in self-test of the eight SRAM
macros, started and read over AXI4-Lite (design plan, section 13; interface
specification, section 11). A controller runs March C- over all 512 words of
each macro with a solid and a checkerboard background, a single-port and a
two-port macro at once, through the macros' own BIST pins; a collar at each
macro drives those pins and compares the bank's existing read register with
the expected word. The two-port macros read port A in the cycle in which port
B writes the word read before (finding B1), and a check mode makes one chosen
bit of one chosen read fail, so that the comparator, the sequence and every
field of the first-fail record can be proved at the ports (B2). The release
is a drop-in for release 3.0: outline, keep-out, macros, pins, supply pins
and abstract are release 3.0's. It is built in a copy in ``build/bist`` with
release 2.1's patches and ``bist/rtl.patch`` and ``bist/bench.patch``, where
``flow/config_bist.tcl`` follows the compact outline's settings, and signed
off with ``signoff/npd_125_bist.toml``, which includes the locked
``signoff/npd_125_bist.limits.toml``. ``make bist-TARGET`` makes any target
in the copy.

The self-test's targets against the measured figures are given in the
following table (run 43 unless named).

=====================================  ==================================  ==========================================
Target                                 Specification                       Release 3.1
=====================================  ==================================  ==========================================
Start to done                          <= 70,000 cycles of ``clk_core``    40,967 cycles (0.33 ms); the bench's figure
                                                                           40,970 to the status read that sees DONE
Power during the test (phase method)   <= 26.12 mW (accumulation, run 34)  14.06 mW; 21.0 mW mean and 24.3 mW with
                                                                           both macros running, counted by accesses
Static drop during the test            <= 0.1% a rail                      0.062% VDD, 0.048% VSS
Memory fault check                     every fault found with its macro    18 of 18 cases as expected (stuck at 0 and
                                       and address, fault-free passes      1, transition, aliases, coupling, port-B
                                                                           write, port-B write disturbing a read)
Check mode                             exactly the chosen record           single-port and two-port macro, down
                                                                           element near address 511, checkerboard
Drop-in for 3.0                        final DEF and abstract equal        equal (``make bist-pin-check``,
                                                                           ``bist-compare-abstract``)
Spare flops                            one on the free clock in each       45 of 45 on ungated leaves
                                       group
=====================================  ==================================  ==========================================

The RTL adds 2,617 cells to release 3.0's 45,689 (48,306 synthesized): the
controller 724, each collar about 225, the register file 176. The same
outline therefore starts at 67.3% utilization instead of 65.0%. The
collars' pin registers are placed beside the BIST pins that they drive, in
the east column's channels for the beam-group banks; their comparators are
left to the placer, since pulled to the pin edges they crowded the strips'
edges and the channels' mouths on global routes (run 41). Timing by path
class before and after is given in the following table (slow corner, setup
slack in ns; placed on ideal clocks, final from the flow's extraction).

===========  ==========  ==========  ==========  ==========
Class        3.0 placed  3.1 placed  3.0 final   3.1 final
===========  ==========  ==========  ==========  ==========
Bank reads   +0.502      +0.502      +0.819      +0.873
Transform    +0.089      +0.055      +0.624      +0.566
Ports        +0.284      +0.061      +0.811      +0.749
Clock gates  +3.750      +2.857      +2.723      +0.713
Self-test    n/a         +1.987      n/a         +1.631
Others       +0.136      +0.170      +0.670      +0.708
===========  ==========  ==========  ==========  ==========

The ``BIST_EN`` pins, which the kit's Liberty leaves without a check, are
bounded in the constraints and met with 3.10 ns to spare (B4). The spare
flops now stay on ``clk_core`` while the tree is built, so that each lands on
an ungated leaf, and the self-test's gated branch reaches every macro; the
mean insertion at slow is 1.970 ns (3.0: 1.658 ns) and the registers' skew
0.159 ns (0.122 ns), the sign-off's skew 0.203 ns (0.223 ns), with hold at
fast +0.098 ns. Power and drop before and after are given in the following
table (typical corner, 8.00 ns, in mW).

=========================  =============  =============
Item                       3.0 (run 34)   3.1 (run 43)
=========================  =============  =============
Flops                      6.96           7.26
Clock network              3.82           4.45
Logic                      4.19           4.14
SRAM macros                2.58           2.58
Leakage                    0.01           0.01
Total, workload            17.54          18.43
Timing search              6.53           6.39
Free tree buffers          1.86           2.59
Self-test (controller and  n/a            0.05
collars)
Accumulation phase         26.12          27.35
Search phase               13.68          14.40
Mix at 32 repetitions      21.97          23.03
Self-test phase            n/a            14.06
Drop VDD, workload         0.082%         0.063%
Drop VSS, workload         0.057%         0.049%
=========================  =============  =============

The deeper tree and the 45 spare flops now clocked in every cycle cost about
0.9 mW on the workload, within the goal of 22.5 mW. The first layout's drop
on VDD was 0.1215%, over the block's share, from a clock leaf buffer at the
end of rails that hang 86 um beyond their strap west of the east column; a
short VDD strap there is carried on as a wire of the net, not a pin, and the
drop fell below release 3.0's (run 42, design plan section 13.11).

The targets against the measured figures of run 43, at commit 739dc8d, are
given in the following table.

=========================  ===========================  ============================
Target                     Specification                Release 3.1 (run 43)
=========================  ===========================  ============================
Detections, 8-repetition   bit for bit with the model   bit for bit, 8 carriers,
workload                                                summary bit 56 checked
Throughput                 slot cycles x lanes <= 16    15.992 x 1
Timing search              <= 50,000 cycles             49,215 cycles
Slot latency (one lane)    <= 32 cycles                 27 cycles (lane bench,
                                                        count held to the top)
Clock, both modes          no negative slack at         setup +0.567 ns,
                           125 MHz                      hold +0.098 ns
Port registers             near the mean arrival        ports +0.749 ns, read
                                                        with the tree built
Bank reads                 register within about 100    12 to 28 um, up to
                           um, under 15 fF, no logic    8.8 fF, none
Cells                      47,487 planned for 2.0       48,306 synthesized
                           (design plan, section
                           10.4)
Outline                    65%, <= 2,640,000 um2,       3.0's, 67.3% with the
                           aspect 1.48 to 1.58          self-test's cells
Keep-out                   393.12 um, over H/4,         393.12 um (the level's),
                           north-east                   empty on all layers
Layers                     Metal1 to TopMetal1          nothing on TopMetal2
Pins and abstract          drop-in for release 3.0      3.0's but for antenna
                                                        values (drop-in)
Scan                       8 chains within 10%          631 to 632 flops (0.2%)
Static IR drop             block 0.1% of the chip's     0.063% VDD, 0.049% VSS
                           3% of 1.2 V per rail
Power, typical, workload   <= 22.5 mW                   18.43 mW at 8.00 ns
Power, 32 repetitions      a fifth below 2.0's, by      23.03 mW (-30% of 2.0)
(phase method)             the same method
DRC, LVS                   clean                        no marker, no open or short
Flow against sign-off      within 50 ps                 within 1 ps (+0.566
                                                        against +0.567 ns)
Spare cells                about 1% of logic cells      540 in 45 groups (1.1%)
=========================  ===========================  ============================

``make signoff-3.1`` rebuilds release 3.1 in its copy, holds its final DEF and
GDS to the hashes of runs 43 and 46 and signs it off. ``make bist-views``
writes its hand-off views, which ``make release-views-3.1`` copies into
``views/3.1/``. ``make test`` carries release 3.1 to its final layout and GDS
and holds them to the hashes of runs 43 and 46 (``make base-check-3.1``).

Closed for release 3.1: every target of its limits; the whole sign-off in
both modes; the own checks, among them the pin and abstract comparison with
release 3.0, the memory fault check, the gate check with the self-test's
gate, the phase power with the self-test phase and the self-test's own power
and drop run; findings B1 to B5; the views and the integration notes
(section 17). Open, besides the items that release 3.1 shares with release
3.0 and its power counted by accesses (README, section 3):

* Release 3.1's sign-offs leave the mutant of the self-test's ``BIST_EN``
  drive flop without its reset alive (runs 42 and 43). It changes nothing at
  the ports, because the self-test's gate is open during the core's reset and
  the flop clears on the first edge of any reset of the specified length.
  Run 42 also left a lane's busy flag that misses its first four stages,
  which changes nothing either, since the drain wait covers those stages
  (the same reason as release 2.0's drain wait).
* Counted by accesses, the self-test draws 21.0 mW on average and 24.3 mW
  with both macros running, still under the bound; the accumulation phase
  that sets the bound is read low in the same way (design plan, section
  13.7).
* Release 3.1's self-test added 2,617 cells against the plan's 1,500 (each
  collar compares and encodes all 32 bits), so it starts at 67.3%
  utilization against the plan's 66%, and its clock tree is deeper than
  release 3.0's (skew 0.159 ns against 0.122 ns among the registers). The
  collars' comparators are placed by the placer between the read registers
  and the controller; only their pin registers sit at the macros' pin
  edges.

The abstract and timing models are committed in ``views/3.1/``. The runs of
the release are 40 (first layout), 41 (collar placement), 42 (first sign-off),
43 (sign-off, recorded), 44 and 46 (release). In run 46 a clean checkout of
commit 8dcf7fb ran ``make signoff SIGNOFF_FLAGS=--release`` and ended with
SIGNOFF PASS under the release bars, all eleven planted faults caught, with a
final DEF and GDS equal byte for byte to run 43's; run 44, on commit 7ba88e2,
had stopped on the build of the planted floorplan fault
(``runs/44-release-3.1.rst``). From the release 3.1 tree ``make signoff-3.0``,
``signoff-2.1``, ``signoff-2.0``, ``signoff-1.1`` and ``signoff-1.0`` each
rebuilt their release equal to its recorded hashes and ended with SIGNOFF PASS
(runs 45 and 47 to 50).

7 Release 4.0
=============

Release 4.0 is release 3.1 with every bank on a single-port macro of the kit
that holds two beams a word, in an outline of 1,834.56 by 1,220.94 um (design
plan, section 14; interface specification, section 12). The two accumulator
banks ``u_accbank_l0`` and ``u_accbank_l1`` are RM_IHPSG13_1P_512x64 macros
(beams 2k and 2k + 1 of one candidate and hop distance a word), and the four
beam-group banks are RM_IHPSG13_1P_256x48 macros (beams 2k and 2k + 1 of one
subcarrier a word): 583,604 um² of macros against 921,480 um². A lane writes a
beam-group pair in the odd beam's cycle and reads the previous group's pair in
the even beam's, and reads an accumulator pair one cycle ahead of release
3.1's even-beam read, so that accumulator reads fall in odd cycles and writes
in even ones (finding S1); the wrapper asserts that no bank is read and
written in one cycle. The self-test keeps release 3.1's rules on six macros,
one accumulator and one beam-group macro at a time, with 6-bit failing-bit
fields (S2) and ``ID`` 0x4E504434. It is built in a copy in ``build/sp`` with
release 3.1's patches and ``sp/rtl.patch`` and ``sp/bench.patch``, where
``flow/config_sp.tcl`` holds the outline's settings, and signed off with
``signoff/npd_125_sp.toml``, which includes the locked
``signoff/npd_125_sp.limits.toml``. ``make sp-TARGET`` makes any target in
the copy.

The targets of release 4.0 against its measured figures, and what is closed
and open for it, stand in the README (sections 1 and 3). The figures of run
52, the first whole sign-off, are those of run 53.

Timing by path class before and after is given in the following table (slow
corner, setup slack in ns; placed on ideal clocks, final from the flow's
extraction; release 3.1 from runs 43 and 44 read with the same script).

===========  ==========  ==========  ==========  ==========
Class        3.1 placed  4.0 placed  3.1 final   4.0 final
===========  ==========  ==========  ==========  ==========
Bank reads   +0.502      +0.644      +0.873      +1.080
Transform    +0.055      +0.098      +0.566      +0.551
Ports        +0.061      +0.453      +0.749      +0.724
Clock gates  +2.857      +2.904      +0.713      +2.214
Self-test    +1.987      +0.851      +1.631      +0.977
Others       +0.170      +0.065      +0.708      +0.385
===========  ==========  ==========  ==========  ==========

The mean insertion of ``clk_core`` at slow is 1.921 ns (3.1: 1.970 ns) and its
skew among the registers 0.149 ns (0.159 ns); the sign-off's own skew is
0.248 ns (0.203 ns), with its clock slew at most 63.5 ps. Power before and
after is given in the following table (typical corner, 8.00 ns, in mW; the
phases by ``make sp-phase-power``, with the macros by the analysis and, in
the last rows, counted by accesses; release 3.1's phases counted by accesses
come from its layout of runs 43 and 46, and its workload from run 55).

===================================  ===============  =============
Item                                 3.1 (run 43)     4.0 (run 53)
===================================  ===============  =============
Flops                                7.26             7.74
Clock network                        4.45             4.52
Logic                                4.14             4.18
SRAM macros                          2.58             0.59
Leakage                              0.01             0.01
Total, workload                      18.43            17.03
Timing search, with its branch       6.39             6.95
Lane, with its branch                1.32             1.44
Banks' read registers                0.25             0.32
Accumulation phase                   27.35            23.65
Search phase                         14.40            14.85
Mix at 32 repetitions                23.03            20.72
Self-test phase                      14.06            18.19
Workload, macros by accesses         20.96            20.30
Accumulation, macros by accesses     34.17            31.28
Self-test, macros by accesses        21.82            27.31
Drop VDD, workload                   0.063%           0.069%
Drop VSS, workload                   0.049%           0.046%
===================================  ===============  =============

The macros make half the accesses of release 3.1 for the same work, since each
moves two beams, and the workload's power falls by 1.4 mW by the analysis and
0.7 mW counted by accesses. The search costs 0.56 mW more, since it holds two
64-bit words and selects each beam's half. The self-test runs two macros at a
time in half the time of release 3.1, and so draws more, still below the
accumulation phase counted the same way.

``make signoff`` builds release 4.0 in its copy and signs it off, and ``make
test`` runs its bench, flow and checks through placement (README, section 4).
``make base-check-4.0`` holds a rebuilt release 4.0 to the hashes of runs 53
and 54 (``sp/release-4.0.sha256``). ``make sp-views`` writes its hand-off
views, which ``make release-views-4.0`` copies into ``views/4.0/``.

The runs of the release are 51 (first layouts), 52 (first whole sign-off,
failed on two planted-fault entries alone), 53 (sign-off, recorded) and 54
(release). Runs 52 to 54 built run 51's last layout again, byte for byte.
Release 4.0 is commit f379bdf, from which runs 53 and 54 were made. From the
release 4.0 tree ``make signoff-3.1``, ``signoff-3.0``, ``signoff-2.1``,
``signoff-2.0``, ``signoff-1.1`` and ``signoff-1.0`` each rebuilt their
release equal to its recorded hashes and ended with SIGNOFF PASS (runs 55 to
60, ``runs/55-earlier-releases-from-4.0.rst``).

Run 61 held the workload's macro reads and writes to the access schedule
(design plan, section 14.12), and four of the seven mutants that survive the
sign-off fail that check. Run 62 timed CI with its steps in groups side by
side, 560 s. Runs 63 and 64 signed release 4.0 off again under the release
bars with the check's planted fault. Run 63 failed only because two planted
faults' copies lacked a generated case file, and run 64 passed with all
thirteen faults caught, its final DEF and GDS equal to the recorded hashes.

Open and noted for release 4.0, and so for release 4.1, which keeps its
netlist and placement, are the following items.

* Release 4.0's sign-off passes the mutant bars at 26 of 30 and 17 of 20, with seven survivors that no port can show
  (runs 52 and 53). Tried against the project's checks (run 61), the four extra bank reads (a beam-group read hit,
  two accumulator read hits with the lane compare stuck and an extra search read) fail the access count check, and
  the two accumulator read hits the gate check too. The read gate stuck open and the self-test's ``mode`` register
  without its reset fail the gate check. One bit of one collar's check-mode inversion fails no check: only a
  self-test aimed at that very bit of ``u_accbank_l0`` would show it (the bench aims at bits 63 and 16 of that
  macro, and checking all 64 bits would take 64 self-tests).
* At two lanes, release 4.0's pacing takes a late fifth beat one cycle later where an odd stretch would break the
  even slot distance that the accumulator banks need; the 125 MHz grade runs at one lane, where pacing is release
  3.1's.
* Release 4.0's placer put the timing search in the southeast and the lane in the northeast rather than as the plan
  drew them; the worst path (+0.385 ns) lies inside the search's new pair-read logic, less margin than release 3.1's
  +0.567 ns.
* Release 4.0's die is the largest under the limit (2,239,888 of 2,240,000 um²); the band is 4% smaller than release
  3.1's and its trials left no routing margin to give away at 65.0% (run 51).
* The power analysis takes the macros' access energy from their Liberty by the state of their enables, which it
  treats as independent, and so counts a macro that accesses in every cycle at about a third. Counted by accesses,
  release 4.0 draws 20.30 mW and release 3.1 20.96 mW on the sign-off workload (runs 53 and 55), within the goal of
  22.5 mW, so releases 2.1 to 3.1, whose macros make the same accesses, are not over it. The phase method's
  32-repetition mix counted that way reads 25.85 mW for release 4.0 and 27.62 mW for release 3.1, over the mix limit
  of 26.46 mW for 3.1. That limit is set by release 2.0's figure from the analysis, so the check stays on the
  analysis's figures.
* The static drop was computed with the feed points that the integration notes assume (TopMetal2 straps every 200
  um); another strap plan at the top level needs ``make sp-power-sources`` and a new run. The power and the drop
  rest on the SRAMs' typical Liberty and abstract, and are estimates (integration notes, section 12). The block's
  share of the drop (0.1% a rail) is a project check on the sign-off's report, since the locked limit of 3% cannot
  be tightened in the configuration (an included limit cannot be set again).
* The sign-off's rtl check rests on 20,000 random cycles for 386 of release 4.0's 17,078 compare points (run 64; the
  release history gives releases 1.0 to 2.1, and releases 3.0 and 3.1 have no count). Its DRC leaves out metal
  density and the inside of the SRAM macros; the block carries no fill, and ``make density`` shows which density
  minima the top level's fill must meet (integration notes, section 8).
* A gate whose flops keep a load enable of their own changes no port when it opens more often than its bank loads,
  so the locked bench cannot see it. That holds for every gate but the combiner's two (``u_combiner.u_partial_gate``
  and ``u_combiner.u_total_gate``), whose enables are their banks' whole load conditions, so that an over-open one can
  change a report word. The gate check bars each gate's open share at its expected share plus a tenth. Hand-made
  mutants with an enable stuck at 1 failed that bar and passed the locked bench for each of release 2.1's gates
  outside the combiner (run 25) and for the read gate of ``u_bgbuf_p1_l1`` (run 61); none was made for the self-test
  gate. The gate check and the drain bench reach inside the design, so they run as the project's own checks and not
  as the sign-off's extra benches.
* Synthesis warns that before any reset the netlist's clock gates give an unknown where the RTL has a value. The
  sign-off's gate-level runs from random and all-ones starts and the four-state reset run pass; nothing is judged
  before reset.
* The phase powers come from short windows, whose mix at 8 repetitions reads above the whole run by the same method
  (4.9% in release 2.0, run 23, and 1.6% in release 2.1, run 25); they compare the releases and the repetition
  counts, and the workload goal is judged on the whole run.
* Two self-test cases are not reachable from the ports: fails of two macros in the same cycle (the lower macro is
  recorded) and a real fault ahead of the check mode's chosen read. ``START_PENDING`` lasts at most 4 cycles, shorter
  than a bus write, so a refusal for it alone cannot be shown at the ports; the bench reads it set and refuses the
  earliest second start.

8 Release 4.1
=============

Release 4.1 is release 4.0 with fill on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1 (design plan, section 15; design review, rows F1 to F5), a drop-in
for release 4.0: the same RTL, netlist, outline, keep-out, macros, pins and
abstract. It is built in a copy in ``build/fill`` with release 4.0's patches
and ``fill/eco.patch``. The copy starts from release 4.0's stages up to the
repair and from its final layout, which the fill stage first holds to
``sp/release-4.0.sha256``. The fill stage (``flow/fill.tcl``,
``flow/config_fill.tcl``, ``scripts/fill_shapes.py``) tiles each fill-cell
run of 4 sites or more again with decap cells, draws the metal fill from the
GDS of that layout and puts it into the database, and ``scripts/add_fill.py``
adds the Activ and GatPoly fill to the GDS's top cell. The release is signed
off with ``signoff/npd_125_fill.toml``, which includes the locked
``signoff/npd_125_fill.limits.toml``, release 4.0's limits with the kit's
density rules on.

The densities before and after fill, as the sign-off's density deck reads
them (runs 65 and 66), are given in the following table in percent of the
outline; the lowest window is from ``scripts/fill_budget.py`` on the same
GDS files, over 800 by 800 um windows at a 400 um step.

==========  =======  ==========  ==========  ===============
Layer       Minimum  4.0 (65)    4.1 (66)    4.1, lowest
                                             window
==========  =======  ==========  ==========  ===============
Activ       35       32.42       37.99       31.63
GatPoly     15       19.64       20.42       15.69
Metal1      35       28.29       39.53       33.12
Metal2      35       15.76       36.37       30.39
Metal3      35       18.56       36.57       31.46
Metal4      35       19.54       36.89       31.80
Metal5      35       10.21       35.69       32.12
TopMetal1   25       11.23       25.98       21.22
TopMetal2   25       0.00        0.00        0.00
==========  =======  ==========  ==========  ===============

Activ and Metal1 rose mostly with the decap cells (8.55 and 9.10 points, less
the fill cells' 5.29 and 0.79), the metals with fill in the rows (9.9 to
18.7 points) and, on Metal5 and TopMetal1, over the macros (9.86 and 4.29).
The halos added 0.5 to 2.3 points on each layer but GatPoly, where the fill
found almost no room (34 um²). The lowest windows lie in
the northeast window that holds the keep-out, counted over the whole window.

The sign-off's extraction does not count fill: the filled and the unfilled
database give the same parasitics, net for net (run 66). With the fill tied
to ground in an extraction of the flow's own, capacitance rises by 12.7%,
setup at slow falls to +0.276 ns and hold at fast to +0.083 ns by the flow's
timer, and the timing models written from that extraction stand beside the
release's as an estimate (``views/4.1/npd_*_grounded.lib``). The release's
own models, written from the sign-off's extraction, equal release 4.0's in
every timing value. No repair was needed.

The runs of the release are 65 (the sign-off's DRC with density on release
4.0's unfilled layout), 66 (first whole sign-off of the filled layout, with
the own checks run beside it), 67 (``make signoff`` from a clean checkout,
recorded), 69 (a later ECO on one added buffer, in a copy) and 70 (CI).
``make base-check-4.1`` holds a rebuilt release 4.1 to the hashes of run 67
(``fill/release-4.1.sha256``).

Open and noted for release 4.1 are the following items.

* TM2.c (TopMetal2 at least 25% of the outline) stays open as the row ``npd_125_fill:drc:rule/TM2.c`` of
  ``signoff/pending``, its reason starting with 'tool:'. The block draws no TopMetal2, which the requirements leave
  to the top level, and the sign-off's density switch runs the kit's chip deck whole, so the rule marks every run
  (0.00% read). The fill check, which finds TopMetal2 empty, stands in, and the top level meets TM2.c over the chip.
  So release 4.1 ends SIGNOFF OPEN and fails the release bars; release 4.0 stays the signed-off release.
* The sign-off's extraction leaves fill out: the filled and the unfilled layout give the same parasitics, net for
  net (``make fill-fill-extraction``, run 66). Its timing, power and drop are those of the block without fill, and
  so are the release's timing models ``npd_slow.lib`` and ``npd_fast.lib``, whose timing equals release 4.0's. The
  flow estimates the fill's effect with the fill tied to ground in an extraction of its own, which adds 12.7% of
  capacitance (clock nets 19.0%). Setup at slow falls from +0.385 to +0.276 ns and hold at fast from +0.086 to
  +0.083 ns by the flow's timer, in both modes (``make fill-ground-fill-check``). The estimate models
  ``npd_slow_grounded.lib`` and ``npd_fast_grounded.lib`` stand beside the release's pair. No path needed a repair,
  so the netlist, placement and routing are release 4.0's (its final DEF hash is checked before fill).
* The plan's Activ tiles in the gaps of fill-cell runs cannot add Activ: a fill cell already holds 36.7% Activ in
  its tie strips, and a tile must keep 1.1 um from the next row's contacts and 1.0 um from the NWell that the row
  above carries into the row. The fill stage therefore tiles each run of 4 sites or more again with the kit's decap
  cells (about 50% Activ), 20,865 of sg13g2_decap_8 and 37,284 of sg13g2_decap_4, which take Activ from 32.42% to
  35.68% before the halo fill. They are spacer cells with no signal pin; their leakage adds 0.03 mW.
* The worst static drop on VDD rose from 0.069% (release 4.0) to 0.099%, within the block's share of 0.1% a rail by
  0.001 points, at the west edge (9.7, 44.9 um). The cause was not traced; the decap cells are the only change of
  the cells.
* Metal5 (35.69%) and TopMetal1 (25.98%) meet their minima by under a point, as the fill stage's targets set them
  (37% and 27% by its own count of drawn shapes, which counts pins the deck leaves out). Metal2 and Metal3 reach
  36.4% and 36.6% of at most about 37.5% that fits outside the macros, whose abstract bars fill on Metal1 to Metal4.
* The final stage's router check counts 423 markers, each a Metal1 to Metal4 fill shape that touches a macro's
  outline, which the macro's abstract obstructs whole. The macros' drawn metal lies at least 0.42 um away, as the
  sign-off's DRC shows, and the shorts trace and the fill check pass. Keeping the fill that spacing off the macro
  outlines would clear them, at the cost of a new fill and record; it was found after runs 66 and 67.
* A later ECO takes out all metal fill first, and the fill stage then runs again on its result (``fill/eco.patch``,
  ``FILL_SOURCE=eco``). Run 69 showed it once in a copy, on one added buffer (``fill/eco_demo.patch``); the release's
  own layout carries no such change.


9 Release 4.2
=============

Release 4.2 is release 4.1 with ``STATUS.CMD_PENDING`` and the ``CMD``
hold-off masked by a sent flag in the register file (design plan, section
16; interface, section 13), so that a core reset no longer shows a command
that the core has taken as pending or holds off the next ``CMD`` write. The
mend is ``fix/rtl.patch`` on release 4.0's RTL, and ``fix/bench.patch`` adds
its check to the bench's resets run. The RTL is laid out again by release
4.0's flow and settings in the copy ``build/fixbase``, whose final layout is
held to ``fix/base-4.2.sha256``, and filled by release 4.1's fill stage in
release 4.2's copy ``build/fix``. The release is signed off with
``signoff/npd_125_fix.toml`` at release 4.1's limits
(``signoff/npd_125_fill.limits.toml``), and ``make base-check-4.2`` holds a
rebuilt release 4.2 to ``fix/release-4.2.sha256``.

The outline, keep-out, macros, pins and pin positions are release 4.0's
(``make fix-pin-check``), and the abstract equals release 4.0's line for line
but for its antenna values (``make fix-compare-abstract``). Every report word
and figure of the bench is release 4.0's: slot cycles 15.992, search 49,218
cycles and self-test 20,488 cycles. The netlist, placement, routing and fill
are new. The layout's figures against release 4.1's are given in the
following table (runs 66 and 72; densities over the outline as the
sign-off's density deck reads them, which ``make density`` equals).

=======================================  ===============  ===============
Figure                                   4.1 (run 66)     4.2 (run 72)
=======================================  ===============  ===============
Synthesized cells                        49,290           49,165
Cell area (um²)                          825,701          832,606
Setup, slow, sign-off (ns)               +0.385           +0.389
Hold, fast, sign-off (ns)                +0.094           +0.091
Setup, slow, fill tied to ground (ns)    +0.276           +0.164
Hold, fast, fill tied to ground (ns)     +0.083           +0.096
Capacitance, fill tied to ground         +12.7%           +12.3%
Power, typical workload (mW)             17.06            17.26
Drop VDD, workload                       0.099%           0.089%
Drop VSS, workload                       0.049%           0.088%
Metal fill shapes                        199,117          205,678
Decap cells (decap_8, decap_4)           20,865, 37,284   20,431, 36,989
Activ, GatPoly (%)                       37.99, 20.42     37.98, 20.34
Metal1 to Metal5 (%)                     39.53 to 35.69   39.50 to 35.69
TopMetal1 (%)                            25.98            25.93
Lowest 800 um window (%)                 30.39, Metal2    30.30, Metal2
Router markers, final stage              423              374
=======================================  ===============  ===============

The runs of the release are 71 (the base layout and its timing), 72 (first
whole sign-off, with the own checks beside it, in the working tree), 73 (a
clean checkout whose layout equalled run 72's byte for byte, stopped in its
sign-off once run 72 had shown two fault entries to be wrong), 74 and 76
(CI, beside the sign-offs and on an idle machine) and 75 (``make signoff``
from a clean checkout, recorded).
