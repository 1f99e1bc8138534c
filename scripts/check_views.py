#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py   read-back checks of the hand-off views
# ----------------------------------------------------------------------
"""Reads each hand-off view back in a tool of its own and compares it
with the facts and timing figures taken from the routed database. Every
miss is printed as a MISS line naming the view and the fault, and any
miss, missing file or tool failure fails the check."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

# Pin shapes may differ by rounding to the database grid
GRID_UM = 0.001

# A model arc may be optimistic by this much, in ps, since Liberty values
# are written to 0.01 ps and the slacks are read in single precision
TOLERANCE_PS = 0.01

ARCS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_arcs.tcl")

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_CLOCKS = ("core_clk", "rx_clk", "apb_clk")

misses = []


def miss(view, fault, detail=""):
    misses.append(f"{view}: {fault}")
    print(f"MISS {view}: {fault}{' ' + detail if detail else ''}")


def passed(view, what):
    print(f"PASS {view}: {what}")


def need(path):
    if not os.path.exists(path):
        sys.exit(f"check_views: no file {path}")
    return path


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    with open(log) as text:
        output = text.read()
    if status != 0:
        print(output[-2000:])
        sys.exit(f"check_views: {command[0]} failed (exit {status}), see {log}")
    return output


# ----------------------------------------------------------------------
# Database facts
# ----------------------------------------------------------------------

def read_facts(path):
    facts = {"ports": {}, "pins": {}, "figures": {}}
    with open(need(path)) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                facts["die"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "port":
                facts["ports"][words[1]] = (words[2], words[3])
            elif words[0] == "pin":
                box = tuple(float(value) for value in words[3:7])
                facts["pins"].setdefault(words[1], []).append((words[2], box))
            elif words[0] in ("instances", "physical", "scan_flops"):
                facts[words[0]] = int(words[1])
            elif words[0] == "database":
                facts["database"] = words[1]
    for key in ("die", "instances", "physical", "scan_flops"):
        if key not in facts:
            sys.exit(f"check_views: no {key} in {path}")
    return facts


def signal_ports(facts):
    return {name: value[0] for name, value in facts["ports"].items() if value[1] not in ("POWER", "GROUND")}


def supply_ports(facts):
    return {name for name, value in facts["ports"].items() if value[1] in ("POWER", "GROUND")}


def same_box(first, second):
    return all(abs(a - b) <= GRID_UM for a, b in zip(first, second))


# ----------------------------------------------------------------------
# LEF, read by KLayout
# ----------------------------------------------------------------------

def lef_directions(path):
    directions = {}
    uses = {}
    size = None
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
            elif words[0] == "DIRECTION" and name:
                directions[name] = words[1]
            elif words[0] == "USE" and name:
                uses[name] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
    return directions, uses, size


def check_lef(path, facts):
    import klayout.db as kdb
    view = "lef"
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.produce_pin_props = True
    options.lefdef_config.pin_property_name = 1
    layout.read(need(path), options)
    cells = [cell for cell in layout.each_cell() if cell.name == "irlc"]
    if len(cells) != 1:
        miss(view, "no macro irlc")
        return
    cell = cells[0]
    dbu = layout.dbu

    # Size from the outline that KLayout draws, and from the SIZE line
    x0, y0, x1, y1 = facts["die"]
    outline = layout.find_layer(kdb.LayerInfo("OUTLINE"))
    box = cell.bbox_per_layer(outline) if outline is not None else kdb.Box()
    drawn = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    directions, uses, size = lef_directions(path)
    if not same_box(drawn, (0.0, 0.0, x1 - x0, y1 - y0)) or size is None \
            or not same_box(size, (x1 - x0, y1 - y0)):
        miss(view, "size", f"{drawn} and SIZE {size} against the die {x1 - x0:.3f} x {y1 - y0:.3f}")
    else:
        passed(view, f"size {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # Pin shapes by name and layer
    shapes = {}
    obstructed = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, _, purpose = info.name.partition(".")
        if purpose == "OBS" and not cell.shapes(index).is_empty():
            obstructed.add(layer)
        if purpose != "PIN":
            continue
        for shape in cell.shapes(index).each():
            name = shape.property(1)
            b = shape.bbox()
            shapes.setdefault(name, []).append((layer, (b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu)))

    compare_ports(view, set(directions), {name: value[0] for name, value in facts["ports"].items()},
                  {name: direction for name, direction in directions.items()})
    moved = 0
    for name, expected in sorted(facts["pins"].items()):
        if name in supply_ports(facts) or name not in directions:
            continue
        found = shapes.get(name, [])
        for layer, box in expected:
            if not any(layer == other and same_box(box, other_box) for other, other_box in found):
                moved += 1
                miss(view, f"pin {name} moved", f"{layer} {box} not among {found[:4]}")
                break
    if not moved:
        passed(view, f"{len(signal_ports(facts))} signal pins on their layers and places")

    for name in sorted(supply_ports(facts)):
        if uses.get(name) not in ("POWER", "GROUND") or not shapes.get(name):
            miss(view, f"supply pin {name} missing")
        else:
            layers = sorted({layer for layer, _ in shapes[name]})
            passed(view, f"supply pin {name} {uses[name]} on {' '.join(layers)}")
    routing = {f"M{index}" for index in range(1, 10)}
    if not routing <= obstructed:
        miss(view, "obstructions", f"none on {' '.join(sorted(routing - obstructed))}")
    else:
        passed(view, f"obstructions on {' '.join(sorted(obstructed))}")


def compare_ports(view, names, expected_directions, directions):
    """names: ports of the view; directions: the view's, in the view's words."""
    words = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "input": "INPUT", "output": "OUTPUT",
             "inout": "INOUT"}
    expected = set(expected_directions)
    for name in sorted(expected - names):
        miss(view, f"port {name} missing")
    for name in sorted(names - expected):
        miss(view, f"port {name} not in the database")
    turned = [name for name in sorted(names & expected)
              if words.get(directions.get(name, ""), "?") != expected_directions[name]]
    for name in turned:
        miss(view, f"port {name} direction", f"{directions.get(name)} against {expected_directions[name]}")
    if expected == names and not turned:
        passed(view, f"{len(names)} ports with their directions")


# ----------------------------------------------------------------------
# GDS, read by KLayout
# ----------------------------------------------------------------------

def layer_map(technology):
    with open(need(technology)) as text:
        match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text.read(), re.S)
    if not match:
        sys.exit(f"check_views: no LEF/DEF layer map in {technology}")
    mapping = {}
    for entry in re.findall(r"'([^']+)'", match.group(1)):
        name, _, numbers = entry.partition(":")
        layer, _, datatype = numbers.strip().partition("/")
        mapping[name.strip()] = (int(layer), int(datatype))
    return mapping


def check_gds(path, technology, facts):
    import klayout.db as kdb
    view = "gds"
    mapping = layer_map(technology)
    layout = kdb.Layout()
    layout.read(need(path))
    tops = [cell for cell in layout.top_cells()]
    names = [cell.name for cell in tops]
    if names != ["irlc"]:
        miss(view, "top cell", f"{names}, not irlc alone")
        if "irlc" not in names:
            return
    cell = layout.cell("irlc")
    dbu = layout.dbu

    die_layer = layout.find_layer(*mapping["DIEAREA"])
    box = cell.bbox_per_layer(die_layer) if die_layer is not None else kdb.Box()
    drawn = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    if not same_box(drawn, facts["die"]):
        miss(view, "size", f"die area {drawn} against {facts['die']}")
    else:
        passed(view, f"die area {drawn[2] - drawn[0]:.3f} x {drawn[3] - drawn[1]:.3f} um")

    # Labels and pin shapes of the top cell alone, where the ports are drawn
    labels = {}
    pin_boxes = {}
    for name, (layer, datatype) in mapping.items():
        metal, _, purpose = name.partition(".")
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                labels.setdefault(shape.text_string, []).append(
                    (metal, shape.text_pos.x * dbu, shape.text_pos.y * dbu))
            elif purpose == "PIN" and not shape.is_text():
                box = shape.bbox()
                pin_boxes.setdefault(metal, set()).add((box.left, box.bottom, box.right, box.top))

    expected = signal_ports(facts)
    found = set(labels) & (set(facts["ports"]))
    missing = sorted(set(expected) - set(labels))
    for name in missing:
        miss(view, f"port {name} missing", "no label")
    moved = 0
    for name in sorted(set(expected) & set(labels)):
        boxes = facts["pins"].get(name, [])
        ok = False
        for metal, x, y in labels[name]:
            for layer, (bx0, by0, bx1, by1) in boxes:
                if layer != metal or not (bx0 - GRID_UM <= x <= bx1 + GRID_UM and by0 - GRID_UM <= y <= by1 + GRID_UM):
                    continue
                if (round(bx0 / dbu), round(by0 / dbu), round(bx1 / dbu), round(by1 / dbu)) in pin_boxes.get(metal, ()):
                    ok = True
        if not ok:
            moved += 1
            miss(view, f"pin {name} moved", f"labels {labels[name][:2]} against {boxes[:2]}")
    if not missing and not moved:
        passed(view, f"{len(found)} port labels, each on its pin shape, layer and place")


# ----------------------------------------------------------------------
# Liberty, read by OpenSTA
# ----------------------------------------------------------------------

KIND_WORDS = {("input", "max"): "setup", ("input", "min"): "hold",
              ("output", "max"): "late clock-to-output", ("output", "min"): "early clock-to-output"}


def read_figures(text, head="figure"):
    """{(kind, clock, port, side, edge): slack in ps} and the count that
    the session says it wrote, of the port arcs (figure) or of the
    bounded inputs (bound)."""
    figures = {}
    written = None
    ports = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 7 and words[0] == head:
            figures[tuple(words[1:6])] = float(words[6])
        elif len(words) == 2 and words[0] == head + "s":
            written = int(words[1])
        elif len(words) == 4 and words[0] == head + "s" and words[2] == "ports":
            written, ports = int(words[1]), int(words[3])
    return figures, written, ports


def wrapper(pins, path):
    """A top that holds the model, with a port for each of its pins."""
    buses = {}
    order = []
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = [direction, []]
            order.append(base)
        if index is not None:
            buses[base][1].append(index)
    with open(path, "w") as out:
        out.write(f"module irlc_view ({', '.join(order)});\n")
        for base in order:
            direction, indices = buses[base]
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            out.write(f"  {direction} {width}{base};\n")
        out.write(f"  irlc u_block ({', '.join(f'.{base}({base})' for base in order)});\nendmodule\n")


def liberty_pins(path):
    pins = []
    pin = None
    with open(need(path)) as text:
        for line in text:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction : (\w+);", line)
            if match and pin:
                pins.append((pin, match.group(1)))
                pin = None
    return pins


def check_liberty(path, sdc, database_log, facts, work):
    """Every port arc of the model, read as it is, against the database's
    with the mode's derates. The slack of each side is compared, so that a
    model slack above the database's is an optimistic arc: a shorter late
    or setup arc, or a longer early or hold arc."""
    view = f"liberty {os.path.basename(path)}"
    base = os.path.splitext(os.path.basename(path))[0]
    wrapper(liberty_pins(path), os.path.join(work, f"{base}.wrapper.v"))

    script = os.path.join(work, f"{base}.sta.tcl")
    with open(script, "w") as out:
        out.write(f"""read_liberty {os.path.abspath(path)}
