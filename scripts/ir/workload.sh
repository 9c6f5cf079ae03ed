#!/usr/bin/env bash
# Workload activity of a netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
vcd=$2
build=$(dirname "$vcd")/workload
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Map every threshold flavor onto the RVT models, which share the functions
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"

# Build the bench around the netlist
# The C++ is compiled without optimization. On a netlist of 90,000 cells the build and run then took 4 minutes, where the
# optimized build had compiled 9 of its 99 objects after 6.
echo "ir: building the workload run on $netlist"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["bench"]["files"]))')
bench_inc=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("'"$root"'/design.json"))["bench"]["inc"]))')
(cd "$root" && verilator --binary --timing --trace -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module workload_dump -Mdir "$build/obj" $bench_inc "$root/scripts/ir/workload_dump.sv" $bench \
  "$build/netlist.v" "$root/scripts/scan/sequential_cells.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root/tb/macro/fakeram_256x128.v" \
  "$root/tb/macro/fakeram7_256x32.v") > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "ir: the workload build failed:"
  grep -i error "$build/build.log" | head -20 | sed 's/^/  /'
  exit 1
fi

# Run the sustained workload at the core period
echo "ir: running test=workload"
(cd "$root" && "$build/obj/Vworkload_dump" +test=workload +period_ns=1.176 +vcd="$vcd") > "$build/run.log" 2>&1
grep '^FIGURE\|BENCH' "$build/run.log" | sed 's/^/  /'
if ! tail -5 "$build/run.log" | grep -q '^BENCH PASS$'; then
  echo "ir: the workload run did not pass on $netlist"
  exit 1
fi
