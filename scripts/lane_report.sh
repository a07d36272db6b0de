#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/lane_report.sh [--spef CORNER=FILE]... [--sdc FILE] [--corner slow|typ|fast]... [--out DIR] DATABASE.odb
       scripts/lane_report.sh --check REPORT
exit status 0 when every lane has positive slack, 1 when a lane does not or the input delays miss the window, 2 when no report is made"
fail() { echo "lane_report: $*" >&2; exit 2; }

# the verdict of every target and window line is worked out again from the figures
check_report() {
  local report=$1
  for section in "window" "lane capture" "agreement (ns)" "other pin-timed inputs (ns)" "targets" "verdict:" "agreement:" "other inputs:"; do
    grep -q "^$section" "$report" || { echo "$report has no $section section"; return 1; }
  done
  awk '
    /^window / { window = 1; getline; next }
    window && /^$/ { window = 0; next }
    window {
      if ($NF != "exact" && $NF != "WRONG") { print "cannot parse window line: " $0; bad = 1; next }
      lanes++
      if ($NF == "WRONG") wrong++
    }
    /^agreement \(ns\)/ {
      agreement = 1; limit_agreement = $NF
      if (limit_agreement !~ /^[0-9]+\.[0-9]+$/) { print "cannot parse agreement header: " $0; bad = 1 }
      getline; next
    }
    agreement && /^$/ { agreement = 0; next }
    agreement {
      number = "^-?[0-9]+\\.[0-9][0-9][0-9]$"
      if (NF != 4 || $2 !~ number || $3 !~ number || ($4 != "within" && $4 != "OVER")) {
        print "cannot parse agreement line: " $0; bad = 1; next
      }
      setup = $2 < 0 ? -$2 : $2; hold = $3 < 0 ? -$3 : $3
      within = setup <= limit_agreement + 0 && hold <= limit_agreement + 0
      if ((within && $4 != "within") || (!within && $4 != "OVER")) { print "wrong agreement verdict: " $0; bad = 1 }
      agreed++
      if (within) inside++
    }
    /^agreement: / { stated_agreement = $0 }
    /^other pin-timed inputs \(ns\)/ {
      other = 1; limit_other = $NF
      if (limit_other !~ /^[0-9]+\.[0-9]+$/) { print "cannot parse other inputs header: " $0; bad = 1 }
      getline; next
    }
    other && /^$/ { other = 0; next }
    other {
      number = "^-?[0-9]+\\.[0-9][0-9][0-9]$"
      if (NF != 10 || $3 !~ /^[0-9]+$/ || $4 !~ number || $5 !~ number || $6 !~ number || $7 !~ number || $8 !~ number || $9 !~ number \
          || ($10 != "within" && $10 != "OVER")) {
        print "cannot parse other inputs line: " $0; bad = 1; next
      }
      setup = $6 < 0 ? -$6 : $6; hold = $9 < 0 ? -$9 : $9
      within = setup <= limit_other + 0 && hold <= limit_other + 0
      if ((within && $10 != "within") || (!within && $10 != "OVER")) { print "wrong other inputs verdict: " $0; bad = 1 }
      others++
      if (within) others_inside++
    }
    /^other inputs: / { stated_other = $0 }
    /^targets$/ { block = 1; getline; next }
    block && /^$/ { block = 0; next }
    block {
      figure = $(NF - 3); relation = $(NF - 2); limit = $(NF - 1); verdict = $NF
      number = "^-?[0-9]+\\.[0-9][0-9][0-9]$"
      if (NF < 5 || figure !~ number || limit !~ number || relation != ">" || (verdict != "PASS" && verdict != "MISS")) {
        print "cannot parse target line: " $0; bad = 1; next
      }
      pass = figure + 0 > limit + 0
      if ((pass && verdict != "PASS") || (!pass && verdict != "MISS")) { print "wrong verdict: " $0; bad = 1 }
      count++
      if (!pass) missed++
    }
    /^verdict: / { stated = $0 }
    END {
      if (bad) exit 1
      if (lanes != 4) { print lanes + 0 " window lines, not 4"; exit 1 }
      if (count != 16) { print count + 0 " target lines, not 16"; exit 1 }
      if (agreed != 4) { print agreed + 0 " agreement lines, not 4"; exit 1 }
      if (others != 2) { print others + 0 " other inputs lines, not 2"; exit 1 }
      if (stated_other != "other inputs: " others_inside + 0 " of 2 groups within " limit_other) {
        print "other inputs line \"" stated_other "\" does not match its " others " groups"; exit 1
      }
      if (stated_agreement != "agreement: " inside + 0 " of 4 lanes within " limit_agreement) {
        print "agreement line \"" stated_agreement "\" does not match its " agreed " lanes"; exit 1
      }
      expected = wrong ? "verdict: WRONG WINDOW, " wrong " lanes" : missed ? "verdict: MISS, " missed " targets missed" : "verdict: PASS"
      if (stated != expected) { print "verdict line \"" stated "\" does not match its window and " count " targets"; exit 1 }
    }
  ' "$report"
}

