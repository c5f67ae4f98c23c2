===================================================
Run 65: release 4.0's layout under the density deck
===================================================

1 Run
=====

Before the fill stage was written, the sign-off's DRC ran once with the
kit's density rules on against release 4.0's unfilled layout (commit
ce82303, ``signoff run signoff/npd_125_fill.toml -D build=build/sp/build/npd
--only drc`` with an ``--out`` of its own, 1,388 s). It reads each layer's
area over the whole outline, keep-out included, 2,239,887.69 um². Its
density report and verdict::

    Activ      Density % = 32.42%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.64%  [Min = 15.00%]
    Metal1     Density % = 28.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.76%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 18.56%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 19.54%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 10.21%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.23%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    fail rule/M1Fil.h: 2 of ... 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1434.56, 800.00) ...
    fail rule/M2Fil.h: 12 of ... at (400.00, 400.00) in npd, (400.00, 800.00) in npd ...
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    FAIL  drc          3 of 16 items passed, 1388 s

Every global minimum but GatPoly's failed, and the window minima of Metal1
(2 of 12 windows) and Metal2 to Metal5 (12 of 12). ``scripts/density.py``
and ``scripts/fill_budget.py`` read the same figures to the um² from the same
GDS.

2 Budget
========

``scripts/fill_budget.py`` splits each layer by source (share of the
outline in percent, windows of 800 um at a 400 um step).

=================  ======  =======  ======  ======  ======  ======  ======  =========
Source             Activ   GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
=================  ======  =======  ======  ======  ======  ======  ======  =========
SRAM macros        9.36    5.22     10.10   9.77    10.68   12.46   0.00    0.00
Logic cells        17.40   5.81     17.21   0.00    0.00    0.00    0.00    0.00
Fill cells         5.65    8.61     0.98    0.00    0.00    0.00    0.00    0.00
Top cell, drawn    0.00    0.00     0.00    6.00    7.88    7.08    10.21   11.23
Total              32.42   19.64    28.29   15.76   18.56   19.54   10.21   11.23
Minimum            35      15       35      35      35      35      35      25
Lowest window      25.34   15.16    22.68   13.81   16.53   17.92   7.90    10.93
=================  ======  =======  ======  ======  ======  ======  ======  =========

The fill cells hold 5.65 points of Activ and 8.61 of GatPoly in their tie
strips and gate dummies, so taking them out for Activ tiles, as the plan
first allowed, would lose more than the tiles add: a tile in a run's gap must
keep 1.1 um from the next row's contacts at the VSS rail and 1.0 um from the
NWell that the row above carries 0.39 um into the row, which leaves a band
about 1.2 um tall. Outside every cell outline (halos and core margin,
95,242 um² in all) Activ fill can add about 20,000 to 24,000 um², 0.9 to 1.1
points. So the fill stage tiles the fill cell runs again with the kit's decap
cells (50% Activ against the fill cell's 37%), and fills the metals between
the wires in the rows, in the halos, and on Metal5 and TopMetal1 over the
macros. Metal2 is the tightest: its via pads leave, 0.42 um around every
shape, about 21 points of room outside the macros, for 35% needing 19.2.
