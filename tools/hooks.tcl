# ============================================================================
# hooks.tcl
# Layout tool settings beyond OpenROAD's commands
# ============================================================================

# Early delays as the open timer of sign-off computes them. By default the
# layout tool takes two inputs of one gate that carry the same signal as
# switching together, which shortens early delays: the timing model asked
# 39 ps more hold at the replay controls than static timing of the layout.
set_joint_inputs 0

# Notices of the layout tool's timer that reading the constraints may give
# by intent: STA-3441 says that a bound to a pin without a timing check (the
# macros' BIST_EN) makes that pin an endpoint.
set sdc_expected_notices {STA-3441}
