"""Partner port slack against its limits"""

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
    parser.add_argument("--reference", help="report of an earlier release, printed beside this build")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partner-min", type=float, required=True, help="least partner output slack in ps")
    parser.add_argument("--partner-input-min", type=float, help="least partner input slack in ps")
    args = parser.parse_args()
    current = read_report(args.report)

    # Print the figures
    if args.reference:
        reference = read_report(args.reference)
        print(f"{'setup slack at SS, ps':24} {'reference':>10} {'this build':>11}")
        for name in FIGURES:
            print(f"{name:24} {reference[name]:10.1f} {current[name]:11.1f}")
    else:
        print(f"{'setup slack at SS, ps':24} {'this build':>11}")
        for name in FIGURES:
            print(f"{name:24} {current[name]:11.1f}")

    # Compare at the reports' 0.1 ps resolution
    limits = {"partner output": args.partner_min}
    if args.partner_input_min is not None:
        limits["partner input"] = args.partner_input_min
    failed = False
    for name, limit in limits.items():
        if current[name] < limit:
            print(f"FAIL {name} slack {current[name]:.1f} ps is below {limit:.1f} ps")
            failed = True
        else:
            print(f"PASS {name} slack at least {limit:.1f} ps")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
