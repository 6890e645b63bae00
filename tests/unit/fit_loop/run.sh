#!/usr/bin/env bash
# Fit loop unit test: vectors from the model, then the loop with its context table and stack
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${FIT_LOOP_BUILD:-build/unit/fit_loop}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "== vectors"
python3 tests/unit/fit_loop/gen_vectors.py --out "$build/vectors" "$@"

# Build the kit's cell and SRAM models as they are, with their timing checks ignored
for contexts in 28 24; do
  echo "== build, $contexts contexts"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module fit_loop_tb -GCONTEXTS=$contexts \
    --Mdir "$build/obj_$contexts" -o fit_loop_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/fit_*.sv rtl/context_table.sv rtl/subdiv_stack.sv \
    tests/unit/fit_loop/fit_loop_tb.sv >"$build/build_$contexts.log" 2>&1 || { tail -30 "$build/build_$contexts.log"; exit 1; }

  echo "== run, $contexts contexts"
  "$build/obj_$contexts/fit_loop_tb" +vectors="$build/vectors" | tee "$build/run_$contexts.log"
  grep -q "^PASS" "$build/run_$contexts.log"
done
