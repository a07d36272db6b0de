#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_check_lef.sh ABSTRACT.lef [RELEASED.lef]"
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "$usage" >&2; exit 2; }
good=$1
released=${2:-}
[ -s "$good" ] || { echo "test_check_lef: cannot read $good" >&2; exit 2; }
out=${FLOW_DIR:-build/flow}/check_lef_test
rm -rf "$out"
mkdir -p "$out"
failures=0

run() {
  local name=$1
  shift
  status=0
  scripts/check_lef.sh "$@" > "$out/$name.log" 2>&1 || status=$?
}

expect() {
  local name=$1 expected=$2 pattern=$3
  if [ "$status" -eq "$expected" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "pass  $name: exit $status, $(grep -Eh "$pattern" "$out/$name.log" | head -1)"
  else
    echo "FAIL  $name: expected exit $expected and '$pattern', got exit $status"
    failures=$((failures + 1))
  fi
}

# a case is the good abstract with an edit, which must change something
edit() {
  local name=$1
  shift
  "$@" < "$good" > "$out/$name.lef"
  if cmp -s "$good" "$out/$name.lef"; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
  fi
}

run good "$good"
expect good 0 "^check_lef: PASS"

# the obstructions as write_abstract_lef -bloat_occupied_layers gives them, from the first row up
edit bounding_box awk '
  /^  OBS$/ { obs = 1 }
  obs && /^     RECT / { if (!done[layer]++) print "     RECT  0 9.675 " width " " height " ;"; next }
  obs && /^    LAYER / { layer = $2 }
  /^  SIZE / { width = $2; height = $4 }
  { print }'
run bounding_box "$out/bounding_box.lef"
expect bounding_box 1 "^check_lef: met1 open from \(0\.000, 0\.000\) to \([0-9.]+, 9\.675\) um"

if [ -n "$released" ]; then
  run released "$released"
  expect released 1 "^check_lef: FAIL, .* open on .*met1"
fi

# the second met2 rectangle, west of the first pin on the north edge
edit rectangle_removed awk '
  /^  OBS$/ { obs = 1 }
  obs && /^    LAYER / { layer = $2 }
  obs && layer == "met2" && /^     RECT / && ++count == 2 { next }
  { print }'
run rectangle_removed "$out/rectangle_removed.lef"
expect rectangle_removed 1 "^check_lef: met2 open from .* um2 there, [0-9.]+ um2 in 1 area on the layer"

# met4 without an obstruction
edit layer_removed awk '
  /^  OBS$/ { obs = 1 }
  obs && /^    LAYER / { skip = ($2 == "met4") }
  obs && skip { next }
  { print }'
run layer_removed "$out/layer_removed.lef"
expect layer_removed 1 "^check_lef: met4 open from \(0\.000, 0\.000\)"

# a pin shape given as a polygon, which the check does not read
edit polygon awk '
  /^  PIN / && !seen++ { pin = 1 }
  pin && /^ +RECT / { sub(/RECT +/, "POLYGON "); pin = 0 }
  { print }'
run polygon "$out/polygon.lef"
expect polygon 2 "cannot read POLYGON geometry"

# no macro, no file, no technology
awk '/^MACRO / { exit } { print }' "$good" > "$out/no_macro.lef"
run no_macro "$out/no_macro.lef"
expect no_macro 2 "has no MACRO"
run unreadable "$out/none.lef"
expect unreadable 2 "cannot read .*none.lef"
run no_tech --tech "$out/none.tlef" "$good"
expect no_tech 2 "cannot read the technology LEF"

if [ $failures -ne 0 ]; then
  echo "LEF check self-test: FAIL, $failures cases"
  exit 1
fi
echo "LEF check self-test: PASS"
