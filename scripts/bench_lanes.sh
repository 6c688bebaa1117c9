#!/usr/bin/env bash
# usage: scripts/bench_lanes.sh LANES [PLUSARGS...]
#   each PLUSARGS argument is one run, for example "+test=backpressure +seed=3"; the default is +test=rate, and
#   "all" stands for every run of design.json
#   the build goes to $BENCH_LANES_DIR, else to $BUILD_DIR/bench_lanes_LANES
set -u

fail() {
  echo "FAIL $*"
  exit 1
}

lanes=${1:-}
[[ $lanes =~ ^[0-9]+$ ]] && [ "$lanes" -ge 4 ] && [ "$lanes" -le 12 ] && [ $((240 % lanes)) -eq 0 ] ||
  fail "lanes: '$lanes' is not 4 to 12 with 240 mod LANES = 0"
shift

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_LANES_DIR:-${BUILD_DIR:-build/jasmine_csid}/bench_lanes_$lanes}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
jobs=${THREADS:-4}

for tool in verilator make python3 sed grep; do
  command -v "$tool" > /dev/null || fail "tools: $tool not found"
done
[ -f "$kit/fakeram7_256x34.v" ] || fail "models: $kit/fakeram7_256x34.v not found"

rm -rf "$work"
mkdir -p "$work" || fail "build folder: cannot make $work"
work=$(cd "$work" && pwd)
cd "$root" || exit 1

# runs
runs=()
[ $# -gt 0 ] || set -- "+test=rate"
for args in "$@"; do
  if [ "$args" = all ]; then
    listed=$(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")') ||
      fail "runs: cannot read the plusargs of design.json"
    [ -n "$listed" ] || fail "runs: design.json lists none"
    mapfile -t listed_runs <<< "$listed"
    runs+=("${listed_runs[@]}")
  else
    runs+=("$args")
  fi
done

# macro and cell models, as the sign-off builds them: the kit's SRAM model ORs each write into the old word
sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$kit/fakeram7_256x34.v" > "$work/fakeram7_256x34.v"
grep -q '<= wd_in;' "$work/fakeram7_256x34.v" || fail "models: the write of fakeram7_256x34 was not corrected"
printf '%s\n' 'module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);' '  output GCLK;' '  input ENA, SE, CLK;' \
  '  reg enable;' '  always @(CLK or ENA or SE)' '    if (!CLK)' '      enable = ENA | SE;' \
  '  assign GCLK = CLK & enable;' 'endmodule' > "$work/cells.v"

# build
python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])' \
  > "$work/files.txt" || fail "build: cannot read the files of design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  fail "build: cannot read the clock period of design.json"
# shellcheck disable=SC2046
verilator --cc --main --exe --timing --prefix Vbench --top-module jasmine_csid_tb -o bench \
  --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DWHITE_BOX -GLANES="$lanes" \
  --Mdir "$work/obj" $(cat "$work/files.txt") sim/fakeram7_64x28.v "$work/fakeram7_256x34.v" "$work/cells.v" \
  > "$work/verilate.log" 2>&1 || { tail -20 "$work/verilate.log"; fail "verilator, see $work/verilate.log"; }
MAKEFLAGS= make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile, see $work/compile.log"; }

status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$work/run.$name.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS lanes $lanes $name, $seconds s"
  else
    echo "FAIL lanes $lanes $name, $seconds s: $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "no BENCH PASS, exit $code")"
    status=1
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
done
exit $status