read_verilog {os.path.abspath(os.path.join(work, base + '.wrapper.v'))}
link_design irlc_view
foreach pin [get_pins u_block/*] {{ puts "port [get_property $pin lib_pin_name] [get_property $pin direction]" }}
source {os.path.abspath(ARCS_SCRIPT)}
views_read_constraints {os.path.abspath(sdc)} 0
views_port_slacks
views_bound_slacks 0
""")
    output = run(["sta", "-no_init", "-exit", script], os.path.join(work, f"{base}.sta.log"))
    ports = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "port":
            ports[words[1]] = words[2]
    compare_ports(view, set(ports), signal_ports(facts), ports)

    model, model_count, _ = read_figures(output)
    with open(need(database_log)) as text:
        database_text = text.read()
    database, database_count, _ = read_figures(database_text)
    if not database or database_count != len(database):
        miss(view, "no complete timing figures from the database", database_log)
        return
    if not model or model_count != len(model):
        miss(view, "no complete timing figures from the model", os.path.join(work, f"{base}.sta.log"))
        return
    check_bounds(view, base, read_figures(output, "bound"), read_figures(database_text, "bound"),
                 os.path.join(work, f"{base}.sta.log"), database_log)

    worst = {}
    bad = 0
    for key in sorted(set(model) | set(database)):
        kind, clock, port, side, edge = key
        fault = f"{kind} {port} against {clock} {side}"
        if key not in model:
            bad += 1
            miss(view, fault, f"{edge}: no arc in the model, database slack {database[key]:.4f} ps")
            continue
        if key not in database:
            bad += 1
            miss(view, fault, f"{edge}: no path in the database, model slack {model[key]:.4f} ps")
            continue
        margin = database[key] - model[key]
        if margin < -TOLERANCE_PS:
            bad += 1
            miss(view, fault, f"{edge}: {KIND_WORDS[(kind, side)]} optimistic by {-margin:.4f} ps, "
                 f"slack model {model[key]:.4f} ps, database {database[key]:.4f} ps")
        group = (KIND_WORDS[(kind, side)], clock)
        if group not in worst or margin < worst[group][0]:
            worst[group] = (margin, port, edge, model[key], database[key])
    for (words, clock), (margin, port, edge, ours, theirs) in sorted(worst.items()):
        print(f"figure {base}: {words} against {clock} worst margin {margin:.4f} ps at {port} {edge} "
              f"(slack model {ours:.4f}, database {theirs:.4f})")
    if not bad:
        passed(view, f"{len(database)} port arcs, none more optimistic than the database's by over "
               f"{TOLERANCE_PS} ps")


def check_bounds(view, base, model_figures, database_figures, model_log, database_log):
    """The setup arcs of the inputs that the constraints bound with
    set_max_delay from ports, against the bound. Both sides are read at
    zero input delay and zero clock uncertainty, the database with the
    bound in force, so that a model slack above the bound's is a setup
    arc looser than the constraints."""
    model, model_count, model_ports = model_figures
    database, database_count, database_ports = database_figures
    if not database_ports or not database or database_count != len(database):
        miss(view, "no complete bound figures from the database", database_log)
        return
    if model_ports != database_ports or model_count != len(model):
        miss(view, "no complete bound figures from the model", model_log)
        return
    worst = {}
    bad = 0
    for key in sorted(set(model) | set(database)):
        kind, clock, port, side, edge = key
        fault = f"input {port} against {clock} bound"
        if key not in model:
            bad += 1
            miss(view, fault, f"{edge}: no setup arc in the model, bound slack {database[key]:.4f} ps")
            continue
        if key not in database:
            bad += 1
            miss(view, fault, f"{edge}: no bounded path in the database, model slack {model[key]:.4f} ps")
            continue
        margin = database[key] - model[key]
        if margin < -TOLERANCE_PS:
            bad += 1
            miss(view, fault, f"{edge}: setup looser than the constraints' bound by {-margin:.4f} ps, "
                 f"slack model {model[key]:.4f} ps, bound {database[key]:.4f} ps")
        if clock not in worst or margin < worst[clock][0]:
            worst[clock] = (margin, port, edge, model[key], database[key])
    for clock, (margin, port, edge, ours, theirs) in sorted(worst.items()):
        print(f"figure {base}: setup against the bound, {clock}, worst margin {margin:.4f} ps at {port} {edge} "
              f"(slack model {ours:.4f}, bound {theirs:.4f})")
    if not bad:
        passed(view, f"{len(database)} setup arcs of {database_ports} bounded inputs, none looser than the "
               f"constraints' bound by over {TOLERANCE_PS} ps")


# ----------------------------------------------------------------------
# Netlists and scan chains, read by Yosys
# ----------------------------------------------------------------------

def yosys_netlist(netlist, libraries, work):
    name = os.path.splitext(os.path.basename(netlist))[0]
    out = os.path.join(work, f"{name}.json")
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_verilog {netlist}", "hierarchy -top irlc", f"write_json {out}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, f"{name}.yosys.log"))
    with open(out) as text:
        design = json.load(text)
    os.remove(out)
    return design


def check_netlist(path, design, facts, physical_expected):
    view = f"netlist {os.path.basename(path)}"
    top = design["modules"].get("irlc")
    if top is None:
        miss(view, "no module irlc")
        return None
    ports = {}
    for name, port in top["ports"].items():
        bits = port["bits"]
        if len(bits) == 1 and "offset" not in port:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for index in range(len(bits)):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    compare_ports(view, set(ports), signal_ports(facts), ports)

    cells = top["cells"]
    library = {key for key, module in design["modules"].items() if module.get("attributes", {}).get("blackbox")}
    unknown = {cell["type"] for cell in cells.values()} - library - {"irlc"}
    physical = sum(1 for cell in cells.values() if cell["type"] in unknown)
    expected_total = facts["instances"] if physical_expected else facts["instances"] - facts["physical"]
    expected_physical = facts["physical"] if physical_expected else 0
    if len(cells) != expected_total or physical != expected_physical:
        miss(view, "instances", f"{len(cells)}, {physical} without a timing view, against {expected_total} "
             f"and {expected_physical}")
    else:
        passed(view, f"{len(cells)} instances, {physical} of them fill, decap or taps "
               f"({' '.join(sorted(unknown)[:4])}{' ...' if len(unknown) > 4 else ''})")
    return top


def netlist_scan(design):
    """Chains traced through the netlist, as {index: [(name, kind, clock)]}."""
    top = design["modules"]["irlc"]
    directions = {}
    for key, module in design["modules"].items():
        directions[key] = {pin: port["direction"] for pin, port in module.get("ports", {}).items()}

    sinks = {}
    drivers = {}
    for name, cell in top["cells"].items():
        pins = directions.get(cell["type"], {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if pins.get(pin) == "output":
                    drivers[bit] = (name, pin)
                elif pins.get(pin) == "input":
                    sinks.setdefault(bit, []).append((name, pin))
    port_bits = {}
    for port, value in top["ports"].items():
        offset = value.get("offset", 0)
        for index, bit in enumerate(value["bits"]):
            label = port if len(value["bits"]) == 1 and "offset" not in value else f"{port}[{offset + index}]"
            port_bits.setdefault(bit, []).append(label)
            if value["direction"] == "input":
                drivers[bit] = (label, None)

    def cell_of(name):
        return top["cells"][name]

    def bit_of(name, pin):
        return cell_of(name)["connections"][pin][0]

    def following(bit, seen=None):
        found = []
        for label in port_bits.get(bit, []):
            if re.fullmatch(r"scan_out\[\d+\]", label):
                found.append(("port", label))
        for name, pin in sinks.get(bit, []):
            kind = cell_of(name)["type"]
            if REPEATER.match(kind):
                for output, port in directions[kind].items():
                    if port == "output":
                        found += following(bit_of(name, output))
            elif SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", name))
            elif LATCH.match(kind) and pin == "D":
                found.append(("lockup", name))
        return found

    clock_cache = {}

    def clock_ports(bit, depth=0):
        if bit in clock_cache:
            return clock_cache[bit]
        clock_cache[bit] = set()
        ports = {label for label in port_bits.get(bit, []) if label in SCAN_CLOCKS}
        driver = drivers.get(bit)
        if driver and driver[1] is not None and depth < 64:
            name, _ = driver
            kind = cell_of(name)["type"]
            if kind.startswith("ICG"):
                inputs = ["CLK"]
            elif SCAN_FLOP.match(kind) or LATCH.match(kind) or kind.startswith("DFF"):
                inputs = []
            else:
                inputs = [pin for pin, port in directions.get(kind, {}).items() if port == "input"]
            for pin in inputs:
                for other in cell_of(name)["connections"].get(pin, []):
                    if isinstance(other, int):
                        ports |= clock_ports(other, depth + 1)
        clock_cache[bit] = ports
        return ports

    def domain(name):
        ports = clock_ports(bit_of(name, "CLK"))
        others = sorted(ports - {"core_clk"})
        if len(others) == 1:
            return others[0]
        return "core_clk" if ports == {"core_clk"} else "?" + "+".join(sorted(ports))

    chains = {}
    for bit, labels in port_bits.items():
        for label in labels:
            match = re.fullmatch(r"scan_in\[(\d+)\]", label)
            if not match:
                continue
            index = int(match.group(1))
            elements = []
            current = bit
            while True:
                found = following(current)
                if len(found) != 1:
                    elements.append((f"<{len(found)} ways>", "open", "?"))
                    break
                kind, name = found[0]
                if kind == "port":
                    if name != f"scan_out[{index}]":
                        elements.append((name, "wrong end", "?"))
                    break
                elements.append((name, kind, domain(name)))
                if len(elements) > 100000:
                    break
                current = bit_of(name, "QN" if kind == "flop" else "Q")
            chains[index] = elements
    return chains


def read_scan(path, database):
    view = "scan"
    chains = {}
    with open(need(path)) as text:
        lines = [line.rstrip("\n") for line in text]
    header = [f"# irlc scan chains, traced from {database}", "scan_enable scan_en", "scan_mode   scan_mode"]
    if lines[:3] != header:
        miss(view, "header", f"{lines[:3]} against {header}")
    index = None
    declared = {}
    for number, line in enumerate(lines[3:], start=4):
        if not line:
            index = None
            continue
        words = line.split()
        if words[0] == "chain":
            match = re.fullmatch(r"chain (\d+) head scan_in\[(\d+)\] tail scan_out\[(\d+)\] length (\d+)", line)
            if not match or len({match.group(1), match.group(2), match.group(3)}) != 1:
                miss(view, f"line {number} unparsed", line)
                continue
            index = int(match.group(1))
            chains[index] = []
            declared[index] = int(match.group(4))
        elif index is not None and len(words) == 4 and words[0].isdigit() and words[2] in ("flop", "lockup") \
                and words[3] in SCAN_CLOCKS:
            if int(words[0]) != len(chains[index]):
                miss(view, f"line {number} position {words[0]}", f"after {len(chains[index])} elements")
            chains[index].append((words[1], words[2], words[3]))
        else:
            miss(view, f"line {number} unparsed", line)
    for index, length in declared.items():
        if len(chains[index]) != length:
            miss(view, f"chain {index} length", f"{len(chains[index])} elements under a length of {length}")
    return chains


def check_scan(path, facts, traced):
    view = "scan"
    chains = read_scan(path, os.path.basename(facts["database"]))
    flops = sum(1 for chain in chains.values() for element in chain if element[1] == "flop")
    lockups = sum(1 for chain in chains.values() for element in chain if element[1] == "lockup")
    if flops != facts["scan_flops"]:
        miss(view, "scan flops", f"{flops} on chains against {facts['scan_flops']} in the database")
    if sorted(chains) != sorted(traced):
        miss(view, "chains", f"{sorted(chains)} against {sorted(traced)} in the netlist")
    bad = 0
    for index in sorted(set(chains) & set(traced)):
        ours = chains[index]
        theirs = [(name.lstrip("\\"), kind, clock) for name, kind, clock in traced[index]]
        if ours != theirs:
            bad += 1
            where = next((position for position, (a, b) in enumerate(zip(ours, theirs)) if a != b),
                         min(len(ours), len(theirs)))
            miss(view, f"chain {index} differs from the netlist at position {where}",
                 f"{ours[where] if where < len(ours) else 'end'} against "
                 f"{theirs[where] if where < len(theirs) else 'end'}")
    if not bad and sorted(chains) == sorted(traced) and flops == facts["scan_flops"]:
        passed(view, f"{len(chains)} chains, {flops} flops and {lockups} lockup latches, "
               f"as traced in the logic netlist")


# ----------------------------------------------------------------------
# SPEF and SDC
# ----------------------------------------------------------------------

def check_copies(views, spef, sdcs, corners):
    view = "spef"
    import hashlib

    def digest(path):
        with open(need(path), "rb") as data:
            return hashlib.sha256(data.read()).hexdigest()

    source = digest(spef)
    before = len(misses)
    for corner in corners:
        path = os.path.join(views, f"irlc_{corner}.spef")
        if not os.path.exists(path):
            miss(view, f"no SPEF for {corner}")
            continue
        with open(path) as text:
            head = text.read(4000)
        if not re.search(r'^\*DESIGN\s+"?irlc"?\s*$', head, re.M):
            miss(view, f"irlc_{corner}.spef names no design irlc")
        if digest(path) != source:
            miss(view, f"irlc_{corner}.spef differs from the database's extraction")
    if len(misses) == before:
        passed(view, f"{len(corners)} corner files, each a copy of the one extraction {os.path.basename(spef)}")
    for sdc in sdcs:
        path = os.path.join(views, os.path.basename(sdc))
        if not os.path.exists(path) or digest(path) != digest(sdc):
            miss("sdc", f"{os.path.basename(sdc)} differs from the project's")
        else:
            passed("sdc", f"{os.path.basename(sdc)} as in the project")


# ----------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------
# One copy of the views with known faults, which the check must name:
# the abstract's size, a moved pin and a dropped port in the abstract and
# the GDS, a dropped port and a slower output in the slow functional
# model, an early arc made later and a late arc made earlier in the fast
# functional model, a bounded input's setup arc made looser in the slow
# functional model, a dropped port in the logic netlist, two elements of
# a chain swapped, and a cut SPEF.

MOVED_PIN = "fab_in_data[5]"
DROPPED_PORT = "apb_pready"
SLOWER_OUTPUT = "lnk_tx_data[7]"
LATER_EARLY_OUTPUT = "fab_out_valid[3]"
EARLIER_LATE_OUTPUT = "apb_prdata[5]"
SHIFT_PS = 20.0
LOOSER_BOUND_PORT = "rst_n"
LOOSER_BOUND_CLOCK = "core_clk"
LOOSER_BOUND_PS = 30.0
SWAPPED_CHAIN = 3
SWAPPED_POSITION = 10


def mutate(views, out):
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))

    # Abstract
    with open(need(os.path.join(views, "irlc.lef"))) as text:
        lines = text.read().split("\n")
    result = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            line = f"  SIZE {float(words[1]) + 1.0:g} BY {words[3]} ;"
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == DROPPED_PORT:
            if words[:2] == ["END", DROPPED_PORT]:
                pin = None
            continue
        if pin == MOVED_PIN and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = f"        RECT  {x0:g} {y0 + 1.0:g} {x1:g} {y1 + 1.0:g} ;"
        result.append(line)
    with open(os.path.join(out, "irlc.lef"), "w") as text:
        text.write("\n".join(result))

    # GDS: the moved pin's shape and label go up by 1 um, the dropped
    # port's label goes
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(need(os.path.join(views, "irlc.gds")))
    cell = layout.cell("irlc")
    shift = kdb.Trans(0, round(1.0 / layout.dbu))
    moved = 0
    for index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each() if shape.is_text()]
        for shape in texts:
            if shape.text_string == DROPPED_PORT:
                cell.shapes(index).erase(shape)
            elif shape.text_string == MOVED_PIN:
                position = shape.text_pos
                shape.transform(shift)
                moved += 1
                for other in cell.shapes(index).each_overlapping(kdb.Box(position, position)):
                    if not other.is_text():
                        other.transform(shift)
    if not moved:
        sys.exit(f"check_views: no label {MOVED_PIN} in the GDS")
    layout.write(os.path.join(out, "irlc.gds"))

    # Slow functional model
    with open(need(os.path.join(views, "irlc_func_SS.lib"))) as text:
        lines = text.read().split("\n")
    result = []
    skip = 0
    pin = None
    table = None
    related = None
    loosened = 0
    for line in lines:
        if re.match(rf'\s*pin\("{re.escape(DROPPED_PORT)}"\)', line):
            skip = 1
            continue
        if skip:
            skip += line.count("{") - line.count("}")
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin : "([^"]+)";', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*(\w+)\(template", line)
        if match:
            table = match.group(1)
        if pin == SLOWER_OUTPUT and table in ("cell_rise", "cell_fall") and line.startswith(' "') \
                or pin == SLOWER_OUTPUT and table in ("cell_rise", "cell_fall") and line.startswith(" values("):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 30.0:g}", line)
        if pin == LOOSER_BOUND_PORT and related == LOOSER_BOUND_CLOCK and table == "rise_constraint" \
                and (line.startswith(' "') or line.startswith(" values(")):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - LOOSER_BOUND_PS:.2f}", line)
            loosened += 1
        result.append(line)
    if not loosened:
        sys.exit(f"check_views: no setup arc of {LOOSER_BOUND_PORT} against {LOOSER_BOUND_CLOCK} in irlc_func_SS.lib")
    with open(os.path.join(out, "irlc_func_SS.lib"), "w") as text:
        text.write("\n".join(result))

    # Fast functional model: the early group of one output and the late
    # group of another moved by SHIFT_PS to the optimistic side
    with open(need(os.path.join(views, "irlc_func_FF.lib"))) as text:
        lines = text.read().split("\n")
    result = []
    pin = None
    early = False
    table = None
    changed = 0
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            early = False
            table = None
        if re.match(r'\s*sdf_cond : "1\'b1";', line):
            early = True
        match = re.match(r"\s*(\w+)\(template", line)
        if match:
            table = match.group(1)
        shift = SHIFT_PS if pin == LATER_EARLY_OUTPUT and early else \
            -SHIFT_PS if pin == EARLIER_LATE_OUTPUT and not early else 0.0
        if shift and table in ("cell_rise", "cell_fall") and (line.startswith(' "') or line.startswith(" values(")):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", line)
            changed += 1
        result.append(line)
    if not changed:
        sys.exit(f"check_views: no arcs of {LATER_EARLY_OUTPUT} or {EARLIER_LATE_OUTPUT} in irlc_func_FF.lib")
    with open(os.path.join(out, "irlc_func_FF.lib"), "w") as text:
        text.write("\n".join(result))

    # Logic netlist
    with open(need(os.path.join(views, "irlc_logic.v"))) as text:
        netlist = text.read()
    netlist = netlist.replace(f"\n    {DROPPED_PORT},", "", 1).replace(f"\n output {DROPPED_PORT};", "", 1)
    with open(os.path.join(out, "irlc_logic.v"), "w") as text:
        text.write(netlist)
    os.symlink(os.path.abspath(os.path.join(views, "irlc.v")), os.path.join(out, "irlc.v"))

    # Scan chains
    with open(need(os.path.join(views, "irlc.scan"))) as text:
        lines = text.read().split("\n")
    chain = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            chain = int(words[1])
        elif chain == SWAPPED_CHAIN and words[:1] == [str(SWAPPED_POSITION)]:
            following = lines[number + 1].split()
            lines[number] = " ".join([words[0]] + following[1:])
            lines[number + 1] = " ".join([following[0]] + words[1:])
            break
    with open(os.path.join(out, "irlc.scan"), "w") as text:
        text.write("\n".join(lines))

    # SPEF cut short at the slow corner
    with open(need(os.path.join(views, "irlc_SS.spef")), "rb") as data:
        head = data.read(1 << 20)
    with open(os.path.join(out, "irlc_SS.spef"), "wb") as data:
        data.write(head)
    for name in os.listdir(views):
        if name.endswith(".sdc") or name.endswith(".spef") and name != "irlc_SS.spef":
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(out, name))
    print(f"mutate: bad views in {out}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    bad = commands.add_parser("mutate", help="write a copy of the views with known faults")
    bad.add_argument("--views", required=True)
    bad.add_argument("--out", required=True)

    check = commands.add_parser("check", help="read every view back")
    check.add_argument("--views", required=True)
    check.add_argument("--facts", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--technology", required=True, help="KLayout technology file of the GDS")
    check.add_argument("--models", nargs="+", required=True, help="MODE_CORNER names of the Liberty models")
    check.add_argument("--sdc", nargs="+", required=True, help="views SDC of each mode, MODE=FILE")
    check.add_argument("--project-sdc", nargs="+", required=True)
    check.add_argument("--spef", required=True, help="extraction of the database")
    check.add_argument("--cell-libraries", nargs="+", required=True)
    check.add_argument("--only", nargs="*", default=[], help="lef gds liberty netlist scan copies")
    args = parser.parse_args()

    if args.command == "mutate":
        mutate(args.views, args.out)
        return

    os.makedirs(args.work, exist_ok=True)
    facts = read_facts(args.facts)
    views = args.views
    only = set(args.only) or {"lef", "gds", "liberty", "netlist", "scan", "copies"}

    if "lef" in only:
        check_lef(os.path.join(views, "irlc.lef"), facts)
    if "gds" in only:
        check_gds(os.path.join(views, "irlc.gds"), args.technology, facts)
    if "liberty" in only:
        sdcs = dict(entry.split("=", 1) for entry in args.sdc)
        for model in args.models:
            mode, kit = model.split("_")
            check_liberty(os.path.join(views, f"irlc_{model}.lib"), sdcs[mode],
                          os.path.join(args.work, f"figures_{model}.log"), facts, args.work)
    if "netlist" in only or "scan" in only:
        logic = yosys_netlist(os.path.join(views, "irlc_logic.v"), args.cell_libraries, args.work)
        if "netlist" in only:
            full = yosys_netlist(os.path.join(views, "irlc.v"), args.cell_libraries, args.work)
            check_netlist(os.path.join(views, "irlc.v"), full, facts, True)
            del full
            check_netlist(os.path.join(views, "irlc_logic.v"), logic, facts, False)
        if "scan" in only:
            check_scan(os.path.join(views, "irlc.scan"), facts, netlist_scan(logic))
    if "copies" in only:
        corners = sorted({model.split("_")[1] for model in args.models})
        check_copies(views, args.spef, args.project_sdc, corners)

    if misses:
        print(f"check_views: {len(misses)} misses")
        sys.exit(1)
    print("check_views: every view matches the database")


if __name__ == "__main__":
    main()
