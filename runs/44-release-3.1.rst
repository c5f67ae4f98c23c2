=================================================
Runs 44 and 46: release 3.1 from a clean checkout
=================================================

1 Run 44
========

A clean checkout of commit 7ba88e2 ran ``make signoff
SIGNOFF_FLAGS=--release``. It built release 3.1 from synthesis to GDS with a
final DEF and GDS equal byte for byte to run 43's (``make base-check-3.1``
holds them), every own check passed, and the sign-off passed every check
but the planted faults::

    PASS  gatesim      24 of 24 items passed, 883 s
    PASS  record       22 of 22 items passed, 0 s
    ERROR faults       10 of 11 items passed, 330 s
            error macro_in_halo: the fault's build failed, which is no catch ...
            Error: place.tcl, 81 Place: no collar cell drives the BIST pins of u_accbank_l1_h1.u_macro
    SIGNOFF FAIL npd_125_bist (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, levels

The planted fault moves a bank of the east column into its neighbour's halo,
and the floorplan check must fail on it. With that floorplan, timing-driven
placement had buffered every BIST pin of the north strip's first bank before
the collar step, which found no collar cell driving them and stopped the
build, so the check never ran. A pin that the placer has buffered was
already left to it; a macro whose pins are all buffered now is too (commit
8dcf7fb). The release layout does not change: its placed DEF is byte-equal
with the new step, which still moves the 96 pin registers that drive their
pins directly. In a copy with the fault, placement then ends and the floorplan
check fails as it must (run 46).

2 Run 46
========

A clean checkout of commit 8dcf7fb ran ``make signoff SIGNOFF_FLAGS=--release``
again.

It took 45 minutes beside another sign-off. The final DEF and GDS equal
run 43's byte for byte (``bist/release-3.1.sha256``), every own check passed,
and the sign-off passed under the release bars with all eleven planted faults
caught, the floorplan's among them::

    PASS  slack        36 of 36 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  faults       11 of 11 items passed, 264 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS npd_125_bist: 31 passed; not applicable: lock, frozen, levels
    drop_share: VDD 0.0625% (0.750 mV at clk_cfg_delay_06684), share 0.10%: pass
    drop_share: VSS 0.0491% (0.589 mV at clkbuf_0_clk_core), share 0.10%: pass
    drop_share: power 14.048 mW, at most 26.12 mW: pass
    drop_share: VDD 0.0624% (0.749 mV at clk_cfg_delay_06684), share 0.10%: pass
    drop_share: VSS 0.0481% (0.577 mV at clkbuf_0_u_accbank_l0_h1__088_), share 0.10%: pass

The last three lines are the self-test's own power and drop run. Release 3.1
is commit 8dcf7fb.
