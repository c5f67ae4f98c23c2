# ============================================================================
# config_sp.tcl
# Layout settings of the single-port outline (release 4.0)
# ============================================================================
# Six single-port banks that hold two beams a word, with the self-test, in a
# die of at most 2,240,000 um2. The settings here follow the grade's and
# replace them.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 3,822 sites by 323 rows with the core margins: 1,834.56 x 1,220.94 um,
# 2,239,888 um2, aspect 1.503. Below an aspect of 1.47 the north strip's
# halo reaches the keep-out, which keeps its 393.12 um side (32% of the
# height).
set die_width         1834.56
set die_height        1220.94
set die_area_max      2240000
set keepout_side      393.12
set aspect_min        1.47
set aspect_max        1.60

# Starting utilization over the core less the keep-out, within a point
set utilization       0.65
set utilization_tolerance 0.01

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Lower left corners in um, on the tracks (x a multiple of 0.48, y of 0.42).
# North strip flush with the core's top and west edges, pins south; south
# strip flush with the core's bottom from x = 150.24, pins north, leaving the
# southwest corner to the south pins; east column 4.80 um inside the core's
# east edge below the keep-out, one pair of beam-group banks facing a channel
# of 90.38 um that opens west. Each lane keeps its three banks together: lane 1
# in the north strip and the column's upper bank, lane 0 in the south strip
# and the column's lower bank.
#
#   macro             x         y      orient  pins    box to
#   u_accbank_l1       1.44  1025.64   R0      south    785.92 1216.98
#   u_bgbuf_p0_l1    801.12  1098.30   R0      south   1397.60 1217.08
#   u_accbank_l0     150.24     3.78   MX      north    934.72  195.12
#   u_bgbuf_p0_l0    949.92     3.78   MX      north   1546.40  122.56
#   u_bgbuf_p1_l0   1231.68   488.46   MX      north   1828.16  607.24
#   u_bgbuf_p1_l1   1231.68   697.62   R0      south   1828.16  816.40
#
# The north strip's halo ends at x = 1,407.60 um, 33.84 um short of the
# keep-out, and the column's top halo 1.42 um below it. The 6.40 um between
# the column and the die's east edge hold no row, and give vertical tracks
# past the column, which the core margin alone did not (global routing
# overflowed there).
set north_macros      {u_accbank_l1 u_bgbuf_p0_l1}
set south_macros      {u_accbank_l0 u_bgbuf_p0_l0}
set east_macros       {u_bgbuf_p1_l0 u_bgbuf_p1_l1}
set macro_plan {
  u_accbank_l1      1.44 1025.64 R0
  u_bgbuf_p0_l1   801.12 1098.30 R0
  u_accbank_l0    150.24    3.78 MX
  u_bgbuf_p0_l0   949.92    3.78 MX
  u_bgbuf_p1_l0  1231.68  488.46 MX
  u_bgbuf_p1_l1  1231.68  697.62 R0
}

# Channel between the column's facing banks, as {bottom top} in um
set macro_channels    {{607.24 697.62}}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The report port on the east edge between the south strip and the column,
# the south pins west of the south strip's halo
set report_window     {220.0 350.0}
set south_window      {10.0 138.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The collars' pin registers one row beyond the read registers, which sit
# 12 um from the macro
set collar_gap        20.0

# Synthesis splits a collar's even and odd write bits over buffers, since
# each drives up to 32 data pins, and timing-driven placement adds its own.
# They follow their pin register to the pin edge.
set collar_buffers    1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each group's flop stays on clk_core as a sink of the tree, so it lands on
# an ungated leaf that the tree balances.
set spare_free_clock  1

# Groups beyond the band's grid, as {name x y} in um. The grid ends at the
# column's halo, so the east of the die gets groups of its own: two in the
# column's channel, three in the southeast among the search's registers and
# the beam-group read registers of the south strip, and one in the pocket
# below the north strip's east end by the lane registers; one more sits in
# the southwest corner by the register file's bus registers and reset
# synchronizers. A group beside the report register is placed after global
# placement at its registers' centre.
set spare_extra {
  {spare_channel_0  1380.00  652.26}
  {spare_channel_1  1680.00  652.26}
  {spare_east_0     1350.24  180.18}
  {spare_east_1     1650.24   60.06}
  {spare_east_2     1560.00  420.00}
  {spare_pocket     1330.08 1060.08}
  {spare_southwest    72.00  110.00}
}
set spare_report_group 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Over the banks TopMetal1 is the only vertical layer left free, and between
# its straps a GCell holds two of its tracks, so TopMetal1 keeps all of them.
set layer_adjustments {
  Metal2    0.55
  Metal3    0.45
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.0
}
