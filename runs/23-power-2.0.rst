=================================================
Run 23: power of release 2.0 by unit and by phase
=================================================

1 Run
=====

This run measures where release 2.0 draws its typical power before any RTL of
release 2.1 is changed. It reads the layout and sign-off of run 20 (final DEF
c879f30f...) and changes nothing in the design. Two scripts were run.

* ``scripts/power_table.py`` sums the sign-off's power by instance
  (``power/instances.tsv`` of the ``npd_125`` sign-off) by unit and by class,
  and holds the total against the report's ``power_mw``.
* ``scripts/phase_power.py`` simulates the final netlist in Verilator with
  the locked testbench's workload run (``+test=workload``, 8.00 ns) and writes
  SAIF for one window of the run at a time. OpenROAD then reports the power of
  each window (``flow/phase_power.tcl``) with the typical cell and SRAM
  Liberty, the final DEF, nominal parasitics and the functional constraints.

The commands were these, from the project's root, with the grade's build copy
in ``build/grade`` and the sign-off's output in ``SIGNOFF``::

    python3 scripts/power_table.py SIGNOFF/power/instances.tsv --report SIGNOFF/report.json
    python3 scripts/phase_power.py build/grade OUT --carriers 2,5 --threads 6 \
        --signoff SIGNOFF/report.json
    python3 scripts/power_table.py OUT/accumulation_2.tsv

The phase run took 4 minutes to build the simulation, 15 minutes for the
whole-workload window and under 2 minutes for each other window, with the
windows side by side, and 2 minutes for the power sessions. A second run from
an empty output folder gave the same figures to the last digit printed.

2 Power by unit and class
=========================

The sign-off's 28.10 mW by unit is given in the following table. A unit is the
first instance name of the path (``g_lane[0].u_lane`` counts as ``u_lane``).
The bank wrappers are split into the macro and the rest of the wrapper, which
is the read registers and their enables. Clock tree buffers are named
``clkbuf_`` by the tree builder after the net that they drive, so a buffer of
a gated branch is listed beside the unit whose gate drives it. The early SRAM
clock's root and delay buffers and the ``clk_cfg`` delay chain
(``sram_clock_*``, ``clk_cfg_delay_*``, 0.06 mW) count as tree buffers.

======================  ======  =====  ========  ========  ========  ==============  ===========
Unit                    Cells   Flops  Flops mW  Logic mW  Total mW  Branch buffers  With branch
======================  ======  =====  ========  ========  ========  ==============  ===========
u_replay_in               1043    322      1.52      0.04      1.56                         1.56
u_combiner                4502    824      3.59      0.21      3.80                         3.80
u_beam_transform         18720   1043      0.36      0.25      0.62            0.10         0.71
u_corner_turn             1234    412      0.92      0.07      1.00            0.36         1.36
u_sequencer                475    123      0.58      0.00      0.59                         0.59
u_hop_gen                  612    114      0.52      0.00      0.52                         0.52
u_lane                    4697    297      0.76      0.63      1.39            0.30         1.69
u_timing_search          12437    786      2.82      2.55      5.37            1.47         6.84
u_report                   359     70      0.34      0.00      0.34                         0.34
u_regs                    1243    291      0.74      0.00      0.74                         0.74
bgbuf macros                 4                                 2.70                         2.70
bgbuf read registers       754     96      0.43      0.02      0.45                         0.45
accbank macros               4                                 0.23                         0.23
accbank read registers    1253    128      0.60      0.02      0.62                         0.62
clock tree buffers         831                                 7.24                         7.24
clock gates                  4                                 0.01                         0.01
scan lockups                 1             0.00      0.00      0.00                         0.00
others                  154403     46      0.18      0.75      0.93                         0.93
total                   202576   4552                         28.10
======================  ======  =====  ========  ========  ========  ==============  ===========

Of the 7.24 mW in tree buffers, 5.00 mW drive the free branches (4.94 mW
``clkbuf_`` and 0.06 mW root and delay buffers) and 2.23 mW the gated
branches: 1.47 mW the search's, 0.36 mW the corner turn's, 0.30 mW the lane's
and 0.10 mW the transform's. The row ``others`` holds the repair buffers
(``rebuffer``, ``fanout``, ``input``, ``max_cap``, 0.74 mW), the 39 spare
flops (0.15 mW), the reset synchronizers and the few registers of the top
module.

The classes are given in the following table against the sign-off report's
figures. Flops are the kit's ``sg13g2_sdfrbpq`` and ``sg13g2_dfrbpq`` cells
and the one lockup latch, the clock network is the tree buffers and the four
``sg13g2_slgcp_1`` gates, and the SRAM macros are the ``RM_IHPSG13`` cells.

