#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/check_lef.sh [--tech TECH.lef | --layers \"LAYER...\"] [--macro NAME] ABSTRACT.lef
exit status 0 when the abstract blocks its whole outline on every routing layer, 1 when it leaves
some of it open, 2 when the check cannot run"
fail() { echo "check_lef: $*" >&2; exit 2; }

tech=${PDK_ROOT:+$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
args=()
while [ $# -gt 1 ]; do
  case $1 in
    --tech) tech=$2; shift 2 ;;
    --layers) args+=(--layers "$2"); tech=""; shift 2 ;;
    --macro) args+=(--macro "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
lef=$1

command -v python3 >/dev/null || fail "python3 not found"
[ -f scripts/check_lef.py ] || fail "run from the repository root"
[ -r "$lef" ] && [ -s "$lef" ] || fail "cannot read $lef"
if [ -n "$tech" ]; then
  [ -r "$tech" ] || fail "cannot read the technology LEF $tech"
  args+=(--tech "$tech")
elif [ ${#args[@]} -eq 0 ] || [[ " ${args[*]} " != *" --layers "* ]]; then
  fail "no technology LEF, set PDK_ROOT or give --tech or --layers"
fi

# a crash or a time-out is no verdict
status=0
timeout 300 python3 scripts/check_lef.py "${args[@]}" "$lef" || status=$?
case $status in
  0|1|2) exit $status ;;
  124) fail "timed out on $lef" ;;
  *) fail "stopped with status $status on $lef" ;;
esac
