#!/usr/bin/env python3
import argparse
import re
import sys

# keeps a bytecode cache out of the source tree
sys.dont_write_bytecode = True
import scan_chains


def tie_low(netlist):
    for instance in netlist.instances.values():
        if re.search(r"__conb_\d+$", instance["master"]) and instance["pins"].get("LO"):
            start, end = instance["spans"]["LO"]
            return netlist.text[start:end]
    raise scan_chains.NetlistError("no tie cell with LO connected")


def pin_text(netlist, instance, pin):
    start, end = netlist.instances[instance]["spans"][pin]
    return netlist.text[start:end]


def pick_chain(chains, wanted, size):
    for chain in chains[wanted:] + chains[:wanted]:
        if chain["complete"] and len(chain["flops"]) > size:
            return chain
    raise scan_chains.NetlistError(f"no complete chain with more than {size} flops")


def mutate(netlist, chains, kind):
    edits = []
    if kind == "cut":
        # a chain cut: one scan data input tied low
        chain = pick_chain(chains, 3, 20)
        flop = chain["flops"][10]
        edits.append((*netlist.instances[flop]["spans"]["SCD"], tie_low(netlist)))
        note = f"SCD of {flop} (chain {chain['chain']}, flop 11) tied to {tie_low(netlist).strip()}"
    elif kind == "swap":
        # two neighbours swap their scan data inputs, so the first one shifts into itself
        chain = pick_chain(chains, 5, 120)
        first, second = chain["flops"][100], chain["flops"][101]
        edits.append((*netlist.instances[first]["spans"]["SCD"], pin_text(netlist, second, "SCD")))
        edits.append((*netlist.instances[second]["spans"]["SCD"], pin_text(netlist, first, "SCD")))
        note = f"SCD of {first} and {second} (chain {chain['chain']}, flops 101 and 102) swapped"
    elif kind == "lockup":
        # a lockup latch taken out and its input wired straight to its loads
        chain = next((chain for chain in chains if chain["lockups"]), None)
        if chain is None:
            raise scan_chains.NetlistError("no lockup latch on a chain")
        latch = chain["lockups"][0]
        data = pin_text(netlist, latch, "D")
        output = netlist.net(latch, "Q")
        edits.append((*netlist.instances[latch]["span"], ""))
        for load, pin in netlist.loads.get(output, ()):
            if load == "port":
                raise scan_chains.NetlistError(f"{latch} drives port {pin}")
            edits.append((*netlist.instances[load]["spans"][pin], data))
        note = f"{latch} (chain {chain['chain']}) removed, {data.strip()} wired to its loads"
    elif kind == "enable":
        # one flop left in capture mode while the chain shifts
        chain = pick_chain(chains, 6, 60)
        flop = chain["flops"][50]
        edits.append((*netlist.instances[flop]["spans"]["SCE"], tie_low(netlist)))
        note = f"SCE of {flop} (chain {chain['chain']}, flop 51) tied to {tie_low(netlist).strip()}"
    else:
        raise scan_chains.NetlistError(f"unknown case {kind}")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="jojoba_hdlc")
    parser.add_argument("--case", required=True, choices=("cut", "swap", "lockup", "enable"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = scan_chains.load(arguments)
        chains, errors = scan_chains.trace(netlist)
        if errors:
            raise scan_chains.NetlistError("the netlist to be broken has scan errors already: " + errors[0])
        text, note = mutate(netlist, chains, arguments.case)
    except (scan_chains.NetlistError, OSError) as problem:
        print(f"scan_mutate: {problem}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
