#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py   final layout coloured by clock region
# ----------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

FLOP            = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE      = re.compile(r"^ICG")
GATE_NAME       = re.compile(r"^g_ch\[(\d+)\]\.(u_cg_\w+)\.u_icg$")
GATE_COPY_NAME  = re.compile(r"^g_ch_(\d+)__(u_cg_[a-z]+)_u_icg_copy_\d+$")
SRAM            = "fakeregfile_128x64"
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
CORE_CLOCK      = "core_clk"
PORT_CLOCKS     = ("core_clk", "rx_clk", "apb_clk")
MAX_DEPTH       = 64

# The flow names the buffers and nets of the transmit tree tx_tree_*
TRANSMIT_PREFIX = "tx_tree_"
TRANSMIT        = "transmit tree"

# Colours
WHITE      = (255, 255, 255)
OTHER_CELL = (217, 217, 217)
SRAM_FILL  = (40, 40, 48)
OUTLINE    = (0, 0, 0)
FIXED_COLOURS = {
    CORE_CLOCK: (128, 128, 128),
    "rx_clk":   (160, 176, 200),
    "apb_clk":  (0, 0, 0),
    TRANSMIT:   (120, 64, 24),
}

# Subpixels a side of each pixel, and the least of them that flops, or
# other cells, must cover to colour the pixel
SUBPIXELS  = 4
FLOP_SHARE = 3
CELL_SHARE = 6


class InputError(Exception):
    pass


def open_input(path, kind):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {kind} {path}: {error.strerror}")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_input(path, "LEF") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "inputs": [], "outputs": [], "clock": None}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        add_pin(macro, pin)
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if not macros or missing:
        raise InputError(f"LEF files without cells or sizes: {' '.join(missing[:3]) or 'no MACRO'}")
    return macros


