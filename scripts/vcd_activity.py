#!/usr/bin/env python3
# Net activity from a VCD

import argparse
import re
import sys

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"VCD ACTIVITY FAIL: {message}")
    sys.exit(1)


def read_header(lines, scope_path):
    """Map each identifier code to the bits it carries inside the wanted scope."""
    scale = None
    scopes = []
    signals = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(lines).strip()
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"unreadable timescale '{text}'")
            scale = int(match.group(1)) * UNITS_NS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if scopes != scope_path:
                continue
            width = int(words[2])
            code = words[3]
            name = words[4]
            if name.startswith("\\"):
                name = name[1:]
            if width == 1:
                bits = [name]
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    fail(f"vector {name} has no range")
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            signals.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        fail("no timescale")
    if not signals:
        fail(f"no signal under the scope {'/'.join(scope_path)}")
    return scale, signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("scope", help="scope path such as sleep_gap_tb/dut")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.vcd) as vcd:
        lines = iter(vcd)
        scale, signals = read_header(lines, args.scope.split("/"))
        print(f"vcd activity: {sum(len(b) for v in signals.values() for b in v)} bits under {args.scope}")

        # Follow every bit of every code
        width = {code: len(variants[0]) for code, variants in signals.items()}
        value = {code: "x" * width[code] for code in signals}
        toggles = {code: [0] * width[code] for code in signals}
        high_time = {code: [0] * width[code] for code in signals}
        since = {code: None for code in signals}
        start = None
        now = None

        def settle(code, time):
            # Credit the time each bit has been high since its last change
            if since[code] is not None:
                for index, bit in enumerate(value[code]):
                    if bit == "1":
                        high_time[code][index] += time - since[code]
            since[code] = time

        def change(code, text):
            bits = text.lower()
            size = width[code]
            if len(bits) < size:
                pad = bits[0] if bits[0] in "xz" else "0"
                bits = pad * (size - len(bits)) + bits
            settle(code, now)
            old = value[code]
            for index in range(size):
                if old[index] in "01" and bits[index] in "01" and old[index] != bits[index]:
                    toggles[code][index] += 1
            value[code] = bits

        for line in lines:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif head in "01xzXZ":
                if line[1:] in signals:
                    change(line[1:], head)
            elif head in "bB":
                bits, code = line[1:].split()
                if code in signals:
                    change(code, bits)
            elif head in "rR":
                continue
            else:
                fail(f"unreadable line '{line}'")

    if start is None or now is None or now <= start:
        fail("the VCD spans no time")
    for code in signals:
        settle(code, now)
    span_ns = (now - start) * scale
    print(f"vcd activity: window of {span_ns:.1f} ns")

    # Write one row per bit
    # A bit that stays unknown through the window is still, so it gets no toggles and an even duty.
    rows = 0
    unknown = 0
    with open(args.output, "w") as output:
        output.write(f"# window_ns {span_ns:.4f}\n")
        for code, variants in signals.items():
            for index in range(width[code]):
                density = toggles[code][index] / span_ns
                duty = high_time[code][index] / (now - start)
                if value[code][index] not in "01" and toggles[code][index] == 0:
                    unknown += 1
                    duty = 0.5
                for bits in variants:
                    output.write(f"{bits[index]}\t{density:.6g}\t{duty:.6g}\n")
                    rows += 1
    print(f"vcd activity: {rows} bits written to {args.output}, {unknown} of them still and unknown")


if __name__ == "__main__":
    main()
