# Clock report document

import argparse
import os
import re
import sys


class ReportError(Exception):
    pass


# Spec wording of each target, with the limit in place of {limit}
SPEC_WORDING = {
    "insertion": "{limit} ps of insertion delay or less",
    "skew": "{limit} ps of skew or less",
    "trunk": "reaches each gate output within {limit} ps",
    "gate_matching": "gates matched within {limit} ps",
    "region_skew": "{limit} ps within a leaf",
    "leaf_means": "{limit} ps between the regions' mean flop arrivals",
    "sram_lead": "{limit} ps of SRAM lead",
    "port_registers": "within ±{limit} ps at SS and FF",
    "gated_share": "At least {limit}% of the clk_dsp flops sit behind a regional gate",
}

FIGURE_NAMES = {
    "insertion": "Insertion delay, latest flop or SRAM",
    "skew": "Skew over every flop and SRAM",
    "trunk": "Trunk latency, latest gate output",
    "gate_matching": "Gate matching (gate outputs and always-on end)",
    "region_skew": "Skew within a region, worst region",
    "leaf_means": "Spread of the regions' mean flop arrivals",
    "sram_lead": "SRAM lead on its lane's flops, largest",
    "port_registers": "Port registers, farthest from their mean",
    "gated_share": "Flops behind a regional gate",
}

HEADER_KEYS = ("database", "digest", "commit", "tool", "corner", "parasitics", "arrivals")

NUMBER = r"-?\d+(?:\.\d+)?"
TABLES = {
    "gate": re.compile(rf"(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+(pass|FAIL|-)$"),
    "region": re.compile(rf"(\S+)\s+(\d+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(pass|FAIL|-)$"),
    "sram": re.compile(rf"(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$"),
    "port register": re.compile(rf"(\S+)\s+(in|out|in, out)\s+({NUMBER})\s+({NUMBER})$"),
}
JUDGEMENT = re.compile(rf"(PASS|FAIL)\s+(\w+)\s+({NUMBER})\s+(ps|%)\s+(?:<=|>=)\s+({NUMBER})\s+(?:ps|%)\s+(.*)$")
PORT_SUMMARY = re.compile(rf"(\d+) port registers, mean arrival ({NUMBER}) ps, spread ({NUMBER}) ps$")


def read_report(path, corner):
    print(f"reading {path}")
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "clk_dsp clock tree, func mode":
        raise ReportError(f"{path} is not a clock report")

    report = {"header": {}, "targets": {}, "notes": []}
    for key in TABLES:
        report[key] = []
    section = "header"
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if not line.strip():
            section = None
            continue
        if section is None:
            section = line.split()[0] if not line.startswith("port register") else "port register"
            if line.startswith("targets at "):
                section = "targets"
                if line != f"targets at {corner}":
                    raise ReportError(f"{where}: expected targets at {corner}")
            elif section not in TABLES:
                raise ReportError(f"{where}: unknown section '{line}'")
            continue
        if section == "header":
            key, _, value = line.partition(" ")
            if key not in HEADER_KEYS:
                raise ReportError(f"{where}: unknown header line '{line}'")
            report["header"][key] = value.strip()
        elif section == "targets":
            match = JUDGEMENT.match(line)
            if not match:
                raise ReportError(f"{where}: unparsed target line '{line}'")
            status, label, value, unit, limit, detail = match.groups()
            report["targets"][label] = {
                "status": status, "value": float(value), "unit": unit,
                "limit": float(limit), "detail": detail,
            }
        elif line.startswith("note: "):
            report["notes"].append(line[len("note: "):])
        elif section == "port register" and PORT_SUMMARY.match(line):
            count, mean, spread = PORT_SUMMARY.match(line).groups()
            report["port summary"] = (int(count), float(mean), float(spread))
        else:
            match = TABLES[section].match(line)
            if not match:
                raise ReportError(f"{where}: unparsed {section} line '{line}'")
            report[section].append(match.groups())

    missing = [key for key in HEADER_KEYS if key not in report["header"]]
    missing += [key for key in TABLES if not report[key]]
    missing += [label for label in FIGURE_NAMES if label not in report["targets"]]
    if "port summary" not in report:
        missing.append("port register summary")
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    if report["header"]["corner"] != corner:
        raise ReportError(f"{path} is at {report['header']['corner']}, not {corner}")
    failed = [label for label, target in report["targets"].items() if target["status"] == "FAIL"]
    if failed:
        raise ReportError(f"{path} misses {', '.join(failed)}")
    return report


# Find the clocking section of the specification
def clock_section(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Clocks and modes\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.S | re.M)
    if not match:
        raise ReportError(f"no section Clocks and modes in {path}")
    return " ".join(match.group(1).split())


