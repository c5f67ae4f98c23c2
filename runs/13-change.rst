===================================================
Run 13: first routing of the release 1.1 change
===================================================

1 Change
========

Release 1.1 adds the summary word's ``SAT`` flag and the ID revision as a
metal-only change on release 1.0 (design plan, section 9). The base is the
1.0 layout rebuilt from the tree: a build from an empty folder gave a final
DEF and GDS whose SHA-256 equal those of release 1.0's run 12
(``eco/release-1.0.sha256``), and ``make base-check`` compares them on every
build. ``flow/change.tcl`` then connects spare cells on the 1.0 final
database and routes the touched nets again. The runs below were made in the
copy that ``make eco-final`` builds (``build/eco``), at commits ffa40b3 to
b2cdc0f.

The tapped nets were found by simulating the 1.0 netlist with 4,096 random
states and comparing every net of the add stage, the report register and the
read-data register with the RTL's terms. Two adder nets matched the inverted
I and Q overflow exactly, one the report's summary load term and one the ID
read term. The equivalence check of the final netlist against the patched RTL
proves the result (section 4).

2 Routing
=========

Four routings were made, each read at global route and after detailed
routing. They are compared in the following table, with slow-corner setup and
fast-corner hold slack in ns from extracted timing in the flow.

====  ====================================  =======  =========  ========  =======  ==============
Try   Routing                               Design   Clip path  Summary   Hold     Masks changed
                                            setup    setup      bit 56    (fast)
====  ====================================  =======  =========  ========  =======  ==============
a     Every routing layer                   +0.431   +1.489     +0.526    +0.090   11
b     Metal2 and Metal3                     n/a      n/a        n/a       n/a      9
c     Metal2 and Metal3, ID term not on     +0.308   +1.485     +0.308    +0.090   5
      Metal4
d     As c, ID term within its fanout       +0.308   +1.485     +0.308    +0.090   5
====  ====================================  =======  =========  ========  =======  ==============

Try a routed the 34 touched nets on every layer the block uses and changed
all eleven metal and via masks. Sign-off's frozen check listed wires on
Metal1 to TopMetal1. Try b held the touched nets to Metal2 and Metal3, but the
frozen check still found Via3 to Metal5 shapes: the inverted ID read term of
1.0 (``u_regs._0181_``) runs on Metal4, so rerouting it removed a Via3, and
the router moved four neighbours in the register file onto Metal4 and Metal5.
Try c tapped the true ID read term, which runs on Metal3 and below, and
inverted it in a spare inverter. The frozen check then held Via3 to
TopMetal1. The longer Metal3 detours cost 0.218 ns on the summary bit's
path, the design's new worst path, which still has +0.308 ns. Sign-off's
layout groups on try c passed but for one fanout: the ID read term drove 9
inputs against the library's limit of 8. Try d takes that term once and
inverts it twice, and is the layout that release 1.1 signs off.

The change's wires are drawn in the following picture, Metal2 blue and
Metal3 green, with the spare cells used in red (``make change-map``).

.. image:: img/13-change.png
   :width: 600

3 Paths of the change
=====================

The clip path runs from an accumulator bank's read register through the
stored-word multiplexer, the adder's carry chain and four spare gates into the
collecting register. ``flow/change_paths.tcl`` times each endpoint of the
change on try d, as given in the following table (slack in ns).

=====================  ===============  ==============  ==============
Path                   Endpoint         Setup, slow     Hold, fast
=====================  ===============  ==============  ==============
Clip                   spare_4_1 flop   +1.485          +0.218
Search start           spare_4_0 flop   +6.717          +0.180
Summary bit 56         report bit 56    +0.308          +0.497
ID bit 0               read data 0      +4.670          +0.578
ID bit 1               read data 1      +4.880          +0.577
=====================  ===============  ==============  ==============

The clip path's report, cut to its ends::

    u_accbank_l1_h1.rdata[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)      2.686
    g_lane[0].u_lane._8003_/Y (sg13g2_xnor2_1)                    7.309
    spare_4_2_nand2_2_0/Y (sg13g2_nand2_2)                        7.728
    spare_4_1_mux2_1_0/X (sg13g2_mux2_1)                          8.311
    spare_4_1_dfrbpq_1_0/D (sg13g2_dfrbpq_1)                      8.311
    data required time                                            9.800
    slack (MET)                                                   1.489

(try a; try d reads 1.485.)

4 Checks
========

The final netlist of try a was proved equal to the patched RTL by the
equivalence check (``make eco-equivalence``, 3.5 minutes, registers free,
``scan_en`` held at 0). The masks of try d, from ``make masks``, are given in
the following table.

=====  ==============  ==============  ============  ==================  ================
Layer  Name            Shapes removed  Shapes added  Placements removed  Placements added
=====  ==============  ==============  ============  ==================  ================
8/0    Metal1.drawing  0               0             23                  39
10/0   Metal2.drawing  118             362           79                  267
19/0   Via1.drawing    0               0             23                  39
29/0   Via2.drawing    0               0             56                  228
30/0   Metal3.drawing  59              224           56                  228
=====  ==============  ==============  ============  ==================  ================

A placement here is a via or a cell instance of the GDS; the Metal1 and Via1
counts are the Via1 stacks on the cells' pins.
