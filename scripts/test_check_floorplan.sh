#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_check_floorplan.sh FLOORPLAN.odb PLACED.odb"
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
floorplan=$1
placed=$2
out=build/checks/cases
mkdir -p $out
failures=0

# the placed database must pass before its broken copies can show anything
if scripts/check_floorplan.sh --require-scan --floorplan "$floorplan" "$placed" > $out/good.log 2>&1; then
  echo "pass  good database passes"
else
  echo "FAIL  good database: $(grep -m1 '^miss\|^Error\|check_floorplan:' $out/good.log)"
  failures=$((failures + 1))
fi

expect_miss() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -Eq "^miss  .*$pattern" "$log"; then
    echo "pass  $name fails: $(grep -Em1 "^miss  .*$pattern" "$log" | cut -c7-)"
  else
    echo "FAIL  $name: expected a miss matching '$pattern', exit status $status"
    failures=$((failures + 1))
  fi
}

# database cases, each a Tcl step on a copy of the placed database
cat > $out/apply.tcl <<'TCL'
read_db $::env(CASE_INPUT)
source $::env(CASE_STEP)
write_db $::env(CASE_OUTPUT)
TCL
for step in tests/cases/floorplan_*.tcl; do
  name=$(basename $step .tcl)
  pattern=$(sed -n 's/^# expect: //p' $step)
  if ! CASE_INPUT=$placed CASE_STEP=$step CASE_OUTPUT=$out/$name.odb \
      openroad -no_init -no_splash -exit $out/apply.tcl </dev/null > $out/$name.apply.log 2>&1 || [ ! -s $out/$name.odb ]; then
    echo "FAIL  $name: the case could not be applied ($(grep -m1 'Error' $out/$name.apply.log))"
    failures=$((failures + 1))
    continue
  fi
  scripts/check_floorplan.sh --require-scan --floorplan "$floorplan" $out/$name.odb > $out/$name.log 2>&1
  expect_miss $name "$pattern" $out/$name.log $?
  rm -f $out/$name.odb
done

# settings cases, each a sed script on a copy of the flow's settings
for edit in tests/cases/floorplan_*.sed; do
  name=$(basename $edit .sed)
  pattern=$(sed -n 's/^# expect: //p' $edit)
  sed -f $edit flow/config.tcl > $out/$name.tcl
  if cmp -s flow/config.tcl $out/$name.tcl; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
    continue
  fi
  scripts/check_floorplan.sh --require-scan --config $out/$name.tcl --floorplan "$floorplan" "$placed" > $out/$name.log 2>&1
  expect_miss $name "$pattern" $out/$name.log $?
done

if [ $failures -ne 0 ]; then
  echo "check_floorplan self-test: FAIL, $failures cases"
  exit 1
fi
echo "check_floorplan self-test: PASS"
