#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/pending_check.sh [--pending FILE] TIMING_REPORT.rpt...
exit status 0 when every missed target of the timing reports stands in the pending list with its
figure, 1 when one does not, 2 when the check cannot run"
fail() { echo "pending_check: $*" >&2; exit 2; }

pending=signoff/pending
while [ $# -gt 0 ]; do
  case $1 in
    --pending) [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }; pending=$2; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }

[ -x scripts/timing_report.sh ] || fail "run from the repository root"
[ -f "$pending" ] && [ -r "$pending" ] || fail "cannot read $pending"

# missed targets, one line each: key, corner, figure, relation, limit, target
misses=""
for report in "$@"; do
  status=0
  problem=$(scripts/timing_report.sh --check "$report" 2>&1) || status=$?
  [ $status -le 1 ] || fail "${problem#timing_report: }"
  found=$(awk '
    BEGIN { number = "-?[0-9]+\\.[0-9][0-9][0-9]"; tail = " +" number " +(<=|>=) +" number " +(PASS|MISS)$" }
    function key(name, word) {
      split(name, word, " ")
      if (name == "core_clk insertion, registers and srams") return "core_clk_insertion"
      if (name == "core_clk skew, registers and srams") return "core_clk_skew"
      if (name == "core_clk residual between regions") return "core_clk_residual"
      if (name == "hclk insertion") return "hclk_insertion"
      if (name ~ /^lane [0-3] capture insertion$/) return "lane_insertion"
      if (name ~ /^lane [0-3] capture clock skew$/) return "lane_skew"
      if (name ~ /^lane [0-3] (setup|hold) slack$/) return "lane_" word[3]
      if (name ~ /^egress (setup|hold) slack$/) return "egress_" word[2]
      if (name ~ /^clock gate (setup|hold) slack$/) return "gate_" word[3]
      if (name ~ /^all paths (setup|hold) slack$/) return "all_paths_" word[3]
      return ""
    }
    NR == 1 {
      if ($0 !~ /^[A-Za-z0-9_]+ timing report at (slow|typ|fast) \(/) { print "no title line with a corner"; bad = 1; exit 1 }
      corner = $5
    }

    /^targets$/ {
      if (getline <= 0 || $1 != "target") { print "no header under targets"; bad = 1; exit 1 }
      block = 1; seen = 1; next
    }
    block && /^$/ { block = 0; next }
    block {
      if (!match($0, tail)) { print "cannot parse target line: " $0; bad = 1; exit 1 }
      name = substr($0, 1, RSTART - 1)
      sub(/ +$/, "", name)
      if (key(name) == "") { print "unknown target: " name; bad = 1; exit 1 }
      count++
      if ($NF == "MISS") { missed++; lines = lines key(name) "\t" corner "\t" $(NF - 3) "\t" $(NF - 2) "\t" $(NF - 1) "\t" name "\n" }
      next
    }
    /^verdict: / { stated = $0 }
    END {
      if (bad) exit 1
      if (!seen || !count) { print "no target lines"; exit 1 }
      expected = missed ? "verdict: MISS, " missed " targets missed" : "verdict: PASS"
      if (stated != expected) { print "verdict line \"" stated "\" does not match its " count " targets"; exit 1 }
      printf "%s", lines
    }
  ' "$report") || fail "$report: $found"
  [ -z "$found" ] || misses+=$found$'\n'
done

# own rows only, keys without a colon, read as signoff reads the list
printf "%s" "$misses" | awk -F '\t' -v pending="$pending" '
  BEGIN {
    while ((status = getline line < pending) > 0) {
      sub(/^[ \t]+/, "", line)
      if (line ~ /^(#|\r?$)/) continue
      key = line
      sub(/[ \t].*/, "", key)
      if (index(key, ":")) continue
      reason = substr(line, length(key) + 1)
      gsub(/^[ \t\r|#]+|[ \t\r|#]+$/, "", reason)
      row[key] = reason
    }
    if (status < 0) { print "pending_check: cannot read " pending; failed = 2; exit }
  }
  {
    target = $6 " at " $2 ", " $3 " " $4 " " $5
    pattern = $3
    gsub(/\./, "[.]", pattern)
    pattern = "(^|[^0-9.-])" pattern "([^0-9]|$)"
    if (!($1 in row)) { print "MISS     " target ": no pending row " $1; missing++ }
    else if (row[$1] !~ pattern) { print "MISS     " target ": the pending row " $1 " does not give " $3; missing++ }
    else print "pending  " target ": row " $1
    count++
  }
  END {
    if (failed) exit failed
    if (missing) { print "pending check: FAIL, " missing " of " count " missed targets not in " pending; exit 1 }
    print "pending check: PASS, " (count ? count " missed targets, each in " pending : "no missed targets")
  }
'
