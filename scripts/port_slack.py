"""Port slack against an earlier release"""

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
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partner-min", type=float, required=True)
    args = parser.parse_args()
    reference = read_report(args.reference)
    current = read_report(args.report)

    print(f"{'setup slack at SS, ps':24} {'reference':>10} {'this build':>11}")
    for name in FIGURES:
        print(f"{name:24} {reference[name]:10.1f} {current[name]:11.1f}")

    # Compare at the reports' 0.1 ps resolution
    if current["partner output"] < args.partner_min:
        print(f"FAIL partner output slack {current['partner output']:.1f} ps is below {args.partner_min:.1f} ps")
        sys.exit(1)
    print(f"PASS partner output slack at least {args.partner_min:.1f} ps")


if __name__ == "__main__":
    main()
