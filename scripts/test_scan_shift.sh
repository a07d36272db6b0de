#!/usr/bin/env bash
set -uo pipefail

netlist=${1:-build/flow/final/jojoba_hdlc.v}
out=${2:-build/checks/scan_shift_cases}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.note "$out"/*.log "$out"/*.status
failures=0

[ -r "$netlist" ] || { echo "FAIL  cannot read $netlist"; echo "scan_shift self-test: FAIL"; exit 1; }

# broken copies of the netlist
for case in cut swap lockup enable; do
  python3 $root/tests/scan/scan_mutate.py "$netlist" --case $case --out "$out/$case.v" \
    --models $cells/sky130_fd_sc_hd.v $root/tb/models/*.sv > "$out/$case.note" 2>&1 || {
    echo "FAIL  $case: the case could not be applied: $(cat "$out/$case.note")"
    failures=$((failures + 1))
  }
done
head -c $(( $(stat -c %s "$netlist") / 2 )) "$netlist" > "$out/truncated.v"
sed '0,/^ *wire /s//this is not verilog;\n wire /' "$netlist" > "$out/garbled.v"

# a simulator that prints a pass and then crashes
mkdir -p "$out/crash_bin"
printf '#!/bin/sh\necho "scan_shift_tb: PASS"\nexit 139\n' > "$out/crash_bin/vvp"
chmod +x "$out/crash_bin/vvp"

run() {
  "$root/scripts/scan_shift.sh" "$1" "$out/$2" > "$out/$2.log" 2>&1
  echo $? > "$out/$2.status"
}

# two checks at a time
run "$netlist" good &
run "$out/cut.v" cut &
wait
run "$out/swap.v" swap &
run "$out/lockup.v" lockup &
wait
run "$out/enable.v" enable &
run "$out/truncated.v" truncated &
wait
run "$out/garbled.v" garbled &
PATH="$out/crash_bin:$PATH" run "$netlist" crash &
wait
run "$out/missing.v" missing

# each case and the line that its log must hold
expect() {
  local case=$1 pattern=$2 status found
  status=$(cat "$out/$case.status" 2>/dev/null || echo none)
  found=$(grep -E -m1 "$pattern" "$out/$case.log" 2>/dev/null | sed 's/^ *//')
  if [ -z "$found" ]; then
    echo "FAIL  $case: no line matches /$pattern/, exit status $status"
  elif [ "$case" = good ]; then
    [ "$status" = 0 ] && { echo "pass  good netlist passes: $found"; return; }
    echo "FAIL  good netlist: exit status $status"
  elif [ "$status" != 0 ] && [ "$status" != none ] && grep -q "^scan_shift: FAIL" "$out/$case.log"; then
    echo "pass  $case fails: $found"
    return
  else
    echo "FAIL  $case: exit status $status without a final FAIL line"
  fi
  failures=$((failures + 1))
}

expect good '^scan_shift: PASS'
expect cut '^error: chain [0-9]+: ends at .* without reaching scan_out'
expect cut '^chain [0-9]+: traced none, .*FAIL$'
expect swap '^error: .* is on no chain'
expect lockup '^error: chain [0-9]+: .* without a lockup latch'
expect enable '^chain [0-9]+: traced [0-9]+, .*FAIL$'
expect truncated 'no endmodule|cannot parse|expected'
expect garbled "expected '\('"
expect crash 'simulation stopped with status 139'
expect missing 'cannot read'

# the enable case passes the trace, so only the simulation can have caught it
if grep -q "^error:" "$out/enable.log"; then
  echo "FAIL  enable: the trace found errors, so the simulation was not shown to catch it"
  failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
  echo "scan_shift self-test: PASS"
  exit 0
fi
echo "scan_shift self-test: FAIL ($failures)"
exit 1
