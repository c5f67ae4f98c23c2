# Written by scripts/pin_order.py from the final DEF; do not edit.
# Feed points where the top level's TopMetal2 straps, every 200 um per net, cross the block's TopMetal1 straps
[power]
workload = "test=gaps,seed=2"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
sources.VDD = [
  ["TopMetal1", 76.440, 100.000],
  ["TopMetal1", 176.440, 100.000],
  ["TopMetal1", 276.440, 100.000],
  ["TopMetal1", 376.440, 100.000],
  ["TopMetal1", 476.440, 100.000],
  ["TopMetal1", 576.440, 100.000],
  ["TopMetal1", 676.440, 100.000],
  ["TopMetal1", 776.440, 100.000],
  ["TopMetal1", 876.440, 100.000],
  ["TopMetal1", 976.440, 100.000],
  ["TopMetal1", 1076.440, 100.000],
  ["TopMetal1", 1176.440, 100.000],
  ["TopMetal1", 1276.440, 100.000],
  ["TopMetal1", 1376.440, 100.000],
  ["TopMetal1", 1476.440, 100.000],
  ["TopMetal1", 1576.440, 100.000],
  ["TopMetal1", 1676.440, 100.000],
  ["TopMetal1", 1776.440, 100.000],
  ["TopMetal1", 76.440, 300.000],
  ["TopMetal1", 176.440, 300.000],
  ["TopMetal1", 276.440, 300.000],
  ["TopMetal1", 376.440, 300.000],
  ["TopMetal1", 476.440, 300.000],
  ["TopMetal1", 576.440, 300.000],
  ["TopMetal1", 676.440, 300.000],
  ["TopMetal1", 776.440, 300.000],
  ["TopMetal1", 876.440, 300.000],
  ["TopMetal1", 976.440, 300.000],
  ["TopMetal1", 1076.440, 300.000],
  ["TopMetal1", 1176.440, 300.000],
  ["TopMetal1", 1276.440, 300.000],
  ["TopMetal1", 1376.440, 300.000],
  ["TopMetal1", 1476.440, 300.000],
  ["TopMetal1", 1576.440, 300.000],
  ["TopMetal1", 1676.440, 300.000],
  ["TopMetal1", 1776.440, 300.000],
  ["TopMetal1", 76.440, 500.000],
  ["TopMetal1", 176.440, 500.000],
  ["TopMetal1", 276.440, 500.000],
  ["TopMetal1", 376.440, 500.000],
  ["TopMetal1", 476.440, 500.000],
  ["TopMetal1", 576.440, 500.000],
  ["TopMetal1", 676.440, 500.000],
  ["TopMetal1", 776.440, 500.000],
  ["TopMetal1", 876.440, 500.000],
  ["TopMetal1", 976.440, 500.000],
  ["TopMetal1", 1076.440, 500.000],
  ["TopMetal1", 1176.440, 500.000],
  ["TopMetal1", 1276.440, 500.000],
  ["TopMetal1", 1376.440, 500.000],
  ["TopMetal1", 1476.440, 500.000],
  ["TopMetal1", 1576.440, 500.000],
  ["TopMetal1", 1676.440, 500.000],
  ["TopMetal1", 1776.440, 500.000],
  ["TopMetal1", 76.440, 700.000],
  ["TopMetal1", 176.440, 700.000],
  ["TopMetal1", 276.440, 700.000],
  ["TopMetal1", 376.440, 700.000],
  ["TopMetal1", 476.440, 700.000],
  ["TopMetal1", 576.440, 700.000],
  ["TopMetal1", 676.440, 700.000],
  ["TopMetal1", 776.440, 700.000],
  ["TopMetal1", 876.440, 700.000],
  ["TopMetal1", 976.440, 700.000],
  ["TopMetal1", 1076.440, 700.000],
  ["TopMetal1", 1176.440, 700.000],
  ["TopMetal1", 1276.440, 700.000],
  ["TopMetal1", 1376.440, 700.000],
  ["TopMetal1", 1476.440, 700.000],
  ["TopMetal1", 1576.440, 700.000],
  ["TopMetal1", 1676.440, 700.000],
  ["TopMetal1", 1776.440, 700.000],
  ["TopMetal1", 76.440, 900.000],
  ["TopMetal1", 176.440, 900.000],
  ["TopMetal1", 276.440, 900.000],
  ["TopMetal1", 376.440, 900.000],
  ["TopMetal1", 476.440, 900.000],
  ["TopMetal1", 576.440, 900.000],
  ["TopMetal1", 676.440, 900.000],
  ["TopMetal1", 776.440, 900.000],
  ["TopMetal1", 876.440, 900.000],
  ["TopMetal1", 976.440, 900.000],
  ["TopMetal1", 1076.440, 900.000],
  ["TopMetal1", 1176.440, 900.000],
  ["TopMetal1", 1276.440, 900.000],
  ["TopMetal1", 1376.440, 900.000],
  ["TopMetal1", 76.440, 1100.000],
  ["TopMetal1", 176.440, 1100.000],
  ["TopMetal1", 276.440, 1100.000],
  ["TopMetal1", 376.440, 1100.000],
  ["TopMetal1", 476.440, 1100.000],
  ["TopMetal1", 576.440, 1100.000],
  ["TopMetal1", 676.440, 1100.000],
  ["TopMetal1", 776.440, 1100.000],
  ["TopMetal1", 876.440, 1100.000],
  ["TopMetal1", 976.440, 1100.000],
  ["TopMetal1", 1076.440, 1100.000],
  ["TopMetal1", 1176.440, 1100.000],
  ["TopMetal1", 1276.440, 1100.000],
  ["TopMetal1", 1376.440, 1100.000],
  ["TopMetal1", 1415.320, 1100.000],
]
sources.VSS = [
  ["TopMetal1", 26.440, 200.000],
  ["TopMetal1", 126.440, 200.000],
  ["TopMetal1", 226.440, 200.000],
  ["TopMetal1", 326.440, 200.000],
  ["TopMetal1", 426.440, 200.000],
  ["TopMetal1", 526.440, 200.000],
  ["TopMetal1", 626.440, 200.000],
  ["TopMetal1", 726.440, 200.000],
  ["TopMetal1", 826.440, 200.000],
  ["TopMetal1", 926.440, 200.000],
  ["TopMetal1", 1026.440, 200.000],
  ["TopMetal1", 1126.440, 200.000],
  ["TopMetal1", 1226.440, 200.000],
  ["TopMetal1", 1326.440, 200.000],
  ["TopMetal1", 1426.440, 200.000],
  ["TopMetal1", 1526.440, 200.000],
  ["TopMetal1", 1626.440, 200.000],
  ["TopMetal1", 1726.440, 200.000],
  ["TopMetal1", 1826.440, 200.000],
  ["TopMetal1", 26.440, 400.000],
  ["TopMetal1", 126.440, 400.000],
  ["TopMetal1", 226.440, 400.000],
  ["TopMetal1", 326.440, 400.000],
  ["TopMetal1", 426.440, 400.000],
  ["TopMetal1", 526.440, 400.000],
  ["TopMetal1", 626.440, 400.000],
  ["TopMetal1", 726.440, 400.000],
  ["TopMetal1", 826.440, 400.000],
  ["TopMetal1", 926.440, 400.000],
  ["TopMetal1", 1026.440, 400.000],
  ["TopMetal1", 1126.440, 400.000],
  ["TopMetal1", 1226.440, 400.000],
  ["TopMetal1", 1326.440, 400.000],
  ["TopMetal1", 1426.440, 400.000],
  ["TopMetal1", 1526.440, 400.000],
  ["TopMetal1", 1626.440, 400.000],
  ["TopMetal1", 1726.440, 400.000],
  ["TopMetal1", 1826.440, 400.000],
  ["TopMetal1", 26.440, 600.000],
  ["TopMetal1", 126.440, 600.000],
  ["TopMetal1", 226.440, 600.000],
  ["TopMetal1", 326.440, 600.000],
  ["TopMetal1", 426.440, 600.000],
  ["TopMetal1", 526.440, 600.000],
  ["TopMetal1", 626.440, 600.000],
  ["TopMetal1", 726.440, 600.000],
  ["TopMetal1", 826.440, 600.000],
  ["TopMetal1", 926.440, 600.000],
  ["TopMetal1", 1026.440, 600.000],
  ["TopMetal1", 1126.440, 600.000],
  ["TopMetal1", 1226.440, 600.000],
  ["TopMetal1", 1326.440, 600.000],
  ["TopMetal1", 1426.440, 600.000],
  ["TopMetal1", 1526.440, 600.000],
  ["TopMetal1", 1626.440, 600.000],
  ["TopMetal1", 1726.440, 600.000],
  ["TopMetal1", 1826.440, 600.000],
  ["TopMetal1", 26.440, 800.000],
  ["TopMetal1", 126.440, 800.000],
  ["TopMetal1", 226.440, 800.000],
  ["TopMetal1", 326.440, 800.000],
  ["TopMetal1", 426.440, 800.000],
  ["TopMetal1", 526.440, 800.000],
  ["TopMetal1", 626.440, 800.000],
  ["TopMetal1", 726.440, 800.000],
  ["TopMetal1", 826.440, 800.000],
  ["TopMetal1", 926.440, 800.000],
  ["TopMetal1", 1026.440, 800.000],
  ["TopMetal1", 1126.440, 800.000],
  ["TopMetal1", 1226.440, 800.000],
  ["TopMetal1", 1326.440, 800.000],
  ["TopMetal1", 1426.440, 800.000],
  ["TopMetal1", 1526.440, 800.000],
  ["TopMetal1", 1626.440, 800.000],
  ["TopMetal1", 1726.440, 800.000],
  ["TopMetal1", 1826.440, 800.000],
  ["TopMetal1", 26.440, 1000.000],
  ["TopMetal1", 126.440, 1000.000],
  ["TopMetal1", 226.440, 1000.000],
  ["TopMetal1", 326.440, 1000.000],
  ["TopMetal1", 426.440, 1000.000],
  ["TopMetal1", 526.440, 1000.000],
  ["TopMetal1", 626.440, 1000.000],
  ["TopMetal1", 726.440, 1000.000],
  ["TopMetal1", 826.440, 1000.000],
  ["TopMetal1", 926.440, 1000.000],
  ["TopMetal1", 1026.440, 1000.000],
  ["TopMetal1", 1126.440, 1000.000],
  ["TopMetal1", 1226.440, 1000.000],
  ["TopMetal1", 1326.440, 1000.000],
  ["TopMetal1", 1426.440, 1000.000],
  ["TopMetal1", 26.440, 1200.000],
  ["TopMetal1", 126.440, 1200.000],
  ["TopMetal1", 226.440, 1200.000],
  ["TopMetal1", 326.440, 1200.000],
  ["TopMetal1", 426.440, 1200.000],
  ["TopMetal1", 526.440, 1200.000],
  ["TopMetal1", 626.440, 1200.000],
  ["TopMetal1", 726.440, 1200.000],
  ["TopMetal1", 826.440, 1200.000],
  ["TopMetal1", 926.440, 1200.000],
  ["TopMetal1", 1026.440, 1200.000],
  ["TopMetal1", 1126.440, 1200.000],
  ["TopMetal1", 1226.440, 1200.000],
  ["TopMetal1", 1326.440, 1200.000],
  ["TopMetal1", 1426.440, 1200.000],
]
