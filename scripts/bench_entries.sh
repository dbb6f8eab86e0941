#!/bin/bash
# usage: scripts/bench_entries.sh ENTRIES [TEST ...]
# The sign-off bench cannot override a parameter, so the RTL top and the
# reference package are copied with PENDING_ENTRIES changed and read in place
# of the originals. With no TEST, every run of design.json is made.
set -u -o pipefail

entries=${1:?usage: scripts/bench_entries.sh ENTRIES [TEST ...]}
shift
work=${WORK:-build/bench_entries/$entries}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
period=0.941

fail() {
  echo "FAIL bench_entries: $*"
  exit 1
}

case $entries in
  2|3|4) ;;
  *) fail "PENDING_ENTRIES must be 2, 3 or 4, not $entries" ;;
esac
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"

# copies with the value changed
sed -E "s/(parameter int PENDING_ENTRIES = )[0-9]+/\1$entries/" rtl/delphos_vca.sv > "$work/delphos_vca.sv"
sed -E "s/(localparam int PENDING_ENTRIES = )[0-9]+/\1$entries/" model/delphos_vca_ref_pkg.sv \
  > "$work/delphos_vca_ref_pkg.sv"
grep -q "PENDING_ENTRIES = $entries\$" "$work/delphos_vca.sv" || fail "parameter not found in rtl/delphos_vca.sv"
grep -q "PENDING_ENTRIES = $entries;" "$work/delphos_vca_ref_pkg.sv" || fail "value not found in the reference package"

# kit cells used in the RTL
python3 scripts/sim_cells.py "$platform/verilog/stdcell" "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models: $(tail -1 "$work/cells.log")"

python3 - "$work" > "$work/files.txt" <<'EOF' || fail "cannot read design.json"
import json
import sys
work = sys.argv[1]
design = json.load(open("design.json"))
swap = {"rtl/delphos_vca.sv": f"{work}/delphos_vca.sv",
        "model/delphos_vca_ref_pkg.sv": f"{work}/delphos_vca_ref_pkg.sv"}
bench = [swap.get(f, f) for f in design["bench"]["files"]]
packages = [f for f in bench if f.endswith("_pkg.sv") or f.startswith("tb/macro")]
others = [f for f in bench if f not in packages]
rtl = [swap.get(f, f) for f in design["files"]]
print(" ".join(packages + ["sim/fakeram7_64x28.v", "sim/fakeregfile_128x64.v"] + rtl + others))
print(design["bench"]["top"])
for run in design["bench"]["plusargs"]:
    print(run)
EOF
files=$(sed -n 1p "$work/files.txt")
top=$(sed -n 2p "$work/files.txt")

timeout 1200 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module "$top" -o bench -v "$work/cells.v" $files > "$work/build.log" 2>&1 \
  || fail "build failed: $(grep -m1 '%Error' "$work/build.log")"

if [ $# -eq 0 ]; then
  set -- $(sed -n '3,$p' "$work/files.txt" | sed -E 's/.*test=([a-z_]+).*/\1/')
fi

status=0
for test in "$@"; do
  log=$work/$test.log
  start=$(date +%s.%N)
  timeout 300 "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > "$log" 2>&1
  code=$?
  took=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
    printf "PASS %-16s %5.1f s\n" "$test" "$took"
  else
    printf "FAIL %-16s %5.1f s  %s\n" "$test" "$took" "$(grep -m1 'ERROR' "$log")"
    status=1
  fi
done
exit $status
