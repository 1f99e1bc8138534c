#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derate_views.py   mode derates on the timing models' delay arcs
# ----------------------------------------------------------------------
"""Writes a hand-off timing model from the one that the router wrote,
with the mode's set_timing_derate figures applied to every delay arc
and a margin on every delay, setup and hold arc. The model writer
leaves the derates out of the clock-to-output and forwarded clock arcs,
while its setup and hold arcs hold them already, so those get the
margin alone."""

import argparse
import decimal
import os
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}

# The router's early groups carry this condition
EARLY_CONDITION = "1'b1"

# Liberty values are written to 0.01 ps
STEP = decimal.Decimal("0.01")


def sdc_derates(path):
    """Design-wide derates of cell and net delays by side, and the lines
    that name objects, which are not applied."""
    derates = {}
    skipped = []
    with open(path) as text:
        lines = text.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        if any(word.startswith("[") for word in words):
            skipped.append(f"{os.path.basename(path)}:{number}: {line.strip()}")
            continue
        options = {word for word in words[1:] if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        side = options & {"-early", "-late"}
        kind = options & {"-cell_delay", "-net_delay"}
        if len(side) != 1 or len(kind) != 1 or options - side - kind or len(values) != 1:
            sys.exit(f"derate_views: {path}:{number}: derate not understood: {line.strip()}")
        derates[(side.pop()[1:], kind.pop()[1:])] = decimal.Decimal(values[0])
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            derates.setdefault((side, kind), decimal.Decimal(1))

    # A clock-to-output arc sums cell and net delays, so where the two
    # derates differ the arc takes the more pessimistic one
    late = max(derates[("late", "cell_delay")], derates[("late", "net_delay")])
    early = min(derates[("early", "cell_delay")], derates[("early", "net_delay")])
    return early, late, skipped


def scaled(number, factor, offset, rounding):
    value = decimal.Decimal(number)
    if value < 0 and factor != 1:
        sys.exit(f"derate_views: negative delay {number} in a delay table")
    return str((value * factor + offset).quantize(STEP, rounding=rounding))


def derate_group(lines, early, late, margin, counts):
    """One timing() group. The delay tables of a delay arc are scaled and
    moved out by the margin, late ones rounded up and early ones down, and
    the tables of a setup or hold arc are moved up by the margin."""
    text = "".join(lines)
    kind = re.search(r"^\s*timing_type\s*:\s*(\w+)\s*;", text, re.M)
    kind = kind.group(1) if kind else ""
    condition = re.search(r'^\s*sdf_cond\s*:\s*"([^"]*)"\s*;', text, re.M)
    is_early = condition is not None and condition.group(1) == EARLY_CONDITION
    if condition is not None and not is_early:
        sys.exit(f"derate_views: timing group with sdf_cond {condition.group(1)!r} not understood")
    if kind in DELAY_TYPES:
        tables = DELAY_TABLES
        if is_early:
            factor, offset, rounding = early, -margin, decimal.ROUND_FLOOR
        else:
            factor, offset, rounding = late, margin, decimal.ROUND_CEILING
        counts["early" if is_early else "late"] += 1
    elif kind.startswith("setup_") or kind.startswith("hold_"):
        tables = CHECK_TABLES
        factor, offset, rounding = decimal.Decimal(1), margin, decimal.ROUND_CEILING
        counts["checks"] += 1
    else:
        counts["other"] += 1
        return lines

    result = []
    table = None
    in_values = False
    for line in lines:
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and not in_values:
            if match.group(1) == "values":
                in_values = True
            else:
                table = match.group(1)
        if in_values and table in tables:
            line = re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
                scaled(value.strip(), factor, offset, rounding) for value in found.group(1).split(",")) + '"', line)
        if in_values and ");" in line:
            in_values = False
            if table in tables:
                counts["tables"] += 1
            table = None
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model as the router wrote it")
    parser.add_argument("--sdc", required=True, help="constraints of the model's mode")
    parser.add_argument("--margin", type=decimal.Decimal, default=decimal.Decimal(0),
                        help="ps by which every delay and check arc is moved to the pessimistic side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late, skipped = sdc_derates(args.sdc)
    counts = {"early": 0, "late": 0, "checks": 0, "other": 0, "tables": 0}
    with open(args.model) as text:
        lines = text.readlines()
    opening = next((number for number, line in enumerate(lines) if line.startswith("library")), None)
    if opening is None:
        sys.exit(f"derate_views: {args.model} holds no library group")

    out = []
    group = None
    depth = 0
    for line in lines:
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            out.extend(derate_group(group, early, late, args.margin, counts))
            group = None
    if group is not None:
        sys.exit(f"derate_views: {args.model} ends inside a timing group")
    if not counts["late"] or not counts["early"]:
        sys.exit(f"derate_views: {args.model} has no late or no early delay arcs")

    note = (f"/* Generated by scripts/derate_views.py from {os.path.basename(args.model)}: delay arcs "
            f"derated by {late} (late) and {early} (early) after {os.path.basename(args.sdc)}, and "
            f"delay, setup and hold arcs moved {args.margin} ps to the pessimistic side. */\n")
    out.insert(opening + 1, note)
    with open(args.out + ".new", "w") as text:
        text.writelines(out)
    os.replace(args.out + ".new", args.out)
    print(f"derate_views: {os.path.basename(args.out)}: {counts['late']} late and {counts['early']} early "
          f"delay groups derated by {late} and {early}, and with {counts['checks']} setup and hold groups "
          f"moved by {args.margin} ps ({counts['tables']} tables); {counts['other']} other groups as written")
    for line in skipped:
        print(f"derate_views: not applied, names objects inside the model: {line}")


if __name__ == "__main__":
    main()
