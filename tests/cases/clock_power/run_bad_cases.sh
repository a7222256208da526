#!/bin/bash
# Usage: run_bad_cases.sh RUN_FOLDER NETWORK_TSV ODB WORK_FOLDER
# RUN_FOLDER: a sign-off power run (power/, activity/, report.json); NETWORK_TSV: flow/clock_network.tcl's table of
# its layout; ODB: that layout's final database
set -u
: "${PNR_EXE:?the layout tool, as the Makefile gives it}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
run=$1 network=$2 odb=$3 work=$4
# The copies below link to the run from folders of their own, so the paths must not be relative
run=$(cd "$run" && pwd) || { echo "FAIL clock power bad cases: no run folder $1"; exit 1; }
network=$(realpath "$network") odb=$(realpath "$odb")
passed=0 failed=0
rm -rf "$work" && mkdir -p "$work"

# A copy of the run in links, each case then replacing one file
make_run() {
  mkdir -p "$1/power" "$1/activity"
  ln -s "$run/power/instances.tsv" "$run/power/clocks.log" "$1/power/"
  ln -s "$run/activity/activity.tcl" "$1/activity/"
  ln -s "$run/report.json" "$1/"
}

# expect CASE CODE TEXT COMMAND...: the exit code and the output's FAIL line
expect() {
  local name=$1 code=$2 text=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  local line
  line=$(grep -m1 '^FAIL' <<<"$output")
  if [ "$status" -eq "$code" ] && { [ -z "$text" ] || [[ "$line" == "$text"* ]]; }; then
    echo "PASS $name: exit $status${line:+, $line}"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected $code${text:+ and '$text'}; got: ${line:-$(tail -1 <<<"$output")}"
    failed=$((failed + 1))
  fi
}

power() {
  python3 "$root/scripts/clock_power.py" --run case "$network" "$1" --out "$1/out"
}

# Control: the run as it is
make_run "$work/control"
expect control 0 "" power "$work/control"

# One clock buffer's line removed from the power table
buffer=$(awk -F'\t' '$4 == "tree_above" { print $1; exit }' "$network")
make_run "$work/buffer_removed"
rm "$work/buffer_removed/power/instances.tsv"
grep -v -P "^\Q$buffer\E\t" "$run/power/instances.tsv" > "$work/buffer_removed/power/instances.tsv"
expect buffer_removed 1 "FAIL clock power: case: 1 clock-network instances not in the power table, e.g. $buffer" \
  power "$work/buffer_removed"

# Sign-off's clock figure 1% above the table's sum
make_run "$work/clock_figure"
rm "$work/clock_figure/report.json"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] *= 1.01
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$work/clock_figure/report.json"
expect clock_figure 1 "FAIL clock power: off sign-off's figures by more than 0.5%: case clock_power_mw" \
  power "$work/clock_figure"

# An activity line cut short
make_run "$work/activity_cut"
rm "$work/activity_cut/activity/activity.tcl"
sed '100s/ [^ ]*}$//' "$run/activity/activity.tcl" > "$work/activity_cut/activity/activity.tcl"
expect activity_cut 1 "FAIL clock power: $work/activity_cut/activity/activity.tcl line 100: cannot parse" \
  power "$work/activity_cut"

# No report.json
make_run "$work/no_report"
rm "$work/no_report/report.json"
expect no_report 1 "FAIL clock power: no report $work/no_report/report.json" power "$work/no_report"

# A clock port that the layout lacks
expect missing_port 1 "FAIL clock network: no clock port clk_missing" \
  env CLOCK_NETWORK_ODB="$odb" CLOCK_NETWORK_OUT="$work/missing_port.tsv" CLOCK_NETWORK_PORTS="clk_core clk_missing" \
  "$PNR_EXE" -exit -no_init -threads 4 "$root/flow/clock_network.tcl"

# A load on a clock net that no rule classifies (stray_load.tcl makes the layout)
CLOCK_CASE_ODB="$odb" CLOCK_CASE_OUT="$work/stray_load.odb" "$PNR_EXE" -exit -no_init -threads 4 "$here/stray_load.tcl" \
  > "$work/stray_load.log" 2>&1
expect stray_load 1 "FAIL clock network: clk_core reaches stray_load (master NAND2xp33_ASAP7_75t_L, pin A)" \
  env CLOCK_NETWORK_ODB="$work/stray_load.odb" CLOCK_NETWORK_OUT="$work/stray_load.tsv" \
  "$PNR_EXE" -exit -no_init -threads 4 "$root/flow/clock_network.tcl"

echo "clock power bad cases: $passed passed, $failed failed"
test "$failed" -eq 0
