#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UPRIGHT = {"N", "S", "FN", "FS"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
LATCH_LOW = re.compile(r"^DLL")


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|[^\s\[\{]+)\s*(#.*)?$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}").strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": [], "wire_layers": set(), "die": None}
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    if not die:
        raise ValueError("no DIEAREA line")
    design["die"] = [int(v) / scale for v in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for item in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", item):
            name = item.split()[1]
            design["components"].append((name.replace("\\", ""), item.split()[2], None, None, None))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not name or "USE POWER" in item or "USE GROUND" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / scale if place else None,
            int(place.group(2)) / scale if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)):
            design["wire_layers"].add(layer)
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Result:
    def __init__(self):
        self.failed = 0

    def report(self, name, misses, summary):
        if misses:
            self.failed += 1
            print(f"FAIL  {name:18s} {summary}")
            for miss in misses[:10]:
                print(f"        {miss}")
            if len(misses) > 10:
                print(f"        and {len(misses) - 10} more")
        else:
            print(f"PASS  {name:18s} {summary}")


def stripe_of_pin(name):
    bus = re.match(r"(\w+)\[(\d+)\]$", name)
    if not bus:
        return None
    base, bit = bus.group(1), int(bus.group(2))
    if base in ("fab_in_data", "fab_out_data"):
        return bit // 128
    if base in ("lnk_tx_data", "lnk_rx_data"):
        return bit // 137
    if base in ("fab_in_valid", "fab_in_credit", "fab_in_open", "fab_out_valid", "fab_out_credit"):
        return bit
    return None


def edge_of_pin(name):
    if name.startswith("fab_"):
        return "west"
    if name.startswith("lnk_") or name in ("tx_clk", "rx_clk"):
        return "east"
    return "south"


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes, classes = read_lef_sizes(options.lef)
    design = read_def(options.def_file)
    result = Result()

    needed = ["row_height", "channels", "band_rows", "stripe_rows", "core_margin", "macro_master",
              "halo_x", "halo_y", "max_signal_layer", "min_signal_layer", "top_supply_layer",
              "utilization_max", "scan_exempt_pattern", "scan_lockup_pattern"]
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"FAIL  settings           missing {', '.join(missing)}")
        return 1

    row_height = float(settings["row_height"])
    channels = int(settings["channels"])
    band = int(settings["band_rows"]) * row_height
    stripe = int(settings["stripe_rows"]) * row_height
    core_y0 = float(settings["core_margin"])
    halo_x = float(settings["halo_x"])
    halo_y = float(settings["halo_y"])
    macro_master = settings["macro_master"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    unknown = sorted({master for _, master, *_ in design["components"] if master not in sizes})
    if unknown:
        result.report("masters", [f"no LEF size for {master}" for master in unknown], "cells without a LEF")
        return 1
    unplaced = [name for name, _, x, *_ in design["components"] if x is None]
    result.report("placed", unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced")

    # Cells, taps and macros over the core
    if not design["rows"]:
        result.report("utilization", ["no rows in the DEF"], "no core")
        return 1
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_area = (core_x1 - core_x0) * (channels * stripe + band)
    used = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in design["components"])
    utilization = used / core_area
    limit = float(settings["utilization_max"])
    result.report("utilization", [f"{utilization:.1%} over {limit:.0%}"] if utilization > limit else [],
                  f"{utilization:.1%} of {core_area:.0f} um2 (at most {limit:.0%})")

    # Macro count, orientation and stripe
    macros = [c for c in design["components"] if classes.get(c[1], "").startswith("BLOCK")]
    misses = []
    if len([m for m in macros if m[1] == macro_master]) != 4 * channels:
        misses.append(f"{len(macros)} macros, planned {4 * channels}")
    for name, master, x, y, orient in macros:
        if orient not in UPRIGHT:
            misses.append(f"{name} is turned ({orient}); only N, S, FN and FS are legal")
        channel = re.search(r"g_ch\[(\d+)\]", name)
        if channel and y is not None:
            low = core_y0 + band + int(channel.group(1)) * stripe
            if not (low <= y and y + sizes[master][1] <= low + stripe):
                misses.append(f"{name} lies outside stripe {channel.group(1)}")
    result.report("macros", misses, f"{len(macros)} macros by count, orientation and stripe")

    # Nothing else inside a macro's keep-out
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient not in UPRIGHT:
            width, height = height, width
        boxes.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    misses = []
    for name, master, x, y, orient in design["components"]:
        if x is None or classes.get(master, "").startswith("BLOCK"):
            continue
        width, height = sizes[master]
        for macro, x0, y0, x1, y1 in boxes:
            if x < x1 - 1e-6 and x + width > x0 + 1e-6 and y < y1 - 1e-6 and y + height > y0 + 1e-6:
                misses.append(f"{name} ({master}) inside the keep-out of {macro}")
    result.report("keep-outs", misses, f"halo {halo_x} x {halo_y} um round {len(boxes)} macros")

    # Pin edge, stripe and layer
    layer_index = {layer: index for index, layer in enumerate(ROUTING_LAYERS)}
    low_layer = layer_index[settings["min_signal_layer"]]
    high_layer = layer_index[settings["max_signal_layer"]]
    misses = []
    tolerance = 1.0
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if x is None:
            misses.append(f"{name} is not placed")
            continue
        edge = edge_of_pin(name)
        on_edge = {"west": x - die_x0 <= tolerance, "east": die_x1 - x <= tolerance,
                   "south": y - die_y0 <= tolerance}[edge]
        if not on_edge:
            misses.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        channel = stripe_of_pin(name)
        if channel is not None:
            low = core_y0 + band + channel * stripe
            if not (low <= y <= low + stripe):
                misses.append(f"{name} at y {y:.2f} is outside stripe {channel}")
        if layer not in layer_index or not low_layer <= layer_index[layer] <= high_layer:
            misses.append(f"{name} is on {layer}")
    result.report("pins", misses, f"{len(design['pins'])} signal pins by edge, stripe and layer")

    # Routing layers of the flow and of any wires
    misses = []
    if settings["max_signal_layer"] != "M7":
        misses.append(f"signals may reach {settings['max_signal_layer']}, the plan stops at M7")
    if settings["top_supply_layer"] != "M9":
        misses.append(f"the grid tops out at {settings['top_supply_layer']}, the plan has M9")
    for layer in sorted(design["wire_layers"]):
        if layer in layer_index and layer_index[layer] > high_layer:
            misses.append(f"a signal wire on {layer}")
    result.report("routing layers", misses,
                  f"signals {settings['min_signal_layer']} to {settings['max_signal_layer']}, "
                  f"{len(design['wire_layers'])} wired layers")

    # Every flop a scan flop but the named ones, and every latch a lockup
    # latch of the chains, open while its clock is low
    exempt = settings["scan_exempt_pattern"]
    lockup = settings["scan_lockup_pattern"]
    flops = [(name, master) for name, master, *_ in design["components"]
             if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)]
    latches = [(name, master) for name, master in flops if fnmatch.fnmatch(name, lockup)]
    flops = [(name, master) for name, master in flops if not fnmatch.fnmatch(name, lockup)]
    plain = [f"{name} ({master})" for name, master in flops
             if not SCAN_FLOP.match(master) and not fnmatch.fnmatch(name, exempt)]
    kept = [name for name, master in flops if not SCAN_FLOP.match(master) and fnmatch.fnmatch(name, exempt)]
    result.report("scan flops", plain,
                  f"{len(flops) - len(plain) - len(kept)} of {len(flops)} flops are scan flops, "
                  f"{len(kept)} left plain by {exempt}")
    closed_low = [f"{name} ({master})" for name, master in latches if not LATCH_LOW.match(master)]
    result.report("lockup latches", closed_low,
                  f"{len(latches)} latches named {lockup}, {len(closed_low)} of them not open while the clock is low")
    print("note  chains             not judged: the chains are stitched after the first global placement")

    print(f"{result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  input              {error}")
        sys.exit(1)
