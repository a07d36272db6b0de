#!/usr/bin/env bash
# The integration tables refuse timing reports made on estimated parasitics, a report
# without its clock insertion section, and a database without met5 straps.
set -uo pipefail
usage="usage: scripts/test_integration_tables.sh FINAL.odb PLACED_WITH_TREE.odb"
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
final=$1
early=$2
out=${FLOW_DIR:-build/flow}/integration_tables_test
rm -rf "$out"
mkdir -p "$out"
failures=0

expect() {
  local name=$1 pattern=$2
  shift 2
  local status=0
  scripts/integration_tables.sh --out "$out/$name.inc" "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" "$out/$name.log" && [ ! -e "$out/$name.inc" ]; then
    echo "pass  $name: $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: exit status $status, expected a failure matching '$pattern'"
    failures=$((failures + 1))
  fi
}

# the good database first
status=0
scripts/integration_tables.sh --out "$out/good.inc" "$final" > "$out/good.log" 2>&1 || status=$?
if [ $status -eq 0 ] && [ -s "$out/good.inc" ]; then
  echo "pass  good: $(tail -1 "$out/good.log")"
else
  echo "FAIL  good database: exit status $status"
  failures=$((failures + 1))
fi
reports=${FLOW_DIR:-build/flow}/reports_integration

# timing reports on placement estimates
scripts/timing_report.sh --estimate-parasitics --corner slow --corner typ --corner fast \
  --out "$out/estimated" "$early" > "$out/estimated.log" 2>&1
expect estimated_parasitics "not timed on extracted parasitics" --reports "$out/estimated" "$final"

# a report without its clock insertion section
mkdir -p "$out/no_insertion"
for corner in slow typ fast; do
  sed '/^clock insertion/,/^$/d' "$reports/timing_report_$corner.rpt" > "$out/no_insertion/timing_report_$corner.rpt"
done
expect no_insertion_section "does not read back|no clock insertion section" --reports "$out/no_insertion" "$final"

# a database before the power grid has no straps
expect no_straps "no net VPWR|full-width met5 straps|pin shapes" --reports "$reports" "${FLOW_DIR:-build/flow}/floorplan/jojoba_hdlc.odb"

if [ $failures -ne 0 ]; then
  echo "integration tables self-test: FAIL, $failures cases"
  exit 1
fi
echo "integration tables self-test: PASS"