=============  ==========  ===============  ===========  ==========
Class          Dynamic mW  With leakage mW  Sign-off mW  Difference
=============  ==========  ===============  ===========  ==========
flops               13.38            13.39        13.39      +0.000
clock network        7.25             7.25         7.25      +0.000
logic                4.53             4.54         4.54      +0.000
SRAM macros          2.93             2.93         2.93      +0.000
leakage              0.01                          0.01      +0.000
total               28.10            28.10        28.10      +0.000
=============  ==========  ===============  ===========  ==========

The classes reconcile exactly, because the sign-off groups its power by the
same rule: a macro first, then a cell on the clock network, then a cell with
state. The lockup latch (0.003 mW) is sequential there and is counted with the
flops here, although the flop count leaves it out.

The unit table of the architecture, section 13 (Release 2.1: power recovery
on the 125 MHz grade) comes from the same data. Its rows agree with the column
"With branch" within 0.01 mW: the timing search's 6.85 mW includes its clock
gate (6.843 + 0.005 mW), and the accumulator banks' 0.86 mW is 0.231 + 0.624
mW. Its 4.94 mW of tree buffers is the free ``clkbuf_`` cells alone. The
table leaves out 0.99 mW: the row ``others`` (0.93 mW), the root and delay
buffers (0.06 mW) and the clock gates (0.01 mW), so its rows add up to 27.11
mW of the 28.10 mW. The flop counts agree row for row.

3 Power by phase
================

Each window is a run of its own, since the simulator's SAIF counts from the
start of the dump to the end of the run. It also gives the duration from time
0 and books the time before the dump as low, so the script sets each window's
duration and low times from its edges. A window's edges sit 2 ns after a
rising clock edge, so it holds whole cycles. The accumulation window of a
carrier runs from the edge that accepts its first beat (``replay_sop``) to the
edge that accepts its last beat, and the search window from there to the edge
that accepts its summary word (``report_data[63]`` with ``report_valid`` and
``report_ready``). The search window is 49,214 cycles long, and the bench's
``search_cycles`` figure counts the same interval as 49,215. The harness
counts beats and summary words only once the bench's reset is done, because
the netlist's random start state shows a summary word on the port in the
first cycle. Carriers 2 and 5 were measured. The whole-workload window
runs from time 0 to the bench's end, 590,650 cycles.

The share of pins with activity is given in the following table with the
power by class. Every one of the 182,558 connected pins has it, and all 6,255
clock pins. The SAIF annotates 98.5% of the pins. The free tree (2,818 pins)
takes its activity from the clock definition, which OpenSTA gives precedence
over the SAIF on a clock net; the SAIF shows exactly 2.000 toggles per cycle on
every free ``clk_core`` and SRAM clock buffer, so the two agree.

==============  ======  =====  =====  =============  =====  ===========  =======  =====
Window          Cycles  Pins   Flops  Clock network  Logic  SRAM macros  Leakage  Total
==============  ======  =====  =====  =============  =====  ===========  =======  =====
whole           590650  100%   13.38           7.25   4.54         2.93     0.01  28.11
accumulation 2   24564  100%   15.37           7.30   5.17         8.83     0.01  36.68
search 2         49214  100%   14.23           7.22   4.22         0.17     0.01  25.85
accumulation 5   24564  100%   15.39           7.30   5.17         8.82     0.01  36.70
search 5         49214  100%   14.26           7.22   4.21         0.17     0.01  25.88
==============  ======  =====  =====  =============  =====  ===========  =======  =====

The power by unit in each phase of carrier 2 is given in the following table,
in mW, with each gated branch's buffers in its unit. Carrier 5 agrees with
carrier 2 within 0.02 mW in every row.

======================  ============  ============  ======
Unit                    Accumulation  Search        Whole
======================  ============  ============  ======
u_replay_in                     1.98          1.74    1.56
u_combiner                      4.48          4.45    3.80
u_beam_transform                2.07          0.03    0.71
u_corner_turn                   3.96          0.00    1.36
u_sequencer                     0.63          0.66    0.59
u_hop_gen                       0.50          0.62    0.52
u_lane                          4.94          0.02    1.69
u_timing_search                 0.14         10.32    6.84
u_report                        0.38          0.38    0.34
u_regs                          0.79          0.79    0.74
bgbuf macros                    7.24          0.17    2.70
bgbuf read registers            0.56          0.52    0.45
accbank macros                  1.59          0.00    0.23
accbank read registers          0.77          0.55    0.62
free tree buffers               5.00          5.00    5.00
clock gates                     0.02          0.01    0.01
others                          1.63          0.59    0.93
total                          36.68         25.85   28.11
======================  ============  ============  ======

