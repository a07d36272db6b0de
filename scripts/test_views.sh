#!/usr/bin/env bash
set -uo pipefail

flow=${FLOW_DIR:-build/flow}
views=$(realpath -e "$flow/views") || { echo "test_views: no views in $flow, run make views first" >&2; exit 2; }
design=jojoba_hdlc
out=$flow/views_test
rm -rf "$out"
mkdir -p "$out"
failures=0

# a case is the written views, linked, with one file replaced by an edited copy
make_case() {
  local name=$1 file=$2
  shift 2
  mkdir -p "$out/$name"
  for view in "$views"/$design*; do ln -s "$view" "$out/$name/"; done
  rm "$out/$name/$file"
  "$@" < "$views/$file" > "$out/$name/$file"
  if cmp -s "$views/$file" "$out/$name/$file"; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
    return 1
  fi
}

run_check() {
  VIEWS_CHECK_ONLY=1 VIEWS_DIR=$out/$1 timeout 600 openroad -no_init -no_splash -exit flow/views.tcl \
    </dev/null > "$out/$1.log" 2>&1
}

expect_error() {
  local name=$1 pattern=$2 status=0
  run_check "$name" || status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" "$out/$name.log" && ! grep -q "^views: PASS" "$out/$name.log"; then
    echo "pass  $name fails: $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: expected an error matching '$pattern', exit status $status"
    failures=$((failures + 1))
  fi
}

mkdir -p "$out/good"
for view in "$views"/$design*; do ln -s "$view" "$out/good/"; done
if run_check good && grep -q "^views: PASS" "$out/good.log"; then
  echo "pass  good views pass"
else
  echo "FAIL  good views: $(grep -m1 'Error' "$out/good.log")"
  failures=$((failures + 1))
fi

make_case lef_pin_missing $design.lef sed '/^  PIN eg_valid$/,/^  END eg_valid$/d' &&
  expect_error lef_pin_missing "no pin for port eg_valid"
make_case lef_direction $design.lef sed '/^  PIN core_clk$/,/^  END core_clk$/s/DIRECTION INPUT/DIRECTION OUTPUT/' &&
  expect_error lef_direction "pin core_clk is OUTPUT"
make_case lib_pin_renamed ${design}_ss_100C_1v60.lib sed 's/pin("irq")/pin("irq_n")/' &&
  expect_error lib_pin_renamed "pins do not match the ports"
make_case fast_from_slow ${design}_ff_n40C_1v95.lib cat "$views/${design}_ss_100C_1v60.lib" &&
  expect_error fast_from_slow "clock-to-output"
make_case sdc_empty $design.sdc true &&
  expect_error sdc_empty "view $design.sdc is missing or empty"

if [ $failures -ne 0 ]; then
  echo "views self-test: FAIL, $failures cases"
  exit 1
fi
echo "views self-test: PASS"
