#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/check_floorplan.sh [--require-scan] [--require-routing] [--floorplan FLOORPLAN.odb] [--config CONFIG.tcl] DATABASE.odb"
export CHECK_REQUIRE_SCAN=0
export CHECK_REQUIRE_ROUTING=0
export CHECK_CONFIG=flow/config.tcl
export CHECK_FLOORPLAN_DB=""
while [ $# -gt 1 ]; do
  case $1 in
    --require-scan) CHECK_REQUIRE_SCAN=1; shift ;;
    --require-routing) CHECK_REQUIRE_ROUTING=1; shift ;;
    --floorplan) CHECK_FLOORPLAN_DB=$2; shift 2 ;;
    --config) CHECK_CONFIG=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
export CHECK_DB=$1

command -v openroad >/dev/null || { echo "check_floorplan: openroad not found" >&2; exit 1; }
for file in "$CHECK_DB" "$CHECK_CONFIG" ${CHECK_FLOORPLAN_DB:+"$CHECK_FLOORPLAN_DB"}; do
  [ -r "$file" ] || { echo "check_floorplan: cannot read $file" >&2; exit 1; }
done

# a session that stops early prints no verdict
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
timeout 900 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl </dev/null 2>&1 | tee "$log" || status=$?
if [ $status -eq 0 ] && ! grep -q "^floorplan check: \(PASS\|pass\)" "$log"; then
  echo "check_floorplan: no verdict from openroad" >&2
  status=1
fi
exit $status