# Quote the specification's sentence for each limit
def quote_targets(reports, spec_text):
    quotes = {}
    for label, wording in SPEC_WORDING.items():
        limits = {report["targets"][label]["limit"] for report in reports}
        if len(limits) != 1:
            raise ReportError(f"the corners judge {label} against different limits")
        phrase = wording.format(limit=f"{limits.pop():g}")
        # Match the limit as a whole number, so that a limit of 5 ps is not found inside 25 ps.
        pattern = re.compile(r"(?<![\d.])" + re.escape(phrase))
        sentences = [part for part in re.split(r"(?<=\.) ", spec_text) if pattern.search(part)]
        if not sentences:
            raise ReportError(f"the report's limit for {label} is not in the specification: '{phrase}'")
        quotes[label] = sentences[0]
    return quotes


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def literal(name):
    return f"``{name}``"


def value(target):
    unit = " ps" if target["unit"] == "ps" else "%"
    return f"{target['value']:.1f}{unit}"


def limit(label, target):
    unit = " ps" if target["unit"] == "ps" else "%"
    if label == "gated_share":
        return f"at least {target['limit']:g}{unit}"
    if label == "port_registers":
        return f"±{target['limit']:g}{unit}"
    return f"at most {target['limit']:g}{unit}"


def port_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def write_document(reports, quotes, target_name, out_path):
    slow, fast = reports
    header = slow["header"]
    lines = [
        f".. Generated by make {target_name} from {header['database']}. Do not edit by hand.",
        "",
    ]
    lines += heading("clk_dsp clock report", "=")
    lines += [
        "The clk_dsp tree of leeboard-TR is measured here at the slow (SS) and fast",
        "(FF) corners in the func mode, on the database named below. Every arrival is",
        "the rising edge at the pin, taken midway between the early and late arrival,",
        f"with parasitics {header['parasitics']}. You regenerate the file with",
        f"``make {target_name}``, which fails and leaves the file unchanged when a",
        "figure cannot be measured or a target is missed.",
        "",
    ]

    lines += heading("Run", "-")
    lines += table("", ["Item", "Value"], [
        ["Command", f"``make {target_name}`` (``scripts/clock_report.tcl`` at SS and FF)"],
        ["Database", f"{literal(header['database'])}, {header['digest']}"],
        ["Commit at report time", header["commit"]],
        ["Tool", header["tool"]],
        ["Constraints", "``constraints/leeboard_tr_func.sdc``"],
        ["Parasitics", header["parasitics"]],
    ], widths=[20, 80])

    lines += heading("Targets", "-")
    lines += [
        "The targets are those of the leeboard-TR specification, section Clocks and",
        "modes. The sign-off limits file sets none of these figures. The skew within",
        "a region, the spread of the regions' mean flop arrivals and the SRAM lead",
        "are each judged against their share of the skew budget, and the total skew",
        "against the whole budget.",
        "",
    ]
    rows = []
    for label, name in FIGURE_NAMES.items():
        slow_target, fast_target = slow["targets"][label], fast["targets"][label]
        rows.append([name, limit(label, slow_target), value(slow_target), value(fast_target), "met"])
    lines += table("", ["Figure", "Target", "SS", "FF", "Result"], rows, widths=[40, 18, 12, 12, 18])
    sentences = {}
    for label, sentence in quotes.items():
        sentences.setdefault(sentence, []).append(FIGURE_NAMES[label])
    rows = [[sentence, "; ".join(names)] for sentence, names in sentences.items()]
    lines += table("Targets as worded in the specification", ["Specification", "Figures"], rows, widths=[60, 40])

    lines += heading("Gate outputs", "-")
    lines += [
        "The trunk latency is the arrival at the gate output. Each gate must be",
        f"reached within {slow['targets']['trunk']['limit']:g} ps. The always-on row is the end of the buffer",
        "branch that is matched to the gates' delay, and it counts in gate matching",
        "only.",
        "",
    ]
    fast_gates = {row[0]: row for row in fast["gate"]}
    rows = []
    for row in slow["gate"]:
        other = fast_gates.get(row[0])
        if other is None or other[1] != row[1]:
            raise ReportError(f"gate {row[0]} differs between the corners")
        name = row[0] if row[0] == "always-on" else literal(row[0])
        rows.append([name, literal(row[1]), row[3], other[3]])
    lines += table("Trunk latency in ps", ["Region", "Output", "SS", "FF"], rows, widths=[28, 44, 14, 14])

    lines += heading("Regions", "-")
    region_limit = slow["targets"]["region_skew"]["limit"]
    lines += [
        "Skew within a region is taken over its flops and SRAMs, and must stay within",
        f"{region_limit:g} ps. The mean is over the region's flops only.",
        "",
    ]
    fast_regions = {row[0]: row for row in fast["region"]}
    rows = []
    for row in slow["region"]:
        other = fast_regions.get(row[0])
        if other is None or other[1:3] != row[1:3]:
            raise ReportError(f"region {row[0]} differs between the corners")
        name = row[0] if row[0] in ("all", "always-on") else literal(row[0])
        rows.append([name, row[1], row[2], row[5], row[6], other[5], other[6]])
    lines += table("Arrivals by region in ps", ["Region", "Flops", "SRAMs", "Mean SS", "Skew SS", "Mean FF", "Skew FF"],
                   rows, widths=[28, 10, 10, 13, 13, 13, 13])

    lines += heading("SRAM clock lead", "-")
    lines += [
        "The lead is the mean arrival of the lane's flops less the SRAM's arrival, so",
        "a negative lead is an SRAM clock that arrives after its flops.",
        "",
    ]
    fast_srams = {row[0]: row for row in fast["sram"]}
    rows = []
    for row in slow["sram"]:
        other = fast_srams.get(row[0])
        if other is None:
            raise ReportError(f"SRAM {row[0]} is missing at FF")
        rows.append([literal(row[0]), row[2], row[4], other[2], other[4]])
    lines += table("SRAM arrival and lead in ps", ["SRAM", "Arrival SS", "Lead SS", "Arrival FF", "Lead FF"],
                   rows, widths=[48, 13, 13, 13, 13])

    lines += heading("Port registers", "-")
    slow_count, slow_mean, slow_spread = slow["port summary"]
    fast_count, fast_mean, fast_spread = fast["port summary"]
    if slow_count != fast_count:
        raise ReportError("the corners find different port registers")
    lines += [
        f"The {slow_count} clk_dsp registers on port paths are grouped by bus. The offset",
        "is the register's arrival less the mean over all port registers, and the",
        "largest in either direction is listed.",
        "",
    ]
    groups = {}
    for report, column in ((slow, 0), (fast, 1)):
        for name, side, arrival, offset in report["port register"]:
            entry = groups.setdefault(port_group(name), {"side": side, "count": [0, 0], "offset": [0.0, 0.0]})
            entry["count"][column] += 1
            if abs(float(offset)) > abs(entry["offset"][column]):
                entry["offset"][column] = float(offset)
    rows = [["All port registers", "both", str(slow_count), f"mean {slow_mean:.1f}, spread {slow_spread:.1f}",
             f"mean {fast_mean:.1f}, spread {fast_spread:.1f}"]]
    for name in sorted(groups):
        entry = groups[name]
        if entry["count"][0] != entry["count"][1]:
            raise ReportError(f"port group {name} differs between the corners")
        rows.append([literal(name), entry["side"], str(entry["count"][0]),
                     f"{entry['offset'][0]:.1f}", f"{entry['offset'][1]:.1f}"])
    lines += table("Port register offsets in ps", ["Registers", "Side", "Count", "SS", "FF"], rows,
                   widths=[44, 10, 10, 18, 18])

    lines += heading("Gated flops", "-")
    counts = {row[0]: int(row[1]) for row in slow["region"]}
    srams = {row[0]: int(row[2]) for row in slow["region"]}
    total = counts.pop("all")
    always_on = counts.pop("always-on")
    gated = sum(counts.values())
    gated_srams = sum(srams[name] for name in counts)
    if gated + always_on != total or gated_srams + srams["always-on"] != srams["all"]:
        raise ReportError("the region counts do not add up to the totals")
    share = slow["targets"]["gated_share"]
    lines += table("", ["Flops", "Count"], [
        [f"Behind the {len(counts)} regional gates", str(gated)],
        ["On the always-on branch", str(always_on)],
        ["All clk_dsp flops", str(total)],
        ["Share behind a gate", f"{100.0 * gated / total:.1f}% (target {limit('gated_share', share)})"],
        ["SRAM clock pins behind a regional gate", f"{gated_srams} of {srams['all']}"],
    ], widths=[60, 40])

    notes = sorted(set(slow["notes"] + fast["notes"]))
    if notes:
        lines += heading("Notes", "-")
        lines += [f"- {note}" for note in notes] + [""]

    text = "\n".join(lines).rstrip() + "\n"
    temporary = f"{out_path}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, out_path)
    print(f"wrote {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        reports = [read_report(arguments.slow, "SS"), read_report(arguments.fast, "FF")]
        for key in ("database", "digest", "commit"):
            if reports[0]["header"][key] != reports[1]["header"][key]:
                raise ReportError(f"the corner reports differ in {key}")
        print("checking the limits against the specification")
        quotes = quote_targets(reports, clock_section(arguments.spec))
        write_document(reports, quotes, arguments.target, arguments.out)
    except (ReportError, OSError) as error:
        print(f"clock document not written: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
