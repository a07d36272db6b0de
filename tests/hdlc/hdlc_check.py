#!/usr/bin/env python3
"""Random bit streams through hdlc_destuff and hdlc_update, slot by slot, against a bit-serial model."""
import argparse
import pathlib
import random
import subprocess
import sys

FLAG = [0, 1, 1, 1, 1, 1, 1, 0]
GOOD, FCS, ABORT, ALIGNMENT, SHORT, LONG = 0, 1, 2, 3, 4, 5


def crc_byte(crc, value, crc32):
    poly = 0xEDB88320 if crc32 else 0x8408
    for i in range(8):
        crc = (crc >> 1) ^ poly if (crc ^ (value >> i)) & 1 else crc >> 1
    return crc


def fcs(data, crc32):
    crc = 0xFFFFFFFF if crc32 else 0xFFFF
    for value in data:
        crc = crc_byte(crc, value, crc32)
    crc ^= 0xFFFFFFFF if crc32 else 0xFFFF
    return list(crc.to_bytes(4 if crc32 else 2, "little"))


def residue_good(data, crc32):
    crc = 0xFFFFFFFF if crc32 else 0xFFFF
    for value in data:
        crc = crc_byte(crc, value, crc32)
    return crc == (0xDEBB20E3 if crc32 else 0xF0B8)


def receive(bits, max_len, crc32):
    """Frames of a channel enabled before the first bit, as bytes and end statuses in order.

    A frame's content is its data bits less the pattern's own: five ones and a flag's leading
    zero when that zero was a data bit, or an abort's five ones. Only whole octets are bytes.
    """
    events = []
    state = "hunt"
    ones = 0
    lead = False
    data_bits = []

    def close(content, status):
        whole = len(content) // 8
        if whole == 0:
            return
        data = [sum(content[8 * i + j] << j for j in range(8)) for i in range(whole)]
        if whole > max_len:
            if max_len > 0:
                events.extend(("B", value) for value in data[:max_len])
                events.append(("E", LONG))
            return
        if status is None:
            if len(content) % 8:
                status = ALIGNMENT
            elif whole < (6 if crc32 else 4):
                status = SHORT
            elif not residue_good(data, crc32):
                status = FCS
            else:
                status = GOOD
        events.extend(("B", value) for value in data)
        events.append(("E", status))

    for bit in bits:
        if bit == 0:
            if ones == 5:
                lead = False
            elif ones == 6:
                if state in ("idle", "frame"):
                    close(data_bits[:len(data_bits) - 5 - lead], None)
                state = "idle"
                data_bits = []
                lead = False
            else:
                lead = True
                if state in ("idle", "frame"):
                    data_bits.append(0)
            ones = 0
        else:
            ones = min(ones + 1, 7)
            if ones == 7 and state in ("idle", "frame"):
                close(data_bits[:len(data_bits) - 5], ABORT)
                state = "hunt"
                data_bits = []
            elif ones < 6 and state in ("idle", "frame"):
                data_bits.append(1)
    return events


def stuffed(data_bits):
    out = []
    ones = 0
    for bit in data_bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def octets(data):
    return [(value >> j) & 1 for value in data for j in range(8)]


def stream(rng, items, crc32):
    bits = []
    for _ in range(items):
        pick = rng.random()
        payload = [rng.randrange(256) for _ in range(rng.randrange(0, 12))]
        if pick < 0.25:
            bits += FLAG
        elif pick < 0.45:
            bits += stuffed(octets(payload + fcs(payload, crc32)))
        elif pick < 0.55:
            bits += stuffed(octets(payload[:7]) + [rng.randrange(2) for _ in range(rng.randrange(1, 8))])
        elif pick < 0.62:
            # the stuffed zero after five ones is also the flag's leading zero
            tail = [rng.randrange(2) for _ in range(rng.randrange(0, 9))]
            bits += stuffed(octets(payload[:5]) + tail + [1] * 5) + FLAG[1:]
        elif pick < 0.70:
            bits += [1] * rng.randrange(6, 10)
        elif pick < 0.75:
            bits += FLAG + FLAG[1:]
        elif pick < 0.85:
            bits += [rng.randrange(2) for _ in range(rng.randrange(1, 20))]
        elif pick < 0.92:
            bits += [0] + [1] * rng.randrange(3, 8)
        else:
            bits += stuffed(octets(payload + fcs(payload, crc32))) + [1] * rng.randrange(7, 9)
    bits += FLAG * 2
    while len(bits) % 8:
        bits.append(1)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=300)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    slots_file = work / "slots.hex"

    failures = 0
    counts = {}
    for seed in range(args.seeds):
        max_len = [1600, 3, 4, 7, 1, 0, 9][seed % 7]
        crc32 = seed % 2
        bits = stream(random.Random(seed), 300, crc32)
        with open(slots_file, "w") as out:
            for i in range(0, len(bits), 8):
                out.write("%02x\n" % sum(bits[i + j] << (7 - j) for j in range(8)))
        try:
            run = subprocess.run([args.sim, f"+slots={slots_file}", f"+max_len={max_len}", f"+crc32={crc32}"],
                                 capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"hdlc_check: cannot run {args.sim}: {error}")
            return 2
        lines = run.stdout.splitlines()
        if run.returncode != 0 or not any(line.startswith("DONE") for line in lines):
            print(f"hdlc_check: seed {seed}: the simulation did not finish")
            return 2
        got = []
        errors = [line for line in lines if line.startswith("ERROR")]
        for line in lines:
            if line.startswith("B "):
                got.append(("B", int(line[2:], 16)))
            elif line.startswith("E "):
                got.append(("E", int(line[2:])))
        expected = receive(bits, max_len, crc32)
        for kind, value in expected:
            if kind == "E":
                counts[value] = counts.get(value, 0) + 1
        if got != expected or errors:
            failures += 1
            where = next((i for i, pair in enumerate(zip(got, expected)) if pair[0] != pair[1]),
                         min(len(got), len(expected)))
            print(f"FAIL  seed {seed} (MAX_LEN {max_len}, CRC-{32 if crc32 else 16}): event {where}, "
                  f"got {got[where] if where < len(got) else 'nothing'}, "
                  f"expected {expected[where] if where < len(expected) else 'nothing'}"
                  + (f"; {errors[0]}" if errors else ""))
    statuses = ", ".join(f"{counts.get(code, 0)} with status {code}" for code in range(6))
    print(f"{args.seeds} streams, {sum(counts.values())} frames ({statuses})")
    if failures:
        print(f"hdlc_check: FAIL, {failures} of {args.seeds} streams differ from the model")
        return 1
    print("hdlc_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
