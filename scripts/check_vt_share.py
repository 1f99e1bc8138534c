#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt_share.py   cells of a DEF by threshold flavour
# ----------------------------------------------------------------------

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Fillers, decaps and taps are no logic, so they stay out of the count
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class CheckError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not classes:
        raise CheckError("no MACRO with a CLASS in the LEF files")
    return classes


def read_def_masters(path):
    """Master of every component, from the COMPONENTS section."""
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                if statement.strip():
                    raise CheckError(f"line {number}: component without its closing ';'")
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"line {number}: unparsed component: {' '.join(words)[:80]}")
            masters.append(words[2])
    if declared is None:
        raise CheckError("no COMPONENTS section")
    if inside:
        raise CheckError("COMPONENTS section without its END")
    if len(masters) != declared:
        raise CheckError(f"COMPONENTS declares {declared} and holds {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a DEF by threshold flavour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-slvt", type=float, default=0.32, help="largest SLVT share of cells")
    options = parser.parse_args()

    classes = read_lef_classes(options.lef)
    masters = read_def_masters(options.def_file)

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    left_out = {}
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_ONLY):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        flavour = FLAVOUR_SUFFIX.search(master)
        if not flavour:
            raise CheckError(f"{master} ({kind}) has no threshold suffix")
        counts[FLAVOURS[flavour.group(1)]] += 1
    if unknown:
        raise CheckError(f"no LEF for {len(unknown)} masters, such as {', '.join(sorted(unknown)[:5])}")

    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("no logic cells in the DEF")

    print(f"vt share of {options.def_file}")
    print(f"{'Flavour':8s} {'Cells':>8s} {'Share':>7s}")
    for flavour, count in counts.items():
        print(f"{flavour:8s} {count:8d} {count / cells:7.1%}")
    print(f"{'all':8s} {cells:8d}")
    for kind, count in sorted(left_out.items()):
        print(f"left out {count} instances of class {kind}")

    share = counts["SLVT"] / cells
    if share > options.max_slvt:
        print(f"MISS  slvt_share  {share:.1%} of cells are SLVT, against at most {options.max_slvt:.0%}")
        return 1
    print(f"PASS  slvt_share  {share:.1%} of cells are SLVT, at most {options.max_slvt:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, CheckError, UnicodeDecodeError) as error:
        print(f"FAIL  vt share cannot be judged: {error}")
        sys.exit(1)
