#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/check_view_sdc.sh [--views DIR] [--kit DIR] [--mode func|shift]... [--corner slow|typ|fast]... [--jobs N] [--out DIR]
exit status 0 when every view SDC times hresetn, the AHB-Lite ports, the lane inputs and eg_ready as the
committed SDC does, 1 when
one does not or needs the sign-off tool's sdc.tcl, 2 when the check cannot run"
fail() { echo "check_view_sdc: $*" >&2; exit 2; }

design=jojoba_hdlc
flow=${FLOW_DIR:-build/flow}
views=$flow/views
kit=$flow/kit
modes=""
corners=""
jobs=2
out=$flow/view_sdc_check
while [ $# -gt 1 ]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --kit) kit=$2; shift 2 ;;
    --mode) modes="$modes $2"; shift 2 ;;
    --corner) corners="$corners $2"; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 0 ] || { echo "$usage" >&2; exit 2; }
modes=${modes:-func shift}
corners=${corners:-slow fast}
[[ $jobs =~ ^[1-3]$ ]] || fail "--jobs takes 1 to 3"

# inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -f flow/common.tcl ] && [ -f scripts/check_view_sdc.tcl ] || fail "run from the repository root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
declare -A libraries=([slow]=ss_100C_1v60 [typ]=tt_025C_1v80 [fast]=ff_n40C_1v95)
for corner in $corners; do
  [ -n "${libraries[$corner]:-}" ] || fail "unknown corner $corner"
done
files=("$views/$design.v")
for mode in $modes; do
  case $mode in func|shift) ;; *) fail "unknown mode $mode" ;; esac
  files+=("constraints/${design}_$mode.sdc")
  for library in "${libraries[@]}"; do files+=("$views/${design}_${mode}_$library.sdc"); done
done
for corner in $corners; do files+=("$views/${design}_${libraries[$corner]}.spef"); done
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  files+=("$kit/$macro.lib" "$kit/$macro.lef")
done
for file in "${files[@]}"; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot write to $out"
kit=$(realpath "$kit")

# the text of every view SDC, at every corner; one that needs the sign-off tool's file is not timed
declare -A helper
named=0
for mode in $modes; do
  for library in "${libraries[@]}"; do
    sdc=$views/${design}_${mode}_$library.sdc
    found=$(grep -nE '/opt/signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival' "$sdc" | head -1)
    if [ -n "$found" ]; then
      echo "check_view_sdc: $sdc needs the sign-off tool's sdc.tcl, line $found"
      helper[${mode}_$library]=1
      named=$((named + 1))
    fi
  done
done

# two sessions for each mode and timed corner, the view SDC and the committed one, a few at a time
session() {
  local mode=$1 corner=$2 kind=$3 sdc committed
  local library=${libraries[$corner]}
  if [ "$kind" = view ]; then
    sdc=$views/${design}_${mode}_$library.sdc
    committed=0
  else
    sdc=constraints/${design}_$mode.sdc
    committed=1
  fi
  rm -f "$out/${mode}_${corner}_$kind.figures"
  THREADS=1 SDC_CORNER=$corner SDC_FILE=$sdc SDC_NETLIST=$views/$design.v SDC_SPEF=$views/${design}_$library.spef SDC_KIT=$kit \
    SDC_COMMITTED=$committed SDC_FIGURES=$out/${mode}_${corner}_$kind.figures \
    timeout 1200 openroad -no_init -no_splash -threads 1 -exit scripts/check_view_sdc.tcl \
    </dev/null >"$out/${mode}_${corner}_$kind.log" 2>&1
  echo $? > "$out/${mode}_${corner}_$kind.status"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    for kind in view committed; do
      [ "$kind" = view ] && [ -n "${helper[${mode}_${libraries[$corner]}]:-}" ] && continue
      if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
      session "$mode" "$corner" "$kind" &
      running=$((running + 1))
    done
  done
done
wait

# figures side by side
tolerance=0.005
errors=0
missed=0
printf "%-6s %-13s %-12s %-6s %10s %10s %11s  %s\n" mode corner ports check view committed difference verdict
for mode in $modes; do
  for corner in $corners; do
    untimed=${helper[${mode}_${libraries[$corner]}]:-}
    for kind in view committed; do
      [ "$kind" = view ] && [ -n "$untimed" ] && continue
      status=$(cat "$out/${mode}_${corner}_$kind.status" 2>/dev/null || echo none)
      log=$out/${mode}_${corner}_$kind.log
      if [ "$status" != 0 ] || ! grep -q "^figures written to" "$log"; then
        message=$(grep -m1 -E "^(Error|\[ERROR)" "$log")
        [ "$status" = 124 ] && message="timed out"
        echo "check_view_sdc: $mode $corner $kind session failed (status $status): ${message:-no figures, see $log}" >&2
        errors=$((errors + 1))
      fi
    done
    view=$out/${mode}_${corner}_view.figures
    committed=$out/${mode}_${corner}_committed.figures
    for ports in hresetn ahb_inputs ahb_outputs lane_inputs eg_ready; do
      for check in setup hold; do
        a=$(awk -v p=$ports -v c=$check '$1 == "figure" && $2 == p && $3 == c { print $4 }' "$view" 2>/dev/null)
        b=$(awk -v p=$ports -v c=$check '$1 == "figure" && $2 == p && $3 == c { print $4 }' "$committed" 2>/dev/null)
        number='^-?[0-9]+\.[0-9]+$'
        difference=-
        if [ -n "$untimed" ]; then
          a=-
          verdict="NOT TIMED"
        elif [[ $a =~ $number && $b =~ $number ]]; then
          difference=$(awk -v a="$a" -v b="$b" 'BEGIN { printf "%.4f", a - b }')
          verdict=$(awk -v d="$difference" -v t=$tolerance 'BEGIN { print (d <= t && -d <= t) ? "PASS" : "MISS" }')
        elif [ "$ports" != hresetn ] && [ "$a" = none ] && [ "$b" = none ]; then
          verdict="PASS, no path"
        elif [[ ($a =~ $number && $b = none) || ($a = none && $b =~ $number) ]]; then
          verdict=MISSING
        else
          verdict=UNREAD
        fi
        printf "%-6s %-13s %-12s %-6s %10s %10s %11s  %s\n" "$mode" "${libraries[$corner]}" "$ports" "$check" "${a:--}" "${b:--}" "$difference" "$verdict"
        case $verdict in
          MISS|MISSING|"NOT TIMED") missed=$((missed + 1)) ;;
          UNREAD) errors=$((errors + 1)) ;;
        esac
      done
    done
  done
done

if [ $errors -ne 0 ]; then
  echo "view SDC check: FAIL, $errors sessions or figures not read, logs in $out" >&2
  exit 2
fi
if [ $named -ne 0 ] || [ $missed -ne 0 ]; then
  echo "view SDC check: FAIL, $missed figures beyond $tolerance ns or not timed, $named view SDCs need the sign-off tool's sdc.tcl"
  exit 1
fi
echo "view SDC check: PASS, every figure within $tolerance ns of the committed constraints"
