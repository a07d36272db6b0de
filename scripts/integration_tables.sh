#!/usr/bin/env bash
# Writes the integration notes' tables of pin positions, supply straps and clock insertion
# (doc/integration_tables.inc) from a final database: times it at ss, tt and ff with the
# timing report, one session a corner, and reads pins and straps from the database.
set -uo pipefail

usage="usage: scripts/integration_tables.sh [--label TEXT] [--out FILE] [--reports DIR] DATABASE.odb
  --reports DIR reads timing_report_{slow,typ,fast}.rpt there instead of making them"
fail() { echo "integration_tables: $*" >&2; exit 2; }

label=""
out=doc/integration_tables.inc
reports=""
while [ $# -gt 1 ]; do
  case $1 in
    --label) label=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --reports) reports=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
db=$1
command -v openroad >/dev/null || fail "openroad not found"
[ -f flow/common.tcl ] || fail "run from the repository root"
[ -s "$db" ] || fail "cannot read $db"
[ -n "$label" ] || label="$db at $(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"

if [ -z "$reports" ]; then
  reports=${FLOW_DIR:-build/flow}/reports_integration
  scripts/timing_report.sh --corner slow --corner typ --corner fast --out "$reports" "$db" >/dev/null
  status=$?
  # a missed target still gives a report; only a report that cannot be made stops here
  [ $status -le 1 ] || fail "the timing report failed ($status), see $reports"
fi
for corner in slow typ fast; do
  scripts/timing_report.sh --check "$reports/timing_report_$corner.rpt" >/dev/null
  [ $? -le 1 ] || fail "$reports/timing_report_$corner.rpt does not read back"
done

log=$(mktemp)
trap 'rm -f "$log"' EXIT
rm -f "$out.new"
TABLES_DB=$db TABLES_REPORTS=$reports TABLES_OUT=$out.new TABLES_LABEL=$label THREADS=1 \
  timeout 600 openroad -no_init -no_splash -exit scripts/integration_tables.tcl </dev/null >"$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^tables written to" "$log" || [ ! -s "$out.new" ] || grep -q "^\[ERROR\|^Error" "$log"; then
  rm -f "$out.new"
  fail "no tables (status $status): $(grep -m1 -E '^(Error|\[ERROR)' "$log")"
fi
mv "$out.new" "$out"
echo "integration tables written to $out"
