#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/synth/jojoba_hdlc.v}
out=${2:-build/checks/fourstate}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "fourstate_reset: $tool not found" >&2; exit 1; }
done
for file in "$netlist" $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.sv tests/fourstate/fourstate_tb.sv; do
  [ -r "$file" ] || { echo "fourstate_reset: cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# bus ports over the netlist, whose ports synthesis split into bits
awk '
  /^module jojoba_hdlc[ (]/ { inside = 1; next }
  inside && /^endmodule/ { exit }
  inside && /^ *(input|output) / {
    line = $0
    sub(/;.*/, "", line)
    count = split(line, field, " ")
    name = field[count]
    sub(/^\\/, "", name)
    if (match(name, /\[[0-9]+\]$/)) {
      base = substr(name, 1, RSTART - 1)
      index_ = substr(name, RSTART + 1, RLENGTH - 2) + 0
      if (!(base in width) || index_ + 1 > width[base]) width[base] = index_ + 1
      split_port[base] = 1
      connection[base] = connection[base] sprintf("    .\\%s (%s[%d]),\n", name, base, index_)
    } else {
      base = name
      range[base] = count > 2 ? field[2] " " : ""
      connection[base] = sprintf("    .%s(%s),\n", base, base)
    }
    if (!(base in direction)) { order[++ports] = base; direction[base] = field[1] }
  }
  END {
    if (!ports) { print "no ports of jojoba_hdlc found" > "/dev/stderr"; exit 1 }
    print "module jojoba_hdlc_ports ("
    for (i = 1; i <= ports; i++) {
      base = order[i]
      bus = base in split_port ? sprintf("[%d:0] ", width[base] - 1) : range[base]
      printf "  %s logic %s%s%s\n", direction[base], bus, base, i < ports ? "," : ""
    }
    print ");"
    print "  jojoba_hdlc u_netlist ("
    text = ""
    for (i = 1; i <= ports; i++) text = text connection[order[i]]
    sub(/,\n$/, "\n", text)
    printf "%s", text
    print "  );"
    print "endmodule"
  }
' "$netlist" > "$out/jojoba_hdlc_ports.sv"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s fourstate_tb -o "$out/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv "$out/jojoba_hdlc_ports.sv" "$netlist" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.sv 2>&1 | tee "$out/compile.log"

timeout 1800 vvp -n "$out/fourstate.vvp" 2>&1 | tee "$out/fourstate.log"
grep -q "^fourstate: PASS" "$out/fourstate.log"
