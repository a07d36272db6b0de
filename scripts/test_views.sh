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

slow=${design}_ss_100C_1v60
typical=${design}_tt_025C_1v80
fast=${design}_ff_n40C_1v95
ss=${slow#${design}_}
tt=${typical#${design}_}
ff=${fast#${design}_}

make_case lef_pin_missing $design.lef sed '/^  PIN eg_valid$/,/^  END eg_valid$/d' &&
  expect_error lef_pin_missing "no pin for port eg_valid"
make_case lef_direction $design.lef sed '/^  PIN core_clk$/,/^  END core_clk$/s/DIRECTION INPUT/DIRECTION OUTPUT/' &&
  expect_error lef_direction "pin core_clk is OUTPUT"
make_case lib_pin_renamed $slow.lib sed 's/pin("irq")/pin("irq_n")/' &&
  expect_error lib_pin_renamed "pins do not match the ports"
make_case lib_other_corner $typical.lib cat "$views/$slow.lib" &&
  expect_error lib_other_corner "is not the tt_025C_1v80 library"
make_case fast_from_slow $fast.lib sed "s/$slow/$fast/" "$views/$slow.lib" &&
  expect_error fast_from_slow "clock-to-output does not fall from slow to fast"
make_case spef_typical_from_slow $typical.spef cat "$views/$slow.spef" &&
  expect_error spef_typical_from_slow "capacitance does not fall from slow to typ to fast"
make_case spef_nets_missing $fast.spef awk '/^\*D_NET/ && ++nets % 2 == 0 { skip = 1 } /^\*END/ && skip { skip = 0; next } !skip' &&
  expect_error spef_nets_missing "$fast.spef has [0-9]+ nets for"
make_case spef_net_missing $typical.spef awk '/^\*D_NET/ && !seen++ { skip = 1 } /^\*END/ && skip { skip = 0; next } !skip' &&
  expect_error spef_net_missing "the SPEFs differ in their nets"
make_case netlist_unpowered $design.pwr.v cat "$views/$design.v" &&
  expect_error netlist_unpowered "$design.pwr.v: 0 power pin connections"
make_case netlist_powered $design.v cat "$views/$design.pwr.v" &&
  expect_error netlist_powered "$design.v has [0-9]+ power pin connections"
make_case lef_first_row $design.lef awk '
    /^  SIZE / { width = $2; height = $4 }
    /^  OBS$/ { obs = 1 }
    obs && /^    LAYER / { layer = $2 }
    obs && /^     RECT / { if (!done[layer]++) print "     RECT  0 9.675 " width " " height " ;"; next }
    { print }' &&
  expect_error lef_first_row "li1 open from \(0.000, 0.000\) to \([0-9.]+, 9.675\)"
make_case sdc_shift_edited ${design}_shift_$ss.sdc sed 's/-period 40.0/-period 20.0/' &&
  expect_error sdc_shift_edited "${design}_shift_$ss.sdc differs from constraints/${design}_shift.sdc"
make_case sdc_figure_edited ${design}_func_$ff.sdc sed '/get_ports hresetn\]$/s/-max [0-9.]*/-max 9.500/' &&
  expect_error sdc_figure_edited "${design}_func_$ff.sdc differs from constraints/${design}_func.sdc"
make_case sdc_helper ${design}_func_$tt.sdc sed '$a source /opt/signoff/sdc.tcl' &&
  expect_error sdc_helper "${design}_func_$tt.sdc needs the sign-off tool's sdc.tcl"
make_case sdc_fast_from_slow ${design}_shift_$ff.sdc sed "s/ns early at $ss,/ns early at $ff,/; s/pin-timed clock at $ss,/pin-timed clock at $ff,/; s/into its pin at $ss,/into its pin at $ff,/; s/^# at $ss these/# at $ff these/" "$views/${design}_shift_$ss.sdc" &&
  expect_error sdc_fast_from_slow "shift: the hclk arrival does not fall from slow to typ to fast"
make_case sdc_empty ${design}_func_$ss.sdc true &&
  expect_error sdc_empty "view ${design}_func_$ss.sdc is missing or empty"
make_case gds_empty $design.gds true &&
  expect_error gds_empty "view $design.gds is missing or empty"

if [ $failures -ne 0 ]; then
  echo "views self-test: FAIL, $failures cases"
  exit 1
fi
echo "views self-test: PASS"
