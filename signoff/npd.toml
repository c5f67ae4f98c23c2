# ============================================================================
# npd.toml
# Sign-off configuration of the npd macro
# ============================================================================
include = "signoff/npd.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "build/npd/synth/npd.v"
def   = "build/npd/final/npd.def"
gds   = "build/npd/final/npd.gds"
