#!/usr/bin/env bash
# ============================================================================
# run_lane_latency.sh
# Lane slot latency at two lanes and at one
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=build/bench/lane
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $cells/sg13g2_udp.v
        $cells/sg13g2_stdcell.v"
rtl="rtl/npd_clock_gate.sv rtl/npd_sram_sp.sv rtl/npd_sram_tp.sv rtl/npd_lane.sv"

failed=0
for lanes in 2 1; do
  folder=$build/lanes$lanes
  mkdir -p "$folder"

  # The package with LANES changed; the repository's copy stays as it is
  sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" rtl/npd_pkg.sv > "$folder/npd_pkg.sv"
  if ! grep -q "LANES *= *$lanes;" "$folder/npd_pkg.sv"; then
    echo "LANES not found in rtl/npd_pkg.sv"
    exit 1
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
         --top-module npd_lane_tb -Mdir "$folder/obj" -o npd_lane_tb \
         "$folder/npd_pkg.sv" $rtl $models tb/npd_lane_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 20 '%Error' "$folder/build.log"
    echo "LANES $lanes: build failed, see $folder/build.log"
    failed=1
    continue
  fi

  "$folder/obj/npd_lane_tb" +period_ns=8.7 > "$folder/run.log" 2>&1
  code=$?
  figure=$(grep '^FIGURE lane_latency' "$folder/run.log" | awk '{print $3}')
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$folder/run.log" \
     && ! grep -q 'BENCH FAIL' "$folder/run.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
    grep 'BENCH FAIL' "$folder/run.log" | head -5
  fi
  echo "LANES $lanes: latency ${figure:-none} cycles, bound $((16 / lanes + 16)), $verdict"
done
exit $failed
