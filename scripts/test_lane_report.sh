#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_lane_report.sh DATABASE.odb [SLOW.spef]"
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "$usage" >&2; exit 2; }
db=$1
out=${FLOW_DIR:-build/flow}/lane_report_test
rm -rf "$out"
mkdir -p "$out"
failures=0

# a case runs the slow corner only, with the good run's extraction unless one is given
spef=${2:-}
run() {
  local name=$1
  shift
  scripts/lane_report.sh --corner slow --spef "slow=$spef" --out "$out/$name" "$@" "$db" > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 expected=$2 pattern=$3 status=$4
  if [ "$status" -eq "$expected" ] && grep -Eq "$pattern" "$out/$name.log" "$out/$name"/*.rpt 2>/dev/null; then
    echo "pass  $name: exit $status, $(grep -Eh "$pattern" "$out/$name.log" "$out/$name"/*.rpt 2>/dev/null | head -1)"
  else
    echo "FAIL  $name: expected exit $expected and '$pattern', got exit $status"
    failures=$((failures + 1))
  fi
}

# good database and constraints
status=0
if [ -z "$spef" ]; then
  spef=$out/good/parasitics/slow.spef
  scripts/lane_report.sh --corner slow --out "$out/good" "$db" > "$out/good.log" 2>&1 || status=$?
else
  run good || status=$?
fi
expect good 0 "^lane report: PASS" $status
[ -s "$spef" ] || { echo "test_lane_report: no slow parasitics $spef" >&2; exit 2; }
good_report=$out/good/lane_report_slow.rpt

# lane 2's data valid only 0.94 ns before the edge
sed 's/pin_timed_input_delay lane_clk\$lane 1.0 47.94 \$inputs/pin_timed_input_delay lane_clk$lane 1.0 [expr {$lane == 2 ? 50.5 : 47.94}] $inputs/' \
  constraints/jojoba_hdlc_func.sdc > "$out/window_late.sdc"
status=0
run window_late --sdc "$out/window_late.sdc" || status=$?
expect window_late 1 "lane 2 setup slack +-[0-9.]+ +> +0.000 +MISS" $status

# lane 1's hold window cut to 0.5 ns: the delays no longer state the specification's window
sed 's/pin_timed_input_delay lane_clk\$lane 1.0 47.94 \$inputs/pin_timed_input_delay lane_clk$lane [expr {$lane == 1 ? 0.5 : 1.0}] 47.94 $inputs/' \
  constraints/jojoba_hdlc_func.sdc > "$out/window_short.sdc"
status=0
run window_short --sdc "$out/window_short.sdc" || status=$?
expect window_short 1 "verdict: WRONG WINDOW, 1 lanes" $status

# every delay from the ideal edge, as release 1.0 stated them
sed 's/pin_timed_input_delay lane_clk\$lane 1.0 47.94 \$inputs/set_input_delay -clock lane_clk$lane -max 47.94 $inputs; set_input_delay -clock lane_clk$lane -min 1.0 $inputs/' \
  constraints/jojoba_hdlc_func.sdc > "$out/ideal_edge.sdc"
status=0
run ideal_edge --sdc "$out/ideal_edge.sdc" || status=$?
expect ideal_edge 1 "verdict: WRONG WINDOW, 4 lanes" $status

# no parasitics
status=0
scripts/lane_report.sh --corner slow --spef slow=$out/none.spef --out "$out/no_spef" "$db" > "$out/no_spef.log" 2>&1 || status=$?
expect no_spef 2 "cannot read .*none.spef" $status

# a report whose figure was edited under its verdict
mkdir -p "$out/edited"
sed '0,/^lane 0 setup slack  /s/^\(lane 0 setup slack  *\)[0-9.]*/\1-0.100/' "$good_report" > "$out/edited/lane_report_slow.rpt"
status=0
scripts/lane_report.sh --check "$out/edited/lane_report_slow.rpt" > "$out/edited.log" 2>&1 || status=$?
expect edited 2 "wrong verdict: lane 0 setup slack" $status

# a report whose agreement verdict was edited
mkdir -p "$out/agreement"
awk '/^agreement \(ns\)/ { section = 1 } section && /^0 / { sub(/(within|OVER)$/, $NF == "OVER" ? "within" : "OVER") } /^$/ { section = 0 } { print }' \
  "$good_report" > "$out/agreement/lane_report_slow.rpt"
status=0
scripts/lane_report.sh --check "$out/agreement/lane_report_slow.rpt" > "$out/agreement.log" 2>&1 || status=$?
expect agreement 2 "wrong agreement verdict: 0 " $status

# a report that lost its window section
mkdir -p "$out/truncated"
sed '/^window/,/^$/d' "$good_report" > "$out/truncated/lane_report_slow.rpt"
status=0
scripts/lane_report.sh --check "$out/truncated/lane_report_slow.rpt" > "$out/truncated.log" 2>&1 || status=$?
expect truncated 2 "has no window section" $status

# a report whose verdict on the other pin-timed inputs was edited
mkdir -p "$out/other"
awk '/^other pin-timed inputs/ { section = 1 } section && /^eg_ready / { sub(/(within|OVER)$/, $NF == "OVER" ? "within" : "OVER") } /^$/ { section = 0 } { print }' \
  "$good_report" > "$out/other/lane_report_slow.rpt"
status=0
scripts/lane_report.sh --check "$out/other/lane_report_slow.rpt" > "$out/other.log" 2>&1 || status=$?
expect other 2 "wrong other inputs verdict: eg_ready " $status

# a report that lost the other pin-timed inputs
mkdir -p "$out/no_other"
sed '/^other pin-timed inputs/,/^$/d' "$good_report" > "$out/no_other/lane_report_slow.rpt"
status=0
scripts/lane_report.sh --check "$out/no_other/lane_report_slow.rpt" > "$out/no_other.log" 2>&1 || status=$?
expect no_other 2 "has no other pin-timed inputs \(ns\) section" $status

# eg_ready's earliest arrival stated 0.2 ns late: the constraints then check its hold 0.2 ns kinder
# than the window at the pins, which the report's own budget for eg_ready gives
sed 's/^pin_timed_input_delay core_clk 0.0 8.7 \[get_ports eg_ready\]$/pin_timed_input_delay core_clk 0.2 8.7 [get_ports eg_ready]/' \
  constraints/jojoba_hdlc_func.sdc > "$out/eg_ready_late.sdc"
grep -q "^pin_timed_input_delay core_clk 0.2 8.7" "$out/eg_ready_late.sdc" || { echo "test_lane_report: the eg_ready case did not apply" >&2; exit 2; }
status=0
run eg_ready_late --sdc "$out/eg_ready_late.sdc" || status=$?
expect eg_ready_late 0 "^eg_ready +core_clk +[0-9]+ .* 0\.[12][0-9][0-9] +OVER$" $status

if [ $failures -ne 0 ]; then
  echo "lane report self-test: FAIL, $failures cases"
  exit 1
fi
echo "lane report self-test: PASS"
