=================================
Run 03: placement at one lane
=================================

1 Setup
=======

The netlist at ``LANES`` = 1 (46,806 cells, commit 4debcc4) was placed with
the same scripts. The outline follows the netlist until RTL freeze.

2 Result
========

The figures are given in the following table (``build/npd/place/place.log``).

=========================  =================================
Figure                     Value
=========================  =================================
Die                        2,347.20 x 1,564.92 um
Keep-out                   393.12 um square, north-east
Utilization, floorplan     46.11%
Scan                       8 chains of 557 to 570 flops, 1 lockup latch
Scan enable tree           647 buffers, 4 levels
func, slow, WNS / TNS      +0.472 ns / 0
shift, slow, WNS / TNS     +18.968 ns / 0
=========================  =================================

The worst functional path is again the read of an accumulator bank into its
data register::

    Startpoint: u_accbank_l0_h1.u_macro
    Endpoint: u_accbank_l0_h1.rdata[6]$_DFF_PP0_
                                         0.472   slack (MET)

The floorplan check passed, and the layout picture is
``runs/img/02-place-lanes1.png``.
