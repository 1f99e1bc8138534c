#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derate_views.py   mode derates and input bounds on the timing models
# ----------------------------------------------------------------------
"""Writes a hand-off timing model from the one that the router wrote,
with the mode's set_timing_derate figures applied to every delay arc,
a margin on every delay, setup and hold arc, and the setup arcs of the
bounded inputs raised to their bound. The model writer leaves the
derates out of the clock-to-output and forwarded clock arcs, while its
setup and hold arcs hold them already, so those get the margin alone."""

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

# ----------------------------------------------------------------------
# Bounds from input ports
# ----------------------------------------------------------------------
# The model writer drops set_max_delay B -ignore_clock_latency -from a
# port. Under that bound the data, launched at the port with input
# delay d, must reach its first register D (data path) ahead of the
# register's setup or recovery time Su, with no clock latency and no
# clock uncertainty:
#
#     d + D + Su <= B
#
# A setup arc S against clock C of period T checks d + S <= T, so the
# arc holds the bound exactly for every input delay when
#
#     S = T - B + D + Su = T - slack
#
# where slack = B - D - Su is the bound's setup slack at d = 0 and at
# zero slew on the data and clock ports, as the model's session
# reports it. The writer's own arc, S = D + Su - L with the register's
# clock latency L, is looser by T - B + L. The session's slack gives the
# value at the table's first point, plus the margin. Along the data
# slew (index_2) the value keeps the writer's differences from that
# point, and every row of the clock slew (index_1) takes the first
# row's values, because the bound leaves out the clock latency, which
# is what those rows vary. No value is lowered.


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


def read_bounds(path):
    """{(port, clock, edge): (period, slack)} from the model's session."""
    bounds = {}
    count = None
    if not os.path.exists(path):
        sys.exit(f"derate_views: no bound figures {path}")
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "bound" and len(words) == 6 and words[4] in ("rise", "fall"):
                _, clock, period, port, edge, slack = words
                bounds[(port, clock, edge)] = (decimal.Decimal(period), decimal.Decimal(slack))
            elif words[0] == "bounds" and len(words) == 2:
                count = int(words[1])
            else:
                sys.exit(f"derate_views: {path}:{number}: line not understood: {line.strip()}")
    if count is None or count != len(bounds):
        sys.exit(f"derate_views: {path} is incomplete ({len(bounds)} figures, count {count})")
    return bounds


def table_templates(lines):
    """{name: (variables, first index values)} of the library's templates."""
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = ([], [])
            continue
        if name is None:
            continue
        match = re.match(r"\s*variable_\d\s*:\s*(\w+)\s*;", line)
        if match:
            templates[name][0].append(match.group(1))
        match = re.match(r'\s*index_\d\s*\(\s*"([^,"]*)', line)
        if match:
            templates[name][1].append(decimal.Decimal(match.group(1)))
        if "}" in line:
            name = None
    return templates


def bound_table(lines, floor_at_origin, templates, where):
    """Lines of one setup table with every row set to no less than the
    first row moved to floor_at_origin at its first value."""
    template = re.match(r"\s*\w+\((\w+)\)", lines[0]).group(1)
    variables, first = templates.get(template, ([], []))
    if variables != ["related_pin_transition", "constrained_pin_transition"] or first != [0, 0]:
        sys.exit(f"derate_views: {where}: table {template} is not indexed by clock and data slew from 0")
    rows = []
    places = []
    for number, line in enumerate(lines):
        for found in re.finditer(r'"([^"]*)"', line):
            rows.append([decimal.Decimal(value.strip()) for value in found.group(1).split(",")])
            places.append(number)
    if not rows or len({len(row) for row in rows}) != 1:
        sys.exit(f"derate_views: {where}: table not understood")
    shift = floor_at_origin - rows[0][0]
    floor = [value + shift for value in rows[0]]
    result = list(lines)
    for row, number in zip(rows, places):
        values = [max(value, bound).quantize(STEP, rounding=decimal.ROUND_CEILING) for value, bound in zip(row, floor)]
        result[number] = re.sub(r'"[^"]*"', '"' + ",".join(str(value) for value in values) + '"', result[number], count=1)
    if len(set(places)) != len(places):
        sys.exit(f"derate_views: {where}: two rows on one line")
    return result, rows[0][0], max(rows[0][0], floor[0]).quantize(STEP, rounding=decimal.ROUND_CEILING)