The replay register, the combiner, the control units and the bank read
registers draw as much while the search runs as while beats arrive, since
their flops are clocked in every cycle. The lanes, transform and corner turn
stop behind their gates during the search, and the search stops behind its
gate while the window accumulates. The beam-group banks draw 7.24 mW while
they are written and read and 0.17 mW while idle.

4 Energy against the repetition count
=====================================

The accumulation of a window takes 3,072 cycles for each repetition at one
lane, and the search 49,215 cycles whatever the count. With the phase powers
of carriers 2 and 5 (36.69 mW accumulating and 25.86 mW searching, weighted by
cycles) the window energy at 8.00 ns is given in the following table.

===  ===================  =============  ===============  =========  =========  =======
R    Accumulation cycles  Search cycles  Accumulation nJ  Search nJ  Window nJ  Mean mW
===  ===================  =============  ===============  =========  =========  =======
1                   3072          49215              902      10183      11085    26.50
2                   6144          49215             1803      10183      11987    27.07
4                  12288          49215             3607      10183      13790    28.03
8                  24576          49215             7214      10183      17397    29.47
16                 49152          49215            14427      10183      24611    31.27
32                 98304          49215            28855      10183      39038    33.08
64                196608          49215            57709      10183      67893    34.52
128               393216          49215           115419      10183     125602    35.49
===  ===================  =============  ===============  =========  =========  =======

At 32 repetitions (98,304 accumulation against 49,215 search cycles) the mean
is 33.08 mW, and a fifth below it is 26.46 mW. The design review of release
2.1 (finding P1) estimated about 35 mW accumulating, 25 mW searching and 32 mW
at 32 repetitions; the measured figures are 5%, 3% and 3% above these.

5 Calibration
=============

The whole-workload window gives 28.107 mW against the sign-off's 28.105 mW
(+0.002 mW), and every class and every unit row of section 2 agrees within
0.002 mW. The toggle rates of the pins compared agree with the sign-off's
activity within 0.04%, and the nominal parasitics are the sign-off's typical
file byte for byte but for its date line.

Two settings of the power session were needed for this agreement.

* The functional constraints leave the clocks ideal until a flow script marks
  the tree as built, and an ideal clock gives every clock pin a zero slew.
  With ideal clocks the whole workload read 28.34 mW (+0.8%), all of it in the
  internal power of the flops (+0.19 mW) and tree buffers (+0.05 mW). The
  session now propagates the clocks.
* OpenSTA never carries activity across a clock-to-output arc, and a macro
  has no register model that would seed its outputs, so the SRAMs' read data
  pins and the read registers' data inputs (768 pins) had no activity,
  whatever the SAIF said. The session reads copies of the kit's typical SRAM
  Liberty without the DOUT timing groups, so that each DOUT pin is a source
  whose activity the SAIF gives. This added 0.04 mW in carrier 0's
  accumulation window.

The two phases, mixed at the workload's 8 repetitions, give 29.47 mW, 4.9%
above the whole-workload window of the same run. The difference is the
method's, not the activity's. OpenSTA weighs the state-dependent internal
power of a flop by the mean high time of each of its pins, taken as
independent. Over a short window many flops hold one value (the combiner's
data bits hold the last beat through the search), and over the whole run the
same bits average to half, which gives a different and lower clock power.
Carrier 2's two windows, merged into one SAIF by hand, gave 29.06 mW against
29.46 mW for the same two windows taken apart. The remaining 0.95 mW between
that merged window and the whole run is again in the flops (14.34 against
13.38 mW), whose held values differ from carrier to carrier. The phase
figures are therefore comparable with each other and with release 2.1's by the
same method, but they do not add up to the sign-off's workload figure, and the
workload goal of 22.5 mW stays a figure of the whole run.

6 Not measured
==============

* Phases of carriers other than 2 and 5, and of other repetition counts. The
  energy table takes the accumulation power per cycle at 8 repetitions as
  valid at every count, and the search as the same 49,215 cycles.
* The idle cycles between a summary word and the next start of window, the
  reset and the AXI4-Lite configuration at the start, which count in the whole
  window only.
* Any corner but typical, the shift mode and glitch power. The simulation has
  no delays, as the sign-off's has none.
* Release 2.1. The same commands run on its build folder and its own output
  folder, with the carriers given by ``--carriers``.
