"""Port slack before and after the scan ECO"""

import argparse
import re
import sys

FIGURES = {
    "partner output": r"^output setup slack\s+(-?[0-9.]+) ps",
    "partner input": r"^input setup slack\s+(-?[0-9.]+) ps",
    "equalizer output": r"^equalizer output slack\s+(-?[0-9.]+) ps",
}


def read_report(path):
    with open(path) as report:
        text = report.read()
    figures = {}
    for name, pattern in FIGURES.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            sys.exit(f"FAIL no {name} slack in {path}")
        figures[name] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--partner-min", type=float, required=True)
    args = parser.parse_args()
    before = read_report(args.before)
    after = read_report(args.after)

    print(f"{'setup slack at SS, ps':24} {'release 1.0':>12} {'scan ECO':>10}")
    for name in FIGURES:
        print(f"{name:24} {before[name]:12.1f} {after[name]:10.1f}")

    # Compare at the reports' 0.1 ps resolution
    failures = []
    if after["partner output"] < args.partner_min:
        failures.append(f"partner output slack {after['partner output']:.1f} ps is below {args.partner_min:.1f} ps")
    if after["equalizer output"] < before["equalizer output"]:
        failures.append(f"equalizer output slack fell from {before['equalizer output']:.1f} to {after['equalizer output']:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS partner output slack at least {args.partner_min:.1f} ps, equalizer output slack no worse than release 1.0")


if __name__ == "__main__":
    main()
