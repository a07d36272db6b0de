#!/usr/bin/env bash
set -uo pipefail

flow=${FLOW_DIR:-build/flow}
views=$(realpath -e "$flow/views") || { echo "test_check_view_sdc: no views in $flow, run make views first" >&2; exit 2; }
[ $# -eq 0 ] || { echo "usage: scripts/test_check_view_sdc.sh" >&2; exit 2; }
design=jojoba_hdlc
slow=ss_100C_1v60
fast=ff_n40C_1v95
out=$flow/view_sdc_test
rm -rf "$out"
mkdir -p "$out"
failures=0

# a case is the written views, linked, with one SDC replaced by an edited copy
make_case() {
  local name=$1 file=$2
  shift 2
  mkdir -p "$out/$name/views"
  for view in "$views"/$design*; do ln -s "$view" "$out/$name/views/"; done
  rm "$out/$name/views/$file"
  "$@" < "$views/$file" > "$out/$name/views/$file"
  if cmp -s "$views/$file" "$out/$name/views/$file"; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
  fi
}

run_case() {
  local name=$1
  shift
  status=0
  scripts/check_view_sdc.sh --views "$out/$name/views" --out "$out/$name" "$@" > "$out/$name.log" 2>&1 || status=$?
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

mkdir -p "$out/good/views"
for view in "$views"/$design*; do ln -s "$view" "$out/good/views/"; done
run_case good
expect good 0 "^view SDC check: PASS"

# the ff view with the hresetn figures of ss
make_case wrong_corner ${design}_func_$fast.sdc sed "s/at $slow,/at $fast,/" "$views/${design}_func_$slow.sdc"
run_case wrong_corner --mode func --corner fast
expect wrong_corner 1 "^func +$fast +hresetn +setup .* MISS$"

# the committed SDC as the view, which sources the sign-off tool's file
make_case helper ${design}_func_$slow.sdc cat constraints/${design}_func.sdc
run_case helper --mode func --corner slow
expect helper 1 "${design}_func_$slow.sdc needs the sign-off tool's sdc.tcl, line [0-9]+:source /opt/signoff/sdc.tcl"

# hresetn left without an input delay
make_case hresetn_removed ${design}_shift_$slow.sdc grep -v "get_ports hresetn\]$"
run_case hresetn_removed --mode shift --corner slow
expect hresetn_removed 1 "^shift +$slow +hresetn +hold +none +[0-9.-]+ +- +MISSING$"

# the lane clocks' reference arrivals left out of their input arrivals
make_case lane_reference ${design}_func_$slow.sdc sed 's/^  \(lane_clk[0-3]\) {\([^ ]*\) [0-9.]* [0-9.]*}$/  \1 {\2 0.0000 0.0000}/'
run_case lane_reference --mode func --corner slow
expect lane_reference 1 "^func +$slow +lane_inputs +hold .* MISS$"

# a view that is not there
mkdir -p "$out/no_view/views"
for view in "$views"/$design*; do ln -s "$view" "$out/no_view/views/"; done
rm "$out/no_view/views/${design}_shift_tt_025C_1v80.sdc"
run_case no_view --mode shift --corner slow
expect no_view 2 "cannot read .*${design}_shift_tt_025C_1v80.sdc"

if [ $failures -ne 0 ]; then
  echo "view SDC check self-test: FAIL, $failures cases"
  exit 1
fi
echo "view SDC check self-test: PASS"
