#!/usr/bin/env bash
# Lint and unit tests of single units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests}/unit
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=$root/rtl
macros="$root/tb/macro/fakeram_256x128.v $root/tb/macro/fakeram7_256x32.v"
kit_cells="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$build"
failed=0

# Keep lint quiet about the kit's cell models, which are read only to resolve the cells
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/kit.vlt"

# Lint one unit with the units and cells it instantiates
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$build/kit.vlt" \
       --top-module "$top" "$@" > "$build/lint_$top.log" 2>&1; then
    echo "lint $top: clean"
  else
    echo "lint $top: FAIL"
    sed 's/^/  /' "$build/lint_$top.log"
    failed=1
  fi
}

echo "unit tests: lint"
lint ctx_sram_256x128 "$rtl/ctx_sram_256x128.sv" $macros
lint ctx_sram_256x32 "$rtl/ctx_sram_256x32.sv" $macros
lint ctx_clock_gate "$rtl/ctx_clock_gate.sv" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint ctx_clock_mux "$rtl/ctx_clock_mux.sv" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
lint ctx_sync "$rtl/ctx_sync.sv"
lint ctx_reset_sync "$rtl/ctx_reset_sync.sv"
lint ctx_passthrough "$rtl/ctx_passthrough.sv" "$rtl/ctx_clock_gate.sv" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint ctx_ring_node "$rtl/ctx_ring_node.sv" "$rtl/ctx_sync.sv"
lint ctx_regfile "$rtl/ctx_regfile.sv" "$rtl/ctx_sync.sv"
lint ctx_bist "$rtl/ctx_bist.sv"
lint ctx_prefetch "$rtl/ctx_prefetch.sv"
lint ctx_compressor "$rtl/ctx_compressor.sv"
lint ctx_spill "$rtl/ctx_spill.sv" "$rtl/ctx_compressor.sv" "$rtl/ctx_clock_gate.sv" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint ctx_unpacker "$rtl/ctx_unpacker.sv"
lint ctx_miss_queue "$rtl/ctx_miss_queue.sv" "$rtl/ctx_clock_gate.sv" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Build and run one bench with Icarus, which must end in its PASS line
bench() {
  local name=$1
  shift
  echo "unit tests: running $name"
  if ! iverilog -g2012 -o "$build/$name.vvp" "$root/tests/unit/$name.sv" "$@" > "$build/$name.log" 2>&1; then
    grep -v -e 'sorry' -e 'Timing checks' "$build/$name.log" | sed 's/^/  /'
    echo "FAIL $name: did not compile"
    failed=1
    return
  fi
  vvp -n "$build/$name.vvp" > "$build/$name.out" 2>&1
  sed 's/^/  /' "$build/$name.out"
  if ! grep -q "^PASS $name" "$build/$name.out"; then
    failed=1
  fi
}

bench cells_tb "$rtl/ctx_clock_mux.sv" "$rtl/ctx_clock_gate.sv" "$rtl/ctx_sync.sv" "$rtl/ctx_reset_sync.sv" $kit_cells
bench passthrough_tb "$rtl/ctx_passthrough.sv" "$rtl/ctx_clock_gate.sv" $kit_cells
bench ring_tb "$rtl/ctx_ring_node.sv" "$rtl/ctx_regfile.sv" "$rtl/ctx_sync.sv" "$rtl/ctx_reset_sync.sv"
bench bist_tb "$rtl/ctx_bist.sv" "$rtl/ctx_sram_256x32.sv" "$rtl/ctx_sram_256x128.sv" $macros
bench prefetch_tb "$rtl/ctx_prefetch.sv"
bench spill_tb "$rtl/ctx_spill.sv" "$rtl/ctx_compressor.sv" "$rtl/ctx_unpacker.sv" "$rtl/ctx_clock_gate.sv" $kit_cells
bench miss_queue_tb "$rtl/ctx_miss_queue.sv" "$rtl/ctx_clock_gate.sv" $kit_cells

if [ $failed -eq 0 ]; then
  echo "unit tests: PASS"
else
  echo "unit tests: FAIL"
fi
exit $failed