def add_pin(macro, pin):
    if pin["use"] not in ("SIGNAL", "CLOCK"):
        return
    if pin["direction"] == "INPUT":
        macro["inputs"].append(pin["name"])
        if pin["use"] == "CLOCK":
            macro["clock"] = pin["name"]
    elif pin["direction"] == "OUTPUT":
        macro["outputs"].append(pin["name"])


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def def_name(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    design = {"units": None, "die": None, "components": [], "nets": {}}
    needed = ["COMPONENTS", "NETS"] if with_nets else ["COMPONENTS"]
    seen = []
    section = None
    statement = []
    with open_input(path, "DEF") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = read_die(words, path, number)
                elif words[0] == "NETS" and not with_nets:
                    break
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.append(section)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    design["components"].append(read_component(" ".join(statement), path, number))
                    statement = []
                continue

            # Connections come before the first '+' of a net, routing after
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            else:
                continue
            if "+" in stripped or stripped.endswith(";"):
                read_net(design, " ".join(statement))
                statement = []
    if section is not None:
        raise InputError(f"{path}: {section} section not ended")
    for name in needed:
        if name not in seen:
            raise InputError(f"{path}: no {name} section")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    return design


def read_die(words, path, number):
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if len(numbers) < 4 or len(numbers) % 2:
        raise InputError(f"{path}:{number}: DIEAREA not read")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_component(statement, path, number):
    found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not found:
        raise InputError(f"{path}:{number}: component not placed or not read: {statement[:100]}")
    name, master, x, y, orient = found.groups()
    return def_name(name), master, int(x), int(y), orient


def read_net(design, statement):
    head = statement.split("+", 1)[0].rstrip(" ;")
    net = def_name(head.split()[1])
    design["nets"][net] = [(def_name(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

VERILOG_NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + VERILOG_NAME + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + VERILOG_NAME + r")\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(" + VERILOG_NAME + r")\s*;", re.M)


def verilog_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open_input(path, "netlist") as text:
        content = text.read()
    header = re.search(r"^\s*module\s+\S+\s*\(.*?\);", content, re.S | re.M)
    end = content.rfind("endmodule")
    if not header or end < header.end():
        raise InputError(f"{path}: no module")
    body = content[header.end():end]
    if "assign " in body:
        raise InputError(f"{path}: assign statements are not read")

    nets = {}
    for high, low, name in INPUT.findall(body):
        name = verilog_name(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                nets.setdefault(f"{name}[{bit}]", []).append(("PIN", f"{name}[{bit}]"))
        else:
            nets.setdefault(name, []).append(("PIN", name))
    count = 0
    for master, instance, ports in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        instance = verilog_name(instance)
        count += 1
        for pin, net in CONNECTION.findall(ports):
            nets.setdefault(verilog_name(net), []).append((instance, pin))
    if not count:
        raise InputError(f"{path}: no cell instances")
    return nets


# ----------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------

class Connectivity:
    def __init__(self, nets, masters, macros):
        self.masters = masters
        self.macros = macros
        self.drivers = {}
        self.pin_nets = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.drivers.setdefault(net, ("PIN", pin))
                    continue
                macro = macros.get(masters.get(inst))
                if macro is None:
                    continue
                if pin in macro["outputs"]:
                    self.drivers[net] = (inst, pin)
                self.pin_nets[(inst, pin)] = net

    # Up from a flop's clock pin through buffers and inverters to a
    # regional gate or a clock port
    def source(self, inst, pin, transmit=False, depth=0):
        net = self.pin_nets.get((inst, pin))
        if net is None:
            return None, f"{inst} has no net on {pin}"
        if depth > MAX_DEPTH:
            return None, f"clock path of {inst} deeper than {MAX_DEPTH} cells"
        transmit = transmit or net.startswith(TRANSMIT_PREFIX)
        driver = self.drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        cell, output = driver
        if cell == "PIN":
            if output == CORE_CLOCK and transmit:
                return TRANSMIT, None
            return output, None
        master = self.masters[cell]
        if CLOCK_GATE.match(master):
            region = region_of_gate(cell)
            return (region, None) if region else (None, f"clock gate {cell} belongs to no region")
        transmit = transmit or cell.startswith(TRANSMIT_PREFIX)
        inputs = self.macros[master]["inputs"]
        if len(inputs) == 1:
            return self.source(cell, inputs[0], transmit, depth + 1)
        return self.mux_source(cell, inputs, transmit, depth)

    # A cell of more inputs on a clock path is a scan clock mux, which
    # selects core_clk in shift mode. The picture takes the other clock
    # port, which the functional mode selects.
    def mux_source(self, cell, inputs, transmit, depth):
        ports = set()
        for pin in inputs:
            source, _ = self.source(cell, pin, transmit, depth + 1)
            if source in PORT_CLOCKS:
                ports.add(source)
        functional = ports - {CORE_CLOCK}
        if len(functional) != 1:
            return None, f"clock path stops at {cell} ({self.masters[cell]}), clocks {sorted(ports) or 'none'}"
        return functional.pop(), None


def region_of_gate(name):
    found = GATE_NAME.match(name) or GATE_COPY_NAME.match(name)
    return f"g_ch[{found.group(1)}].{found.group(2)}" if found else None


def region_key(name):
    found = re.match(r"g_ch\[(\d+)\]\.(\S+)", name)
    return (0, int(found.group(1)), found.group(2)) if found else (1, 0, name)


# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

def lab(rgb):
    linear = numpy.asarray(rgb, dtype=float) / 255.0
    linear = numpy.where(linear > 0.04045, ((linear + 0.055) / 1.055) ** 2.4, linear / 12.92)
    xyz = linear @ numpy.array([[0.4124, 0.2126, 0.0193], [0.3576, 0.7152, 0.1192], [0.1805, 0.0722, 0.9505]])
    xyz /= numpy.array([0.9505, 1.0, 1.089])
    f = numpy.where(xyz > 0.008856, numpy.cbrt(xyz), 7.787 * xyz + 16.0 / 116.0)
    return numpy.stack([116.0 * f[..., 1] - 16.0, 500.0 * (f[..., 0] - f[..., 1]), 200.0 * (f[..., 1] - f[..., 2])], -1)


# Colours far from each other and from the fixed ones, picked one by one
# from a grid of saturated mid-light colours
def distinct_colours(count, fixed):
    levels = numpy.linspace(0, 255, 8)
    grid = numpy.array([(r, g, b) for r in levels for g in levels for b in levels])
    grid_lab = lab(grid)
    chroma = numpy.hypot(grid_lab[:, 1], grid_lab[:, 2])
    keep = (chroma > 45) & (grid_lab[:, 0] > 35) & (grid_lab[:, 0] < 75)
    grid, grid_lab = grid[keep], grid_lab[keep]
    nearest = numpy.min(numpy.linalg.norm(grid_lab[:, None, :] - lab(fixed)[None, :, :], axis=2), axis=1)
    chosen = []
    for _ in range(count):
        pick = int(numpy.argmax(nearest))
        chosen.append(tuple(int(round(value)) for value in grid[pick]))
        nearest = numpy.minimum(nearest, numpy.linalg.norm(grid_lab - grid_lab[pick], axis=1))
    return chosen


# Groups that share a neighbourhood get the colours furthest apart,
# the most crowded groups first
def assign_colours(groups, points, die_size, fixed):
    bin_size = 6.0
    columns = int(die_size[0] // bin_size) + 1
    rows = int(die_size[1] // bin_size) + 1
    maps = numpy.zeros((len(groups), rows + 2, columns + 2))
    for index, group in enumerate(groups):
        for x, y in points[group]:
            maps[index, int(y // bin_size) + 1, int(x // bin_size) + 1] += 1
    spread = maps.copy()
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            spread = numpy.maximum(spread, numpy.roll(numpy.roll(maps, dy, 1), dx, 2))
    flat = maps.reshape(len(groups), -1)
    near = numpy.minimum(flat[:, None, :], spread.reshape(len(groups), -1)[None, :, :]).sum(2)
    near = near + near.T
    numpy.fill_diagonal(near, 0)

    palette = distinct_colours(len(groups), fixed)
    palette_lab = lab(palette)
    colours = {}
    free = list(range(len(palette)))
    for index in numpy.argsort(-near.sum(1), kind="stable"):
        neighbours = [other for other in colours if near[index, other] > 0]
        best = None
        for choice in free:
            distances = [numpy.linalg.norm(palette_lab[choice] - palette_lab[colours[other]]) for other in neighbours]
            score = (min(distances, default=0.0), sum(near[index, other] * distance
                                                     for other, distance in zip(neighbours, distances)))
            if best is None or score > best[0]:
                best = (score, choice)
        colours[index] = best[1]
        free.remove(best[1])
    return {groups[index]: palette[choice] for index, choice in colours.items()}


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

def footprint(macro, orient):
    width, height = macro["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def draw(design, macros, sources, colours, width):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = width / ((x1 - x0) / units)
    height = int(round((y1 - y0) / units * scale))
    fine = scale * SUBPIXELS
    grid = numpy.zeros((height * SUBPIXELS, width * SUBPIXELS), dtype=numpy.uint8)
    labels = {name: index + 2 for index, name in enumerate(colours)}
    sram_label = len(labels) + 2

    def paint(x, y, size, label):
        left = int(round((x - x0) / units * fine))
        top = int(round((y1 - y) / units * fine - size[1] * fine))
        right = max(left + 1, int(round(left + size[0] * fine)))
        bottom = max(top + 1, int(round(top + size[1] * fine)))
        grid[max(top, 0):bottom, max(left, 0):right] = label

    for name, master, x, y, orient in design["components"]:
        macro = macros[master]
        if macro["class"] in SKIPPED_CLASSES:
            continue
        if master == SRAM:
            label = sram_label
        else:
            label = labels.get(sources.get(name), 1)
        paint(x, y, footprint(macro, orient), label)

    # Each pixel takes the flop colour most of its subpixels have, else
    # grey for other cells, else white
    blocks = grid.reshape(height, SUBPIXELS, width, SUBPIXELS)
    counts = numpy.stack([(blocks == label).sum(axis=(1, 3), dtype=numpy.uint8)
                          for label in range(sram_label + 1)])
    flop_counts = counts[2:sram_label]
    image = numpy.where(counts[1] >= CELL_SHARE, 1, 0).astype(numpy.uint8)
    flop_pixels = flop_counts.sum(0) >= FLOP_SHARE
    image[flop_pixels] = (numpy.argmax(flop_counts, 0) + 2)[flop_pixels]
    image[counts[sram_label] >= SUBPIXELS * SUBPIXELS // 2] = sram_label
    outline = sram_label + 1
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = outline

    palette = [WHITE, OTHER_CELL] + [colours[name] for name in colours] + [SRAM_FILL, OUTLINE]
    return image, palette


def write_png(path, image, palette):
    height, width = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    content = b"\x89PNG\r\n\x1a\n"
    content += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    content += chunk(b"PLTE", bytes(value for colour in palette for value in colour))
    content += chunk(b"IDAT", zlib.compress(rows, 9))
    content += chunk(b"IEND", b"")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "wb") as out:
        out.write(content)
    return len(content)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout picture of the SRAMs and clock regions")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", help="connections from this netlist rather than the DEF's NETS")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--regions", type=int, default=32)
    parser.add_argument("--srams", type=int, default=32)
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        design = read_def(args.def_path, with_nets=not args.netlist)
        nets = read_netlist(args.netlist) if args.netlist else design["nets"]
    except InputError as error:
        print(f"layout picture: FAIL {error}")
        return 1

    # Cells and SRAMs
    masters = {}
    unknown = set()
    for name, master, *_ in design["components"]:
        masters[name] = master
        if master not in macros:
            unknown.add(master)
    if unknown:
        print(f"layout picture: FAIL cells without LEF: {' '.join(sorted(unknown)[:5])}")
        return 1
    srams = sum(1 for master in masters.values() if master == SRAM)

    # Clock source of every flop and latch
    connections = Connectivity(nets, masters, macros)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    sources = {}
    points = {}
    problems = []
    for name, master, x, y, orient in design["components"]:
        if not FLOP.match(master):
            continue
        macro = macros[master]
        if macro["clock"] is None:
            problems.append(f"{name} ({master}) has no clock pin in its LEF")
            continue
        source, problem = connections.source(name, macro["clock"])
        if problem:
            problems.append(problem)
            continue
        size = footprint(macro, orient)
        sources[name] = source
        points.setdefault(source, []).append(((x - x0) / units + size[0] / 2, (y - y0) / units + size[1] / 2))

    regions = sorted((name for name in points if name.startswith("g_ch[")), key=region_key)
    others = [name for name in FIXED_COLOURS if name in points]
    region_counts = [len(points[name]) for name in regions]
    summary = (f"{len(regions)} regions of {min(region_counts, default=0)} to {max(region_counts, default=0)} flops, "
               + ", ".join(f"{name} {len(points[name])}" for name in others))

    failures = []
    if problems:
        failures.append(f"{len(problems)} flops not traced, first: {problems[0]}")
    if len(regions) < args.regions:
        failures.append(f"{len(regions)} clock regions, expected {args.regions}")
    if srams < args.srams:
        failures.append(f"{srams} SRAMs, expected {args.srams}")
    if failures:
        print(f"layout picture: {summary}, {srams} SRAMs")
        for failure in failures:
            print(f"layout picture: FAIL {failure}")
        return 1

    # Regions take colours apart from the fixed ones of the ungated trees
    fixed = [WHITE, OTHER_CELL, SRAM_FILL] + list(FIXED_COLOURS.values())
    colours = assign_colours(regions, points, ((x1 - x0) / units, (y1 - y0) / units), fixed)
    colours.update((name, FIXED_COLOURS[name]) for name in others)

    image, palette = draw(design, macros, sources, colours, args.width)
    size = write_png(args.png, image, palette)
    print(f"layout picture: {summary}, {srams} SRAMs drawn, {image.shape[1]} x {image.shape[0]} pixels, "
          f"{size / 1000:.0f} kB: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
