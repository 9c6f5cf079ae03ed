#!/usr/bin/env bash
# Cell count by unit, from the flow's synthesis with the hierarchy kept
# The flat synthesis that the layout uses names no unit on its gates, so the same script runs once more with
# SYNTH_HIERARCHICAL=1 and every module kept, and each unit's cells are read from its statistics. The sum lies near
# the flat count but not on it, since flattening optimises across unit edges.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_CELLS_BUILD:-$root/build/unit_cells}
: "${FLOW_HOME:?FLOW_HOME is not set}"
rtl=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
rm -rf "$work"
mkdir -p "$work"
make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" FLOW_REPO="$root" FLOW_RTL="$rtl" NUM_CORES=4 \
    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*" synth > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    echo "unit_cells: synthesis failed"
    exit 1
}
stat=$work/reports/asap7/rampion_ctx/base/synth_stat.txt
[ -s "$stat" ] || { echo "unit_cells: no $stat"; exit 1; }
python3 "$root/scripts/report/unit_cells.py" "$stat"
