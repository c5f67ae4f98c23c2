===================
Run 54: release 4.0
===================

1 Run
=====

A clean checkout of commit f379bdf ran ``make signoff
SIGNOFF_FLAGS=--release`` beside run 53. It built release 4.0 from synthesis
to GDS, passed every own check, and the sign-off ended under the release
bars, with all twelve planted faults caught, the five of a release among
them (the column's bank moved into its neighbour's halo, the report pins one
track off release 4.0's footprint, the transform gate without its test
enable, obstructions left over the keep-out and timing models without
parasitics), and the record matched::

    PASS  faults       12 of 12 items passed, 512 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npd_125_sp: 31 passed; not applicable: lock, frozen, levels

The final DEF and GDS are equal byte for byte to runs 52 and 53's::

    3186c66701f85b2ea7249094bd24d075182bd33054764f50b2a50f30fd9c306b  final/npd.def
    7f0bb1e261c5a70380419ea926cd4013b00654e2003c025123fb6407692873ae  final/npd.gds

The drop share, the self-test's power and drop run (18.18 mW, 0.069% and
0.052%) and the power counted by accesses (20.30 mW, eight damaged inputs
caught) passed after it. The release's DRC ran without the kit's extra rules,
as the sign-off does for a release of over 10,000 cells, and checked no
density, since the block carries no fill.
