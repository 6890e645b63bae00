#!/usr/bin/env bash
# Unit tests of the intake, output link, ring node and SRAM wrappers
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/infra
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Take the clock gate and its latch out of the kit's cell models, which take
# half a minute to build whole
awk '/^primitive ihp_latch /,/^endprimitive/' "$cells/sg13g2_udp.v" >"$build/kit_cells.v"
awk '/^`timescale/ { scale = $0 } /^module sg13g2_slgcp_1 /,/^endmodule/ { if (!done++) print scale; print }' \
  "$cells/sg13g2_stdcell.v" >>"$build/kit_cells.v"

models=(
  "$build/kit_cells.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
wrappers=(rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sram_2p_256x32.sv rtl/sram_1p_256x64.sv)

declare -A sources=(
  [ring_node]="rtl/ring_registers.sv rtl/ring_core_side.sv rtl/ring_node.sv"
  [seg_intake]="rtl/seg_intake.sv"
  [out_link]="rtl/out_link.sv"
  [sram_wrappers]=""
)

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(sram_wrappers ring_node seg_intake out_link)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  echo "== $test: build"
  mkdir -p "$build/$test"
  # Build the kit's cell and SRAM models as they are, with their timing checks ignored
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -DFUNCTIONAL --timescale 1ns/1ps --top-module "${test}_tb" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$build/$test" -o "${test}_tb" \
      "${models[@]}" "${wrappers[@]}" ${sources[$test]} "tests/unit/infra/${test}_tb.sv" \
      >"$build/$test/build.log" 2>&1; then
    echo "== $test: build failed, see $build/$test/build.log"
    failed=$((failed + 1))
    continue
  fi
  # Run from zeros, then from a random start state
  for start in zeros random; do
    echo "== $test: run from $start"
    options=()
    if [ "$start" = random ]; then
      options=(+verilator+rand+reset+2 +verilator+seed+${SEED:-7})
    fi
    log="$build/$test/run_$start.log"
    "$build/$test/${test}_tb" "${options[@]}" 2>&1 | grep -v "^- " | tee "$log"
    if grep -q ": [0-9]* passed, 0 failed" "$log" && ! grep -q "%Error" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
