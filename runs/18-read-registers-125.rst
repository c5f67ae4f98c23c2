=========================================================
Run 18: the grade's read registers beside the macros
=========================================================

1 Change
========

Run 17 met 8.00 ns, but its bank reads did not follow the plan: 201 of the 224
macro data pins drove a repair buffer before their read register, and 16 more
drove over 15 fF, since the placer pulls the read registers towards the lane
logic. At commit 0d8f177 the grade's placement keeps the 224 data nets from
repair before timing-driven placement and then moves each read register to
its pin's place, 12 um from the macro's edge on the core side
(``flow/read_flops.tcl``, ``read_flop_gap`` in ``flow/config_125.tcl``). The
legalizer packs the registers into the nearest free sites.

The first try stopped in the clock tree stage::

    Error: cts.tcl, 132 Cts: no leaf of clk_core has room for spare_5_2_dfrbpq_1_0

With leaves of up to eight registers the tree builder filled 512 leaves to the
fanout limit of eight and left 21 with room, against 39 spare flops to hang.
Run 17 had found enough by chance. The grade's leaves now take seven
registers at most, and the spare hanging reads the fanout limit itself rather
than the cluster size, which for release 1.0 is the same figure of eight.
Release 1.0's rebuilt DEF and GDS kept their recorded hashes
(``make base-check``).

2 Result
========

``make grade-signoff`` on this layout, with release 1.1's RTL still unchanged,
passed every own check and every sign-off check but two: ``rebuilt``, since
the grade's abstract and models were not yet committed, and ``record``, since
the grade had no record yet. Its main figures are given below::

    setup_slack_ns=0.55983 hold_slack_ns=0.095787 power_mw=28.105
    synth_cells=47480 cell_area_um2=7.6399e+05 wire_length_um=2.79e+06
    SIGNOFF FAIL npd_125 (not signed off): 29 passed; failed: rebuilt, record

The bank reads measured on the final layout are given in the following table
(``scripts/bank_reads.py``, slow corner).

==================  ==========================  ==========================
Figure              Run 17                      Run 18
==================  ==========================  ==========================
Data pins with a    201 of 224                  0 of 224
buffer
Distance to the     n/a (through buffers)       13 to 26 um
register
Load of a data pin  up to 20.0 fF (direct pins  up to 9.4 fF
                    only)
Macro clock lead    0.563 to 0.621 ns           0.508 to 0.600 ns
==================  ==========================  ==========================

Slack by path class in the final layouts of the two runs is compared in the
following table (flow extraction, slow corner, ns).

===========  ======  ======  ==========================================================
Class        Run 17  Run 18  Worst path in run 18
===========  ======  ======  ==========================================================
Bank reads   +0.757  +0.864  ``u_accbank_l1_h1`` ``A_DOUT[2]`` to ``rdata[2]``
Transform    +0.512  +0.559  ``u_combiner.comb_data[339]`` to a twiddle product
Ports        +0.720  +0.462  ``u_report.report_data[3]`` to its pin
Clock gates  +1.576  +4.115  transform ``valid_q[3]`` to the corner turn's gate
Others       +0.781  +0.688  timing search ``v1_q[3]`` to ``sum_i[26]``
===========  ======  ======  ==========================================================

The report port's outputs lost 0.258 ns and keep 0.462 ns to spare. Of the
loss, 0.049 ns is the clock: the report register now sees its edge 0.006 ns
after the mean arrival that the port delays count from, against 0.043 ns
before it in run 17. The rest lies in the output path to the east pins,
which was not analysed further. The clock insertion is 1.721 ns at slow and 0.714 ns at fast, on
average at the registers, with the macro clocks 0.601 and 0.205 ns ahead.
The layout, with no change of the netlist, is the one that release 2.0 signs
off in run 19.

.. image:: img/18-final-125.png
   :width: 600
