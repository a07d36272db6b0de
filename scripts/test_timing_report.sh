#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_timing_report.sh FINAL.odb PLACED.odb"
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
final=$1
placed=$2
spef=${final%.odb}.spef
out=${FLOW_DIR:-build/flow}/reports_test
rm -rf "$out"
mkdir -p "$out"
failures=0

# status and a line of the output that the case must produce
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local actual=0
  [ "$1" = "--check" ] || set -- --out "$out/$name" "$@"
  scripts/timing_report.sh "$@" > "$out/$name.log" 2>&1 || actual=$?
  if [ $actual -eq "$status" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "pass  $name: $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: exit status $actual, expected $status and a line matching '$pattern'"
    failures=$((failures + 1))
  fi
}

# the good database must give both reports before its broken inputs can show anything;
# its targets may be met or missed
status=0
scripts/timing_report.sh --out "$out/good" "$final" > "$out/good.log" 2>&1 || status=$?
if [ $status -le 1 ] && [ -s "$out/good/timing_report_slow.rpt" ] && [ -s "$out/good/timing_report_fast.rpt" ] \
    && grep -q "^timing report: \(PASS\|MISS\)" "$out/good.log"; then
  echo "pass  good: $(grep -m1 '^timing report:' "$out/good.log")"
else
  echo "FAIL  good database: exit status $status, $(grep -m1 'timing_report:' "$out/good.log")"
  failures=$((failures + 1))
fi

expect missing_spef 2 "cannot read .*missing\.spef" --corner slow --spef "$out/missing.spef" "$final"

# the constraints or the report refuse a database without a tree
expect no_clock_tree 2 "no clock tree on|no clock arrival at" --corner slow --estimate-parasitics "$placed"

# parasitics for only the first 1000 nets
awk '/^\*D_NET/ { nets++ } nets <= 1000' "$spef" > "$out/partial.spef"
expect partial_spef 2 "has loads and no parasitics" --corner slow --spef "$out/partial.spef" "$final"

sed '/create_clock -name lane_clk\$lane/d' constraints/jojoba_hdlc_func.sdc > "$out/no_lane_clock.sdc"
if cmp -s constraints/jojoba_hdlc_func.sdc "$out/no_lane_clock.sdc"; then
  echo "FAIL  create_clock_removed: the edit changed nothing"
  failures=$((failures + 1))
else
  expect create_clock_removed 2 "clock 'lane_clk.*' not found" --corner slow --sdc "$out/no_lane_clock.sdc" "$final"
fi

# every line on the lane clocks gone, so that no constraint warns of them
sed '/lane_clk/d' constraints/jojoba_hdlc_func.sdc > "$out/no_lane_clocks.sdc"
expect lane_clocks_removed 2 "defines no clock lane_clk0" --corner slow --sdc "$out/no_lane_clocks.sdc" "$final"

printf "dict set targets hclk_insertion 0.1\ndict set targets core_clk_residual 0.1\n" > "$out/tight.tcl"
expect target_missed 1 "^hclk insertion .* MISS$" --corner slow --targets "$out/tight.tcl" "$final"
if grep -Eq "^core_clk residual between regions .* MISS$" "$out/target_missed.log"; then
  echo "pass  residual_missed: $(grep -m1 '^core_clk residual between regions' "$out/target_missed.log")"
else
  echo "FAIL  residual_missed: no missed residual line in $out/target_missed.log"
  failures=$((failures + 1))
fi

# reports read back with a line spoiled
good=$out/good/timing_report_slow.rpt
sed '/^hclk insertion/s/PASS$/MISS/' "$good" > "$out/wrong_verdict.rpt"
expect wrong_verdict 2 "wrong verdict: hclk insertion" --check "$out/wrong_verdict.rpt"
sed -E '/^hclk insertion/s/[0-9]+\.[0-9]{3}(  <=)/  n\/a\1/' "$good" > "$out/no_figure.rpt"
expect no_figure 2 "cannot parse target line: hclk insertion" --check "$out/no_figure.rpt"
sed '/^egress outputs/d' "$good" > "$out/no_section.rpt"
expect no_section 2 "has no egress outputs section" --check "$out/no_section.rpt"
sed '/^clock gates/d' "$good" > "$out/no_gate_section.rpt"
expect no_gate_section 2 "has no clock gates section" --check "$out/no_gate_section.rpt"
sed '/^core_clk regions/d' "$good" > "$out/no_region_section.rpt"
expect no_region_section 2 "has no core_clk regions section" --check "$out/no_region_section.rpt"

# the region with the largest residual, its residual spoiled or the whole line gone
awk '/^core_clk regions/ { header = NR + 1 } header && NR == header + 1 { $NF = "0.000" } 1' "$good" > "$out/wrong_residual.rpt"
expect wrong_residual 2 "wrong residual, [0-9.]+ expected: clock_" --check "$out/wrong_residual.rpt"
awk '/^core_clk regions/ { header = NR + 1 } !(header && NR == header + 1)' "$good" > "$out/missing_region.rpt"
expect missing_region 2 "the regions hold [0-9]+ sinks, the insertion table [0-9]+" --check "$out/missing_region.rpt"

if [ $failures -ne 0 ]; then
  echo "timing_report self-test: FAIL, $failures cases"
  exit 1
fi
echo "timing_report self-test: PASS"
