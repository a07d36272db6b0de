#!/usr/bin/env bash
set -uo pipefail

# hdlc_check must fail on RTL that breaks a receive rule
out=${1:-build/checks/test_hdlc}
status=0
for case in tests/cases/hdlc/*.sed; do
  name=$(basename "$case" .sed)
  rtl="$out/$name/rtl"
  mkdir -p "$rtl"
  cp rtl/crc_update.sv rtl/hdlc_destuff.sv "$rtl/"
  sed -f "$case" rtl/hdlc_update.sv > "$rtl/hdlc_update.sv"
  if cmp -s rtl/hdlc_update.sv "$rtl/hdlc_update.sv"; then
    echo "FAIL  $name: the edit changed nothing"
    status=1
    continue
  fi
  HDLC_SEEDS=${HDLC_SEEDS:-40} scripts/hdlc_check.sh "$out/$name" "$rtl" > "$out/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ]; then
    echo "pass  $name: $(grep -m1 '^FAIL' "$out/$name.log")"
  else
    echo "FAIL  $name: hdlc_check exited $result, see $out/$name.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "test_hdlc_check: PASS" || echo "test_hdlc_check: FAIL"
exit $status
