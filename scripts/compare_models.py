#!/usr/bin/env python3
"""Timing models against the block"""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}
ARC_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output": "clock to output"}


class Unreadable(Exception):
    pass


# Read Liberty groups
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"].setdefault(name, args)
        else:
            raise Unreadable(f"unexpected Liberty token {name!r}")
    if len(stack) != 1:
        raise Unreadable("unbalanced braces")
    return root


def numbers(args):
    return [float(word) for arg in args for word in arg.replace(",", " ").split()]


def find_pins(group, found):
    for child in group["groups"]:
        if child["kind"] == "pin":
            found[child["args"][0]] = child
        find_pins(child, found)
    return found


# Read one model value
def model_value(pins, port, arc, edge, load):
    if port not in pins:
        raise Unreadable(f"no pin {port}")
    timings = [group for group in pins[port]["groups"] if group["kind"] == "timing"
               and group["attributes"].get("related_pin") == "clk_dsp"
               and group["attributes"].get("timing_type") == ARC_TYPES[arc]]
    if len(timings) != 1:
        raise Unreadable(f"{len(timings)} {ARC_TYPES[arc]} arcs from clk_dsp at {port}")
    table_kind = f"{edge}_constraint" if arc in ("setup", "hold") else f"cell_{edge}"
    tables = [group for group in timings[0]["groups"] if group["kind"] == table_kind]
    if len(tables) != 1 or "values" not in tables[0]["attributes"]:
        raise Unreadable(f"no {table_kind} table in the {ARC_TYPES[arc]} arc at {port}")
    values = numbers(tables[0]["attributes"]["values"])
    if arc in ("setup", "hold"):
        if len(values) != 1:
            raise Unreadable(f"{table_kind} at {port} is not a scalar")
        return values[0]

    # Add the pin's own capacitance
    # The model gives each output pin the capacitance of its net inside the block, and a timer adds it to the load outside, so the table is read at their sum.
    if "capacitance" not in pins[port]["attributes"]:
        raise Unreadable(f"no capacitance at output {port}")
    load += float(pins[port]["attributes"]["capacitance"])

    # Interpolate the load table
    # Outside the index the end segment is extended, as OpenSTA does.
    index = numbers(tables[0]["attributes"].get("index_1", []))
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{table_kind} at {port} has {len(index)} loads for {len(values)} values")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (load - low) / (high - low) * (values[segment + 1] - values[segment])


# Read the output load from the constraints
def output_load(sdc_path):
    loads = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", Path(sdc_path).read_text(), re.M)
    if len(loads) != 1:
        raise Unreadable(f"{sdc_path} has {len(loads)} 'set_load N [all_outputs]' lines, not one")
    return float(loads[0])


def read_block(paths, corner, expected):
    rows = {}
    for path in paths:
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["corner"] != corner:
                    raise Unreadable(f"{path} holds a {row['corner']} row")
                rows[(row["conditions"], row["port"], row["arc"], row["edge"])] = float(row["value"])
    for conditions in ("model", "signoff"):
        missing = [key for key in expected if (conditions, *key) not in rows]
        if missing:
            raise Unreadable(f"no {corner} block value under {conditions} conditions for {' '.join(missing[0])}")
    return {key: (rows[("model", *key)], rows[("signoff", *key)]) for key in expected}


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--block", action="append", required=True, metavar="CORNER=TSV",
                        help="block timing, once under the model's conditions and once under sign-off conditions")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints with the output load")
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--rst", help="write the table as reST here")
    parser.add_argument("--database", default="")
    args = parser.parse_args()

    models = dict(item.split("=", 1) for item in args.model)
    blocks = {}
    for item in args.block:
        corner, path = item.split("=", 1)
        blocks.setdefault(corner, []).append(path)
    if sorted(models) != sorted(blocks):
        sys.exit(f"FAIL models for {sorted(models)} but block timing for {sorted(blocks)}")
    expected = [(port, arc, edge) for port in args.inputs.split() for arc in ("setup", "hold") for edge in ("rise", "fall")]
    expected += [(port, "clock_to_output", edge) for port in args.outputs.split() for edge in ("rise", "fall")]

    # Compare every corner
    results = {}
    failures = []
    try:
        load = output_load(args.sdc)
        for corner in models:
            print(f"{corner} model {models[corner]} against {' '.join(blocks[corner])}, outputs at {load:g} fF and the pin's capacitance")
            pins = find_pins(parse_liberty(Path(models[corner]).read_text()), {})
            block = read_block(blocks[corner], corner, expected)
            print(f"{'port':<22} {'arc':<16} {'edge':<5} {'model':>9} {'block':>9} {'diff':>7} {'signoff':>9}")
            results[corner] = []
            for key in expected:
                model = model_value(pins, *key, load)
                measured, derated = block[key]
                difference = model - measured
                status = "" if abs(difference) <= args.limit else "  FAIL"
                if status:
                    failures.append(f"{corner} {' '.join(key)} differs by {difference:+.2f} ps")
                results[corner].append((key, model, measured, difference, derated))
                print(f"{key[0]:<22} {ARC_NAMES[key[1]]:<16} {key[2]:<5} {model:9.2f} {measured:9.2f} "
                      f"{difference:+7.2f} {derated:9.2f}{status}")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL a value could not be read: {error}")

    # Write the record
    if args.rst:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
        worst = max(abs(item[3]) for rows in results.values() for item in rows)
        lines = [
            ".. Generated by make views-compare. Do not edit.",
            "",
            "Timing models against the block",
            "===============================",
            "",
            "This page compares the Liberty models that make views writes with the block's own timing",
            "in functional mode. The block is read from " + (args.database or "the final database") + " with the",
            "flow's extracted parasitics, at the model's corner, at commit",
            commit + (" with local changes" if dirty else "") + ".",
            "",
            "The block column times the block under the conditions that the model was written in:",
            "the functional constraints without the derates, which write_timing_model sets aside, and",
            "without the driving cells, which the top provides; each input, the clock included, gets",
            "the slew that its driving cell gave, from the file that make views wrote the model with.",
            "The outputs carry the constraints' load.",
            "",
            "Setup and hold are the worst margins over every register that the port reaches, as",
            "write_timing_model finds them. Clock to output is read from the model's load table at the",
            f"constraints' output load of {load:g} fF plus the capacitance that the model gives the output pin,",
            "as a timer adds them, and from the block at the output port with that load.",
            "",
            "The last column times the block under sign-off conditions, with the driving cells and the",
            "derates of the functional constraints, to show what the top adds: its own drivers and",
            "on-chip variation. The clock's driving cell alone adds about 3 ps to every clock-to-output",
            "value there.",
            "",
            f"The comparison fails when a model value lies more than {args.limit:g} ps from the block.",
            f"The largest difference in this run is {worst:.2f} ps.",
            "",
        ]
        for corner, rows in results.items():
            title = f"{corner.capitalize()} corner"
            lines += [title, "-" * len(title), ""]
            lines += rst_table(["Port", "Arc", "Edge", "Model (ps)", "Block (ps)", "Difference (ps)", "Block at sign-off (ps)"],
                               [[key[0], ARC_NAMES[key[1]], key[2], f"{model:.2f}", f"{measured:.2f}",
                                 f"{difference:+.2f}", f"{derated:.2f}"] for key, model, measured, difference, derated in rows])
            lines.append("")
        Path(args.rst).write_text("\n".join(lines))
        print(f"wrote {args.rst}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}, over the {args.limit:g} ps limit")
        sys.exit(1)
    print(f"every difference within {args.limit:g} ps")


if __name__ == "__main__":
    main()
