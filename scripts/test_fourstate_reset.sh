#!/usr/bin/env bash
set -uo pipefail

netlist=${1:-build/flow/synth/jojoba_hdlc.v}
out=build/checks/fourstate_cases
mkdir -p $out

# eg_valid's register without its reset powers up X and holds it while eg_ready is low
tclsh tests/cases/fourstate_unreset_eg_valid.tcl "$netlist" $out/unreset_eg_valid.v || {
  echo "FAIL  fourstate_unreset_eg_valid: the case could not be applied"
  exit 1
}
scripts/fourstate_reset.sh $out/unreset_eg_valid.v $out/unreset_eg_valid > $out/unreset_eg_valid.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "unknown control output eg_valid" $out/unreset_eg_valid.log; then
  echo "pass  fourstate_unreset_eg_valid fails: $(grep -m1 'unknown control output eg_valid' $out/unreset_eg_valid.log | sed 's/^ *//')"
  echo "fourstate_reset self-test: PASS"
  exit 0
fi
echo "FAIL  fourstate_unreset_eg_valid: expected an unknown eg_valid, exit status $status"
echo "fourstate_reset self-test: FAIL"
exit 1
