============================================
Run 66: release 4.1's first filled sign-off
============================================

1 Run
=====

Commit 14f911b built release 4.1 in its copy (``make fill-gds``): release
4.0's final layout, held to ``sp/release-4.0.sha256``, its fill runs tiled
again with decap cells, then the metal fill drawn and put into the database,
the final stage, the GDS and the Activ and GatPoly fill. The sign-off then
ran on it (``signoff run signoff/npd_125_fill.toml -D build=build/npd -j 8``
in the copy), with the own checks, the views, the grounded-fill timing and
the extraction comparison beside it (commits up to ad2c78b, which changed no
input of the layout). The fill stage logs::

    Fill: 59032 fill cells in runs of 4 sites or more replaced by 64829 cells
    Fill: 37284 sg13g2_decap_4
    Fill: 20865 sg13g2_decap_8
    fill_shapes: Metal2    drawn  16.39%, fill  20.61% of  21.11% possible, total  37.00% (target 37%), 63058 shapes
    fill_shapes: Metal5    drawn  11.52%, fill  25.48% of  43.41% possible, total  37.00% (target 37%), 41054 shapes
    fill_shapes: TopMetal1 drawn  12.25%, fill  14.76% of  32.45% possible, total  27.00% (target 27%), 4229 shapes
    fill_shapes: Activ     drawn  35.68%, fill   2.31%, total  37.99% (target 36%), 2524 shapes
    fill_shapes: 199117 metal and 2534 Activ and GatPoly shapes in 1280 s

The stage's own count of drawn metal includes pin shapes that the deck leaves
out, so its 37% reads 35.7% to 36.9% at the deck.

2 Sign-off
==========

The sign-off's density report and its verdict::

    Activ      Density % = 37.99%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 36.37%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 35.69%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 25.98%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (917.28, 610.47) in npd
    PASS  lvs          11 of 11 items passed, 674 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  power        4 of 4 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 1739 s
    SIGNOFF FAIL npd_125_fill (not signed off): 27 passed; failed: rebuilt, faults, record; open: drc

The DRC's main, extra and density decks found no marker but TM2.c, the
pending row. LVS and the opens and shorts trace were clean with 199,117 fill
shapes and 58,149 decap cells. Setup at slow (+0.385 ns) and hold at fast
(+0.094 ns) equal release 4.0's, power is 17.06 mW (leakage 0.043 mW against
0.012) and the drop 0.099% on VDD and 0.049% on VSS (0.069% and 0.046%). Three
checks failed on the configuration, not the layout: ``rebuilt`` had no
``views/4.1`` yet, the three planted fill faults lacked their first lines
saying that they are deliberate test bugs, and ``record`` had no row for the
level. All three were mended for runs 67 and 68.

3 Fill with and without the extraction
======================================

``make fill-fill-extraction`` extracts the database before its metal fill
went in and compares it with the final stage's extraction, net by net::

    compare_spef: 55718 nets in common, 0 only in the reference, 0 only in the other
    all                55718     473139.295     473139.295       +0.000    +0.000%        0
    all                55718     473139.295     533139.177   +59999.882   +12.681%    54830

The sign-off's extractor leaves the fill out (first line, slow corner): the
parasitics are equal byte for byte but for the date. With the fill tied to
VSS (``flow/ground_fill.tcl``, second line) capacitance rises by 12.7%, clock
nets by 19.0%, and the flow's timer reads, in both modes::

    PASS  ground_fill func slow: setup +0.276 ns, hold +0.298 ns
    PASS  ground_fill func fast: setup +2.293 ns, hold +0.083 ns
    PASS  ground_fill shift slow: setup +18.468 ns, hold +0.298 ns
    PASS  ground_fill shift fast: setup +19.130 ns, hold +0.083 ns

The worst setup path stays ``u_timing_search.odd_half`` to ``sum_i[24]``.
Without fill the same timer reads +0.385 ns and +0.086 ns. The views written
from the sign-off's extraction equal release 4.0's in every timing value;
the estimate pair ``npd_*_grounded.lib`` is written from the grounded one.

4 Own checks
============

The fill check passed on the final GDS and DEF (45 s)::

    PASS  keep-out: no shape on any of 44 layers
    PASS  TopMetal2: no shape on TopMetal2 or TopVia2
    PASS  layers filled: 8 of 8 layers hold fill, no other layer
    PASS  floating: 0 fill shapes overlapping or touching a drawn shape of the layer
    PASS  DEF fill: metal fill of the GDS equals the DEF's 199117 fill shapes
          smallest distance from fill to the outline 3.000 um (Activ)

The floorplan check read the DEF's fill (199,117 shapes, none in the keep-out
or outside the die), and the abstract equals release 4.0's byte for byte.
The TopMetal1 picture (``runs/img/66-fill-topmetal1.png``) shows the straps
in blue and the fill in orange, and the keep-out empty.

A repeat of the fill stage from the same commit in a clean checkout gave the
same final DEF, but another GDS: the step that adds the Activ and GatPoly
fill wrote timestamps. It now writes none, as the merge does (commit
9c8f19b).
