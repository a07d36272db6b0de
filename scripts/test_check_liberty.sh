#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_check_liberty.sh DATABASE.odb [SLOW.spef FAST.spef]"
[ $# -eq 1 ] || [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
db=$1
flow=${FLOW_DIR:-build/flow}
views=$(realpath -e "$flow/views") || { echo "test_check_liberty: no views in $flow, run make views first" >&2; exit 2; }
design=jojoba_hdlc
slow=${design}_ss_100C_1v60.lib
fast=${design}_ff_n40C_1v95.lib
out=$flow/liberty_test
rm -rf "$out"
mkdir -p "$out"
failures=0

# parasitics extracted once by the good case unless given
spef_args=()
[ $# -eq 3 ] && spef_args=(--spef "slow=$2" --spef "fast=$3")

# a case is the written views, linked, with one Liberty file replaced by an edited copy
make_case() {
  local name=$1 file=$2
  shift 2
  mkdir -p "$out/$name/views"
  for view in "$views"/$design*.lib; do ln -s "$view" "$out/$name/views/"; done
  rm "$out/$name/views/$file"
  "$@" < "$views/$file" > "$out/$name/views/$file"
  if cmp -s "$views/$file" "$out/$name/views/$file"; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
  fi
}

run_case() {
  local name=$1 corner corners=()
  shift
  for corner in "$@"; do corners+=(--corner "$corner"); done
  scripts/check_liberty.sh --views "$out/$name/views" "${corners[@]}" "${spef_args[@]}" --out "$out/$name" "$db" \
    > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

expect() {
  local name=$1 expected=$2 pattern=$3
  local status
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  if [ "$status" = "$expected" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "pass  $name: exit $status, $(grep -Eh "$pattern" "$out/$name.log" | head -1)"
  else
    echo "FAIL  $name: expected exit $expected and '$pattern', got exit $status"
    failures=$((failures + 1))
  fi
}

# one setup arc of a lane input 0.3 ns later than the database gives
make_case arc_edited $slow awk '
  index($0, "pin(\"lane2_data[3]\")") { pin = 1 }
  pin && /timing_type : setup_rising;/ { setup = 1 }
  setup && /values\("/ {
    match($0, /"-?[0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2)
    sub(/"-?[0-9.]+"/, "\"" sprintf("%.5f", value + 0.3) "\"")
    setup = 0; pin = 0
  }
  { print }'

# the hold arc of one AHB-Lite input left out
make_case arc_removed $slow awk '
  index($0, "pin(\"ahb_hwrite\")") { pin = 1 }
  pin && /^ *timing\(\) \{$/ { block = $0 "\n"; depth = 1; next }
  depth {
    block = block $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (!depth) {
      if (block !~ /hold_rising/) printf "%s", block
      else pin = 0
      block = ""
    }
    next
  }
  { print }'

# the fast view written with the slow corner loaded
make_case fast_from_slow $fast sed "s/${design}_ss_100C_1v60/${design}_ff_n40C_1v95/" "$views/$slow"

mkdir -p "$out/good/views"
for view in "$views"/$design*.lib; do ln -s "$view" "$out/good/views/"; done

# the good case first, since it extracts the parasitics that the others read
if [ ${#spef_args[@]} -eq 0 ]; then
  run_case good slow fast
  spef_args=(--spef "slow=$out/good/parasitics/slow.spef" --spef "fast=$out/good/parasitics/fast.spef")
  expect good 0 "^liberty check: PASS"
  run_case arc_edited slow & run_case arc_removed slow & run_case fast_from_slow fast & wait
else
  run_case good slow fast & run_case arc_edited slow & run_case arc_removed slow & wait
  run_case fast_from_slow fast
  expect good 0 "^liberty check: PASS"
fi
expect arc_edited 1 "lane2_data\[3\] +setup +rise .* MISS$"
expect arc_removed 1 "ahb_hwrite +hold +(rise|fall) +arc +path .* MISSING|ahb_hwrite +hold +(rise|fall) +none +path .* MISSING"
expect fast_from_slow 1 "egress outputs +clock-to-output .* MISS"

# a report whose verdict was edited, and a view that is not there
mkdir -p "$out/edited"
sed 's/^verdict: MISS.*/verdict: PASS/' "$out/arc_edited/liberty_slow.rpt" > "$out/edited/liberty_slow.rpt"
scripts/check_liberty.sh --check "$out/edited/liberty_slow.rpt" > "$out/edited.log" 2>&1
echo $? > "$out/edited.status"
expect edited 2 "does not match"

mkdir -p "$out/no_view/views"
scripts/check_liberty.sh --views "$out/no_view/views" --corner slow --out "$out/no_view" "$db" > "$out/no_view.log" 2>&1
echo $? > "$out/no_view.status"
expect no_view 2 "cannot read .*$slow"

# constraints whose data-input driver is not written as a line of its own stay driven, which the
# check refuses, since the views' models have no driver on any input
mkdir -p "$out/driven"
sed 's/^\( *\)\(set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 .*\)$/\1if 1 {\2}/' \
  constraints/${design}_func.sdc > "$out/driven/func.sdc"
if cmp -s constraints/${design}_func.sdc "$out/driven/func.sdc"; then
  echo "FAIL  driven: the edit changed nothing"
  failures=$((failures + 1))
fi
scripts/check_liberty.sh --views "$views" --corner slow "${spef_args[@]}" --sdc "$out/driven/func.sdc" --out "$out/driven" "$db" \
  > "$out/driven.log" 2>&1
echo $? > "$out/driven.status"
expect driven 2 "input port lane[0-9]_[a-z_]+(\[[0-9]+\])? has a driving cell"

if [ $failures -ne 0 ]; then
  echo "liberty check self-test: FAIL, $failures cases"
  exit 1
fi
echo "liberty check self-test: PASS"
