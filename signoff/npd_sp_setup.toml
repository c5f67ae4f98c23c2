# ============================================================================
# npd_sp_setup.toml
# Design, modes and structure of npd release 4.0
# ============================================================================
# Shared by the sign-off configuration and the self-test's power run
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The level's build folder; another one is judged with -D build=FOLDER
[vars]
build = "build/npd"

[files]
synth = "$build/synth/npd.v"
def   = "$build/final/npd.def"
gds   = "$build/final/npd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/npd_125_bist_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npd_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings and inserted logic
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own clock, which passes both edges"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL holds the scan ports with the outputs tied low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_cfg flops to clk_core flops"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the register map specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
          "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned and no writable field lies above bit 21, so these address, data and strobe bits select nothing"

