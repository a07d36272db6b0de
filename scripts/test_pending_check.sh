#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_pending_check.sh"
[ $# -eq 0 ] || { echo "$usage" >&2; exit 2; }
out=${FLOW_DIR:-build/flow}/pending_check_test
rm -rf "$out"
mkdir -p "$out" || { echo "test_pending_check: cannot write to $out" >&2; exit 2; }
failures=0

# status and a line of the output that the case must produce
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local actual=0
  scripts/pending_check.sh "$@" > "$out/$name.log" 2>&1 || actual=$?
  if [ $actual -eq "$status" ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "pass  $name: $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: exit status $actual, expected $status and a line matching '$pattern'"
    sed 's/^/      /' "$out/$name.log"
    failures=$((failures + 1))
  fi
}

# a case is a report with an edit, which must change something
edit() {
  local from=$1 name=$2
  shift 2
  sed "$@" "$from" > "$out/$name.rpt"
  if cmp -s "$from" "$out/$name.rpt"; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
  fi
}

# a slow-corner report in the form of scripts/timing_report.tcl, every target met
cat > "$out/met.rpt" <<'EOF'
jojoba_hdlc timing report at slow (ss_100C_1v60)
database     build/flow/final/jojoba_hdlc.odb
parasitics   build/flow/final/jojoba_hdlc.slow.spef
constraints  constraints/jojoba_hdlc_func.sdc, propagated clocks
unannotated  0 drivers, none with a load

clock insertion (ns), late arrival of the rising edge at the clock pins
clock      pins                  count      min      max     mean     skew
core_clk   registers              9803    2.406    2.872    2.701    0.466
core_clk   srams                    40    2.512    2.790    2.655    0.278
core_clk   registers and srams    9843    2.406    2.872    2.701    0.466
core_clk   egress registers         39    2.588    2.637    2.610    0.049
hclk       registers               212    0.861    0.958    0.917    0.097
lane_clk0  registers                96    1.473    1.650    1.551    0.177
lane_clk1  registers                96    1.480    1.702    1.590    0.222
lane_clk2  registers                96    1.478    1.866    1.640    0.388
lane_clk3  registers                96    1.436    2.071    1.702    0.635

core_clk regions (ns), late arrival at each region's registers and srams, residual behind the latest region
region             kind       sinks  earliest   latest  residual
clock_region12     egress        39     2.588    2.637     0.235
clock_region3      register    4902     2.406    2.714     0.158
clock_split7       gate         980     2.455    2.800     0.072
clock_region0      register    3922     2.460    2.872     0.000

lane capture (ns), data minus clock from the lane pins to the capture flops
lane   flops insertion      skew    check      min      max   spread    slack
0          9     1.496     0.001    setup    0.412    0.418    0.006    1.640
0          9     1.496     0.001     hold    0.398    0.404    0.006    0.793
1          9     1.502     0.001    setup    0.412    0.418    0.006    1.652
1          9     1.502     0.001     hold    0.398    0.404    0.006    0.801
2          9     1.509     0.001    setup    0.412    0.418    0.006    1.660
2          9     1.509     0.001     hold    0.398    0.404    0.006    0.812
3          9     1.473     0.001    setup    0.412    0.418    0.006    1.671
3          9     1.473     0.001     hold    0.398    0.404    0.006    0.820

egress outputs (ns)
check     outputs    slack
setup          34    0.060
hold           34    2.890

clock gates (ns), enable at the GATE pins
check       gates    slack
setup         256    5.742
hold          256    0.615

all paths (ns)
check       slack
setup       0.060
hold        0.364

utilization
group                                       count     area (um2)
standard cells, no taps, decap or fill      36146       651032.6
taps                                         9421        11791.4
decap                                       21530       270310.2
fill                                        30112       120893.7
macros                                         10      2470081.0
core                                                   6276430.1
cells and macros                                            49.7%
cells and macros, taps and decap                            54.2%
cells and macros, taps, decap and fill                      56.1%

targets
target                                     figure       limit  verdict
core_clk insertion, registers and srams     2.872  <=   3.000  PASS
core_clk skew, registers and srams          0.466  <=   0.600  PASS
core_clk residual between regions           0.235  <=   0.600  PASS
hclk insertion                              0.958  <=   3.500  PASS
lane 0 capture insertion                    1.496  <=   3.000  PASS
lane 0 capture clock skew                   0.001  <=   0.500  PASS
lane 1 capture insertion                    1.502  <=   3.000  PASS
lane 1 capture clock skew                   0.001  <=   0.500  PASS
lane 2 capture insertion                    1.509  <=   3.000  PASS
lane 2 capture clock skew                   0.001  <=   0.500  PASS
lane 3 capture insertion                    1.473  <=   3.000  PASS
lane 3 capture clock skew                   0.001  <=   0.500  PASS
lane 0 setup slack                          1.640  >=   0.000  PASS
lane 0 hold slack                           0.793  >=   0.000  PASS
lane 1 setup slack                          1.652  >=   0.000  PASS
lane 1 hold slack                           0.801  >=   0.000  PASS
lane 2 setup slack                          1.660  >=   0.000  PASS
lane 2 hold slack                           0.812  >=   0.000  PASS
lane 3 setup slack                          1.671  >=   0.000  PASS
lane 3 hold slack                           0.820  >=   0.000  PASS
egress setup slack                          0.060  >=   0.000  PASS
egress hold slack                           2.890  >=   0.000  PASS
clock gate setup slack                      5.742  >=   0.000  PASS
clock gate hold slack                       0.615  >=   0.000  PASS
all paths setup slack                       0.060  >=   0.000  PASS
all paths hold slack                        0.364  >=   0.000  PASS

verdict: PASS
EOF

# core_clk spread of 0.658 ns, with one region starting 0.192 ns sooner
edit "$out/met.rpt" skew_missed \
  -e '/^core_clk   registers  /s/2\.406/2.214/; /^core_clk   registers  /s/0\.466$/0.658/' \
  -e '/^core_clk   registers and srams/s/2\.406/2.214/; /^core_clk   registers and srams/s/0\.466$/0.658/' \
  -e '/^clock_region3 /s/2\.406/2.214/' \
  -e '/^core_clk skew, registers and srams/s/0\.466  <=   0\.600  PASS/0.658  <=   0.600  MISS/' \
  -e 's/^verdict: PASS$/verdict: MISS, 1 targets missed/'

# the same miss at the fast corner too, 0.612 ns
edit "$out/skew_missed.rpt" skew_missed_fast \
  -e '1s/at slow (ss_100C_1v60)/at fast (ff_n40C_1v95)/' \
  -e '/^core_clk   registers  /s/2\.214/2.260/; /^core_clk   registers  /s/0\.658$/0.612/' \
  -e '/^core_clk   registers and srams/s/2\.214/2.260/; /^core_clk   registers and srams/s/0\.658$/0.612/' \
  -e '/^clock_region3 /s/2\.214/2.260/' \
  -e '/^core_clk skew, registers and srams/s/0\.658/0.612/'

printf "" > "$out/empty.pending"
cat > "$out/skew.pending" <<'EOF'
# open items
jojoba_hdlc:clocks:slew/*                r27: one clock pin over 150 ps at tt
core_clk_skew                            r27: 0.658 ns at ss against 0.6 ns (scripts/timing_report.sh)
EOF
printf "core_clk_skew                            r27: 0.658 ns at ss and 0.612 ns at ff against 0.6 ns\n" > "$out/both.pending"
printf "core_clk_skew                            r20: 0.578 ns at ss against 0.6 ns\n" > "$out/stale.pending"
printf "jojoba_hdlc:clocks:core_clk_skew         r27: 0.658 ns at ss against 0.6 ns\n" > "$out/colon.pending"
printf "core_clk_skew                            r27: 10.6585 ns\n" > "$out/longer.pending"

# the gate itself
expect miss_no_row 1 "no pending row core_clk_skew" --pending "$out/empty.pending" "$out/skew_missed.rpt"
expect miss_with_row 0 "^pending  core_clk skew, registers and srams at slow, 0\.658 <= 0\.600: row core_clk_skew" \
  --pending "$out/skew.pending" "$out/skew_missed.rpt"
expect all_met 0 "^pending check: PASS, no missed targets" --pending "$out/empty.pending" "$out/met.rpt"

# rows that do not stand for the miss
expect stale_figure 1 "the pending row core_clk_skew does not give 0\.658" --pending "$out/stale.pending" "$out/skew_missed.rpt"
expect longer_number 1 "the pending row core_clk_skew does not give 0\.658" --pending "$out/longer.pending" "$out/skew_missed.rpt"
expect colon_key 1 "no pending row core_clk_skew" --pending "$out/colon.pending" "$out/skew_missed.rpt"
expect other_corner 1 "at fast, 0\.612 <= 0\.600: the pending row core_clk_skew does not give 0\.612" \
  --pending "$out/skew.pending" "$out/skew_missed.rpt" "$out/skew_missed_fast.rpt"
expect both_corners 0 "^pending check: PASS, 2 missed targets" \
  --pending "$out/both.pending" "$out/skew_missed.rpt" "$out/skew_missed_fast.rpt"

# reports and lists that cannot be read
edit "$out/skew_missed.rpt" unknown_target -e 's/^hclk insertion      /hclk latency        /'
expect unknown_target 2 "unknown target: hclk latency" --pending "$out/skew.pending" "$out/unknown_target.rpt"
edit "$out/skew_missed.rpt" no_targets -e '/^targets$/d'
expect no_targets 2 "has no targets section" --pending "$out/skew.pending" "$out/no_targets.rpt"
edit "$out/skew_missed.rpt" no_figure -e '/^core_clk skew, registers/s/0\.658/  n\/a/'
expect no_figure 2 "cannot parse target line: core_clk skew" --pending "$out/skew.pending" "$out/no_figure.rpt"
edit "$out/skew_missed.rpt" no_title -e '1d'
expect no_title 2 "no title line with a corner" --pending "$out/skew.pending" "$out/no_title.rpt"
expect no_report 2 "cannot read .*missing\.rpt" --pending "$out/skew.pending" "$out/missing.rpt"
expect no_pending 2 "cannot read .*missing\.pending" --pending "$out/missing.pending" "$out/skew_missed.rpt"

if [ $failures -ne 0 ]; then
  echo "pending_check self-test: FAIL, $failures cases"
  exit 1
fi
echo "pending_check self-test: PASS"
