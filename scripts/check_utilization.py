#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_utilization.py   cell and macro area over the core area
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Fillers and decaps only fill the gaps, so they are not counted as used
FILL_CLASSES = ("CORE SPACER",)


class CheckError(Exception):
    pass


def read_settings(path, name):
    with open(path) as text:
        for line in text:
            found = re.match(rf"\s*set\s+{name}\s+(\S+)\s*(#.*)?$", line)
            if found:
                try:
                    return float(found.group(1))
                except ValueError:
                    raise CheckError(f"{name} in {path} is not a number: {found.group(1)}")
    raise CheckError(f"no {name} in {path}")


def read_lef(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = None
                    site = None
    return sizes, classes, sites


def read_def(path):
    """Units, rows and the master of every component."""
    scale = None
    rows = []
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if inside:
                if re.match(r"\s*END\s+COMPONENTS", line):
                    if statement.strip():
                        raise CheckError(f"line {number}: component without its closing ';'")
                    inside = False
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    statement = ""
                    if len(words) < 3 or words[0] != "-":
                        raise CheckError(f"line {number}: unparsed component: {' '.join(words)[:80]}")
                    masters.append(words[2])
                continue
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                scale = float(found.group(1))
                continue
            if line.startswith("ROW "):
                found = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", line)
                if not found:
                    raise CheckError(f"line {number}: unparsed row: {line.strip()[:80]}")
                site, x, y, count_x, count_y, step_x, step_y = found.groups()
                rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                continue
            found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if found:
                declared = int(found.group(1))
                inside = True
    if scale is None:
        raise CheckError("no UNITS line")
    if not rows:
        raise CheckError("no ROW lines")
    if declared is None:
        raise CheckError("no COMPONENTS section")
    if inside:
        raise CheckError("COMPONENTS section without its END")
    if len(masters) != declared:
        raise CheckError(f"COMPONENTS declares {declared} and holds {len(masters)}")
    return scale, rows, masters


def main():
    parser = argparse.ArgumentParser(description="Judges the utilization of a DEF against the flow's limit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="flow settings with utilization_max")
    options = parser.parse_args()

    limit = read_settings(options.settings, "utilization_max")
    sizes, classes, sites = read_lef(options.lef)
    scale, rows, masters = read_def(options.def_file)

    # Core as the box round every row
    x0 = y0 = x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF size for site {site}")
        width, height = sites[site]
        right = x / scale + (count_x - 1) * step_x / scale + width
        top = y / scale + (count_y - 1) * step_y / scale + height
        x0 = x / scale if x0 is None else min(x0, x / scale)
        y0 = y / scale if y0 is None else min(y0, y / scale)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    core_area = (x1 - x0) * (y1 - y0)

    areas = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "macros": 0, "fill": 0}
    unknown = set()
    for master in masters:
        if master not in sizes or master not in classes:
            unknown.add(master)
            continue
        kind = classes[master]
        group = "macros" if kind.startswith("BLOCK") else "fill" if kind.startswith(FILL_CLASSES) else "cells"
        areas[group] += sizes[master][0] * sizes[master][1]
        counts[group] += 1
    if unknown:
        raise CheckError(f"no LEF size for {len(unknown)} masters, such as {', '.join(sorted(unknown)[:5])}")

    used = areas["cells"] + areas["macros"]
    utilization = used / core_area
    print(f"utilization of {options.def_file}")
    print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, {core_area:.1f} um2")
    print(f"{'Group':8s} {'Count':>8s} {'Area um2':>11s} {'Of core':>8s}")
    for group in ("cells", "macros", "fill"):
        print(f"{group:8s} {counts[group]:8d} {areas[group]:11.1f} {areas[group] / core_area:8.1%}")
    print("cells counts standard cells and taps, fill counts fillers and decaps, which are not used area")

    if utilization > limit:
        print(f"MISS  utilization  {utilization:.1%} of the core, against utilization_max {limit:.0%}")
        return 1
    print(f"PASS  utilization  {utilization:.1%} of the core, at most {limit:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, CheckError, UnicodeDecodeError) as error:
        print(f"FAIL  utilization cannot be judged: {error}")
        sys.exit(1)
