#!/usr/bin/env bash
set -uo pipefail

out=${1:-build/checks/hunt_proof}
command -v yosys >/dev/null || { echo "hunt_proof: yosys not found" >&2; exit 1; }
mkdir -p "$out"

prove() {
  yosys -l "$out/$1.log" -q -p "
    read_slang rtl/crc_update.sv rtl/hdlc_destuff.sv rtl/hdlc_update.sv tests/mutants/hunt_proof.sv --top hunt_proof $2
    prep -top hunt_proof
    flatten
    chformal -lower
    sat -prove-asserts -verify -show-inputs" > /dev/null 2>&1
}

status=0
if prove model "-G HUNT_ONLY=0 -G INVERTED=0" && grep -q "no model found: SUCCESS" "$out/model.log"; then
  echo "pass  variant 7 of the harness, not inverted, equals hdlc_destuff's in every context"
else
  echo "FAIL  the harness's variant 7 differs from hdlc_destuff's, see $out/model.log"
  status=1
fi
if prove mutant "-G HUNT_ONLY=1" && grep -q "no model found: SUCCESS" "$out/mutant.log"; then
  echo "pass  the mutant changes no output for any context that the engine writes"
else
  echo "FAIL  the mutant is visible in a context that the engine writes, see $out/mutant.log"
  status=1
fi
if ! prove any_context "-G HUNT_ONLY=0" && grep -q "model found: FAIL" "$out/any_context.log"; then
  echo "pass  without the context rule the mutant is visible, as it must be"
else
  echo "FAIL  without the context rule the mutant was not found, see $out/any_context.log"
  status=1
fi
[ $status -eq 0 ] && echo "hunt_proof: PASS" || echo "hunt_proof: FAIL"
exit $status
