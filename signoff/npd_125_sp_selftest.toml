# ============================================================================
# npd_125_sp_selftest.toml
# Power and static drop of npd release 4.0 during the self-test
# ============================================================================
# Run with --only power,ir and an --out of its own. The power window is the
# self-test of one bench run, from its start to its done.
include = ["signoff/npd_125_sp.limits.toml", "signoff/npd_sp_setup.toml",
           "signoff/npd_power_sp_selftest.toml"]
