#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/rampion_ctx/base/6_final.v}
simulator=${SCAN_SIM:-icarus}
build=${SCRIPTS_BUILD:-$root/build/scripts}/scan
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

finish() {
  echo "$1 scan"
  [ "$1" = PASS ]
}

if [ ! -s "$netlist" ]; then
  echo "scan: netlist $netlist not found"
  finish FAIL
  exit 1
fi
echo "scan: netlist $netlist"

# Map every threshold flavor onto the RVT models, which share the functions
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"

# Trace the chains from scan_out back to scan_in
echo "scan: tracing the chains in the netlist"
if ! python3 "$root/scripts/scan/chains.py" "$build/netlist.v" > "$build/chains.txt"; then
  sed 's/^/  /' "$build/chains.txt"
  finish FAIL
  exit 1
fi
plusargs=$(awk '/^CHAIN/ { printf "+length%d=%d +invert%d=%d ", $2, $3, $2, $4 }' "$build/chains.txt")
awk '/^CHAIN/ { printf "scan: chain %d traced, %d flops, parity %d\n", $2, $3, $4 }' "$build/chains.txt"
awk '/^SCAN_ENABLE/ { printf "scan: %d scan enables of flops and clock gates driven from scan_en\n", $2 }' "$build/chains.txt"

sources=("$root/scripts/scan/scan_tb.sv" "$build/netlist.v" "$root/scripts/scan/sequential_cells.v"
         "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
         "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
         "$root/tb/macro/fakeram_256x128.v" "$root/tb/macro/fakeram7_256x32.v")

# Build the simulation
echo "scan: building with $simulator"
case $simulator in
  icarus)
    iverilog -g2012 -o "$build/scan.vvp" -s scan_tb "${sources[@]}" > "$build/build.log" 2>&1
    built=$?
    run=(vvp -n "$build/scan.vvp")
    ;;
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module scan_tb \
      -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1
    built=$?
    run=("$build/obj/Vscan_tb")
    ;;
  *)
    echo "scan: unknown simulator $simulator"
    finish FAIL
    exit 1
    ;;
esac
if [ $built -ne 0 ]; then
  echo "scan: the build failed:"
  grep -iE 'error' "$build/build.log" | head -20 | sed 's/^/  /'
  finish FAIL
  exit 1
fi

# Shift and compare
echo "scan: shifting"
"${run[@]}" $plusargs > "$build/scan.log" 2>&1
grep -v '^FIGURE\|^PASS\|^FAIL\|finish\|^- ' "$build/scan.log" | sed 's/^/  /'
grep '^FIGURE ' "$build/scan.log"
if grep -q '^PASS scan$' "$build/scan.log" && ! grep -q '^FAIL' "$build/scan.log"; then
  finish PASS
else
  finish FAIL
  exit 1
fi
