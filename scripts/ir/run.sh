#!/usr/bin/env bash
# Static IR drop in the functional and shift cases
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# IR_BUILD may name the build folder of another checkout, whose database and sign-off run are then read
from=${IR_BUILD:-$root/build}
results=$from/flow/results/asap7/rampion_ctx/base
odb=${IR_ODB:-$results/6_final.odb}
netlist=${IR_NETLIST:-$results/6_final.v}
spef=${IR_SPEF-$results/6_final.spef}
vcd=${IR_VCD:-}
build=${SCRIPTS_BUILD:-$root/build/scripts}/ir
mkdir -p "$build"
: "${FLOW_HOME:?FLOW_HOME is not set}"
failed=0

finish() {
  echo "$1 ir"
  [ "$1" = PASS ]
}

if [ ! -s "$odb" ]; then
  echo "ir: database $odb not found"
  finish FAIL
  exit 1
fi
if [ -n "$spef" ] && [ ! -s "$spef" ]; then
  echo "ir: no SPEF at $spef, so wire loads are estimated from placement"
  spef=""
fi
echo "ir: database $odb"

# Find the workload activity, or produce it on the netlist
if [ -z "$vcd" ]; then
  vcd=$(ls -t "$from"/signoff/rampion_ctx/power/*.vcd 2>/dev/null | head -1)
fi
if [ -z "$vcd" ]; then
  echo "ir: no workload VCD from sign-off, so the bench's workload runs on $netlist"
  vcd=$build/workload.vcd
  if [ ! -s "$netlist" ] || ! "$root/scripts/ir/workload.sh" "$netlist" "$vcd"; then
    echo "ir: no workload activity"
    finish FAIL
    exit 1
  fi
fi
echo "ir: workload activity $vcd"

# Cut the workload into windows after its warm-up
rm -rf "$build/windows"
if ! python3 "$root/scripts/ir/vcd_windows.py" "$vcd" "$build/windows" --window-ns "${IR_WINDOW_NS:-300}" \
     --from-ns "${IR_FROM_NS:-0}" > "$build/windows.log"; then
  cat "$build/windows.log"
  finish FAIL
  exit 1
fi
scope=$(awk '/^SCOPE/ { print $2 }' "$build/windows.log")
echo "ir: $(awk '/^WINDOWS/ { print $2 }' "$build/windows.log") windows of ${IR_WINDOW_NS:-300} ns under $scope"

# Solve both cases, each for VDD and VSS
for case in func shift; do
  mkdir -p "$build/$case"
  echo "ir: solving the $case case"
  QT_QPA_PLATFORM=offscreen IR_CASE=$case IR_OUT=$build/$case IR_ODB=$odb IR_SPEF=$spef \
    IR_SDC=$root/constraints/$case.sdc IR_BUMPS=$root/flow/bumps.tcl IR_WINDOWS=$build/windows \
    IR_VCD_SCOPE=$scope timeout 1800 openroad -gui -no_init -threads 3 "$root/scripts/ir/gui.tcl" \
    > "$build/$case.log" 2>&1
  status=$?
  grep '^ir:\|^FIGURE\|ERROR' "$build/$case.log"
  if [ $status -ne 0 ] || ! grep -q "^ir: $case case PASS$" "$build/$case.log" ||
     [ "$(grep -c '^FIGURE ir_.*_drop_pct' "$build/$case.log")" -ne 2 ]; then
    failed=1
  fi
  for rail in vdd vss; do
    if [ ! -s "$build/$case/ir_${case}_$rail.png" ]; then
      echo "ir: no map for $rail in the $case case"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  finish PASS
else
  finish FAIL
  exit 1
fi
