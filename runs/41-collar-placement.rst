==========================================
Run 41: placement of the self-test collars
==========================================

1 Run
=====

The plan puts each collar at its macro's pin edge, in the east column's
channels for the beam-group banks. The placer alone left the collars'
comparators spread towards the controller, up to 600 um from their macros,
while their pin registers lay 10 to 53 um from the pin edges. Several ways of
placing the collars were judged on the layout of run 40's settings with the
spare flops on the tree (``make bist-place bist-trial bist-congestion``),
by placed timing, global-route overflow and the congestion map at the
channels, and the chosen one was routed. The trials are listed in the
following table (slow corner; overflow as GCell edges over capacity).

==  ===============================================  ==========  ========  ==========================================
    Collar placement                                 Placed      Overflow  Result
                                                     WNS (ns)
==  ===============================================  ==========  ========  ==========================================
a   Placer alone                                     +0.101      n/a       Routed +0.531 ns, skew 0.171 ns;
                                                                           comparators up to 600 um from the macros
b   All collar cells in a 30 um band, 12 um from     -0.822      n/a       Check-bit decode shared across the die;
    the macro                                                              routed, read registers pushed to 84 um
                                                                           and 16.0 fF, over the 15 fF of a data pin
c   As b, 20 um from the macro, check bit copied in  -0.087      63        Routed +0.512 ns, skew 0.122 ns; strips'
    each collar                                                            pin edges and channel mouths crowded
d   Band of 80 um, within the channels               -0.053      65        As c
e   As d, cells spread over the macro's width        +0.055      12        Lower channel's west end over capacity
f   As e, first 80 um of each channel kept clear     +0.057      23        Overflow moved to the collars' new start
g   Placer alone, check bit copied in each collar    +0.061      1         East strip beside the lower pair
h   Pin registers beside the BIST pins they drive,   +0.055      4         East strip; routed +0.489 ns (run 42)
    comparators left to the placer
==  ===============================================  ==========  ========  ==========================================

The comparators were the trouble. Each gets the engine's expected values,
the check bit and its read register's 32 bits, and returns a fail bit and
the lowest failing bit. In a band along the pin edge its wires ran along the
strips and through the channels' mouths, which already carry the report
port's wires and the banks' data. Trial b also showed that synthesis had
shared the decode of the check bit among all eight collars, so one decoder
drove comparators across the die (-0.82 ns placed); since then each collar
holds its own copy of the check bit (``bist/rtl.patch``) and its decode lies
beside its comparator. The collar's pin registers are what must sit at the
pin edge, since they drive the macro's BIST pins, so the layout moves those
cells beside their pins, one row beyond the read registers
(``flow/collars.tcl``), and leaves the comparators to the placer.

2 Result
========

With h and the tree buffers pulled towards the straps (run 42), the global
route of the final settings had no overflow::

    TopMetal1          85539          7474            8.74%             0 /  0 /  0
    Total          1443693        401966           27.84%             0 /  0 /  0

The slack on global routes was +0.744 ns at slow. The congestion map
(``runs/img/41-congestion.png``) shows the channels at 0.76 and 0.72 of their
supply in wires (release 3.0: 0.65 and 0.52), the transform at 0.60 (0.59)
and the corner turn at 0.62 (0.64). The pictures of trials a to g were not
kept; their figures above are from the trial stage's logs.

.. image:: img/41-congestion.png
   :width: 600
