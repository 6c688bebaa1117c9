#!/usr/bin/env bash
# Counts, over every run of ECO B's testbench, the clock cycles in which two requests of the specification's table
# "Outcomes of ECO B where requests meet" coincide inside the block. It copies the patched sources, adds one
# monitor for each meeting to the copy (the sources themselves are not changed), builds the bench as the sign-off
# builds it, runs each plusarg line of design.json and prints one count per meeting and run.
#
# usage: scripts/eco_meets.sh SOURCE WORK [JOBS]
#   SOURCE  ECO B's patched copy (make eco-b-source writes it to build/jasmine_csid/eco_b/src)
#   WORK    an empty or scratch folder for the copy, the build and the logs
# Exit status 1 when a monitor cannot be placed, the build fails, or a run does not end in BENCH PASS.
set -u

source=$(cd "${1:?usage: eco_meets.sh SOURCE WORK [JOBS]}" && pwd) || exit 1
work=${2:?usage: eco_meets.sh SOURCE WORK [JOBS]}
jobs=${3:-4}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cp -r "$source" "$work/src"

# Each monitor goes right after one line of the RTL that must occur exactly once; it prints MEET and its name in
# every cycle of the meeting, outside reset.
python3 - "$work/src/rtl" <<'EOF' || exit 1
import sys
rtl = sys.argv[1]
monitors = [
    ("csid_walker.v", "  wire hold_start = parity_event & ~flushed;\n",
     [("flush_with_mismatch", "clk", "clk_reset", "parity_event && cmd_flush"),
      ("resume_with_mismatch", "clk", "clk_reset", "parity_event && cmd_resume"),
      ("resume_with_hold_start", "clk", "clk_reset", "hold_start && cmd_resume")]),
    ("csid_ahb_regs.v", "  wire hold_clear = (write_ctrl & ahb_hwdata[2]) | refresh_request;\n",
     [("hold_set_with_clearing_write", "hclk", "hclk_reset", "hold_set && write_ctrl && ahb_hwdata[2]"),
      ("hold_set_with_refresh_request", "hclk", "hclk_reset", "hold_set && refresh_request")]),
]
for name, anchor, meets in monitors:
    path = f"{rtl}/{name}"
    text = open(path).read()
    if text.count(anchor) != 1:
        sys.exit(f"FAIL {name}: the line for the monitors occurs {text.count(anchor)} times, expected once")
    lines = "".join(f'  always @(posedge {clock}) if (!{reset} && ({condition})) $display("MEET {meet}");\n'
                    for meet, clock, reset, condition in meets)
    open(path, "w").write(text.replace(anchor, anchor + lines))
EOF

# the bench, built as the sign-off builds it (see eco/eco.mk)
sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$kit/fakeram7_256x34.v" > "$work/fakeram7_256x34.v"
grep -q '<= wd_in;' "$work/fakeram7_256x34.v" || { echo "FAIL fakeram7_256x34: write not corrected"; exit 1; }
printf '%s\n' 'module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);' '  output GCLK;' '  input ENA, SE, CLK;' \
  '  reg enable;' '  always @(CLK or ENA or SE)' '    if (!CLK)' '      enable = ENA | SE;' \
  '  assign GCLK = CLK & enable;' 'endmodule' > "$work/cells.v"
cd "$work/src" || exit 1
python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])' > "$work/files.txt"
# shellcheck disable=SC2046
verilator --cc --main --exe --timing --prefix Vbench --top-module jasmine_csid_tb -o bench \
  --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" \
  $(cat "$work/files.txt") sim/fakeram7_64x28.v "$work/fakeram7_256x34.v" "$work/cells.v" \
  > "$work/verilate.log" 2>&1 || { echo "FAIL verilator (see $work/verilate.log)"; exit 1; }
MAKEFLAGS= make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$work/compile.log" 2>&1 || { echo "FAIL compile (see $work/compile.log)"; exit 1; }

python3 -c 'import json; d = json.load(open("design.json")); print(*d["bench"]["plusargs"], sep="\n")' > "$work/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
meets="flush_with_mismatch resume_with_mismatch resume_with_hold_start hold_set_with_clearing_write hold_set_with_refresh_request"
status=0
: > "$work/counts.txt"
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$work/run.$name.log
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "FAIL run $name did not pass (see $log)"
    status=1
  fi
  for meet in $meets; do
    echo "$meet $(grep -c "^MEET $meet\$" "$log") $name" >> "$work/counts.txt"
  done
done < "$work/runs.txt"

# one line for each meeting: the cycles counted over all runs, then the runs in which it occurred
for meet in $meets; do
  awk -v meet="$meet" '$1 == meet { total += $2; if ($2 > 0) runs = runs sprintf(" %s (%d)", $3, $2) }
    END { printf "MEET %s: %d cycles%s\n", meet, total, (runs == "" ? "" : ", in" runs) }' "$work/counts.txt"
done
exit $status
