=====================================
Run 09: placement of the units
=====================================

1 Picture and extents
=====================

No region or guide places the units; the placer is timing-driven and decides.
``scripts/unit_map.py`` colours every cell of the final layout by the unit in
its instance path, draws the cells that the flow adds in gray, and measures
each unit. The picture of run 10's final layout is below.

.. image:: img/09-units.png
   :width: 700

Each unit's extent in the final layout (``unit_map.py build/npd/final/npd.def``)
is given in the following table, in um. The box holds every cell of the unit,
the 90% box the 5th to the 95th percentile of its cells in x and in y, and the
center is area-weighted.

=================  ======  ==============  ============  ==============  ============  ===========
Unit               Cells   Box x           Box y         90% box x       90% box y     Center
=================  ======  ==============  ============  ==============  ============  ===========
Replay input       1,040   2 to 265        352 to 1,202  13 to 108       520 to 1,140  64, 828
Symbol combiner    4,464   93 to 733       431 to 1,289  130 to 357      478 to 1,246  245, 854
Beam transform     17,951  273 to 1,046    431 to 1,331  368 to 926      524 to 1,246  627, 889
Corner turn        1,289   764 to 1,491    446 to 1,115  801 to 1,041    493 to 1,034  922, 754
Sequencer          480     51 to 709       72 to 476     73 to 671       96 to 437     365, 334
Hopping generator  612     262 to 662      238 to 420    318 to 623      255 to 391    493, 307
Beam lane          4,677   922 to 1,899    450 to 1,036  1,123 to 1,823  701 to 947    1,589, 808
Timing search      12,169  202 to 2,208    155 to 892    1,135 to 2,048  263 to 830    1,569, 530
Report port        361     1,125 to 2,221  147 to 355    1,937 to 2,194  164 to 350    2,047, 235
Register file      1,246   1 to 194        4 to 370      28 to 163       40 to 338     98, 189
=================  ======  ==============  ============  ==============  ============  ===========

2 Against the plan
==================

The design plan's section 7.4 placed the corner turn, the sequencer and the
lane's accumulate stages in the center along the accumulator pin edges, the
lane's multiply stages east of center and the timing search to the east. Read
as boxes on the frozen outline, the replay input (89% of its area inside its
box), the combiner (69%), the transform (96%), the report port (58%) and the
register file (100%) sit where the plan put them. The others do not:

* The corner turn lies along the transform's east edge, 279 um west of the
  center box (19% inside), which keeps the 384-bit beam bus short.
* The sequencer sits in the south-west, beside the register file and the
  hopping generator, 948 um from the center (0% inside).
* At one lane a single lane serves both accumulator strips, so it sits
  mid-band east of center (85% inside the lane's box) and not along the pin
  edges.
* The timing search sits east of center in the south half and reaches into
  the south-east beside the report port, 439 um from the planned east box
  (30% inside).

The layout meets timing with these places (run 10), and each deviation
follows the connections of the unit. Regions that would force the plan's
places were not tried: repair and clock buffers join no region, and a
timing-driven placement with regions would need a scratch run of its own to
show its effect. The plan's text was corrected to what the layout shows
(design plan, section 7.4), and the northeast of the band, below the north
strip's east end, is noted as holding few cells.

The wrappers' read-data flops sit a median of 33 to 272 um from their macro,
at most 568 um; the read paths keep 0.96 ns of slack or more at slow
(run 05's layout). The plan's section 4 now says that no logic lies between
the macro output and the flop, rather than that the flop sits at the output.
