#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/test_trim_placement.sh FLOW_DIR"
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
command -v openroad >/dev/null || { echo "test_trim_placement: openroad not found" >&2; exit 1; }
for file in "$1/eco/jojoba_hdlc.odb" "$1/kit"; do
  [ -r "$file" ] || { echo "test_trim_placement: cannot read $file" >&2; exit 1; }
done
input=$(cd "$1" && pwd)
out=build/checks/trim
mkdir -p $out/flow
ln -sfn $input/eco $out/flow/eco
ln -sfn $input/kit $out/flow/kit
failures=0

# each run is a copy of the stage that stops after legalization, before it writes anything
run_stage() {
  local name=$1 script=$2
  sed '/^# slow clock nets and the changed nets/i exit' $script > $out/$name.tcl
  if cmp -s $script $out/$name.tcl; then
    echo "FAIL  $name: the stop before routing was not inserted"
    return 1
  fi
  FLOW_DIR=$out/flow THREADS=${THREADS:-2} timeout 3600 \
    openroad -no_init -no_splash -exit $out/$name.tcl </dev/null > $out/$name.log 2>&1
}

# the stage as it is must place its buffers within the limit
if run_stage good flow/trim.tcl && grep -q "^trim: largest move from a planned point " $out/good.log; then
  echo "pass  good: $(grep -m1 '^trim: largest move from a planned point ' $out/good.log | cut -c7-)"
else
  echo "FAIL  good: $(grep -m1 'ERROR\|^FAIL' $out/good.log || echo 'no largest move printed')"
  failures=$((failures + 1))
fi

# bad cases, each a sed script on a copy of the stage
for edit in tests/cases/trim/*.sed; do
  name=$(basename $edit .sed)
  pattern=$(sed -n 's/^# expect: //p' $edit)
  sed -f $edit flow/trim.tcl > $out/$name.edited.tcl
  if cmp -s flow/trim.tcl $out/$name.edited.tcl; then
    echo "FAIL  $name: the edit changed nothing"
    failures=$((failures + 1))
    continue
  fi
  run_stage $name $out/$name.edited.tcl
  status=$?
  if [ $status -ne 0 ] && grep -Eq "$pattern" $out/$name.log; then
    echo "pass  $name fails: $(grep -Em1 "$pattern" $out/$name.log)"
  else
    echo "FAIL  $name: expected an error matching '$pattern', exit status $status"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "trim placement self-test: FAIL, $failures cases"
  exit 1
fi
echo "trim placement self-test: PASS"
