#!/usr/bin/env bash
set -uo pipefail

netlist=${1:-build/flow/final/jojoba_hdlc.v}
out=${2:-build/checks/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tests/scan

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" $cells/primitives.v $cells/sky130_fd_sc_hd.v $root/tb/models/*.sv \
    $bench/scan_chains.py $bench/scan_shift_tb.sv; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/scan_shift_chains.svh "$out"/scan_shift_dut.sv "$out"/scan_shift.vvp

# chains traced through the netlist
timeout 300 python3 $bench/scan_chains.py "$netlist" --out "$out" \
  --models $cells/sky130_fd_sc_hd.v $root/tb/models/*.sv 2>&1 | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
# status 3 marks scan structure errors, after which the broken chains are still simulated
[ $trace_status -eq 0 ] || [ $trace_status -eq 3 ] || fail "netlist not traced (status $trace_status)"
grep -q "^traced " "$out/trace.log" || fail "no trace summary in $out/trace.log"

# shift simulation with ideal clocks, one time unit from clock to Q
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  $bench/scan_shift_tb.sv "$out/scan_shift_dut.sv" "$netlist" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $root/tb/models/*.sv > "$out/compile.log" 2>&1
compile_status=$?
[ $compile_status -eq 0 ] || { head -50 "$out/compile.log"; fail "iverilog failed (status $compile_status)"; }
# a port or width mismatch is only a warning in iverilog
if grep -qi "warning" "$out/compile.log"; then
  grep -i -m 10 "warning" "$out/compile.log"
  fail "iverilog warnings in $out/compile.log"
fi

timeout 900 vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1
simulation_status=$?
grep -v "\$finish called" "$out/scan_shift.log"
[ $simulation_status -eq 0 ] || fail "simulation stopped with status $simulation_status"

chains=$(grep -c "^chain [0-9]*: traced " "$out/scan_shift.log")
expected=$(grep -c "^chain [0-9]*: .* flops, " "$out/trace.log")
[ "$chains" -gt 0 ] && [ "$chains" -eq "$expected" ] || fail "$chains chain results for $expected chains"
grep -q "^scan_shift_tb: PASS" "$out/scan_shift.log" || fail "shift simulation failed"
[ $trace_status -eq 0 ] || fail "scan structure errors in $out/trace.log"
echo "scan_shift: PASS"
