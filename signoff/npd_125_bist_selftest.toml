# ============================================================================
# npd_125_bist_selftest.toml
# Power and static drop of npd release 3.1 during the self-test
# ============================================================================
# Run with --only power,ir and an --out of its own. The power window is the
# self-test of one bench run, from its start to its done.
include = ["signoff/npd_125_bist.limits.toml", "signoff/npd_bist_setup.toml",
           "signoff/npd_power_selftest.toml"]
