# ============================================================================
# npd_125_sp.toml
# Sign-off configuration of npd release 4.0
# ============================================================================
include = ["signoff/npd_125_sp.limits.toml", "signoff/npd_sp_setup.toml"]
