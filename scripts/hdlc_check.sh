#!/usr/bin/env bash
set -uo pipefail

# hdlc_destuff and hdlc_update against a bit-serial model of the receive rules
out=${1:-build/checks/hdlc}
rtl=${2:-rtl}
command -v verilator >/dev/null || { echo "hdlc_check: verilator not found" >&2; exit 2; }
command -v python3 >/dev/null || { echo "hdlc_check: python3 not found" >&2; exit 2; }
mkdir -p "$out"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hdlc_unit_tb \
    tests/hdlc/hdlc_unit_tb.sv "$rtl/crc_update.sv" "$rtl/hdlc_destuff.sv" "$rtl/hdlc_update.sv" \
    --Mdir "$out/obj" -o hdlc_unit_sim > "$out/build.log" 2>&1; then
  echo "hdlc_check: FAIL, the harness did not build, see $out/build.log"
  exit 2
fi
python3 tests/hdlc/hdlc_check.py --sim "$out/obj/hdlc_unit_sim" --work "$out" --seeds "${HDLC_SEEDS:-300}"
