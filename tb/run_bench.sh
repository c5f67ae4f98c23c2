#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the top-level testbench and runs each run
# ============================================================================
# Usage: tb/run_bench.sh [pattern ...]   (runs whose plusargs hold a pattern)

set -u
cd "$(dirname "$0")/.."

build=build/bench
period=8.7
mkdir -p "$build"

# Sources and runs from design.json
json() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))" "$1"
}
rtl=$(json "' '.join(d['files'])")
bench=$(json "' '.join(d['bench']['files'])")
top=$(json "d['bench']['top']")
mapfile -t runs < <(json "'\n'.join(d['bench']['plusargs'])")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $cells/sg13g2_udp.v
        $cells/sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
       --top-module "$top" -Mdir "$build/obj" -o "$top" \
       $rtl $models $bench > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    chosen=0
    for pattern in "$@"; do
      case "$run" in *"$pattern"*) chosen=1 ;; esac
    done
    [ $chosen -eq 1 ] || continue
  fi

  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $run +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  last=$(grep '^BENCH' "$log" | tail -n 1)
  verdict=FAIL
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    failed=$((failed + 1))
  fi
  printf '%-24s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