def apply_bounds(lines, pin, bounds, templates, margin, used, report):
    """Setup tables of a bounded port raised to the bound, by edge."""
    text = "".join(lines)
    kind = re.search(r"^\s*timing_type\s*:\s*(\w+)\s*;", text, re.M)
    kind = kind.group(1) if kind else ""
    related = re.search(r'^\s*related_pin\s*:\s*"([^"]*)"\s*;', text, re.M)
    related = related.group(1) if related else ""
    if not kind.startswith("setup_"):
        return lines
    if kind != "setup_rising":
        sys.exit(f"derate_views: {pin} has a {kind} arc against {related}, which the bound figures do not cover")

    result = []
    start = None
    for line in lines:
        if start is None:
            match = re.match(r"\s*(rise|fall)_constraint\s*\(", line)
            if match:
                start = len(result)
                edge = match.group(1)
            result.append(line)
            continue
        result.append(line)
        if ");" not in line:
            continue
        key = (pin, related, edge)
        where = f"{pin} against {related} {edge}"
        if key not in bounds:
            sys.exit(f"derate_views: {where}: setup arc in the model but no bound figure")
        period, slack = bounds[key]
        table, before, after = bound_table(result[start:], period - slack + margin, templates, where)
        result[start:] = table
        used.add(key)
        report.append(f"derate_views: {where}: setup {before} -> {after} ps at zero slews "
                      f"(period {period}, bound slack {slack})")
        start = None
    return result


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
    parser.add_argument("--bounds", required=True, help="bound figures of the model's session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late, skipped = sdc_derates(args.sdc)
    bounds = read_bounds(args.bounds)
    bounded_ports = {port for port, _, _ in bounds}
    used = set()
    report = []
    counts = {"early": 0, "late": 0, "checks": 0, "other": 0, "tables": 0}
    with open(args.model) as text:
        lines = text.readlines()
    opening = next((number for number, line in enumerate(lines) if line.startswith("library")), None)
    if opening is None:
        sys.exit(f"derate_views: {args.model} holds no library group")

    templates = table_templates(lines)
    out = []
    group = None
    depth = 0
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if group is None and match:
            pin = match.group(1)
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            group = derate_group(group, early, late, args.margin, counts)
            if pin in bounded_ports:
                group = apply_bounds(group, pin, bounds, templates, args.margin, used, report)
            out.extend(group)
            group = None
    if group is not None:
        sys.exit(f"derate_views: {args.model} ends inside a timing group")
    if not counts["late"] or not counts["early"]:
        sys.exit(f"derate_views: {args.model} has no late or no early delay arcs")
    for port, clock, edge in sorted(set(bounds) - used):
        sys.exit(f"derate_views: {port} against {clock} {edge}: bound figure but no setup arc in the model")

    note = (f"/* Generated by scripts/derate_views.py from {os.path.basename(args.model)}: delay arcs "
            f"derated by {late} (late) and {early} (early) after {os.path.basename(args.sdc)}, "
            f"delay, setup and hold arcs moved {args.margin} ps to the pessimistic side, and the setup "
            f"arcs of {' '.join(sorted(bounded_ports))} set to their bound in {os.path.basename(args.bounds)}. */\n")
    out.insert(opening + 1, note)
    with open(args.out + ".new", "w") as text:
        text.writelines(out)
    os.replace(args.out + ".new", args.out)
    print(f"derate_views: {os.path.basename(args.out)}: {counts['late']} late and {counts['early']} early "
          f"delay groups derated by {late} and {early}, and with {counts['checks']} setup and hold groups "
          f"moved by {args.margin} ps ({counts['tables']} tables); {counts['other']} other groups as written")
    for line in report:
        print(line)
    for line in skipped:
        print(f"derate_views: not applied, names objects inside the model: {line}")


if __name__ == "__main__":
    main()
