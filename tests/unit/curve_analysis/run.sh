#!/usr/bin/env bash
# Unit test of curve analysis
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/curve_analysis
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

echo "== bounds of the root unit"
taskset -c 0 python3 tests/unit/curve_analysis/bounds.py || exit 1

echo "== vectors"
python3 tests/unit/curve_analysis/gen.py --out "$build/vectors" || exit 1

# Take the clock gate and its latch out of the kit's cell models
awk '/^primitive ihp_latch /,/^endprimitive/' "$cells/sg13g2_udp.v" >"$build/kit_cells.v"
awk '/^`timescale/ { scale = $0 } /^module sg13g2_slgcp_1 /,/^endmodule/ { if (!done++) print scale; print }' \
  "$cells/sg13g2_stdcell.v" >>"$build/kit_cells.v"

echo "== build"
sources=(rtl/clock_gate.sv rtl/analysis_*.sv rtl/curve_analysis.sv)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module curve_analysis_tb --assert \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build/obj" -o curve_analysis_tb \
    "$build/kit_cells.v" "${sources[@]}" tests/unit/curve_analysis/curve_analysis_tb.sv \
    >"$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
# Test, stall percentage, and the cycle of a reset in mid-traffic (0 for none)
runs=("mixed 0 0" "mixed 30 0" "mixed 30 9000" "cubic2 0 0" "cubic1 0 0" "cubic0 0 0" "quad 0 0"
      "burst 0 0" "cubic2 30 0" "burst 30 2500" "workload 0 0")
for entry in "${runs[@]}"; do
  read -r test stall reset <<<"$entry"
  log="$build/$test.$stall.$reset.log"
  echo "== $test, stall $stall%, reset at cycle $reset"
  "$build/obj/curve_analysis_tb" +test="$test" +stall="$stall" +reset_at="$reset" +dir="$build/vectors" \
    >"$log" 2>&1
  grep -E "^(RATE|LATENCY|FAIL|PASS|reset|  )|checked" "$log"
  if grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