if [ $# -eq 2 ] && [ "$1" = "--check" ]; then
  [ -s "$2" ] || fail "cannot read $2"
  problem=$(check_report "$2") || fail "$2: $problem"
  echo "$2: $(grep '^verdict:' "$2")"
  grep -q "^verdict: PASS" "$2" || exit 1
  exit 0
fi

declare -A spefs
sdc=constraints/jojoba_hdlc_func.sdc
corners=""
out=${FLOW_DIR:-build/flow}/reports
while [ $# -gt 1 ]; do
  case $1 in
    --spef) [[ $2 == *=* ]] || fail "--spef takes CORNER=FILE"; spefs[${2%%=*}]=${2#*=}; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --corner) corners="$corners $2"; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
db=$1
corners=${corners:-slow typ fast}

# inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -f flow/common.tcl ] || fail "run from the repository root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$db" "$sdc" "${spefs[@]}"; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
for corner in $corners; do
  case $corner in slow|typ|fast) ;; *) fail "unknown corner $corner" ;; esac
done
for corner in "${!spefs[@]}"; do
  [[ " $corners " == *" $corner "* ]] || fail "--spef for $corner, which is not reported"
done
mkdir -p "$out" || fail "cannot write to $out"

# one session per corner, all at once; each extracts its own parasitics unless given
declare -A pids
for corner in $corners; do
  rm -f "$out/lane_report_$corner.rpt"
  spef=${spefs[$corner]:-$out/parasitics/$corner.spef}
  extract=1
  [ -z "${spefs[$corner]:-}" ] || extract=0
  [ $extract -eq 0 ] || rm -f "$spef"
  THREADS=1 LANE_CORNER=$corner LANE_DB=$db LANE_SDC=$sdc LANE_SPEF=$spef LANE_EXTRACT=$extract \
    LANE_REPORT=$out/lane_report_$corner.rpt \
    timeout 1800 openroad -no_init -no_splash -exit scripts/lane_report.tcl \
    </dev/null >"$out/lane_report_$corner.log" 2>&1 &
  pids[$corner]=$!
done

errors=0
missed=0
for corner in $corners; do
  status=0
  wait "${pids[$corner]}" || status=$?
  report=$out/lane_report_$corner.rpt
  log=$out/lane_report_$corner.log
  if [ $status -eq 124 ]; then
    echo "lane_report: $corner session timed out, see $log" >&2
    errors=$((errors + 1))
    continue
  fi
  if [ $status -ne 0 ] || ! grep -q "^report written to" "$log" || [ ! -s "$report" ]; then
    message=$(grep -m1 -E "^(Error|\[ERROR)" "$log")
    echo "lane_report: $corner session failed (status $status): ${message:-no report, see $log}" >&2
    errors=$((errors + 1))
    continue
  fi
  if ! problem=$(check_report "$report"); then
    echo "lane_report: $report: $problem" >&2
    errors=$((errors + 1))
    continue
  fi
  head -1 "$report"
  sed -n '/^lane capture/,/^$/p' "$report" | sed '/^$/d'
  sed -n '/^agreement (ns)/,/^$/p' "$report" | sed '/^$/d'
  sed -n '/^other pin-timed inputs/,/^$/p' "$report" | sed '/^$/d'
  grep "^verdict:" "$report"
  echo
  grep -q "^verdict: PASS" "$report" || missed=$((missed + 1))
done

if [ $errors -ne 0 ]; then
  echo "lane report: FAIL, $errors corners without a report" >&2
  exit 2
fi
if [ $missed -ne 0 ]; then
  echo "lane report: FAIL, lanes miss at $missed corners, reports in $out"
  exit 1
fi
echo "lane report: PASS, reports in $out"
