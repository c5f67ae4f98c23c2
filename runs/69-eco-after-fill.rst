======================================================
Run 69: a later ECO on release 4.1's filled layout
======================================================

1 Run
=====

The ECO rule of release 4.1 (design review, row F3) was run once in a copy
of the release at commit a2da815, on a change that touches no function: one
``sg13g2_buf_1`` on the two-pin net ``_2547_`` (``_2745_/Y`` to
``_2746_/B``, 3.2 um, +3.46 ns setup and +0.52 ns hold slack), inserted by
``fill/eco_demo.patch`` on the copy's ECO stage. The release's own layout
carries no such change. The steps, from the copy's root with
``NPD_ECO_SOURCE=final`` on four threads::

    make eco                                  7 s
    make fill FILL_SOURCE=eco                 1,451 s
    make final gds FILL_SOURCE=eco            21 s
    signoff run signoff/npd_125_fill.toml -D build=build/npd --only drc,lvs,routing --out ...   2,298 s
    make check-fill FILL_SOURCE=eco           50 s

Every make call after the ECO needs ``FILL_SOURCE=eco``: without it the
fill stage's inputs are release 4.0's layout again, and make would fill that.

2 Results
=========

The ECO stage took every metal fill shape out before it routed, and the fill
stage ran again on its result::

    Eco: 199117 metal fill shapes taken out
    [INFO RSZ-0032] Inserted 9 hold buffers.
    Eco: 10 cells added, 0 resized, 0 removed, 20 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    fill: the source is eco, not release 4.0's final layout
    Fill: 59025 fill cells in runs of 4 sites or more replaced by 64819 cells
    fill_shapes: 199151 metal and 2534 Activ and GatPoly shapes in 1438 s
    PASS  lvs          11 of 11 items passed, 1398 s
    PASS  routing      6 of 6 items passed, 1628 s
    OPEN  drc          3 of 4 items passed, 2296 s

The DRC with density found no marker but TM2.c, LVS and the opens and
shorts trace passed, and the fill check passed. The densities equal the
release's to two decimals (199,151 metal fill shapes against 199,117).

The ECO stage's hold repair added nine buffers beside the demonstration's
one, at +0.091 ns of hold at fast, above its 0.03 ns margin; the release's
own repair stage did the same, so a later ECO through this stage is never a
single cell. The final stage's router check counted 421 markers (the release
as built: 423), every one a fill shape touching the outline of a macro on
Metal1 to Metal4, whose abstract obstructs it whole. The macros' drawn metal
lies at least 0.42 um from them, which the sign-off's DRC checks, and the
shorts trace passes; keeping fill the spacing away from the macro outlines
would clear them (README, section 3). The copy's parasitics, timing and
views were not written again, and equivalence and the rest of the sign-off
were not run.
