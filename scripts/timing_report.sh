#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/timing_report.sh [--spef FILE | --estimate-parasitics] [--sdc FILE] [--corner slow|typ|fast]... [--targets FILE] [--out DIR] DATABASE.odb
       scripts/timing_report.sh --check REPORT
exit status 0 when every target is met, 1 when a target is missed, 2 when no report is made"
fail() { echo "timing_report: $*" >&2; exit 2; }

# every target line is read back and its verdict worked out again from figure and limit,
# and each region's residual again from the latest region
check_report() {
  local report=$1
  for section in "clock insertion" "core_clk regions" "lane capture" "egress outputs" "clock gates" "all paths" "utilization" "targets" "verdict:"; do
    grep -q "^$section" "$report" || { echo "$report has no $section section"; return 1; }
  done
  awk '
    BEGIN { number = "^-?[0-9]+\\.[0-9][0-9][0-9]$" }
    /^core_clk +registers and srams / { pins = $(NF - 4); earliest = $(NF - 3); latest = $(NF - 2) }

    /^core_clk regions/ { regions = 1; getline; next }
    regions && /^$/ { regions = 0; next }
    regions {
      if (NF != 6 || $3 !~ /^[0-9]+$/ || $4 !~ number || $5 !~ number || $6 !~ number) {
        print "cannot parse region line: " $0; bad = 1; next
      }
      count_regions++
      line[count_regions] = $0; late[count_regions] = $5; residual[count_regions] = $6
      sinks += $3
      if (count_regions == 1 || $4 + 0 < first + 0) first = $4
      if (count_regions == 1 || $5 + 0 > last + 0) last = $5
      next
    }

    /^targets$/ { block = 1; getline; next }
    block && /^$/ { block = 0; next }
    block {
      figure = $(NF - 3); relation = $(NF - 2); limit = $(NF - 1); verdict = $NF
      if (NF < 5 || figure !~ number || limit !~ number || (relation != "<=" && relation != ">=") || (verdict != "PASS" && verdict != "MISS")) {
        print "cannot parse target line: " $0; bad = 1; next
      }
      pass = relation == "<=" ? figure + 0 <= limit + 0 : figure + 0 >= limit + 0
      if ((pass && verdict != "PASS") || (!pass && verdict != "MISS")) { print "wrong verdict: " $0; bad = 1 }
      count++
      if (!pass) missed++
      if ($0 ~ /^core_clk residual between regions /) { stated_residual = figure; residual_line = 1 }
    }
    /^verdict: / { stated = $0 }
    END {
      if (bad) exit 1
      if (!count_regions) { print "no region lines"; exit 1 }
      largest = ""
      for (i = 1; i <= count_regions; i++) {
        expected = sprintf("%.3f", last - late[i])
        if (residual[i] != expected) { print "wrong residual, " expected " expected: " line[i]; exit 1 }
        if (largest == "" || residual[i] + 0 > largest + 0) largest = residual[i]
      }
      if (sinks != pins) { print "the regions hold " sinks " sinks, the insertion table " pins " registers and srams"; exit 1 }
      if (first != earliest || last != latest) { print "the regions span " first " to " last " ns, the insertion table " earliest " to " latest; exit 1 }
      if (!residual_line || stated_residual != largest) { print "largest residual " largest " has no matching target line"; exit 1 }
      if (!count) { print "no target lines"; exit 1 }
      expected = missed ? "verdict: MISS, " missed " targets missed" : "verdict: PASS"
      if (stated != expected) { print "verdict line \"" stated "\" does not match its " count " targets"; exit 1 }
    }
  ' "$report"
}

# an existing report only
if [ $# -eq 2 ] && [ "$1" = "--check" ]; then
  [ -s "$2" ] || fail "cannot read $2"
  problem=$(check_report "$2") || fail "$2: $problem"
  echo "$2: $(grep '^verdict:' "$2")"
  grep -q "^verdict: PASS" "$2" || exit 1
  exit 0
fi

spef=""
estimate=0
sdc=constraints/jojoba_hdlc_func.sdc
corners=""
targets=""
out=${FLOW_DIR:-build/flow}/reports
while [ $# -gt 1 ]; do
  case $1 in
    --spef) spef=$2; shift 2 ;;
    --estimate-parasitics) estimate=1; shift ;;
    --sdc) sdc=$2; shift 2 ;;
    --corner) corners="$corners $2"; shift 2 ;;
    --targets) targets=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
db=$1
corners=${corners:-slow fast}

# inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -f flow/common.tcl ] || fail "run from the repository root"
for file in "$db" "$sdc" ${spef:+"$spef"} ${targets:+"$targets"}; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
done
# each corner's own extraction, DATABASE.CORNER.spef, unless one is given
declare -A spefs
for corner in $corners; do
  case $corner in slow|typ|fast) ;; *) fail "unknown corner $corner" ;; esac
  spefs[$corner]=${spef:-${db%.odb}.$corner.spef}
  [ $estimate -eq 0 ] || spefs[$corner]=""
  [ -z "${spefs[$corner]}" ] || [ -s "${spefs[$corner]}" ] || fail "cannot read ${spefs[$corner]}"
done
mkdir -p "$out" || fail "cannot write to $out"

# one session per corner, both at once
declare -A pids
for corner in $corners; do
  rm -f "$out/timing_report_$corner.rpt"
  THREADS=1 REPORT_CORNER=$corner REPORT_DB=$db REPORT_SPEF=${spefs[$corner]} REPORT_SDC=$sdc \
    REPORT_TARGETS=$targets REPORT_FILE=$out/timing_report_$corner.rpt \
    timeout 1200 openroad -no_init -no_splash -exit scripts/timing_report.tcl \
    </dev/null >"$out/timing_report_$corner.log" 2>&1 &
  pids[$corner]=$!
done

errors=0
missed=0
for corner in $corners; do
  status=0
  wait "${pids[$corner]}" || status=$?
  report=$out/timing_report_$corner.rpt
  log=$out/timing_report_$corner.log
  if [ $status -eq 124 ]; then
    echo "timing_report: $corner session timed out, see $log" >&2
    errors=$((errors + 1))
    continue
  fi
  if [ $status -ne 0 ] || ! grep -q "^report written to" "$log" || [ ! -s "$report" ]; then
    message=$(grep -m1 -E "^(Error|\[ERROR)" "$log")
    echo "timing_report: $corner session failed (status $status): ${message:-no report, see $log}" >&2
    errors=$((errors + 1))
    continue
  fi
  if ! problem=$(check_report "$report"); then
    echo "timing_report: $report: $problem" >&2
    errors=$((errors + 1))
    continue
  fi
  head -1 "$report"
  sed -n '/^targets$/,/^verdict:/p' "$report" | sed '1d;/^$/d'
  grep "^cells and macros" "$report"
  echo
  grep -q "^verdict: MISS" "$report" && missed=$((missed + 1))
done

if [ $errors -ne 0 ]; then
  echo "timing report: FAIL, $errors corners without a report" >&2
  exit 2
fi
if [ $missed -ne 0 ]; then
  echo "timing report: MISS at $missed corners, reports in $out"
  exit 1
fi
echo "timing report: PASS, reports in $out"
