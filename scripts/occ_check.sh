#!/bin/bash
set -u -o pipefail

netlist=${1:-build/1_synth.v}
work=${2:-build/checks/occ}
top=${TOP:-delphos_vca}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

fail() {
  echo "FAIL occ: $*"
  exit 1
}

test -s "$netlist" || fail "netlist not found: $netlist"
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"

# cell models for all three thresholds
python3 scripts/sim_cells.py "$platform/verilog/stdcell" "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models: $(tail -1 "$work/cells.log")"

# fan-in cone of the two OCC outputs
rm -f "$work/cone.v" "$work/cone_stat.txt"
NETLIST=$netlist TOP=$top WORK=$work PLATFORM_DIR=$platform \
  timeout 300 yosys -q -l "$work/cone.log" -c scripts/occ_cone.tcl > /dev/null 2>&1 \
  || fail "cone extraction failed: $(grep -m1 ERROR "$work/cone.log")"
cells=$(awk '$2 == "cells" {print $1; exit}' "$work/cone_stat.txt")

# delay elements on each OCC's mux select and gate test enable
python3 scripts/occ_branches.py "$work/cone.v" "$work/cone_late.v" > "$work/branches.log" 2>&1 \
  || fail "branches: $(tail -1 "$work/branches.log")"

python3 scripts/netlist_ports.py "$work/cone.v" "$top" "$work/ports.svh" > "$work/ports.log" 2>&1 \
  || fail "ports: $(tail -1 "$work/ports.log")"
timeout 300 iverilog -g2012 -o "$work/occ.vvp" -s occ_tb -I "$work" \
  "$work/cells.v" "$work/cone_late.v" tests/occ_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile failed: $(grep -m1 -i error "$work/compile.log")"

timeout 900 vvp -n "$work/occ.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '^PASS\|^FAIL\|^FATAL\|^ *Time:\|finish called' "$work/sim.log"
test $status -ne 124 || fail "simulation timed out"
result=$(grep -m1 '^PASS occ\|^FAIL occ' "$work/sim.log")
if [ $status -ne 0 ] || [[ $result != PASS* ]]; then
  fail "${result#FAIL occ: }, OCC cone of $cells cells of $netlist simulated"
fi
echo "$result, OCC cone of $cells cells of $netlist simulated"
