# ----------------------------------------------------------------------------
# npd_125_fill.limits.toml
# Sign-off limits of the npd macro, release 4.0 filled: the limits of the
# derivative with single-port banks, with the kit's density rules judged on
# the filled layout
# ----------------------------------------------------------------------------
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the estimate of 32,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail, of 1.2 V

# Metal1 to TopMetal1; TopMetal2 belongs to the top level
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# The kit's density rules, after fill
[decks]
density = true

# Clocks by mode: 125 MHz and its half in the functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface; the neighbours' delays are those of the
# 115 MHz grade, since wires and logic outside the block don't scale
[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: 8 cycles per subcarrier slot at two lanes, 16 at one
[[goal]]
figure = "slot_cycles_times_lanes"
value = "bench_slot_cycles * bench_lanes"
max = 16

# Timing search: at most 50,000 cycles per carrier
[[goal]]
figure = "bench_search_cycles"
max = 50000

# Smaller outline: about 65% starting utilization of 0.75 mm2 of cells and
# 0.584 mm2 of macros outside a 393.12 um keep-out, 15% below 2,639,762 um2
[[goal]]
figure = "die_area_um2"
max = 2240000

# Memory self-test: start to done of all six macros
[[goal]]
figure = "bench_mbist_cycles"
max = 70000

# Typical power on the sign-off workload at 8.00 ns, as for the grade with
# recovered power
[[goal]]
figure = "power_mw"
max = 22.5
