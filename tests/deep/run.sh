#!/usr/bin/env bash
# Testbench runs at LOG_ENTRIES = 48
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests}/deep
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Build the bench with the RTL, the SRAM models and the kit cells behind the wrappers
echo "deep bench: building rampion_ctx_deep_tb"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
       -j 3 --top-module rampion_ctx_deep_tb -I"$root/tb" -Mdir "$build/obj" -o deep_tb \
       "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
       "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
       "$root"/tb/macro/fakeram_256x128.v "$root"/tb/macro/fakeram7_256x32.v \
       "$root"/rtl/*.sv "$root/tb/ctx_model.sv" "$root/tb/rampion_ctx_deep_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "deep bench: FAIL, the bench did not build"
  exit 1
fi

# Run each test at the core clock's period and keep its last line
failed=0
for run in "+test=crowded_set +seed=1" "+test=crowded_sweep +seed=2" "+test=queued_hit_wait"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  echo "deep bench: running $name"
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/deep_tb" $run +period_ns=1.176 > "$build/$name.log" 2>&1
  grep -E 'crowded_|queued_|BENCH|Error|error' "$build/$name.log" | sed 's/^/  /'
  if grep -q 'BENCH FAIL' "$build/$name.log" || [ "$(grep -c '^BENCH PASS' "$build/$name.log")" -ne 1 ]; then
    echo "deep bench: FAIL $name"
    failed=1
  else
    echo "deep bench: pass $name"
  fi
done

if [ $failed -ne 0 ]; then
  echo "deep bench: FAIL"
  exit 1
fi
echo "deep bench: PASS"
