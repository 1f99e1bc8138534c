#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_report.py   clock reports and gated share against targets
# ----------------------------------------------------------------------

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import tomllib

# Targets of the specification, in ps where a time
INSERTION_MAX    = 380.0     # core_clk, latest pin, at SS
SKEW_MAX         = 60.0      # core_clk over all pins and in each region, each corner
RX_INSERTION_MAX = 185.0     # rx_clk at the capture registers, latest, at SS
RX_SKEW_MAX      = 60.0      # rx_clk at the capture registers, each corner
GATES_MIN        = 16
GATED_SHARE_MIN  = 0.85
ENABLE_SLACK_MIN = 0.0       # setup and hold at each gate's enable, each corner
ENABLE_GATES_MAX = 2         # logic cells from the driving flop to a gate's enable

SINK_ROWS   = ("core_clk", "core_clk_rising", "core_clk_falling", "sram_clock_pins", "rx_clk", "rx_capture",
               "lnk_tx_registers")
EDGES       = ("rise", "fall", "rise/fall")
UNIT_REGION = {"ob": "ob_slice", "ib": "ib_slice", "tx": "tx_lane", "rx": "rx_lane"}
CORNER_NAME = {"slow": "SS", "fast": "FF"}
NUMBER      = r"(-?\d+(?:\.\d+)?)"

# Clock gates by instance path: a regional gate and its copies by place,
# and the read and write gates of a slice's SRAM pair
REGIONAL_GATE = (re.compile(r"g_ch\[(\d+)\]\.u_cg_(ob|ib|tx|rx)\.u_icg$"),
                 re.compile(r"g_ch_(\d+)__u_cg_(ob|ib|tx|rx)_u_icg_copy_\d+$"))
PORT_GATE     = re.compile(r"g_ch\[(\d+)\]\.u_(ob|ib)_slice\.u_hold\.u_port_(read|write)\.u_icg$")

# Cells of the clock network in the netlist
PASS_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL   = re.compile(r"^ICG")
FLOP_CELL   = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FALLING     = re.compile(r"^(DFFL|SDFL)")
LATCH_CELL  = re.compile(r"^(DHL|DLL)")
TIE_HIGH    = re.compile(r"^TIEHI")
TIE_CELL    = re.compile(r"^TIE")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Clock report of one corner
# ----------------------------------------------------------------------

def read_report(path):
    report = {"sinks": {}, "regions": {}, "gates": {}, "ports": {}, "wns": {}, "ended": False}
    table = None
    with open(path) as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if report["ended"]:
            if line.strip():
                raise CheckError(f"{where}: text after the end of the report")
            continue
        if not line.strip():
            table = None
            continue
        if line.startswith("#"):
            continue
        header = re.match(r"(corner|database|wires)\s+(.+)$", line)
        if header and table is None:
            report[header.group(1)] = header.group(2).strip()
            continue
        if line.startswith("Insertion in ps"):
            table = "sinks"
            continue
        if line == "core_clk by region":
            table = "regions"
            continue
        if line.startswith("Regional gates,"):
            table = "gates"
            continue
        if line.startswith("Port gates,"):
            table = "ports"
            report["port_table"] = "open"
            continue
        if table and re.match(r"(Sinks|Region|Gate)\s", line):
            continue
        if table in ("sinks", "regions"):
            edges = "|".join(re.escape(edge) for edge in EDGES)
            found = re.match(rf"(\S.*?)\s+({edges})\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$", line)
            if not found:
                raise CheckError(f"{where}: unparsed {table} row, or a row without its edge: {line}")
            label, edge = found.group(1), found.group(2)
            count = int(found.group(3))
            mean, least, most, spread = (float(value) for value in found.groups()[3:])
            report[table][label] = {"edge": edge, "count": count, "mean": mean, "least": least, "most": most,
                                    "spread": spread}
            continue
        if table == "gates":
            found = re.match(rf"(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$", line)
            if not found:
                raise CheckError(f"{where}: unparsed gate row: {line}")
            latency, setup, hold = (float(value) for value in found.groups()[1:])
            report["gates"][found.group(1)] = {"latency": latency, "setup": setup, "hold": hold}
            continue
        if table == "ports":
            found = re.match(rf"(\S+)\s+(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$", line)
            if line == "none" and report["port_table"] == "open":
                report["port_table"] = "none"
            elif found and report["port_table"] != "none":
                latency, setup, hold = (float(value) for value in found.groups()[2:])
                report["ports"][found.group(1)] = {"above": found.group(2), "latency": latency, "setup": setup,
                                                   "hold": hold}
            else:
                raise CheckError(f"{where}: unparsed port gate row: {line}")
            continue
        found = re.match(rf"lnk_tx setup WNS {NUMBER} ps, hold WNS {NUMBER} ps, "
                         rf"data changes {NUMBER} to {NUMBER} ps after tx_clk rises$", line)
        if found:
            setup, hold, early, late = (float(value) for value in found.groups())
            report["lnk_tx"] = {"setup": setup, "hold": hold, "early": early, "late": late}
            continue
        found = re.match(rf"(setup|hold) WNS to (\S+) {NUMBER} ps$", line)
        if found:
            report["wns"][(found.group(1), found.group(2))] = float(found.group(3))
            continue
        if line == "end of report":
            report["ended"] = True
            continue
        raise CheckError(f"{where}: unparsed line: {line}")

    missing = [key for key in ("corner", "database", "wires", "lnk_tx") if key not in report]
    missing += [f"sinks row {row}" for row in SINK_ROWS if row not in report["sinks"]]
    if not report["regions"]:
        missing.append("region table")
    if not report["gates"]:
        missing.append("gate table")
    if "port_table" not in report:
        missing.append("port gate table")
    elif report["port_table"] == "open" and not report["ports"]:
        missing.append("port gate rows")
    if not report["ended"]:
        missing.append("end of report")
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")

    return report


def gate_kind(gate):
    if any(pattern.match(gate) for pattern in REGIONAL_GATE):
        return "regional"
    if PORT_GATE.match(gate):
        return "port"
    return None


def gate_region(gate):
    """Region of a regional gate, g_ch[c].u_cg_ob.u_icg, or of one of its
    copies by place, g_ch_c__u_cg_ob_u_icg_copy_k."""
    for pattern in REGIONAL_GATE:
        found = pattern.match(gate)
        if found:
            return f"{UNIT_REGION[found.group(2)]} {found.group(1)}"
    raise CheckError(f"gate {gate} belongs to no region")


def port_region(gate):
    """Region whose tree must clock a port gate, from its slice."""
    found = PORT_GATE.match(gate)
    if not found:
        raise CheckError(f"gate {gate} is no port gate")
    return f"{UNIT_REGION[found.group(2)]} {found.group(1)}"


# ----------------------------------------------------------------------
# Gated share from the netlist
# ----------------------------------------------------------------------

def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_connections(text, where):
    """Pin and list of nets of every .PIN(...) in an instance body."""
    connections = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace() or char == ",":
            position += 1
            continue
        if char != ".":
            raise CheckError(f"{where}: unparsed connection near '{text[position:position + 40]}'")
        found = re.compile(r"\.(\w+)\s*\(").match(text, position)
        if not found:
            raise CheckError(f"{where}: unparsed connection near '{text[position:position + 40]}'")
        pin = found.group(1)
        position = found.end()
        depth = 1
        start = position
        while position < length and depth:
            char = text[position]
            if char == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        if depth:
            raise CheckError(f"{where}: connection of {pin} without its ')'")
        expression = text[start:position - 1].strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CheckError(f"{where}: unparsed bus of {pin}")
            nets = [clean_name(item) for item in expression[1:-1].split(",") if item.strip()]
        else:
            nets = [clean_name(expression)] if expression else []
        connections.append((pin, nets))
    return connections


def read_netlist(path):
    with open(path) as text:
        content = text.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S)
    content = re.sub(r"//[^\n]*", " ", content)

    instances = {}
    loads = {}
    drivers = {}
    modules = 0
    for statement in content.split(";"):
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        head = body.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head == "assign":
            raise CheckError(f"{path}: assign statements are not read: {body[:60]}")
        found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)$", body, re.S)
        if not found:
            raise CheckError(f"{path}: unparsed statement: {' '.join(body.split())[:80]}")
        master, name, connections = found.group(1), clean_name(found.group(2)), found.group(3)
        pins = {}
        for pin, nets in split_connections(connections, f"{path} instance {name}"):
            pins[pin] = nets
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise CheckError(f"{path}: no instances")

    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and len(nets) == 1:
                drivers[nets[0]] = (name, master)
    return instances, loads, drivers


def gated_share(path, root="core_clk"):
    instances, loads, drivers = read_netlist(path)
    if root not in loads:
        raise CheckError(f"{path}: no loads on {root}")

    def tied_high(nets):
        if len(nets) != 1:
            return False
        net = nets[0]
        if net in ("1'b1", "1'h1"):
            return True
        driver = drivers.get(net)
        return bool(driver and TIE_HIGH.match(driver[1]))

    flops = {}
    falling = 0
    latches = 0
    sram_pins = 0
    srams = {}
    gates = {}
    ports = {}
    nested = {}
    always_on = []
    stops = []
    seen = set()

    # Each net carries the nearest regional gate above it and the port
    # gate, if any, between that gate and the net
    queue = [(root, None, None)]
    while queue:
        net, gate, port = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin in OUTPUT_PINS:
                continue
            if PASS_CELL.match(master) and pin == "A":
                queue.extend((out, gate, port) for out in pins.get("Y", []))
            elif GATE_CELL.match(master) and pin == "CLK":
                kind = gate_kind(name)
                if kind == "port":
                    ports[name] = {"above": gate, "port_above": port, "srams": 0, "flops": 0}
                    queue.extend((out, gate, name) for out in pins.get("GCLK", []))
                elif tied_high(pins.get("ENA", [])):
                    always_on.append(name)
                    queue.extend((out, gate, port) for out in pins.get("GCLK", []))
                elif kind == "regional":
                    gates.setdefault(name, 0)
                    if gate is not None or port is not None:
                        nested[name] = port or gate
                    queue.extend((out, name, None) for out in pins.get("GCLK", []))
                else:
                    raise CheckError(f"{path}: clock gate {name} with a driven enable is named neither as a "
                                     f"regional gate nor as a port gate")
            elif FLOP_CELL.match(master) and pin == "CLK":
                flops[name] = gate
                if port:
                    ports[port]["flops"] += 1
                if FALLING.match(master):
                    falling += 1
            elif LATCH_CELL.match(master) and pin == "CLK":
                latches += 1
            elif not master.endswith(("_R", "_L", "_SL")) and "clk" in pin.lower():
                sram_pins += 1
                srams[gate] = srams.get(gate, 0) + 1
                if port:
                    ports[port]["srams"] += 1
            else:
                stops.append(f"{master} {name} pin {pin}")

    if not flops:
        raise CheckError(f"{path}: no flops below {root}")
    for gate in flops.values():
        if gate is not None:
            gates[gate] += 1
    gated = sum(1 for gate in flops.values() if gate is not None)
    all_flops = {name for name, (master, _) in instances.items() if FLOP_CELL.match(master)}
    return {"flops": len(flops), "falling": falling, "latches": latches, "gated": gated, "gates": gates, "always_on": always_on,
            "ports": ports, "nested": nested, "all_flops": all_flops,
            "sram_pins": sram_pins, "srams": srams, "stops": stops,
            "enables": {gate: enable_cone(instances, drivers, gate) for gate in gates}}


def logic_cone(instances, drivers, net, where):
    """Logic cells on the longest path from a flop to a net, and what
    starts those paths. Buffers and inverters are left out, because
    timing repair adds inverters in pairs as buffers."""
    starts = set()
    depth = {}

    def walk(net, trail):
        if net in depth:
            return depth[net]
        if net in trail:
            raise CheckError(f"combinational loop at net {net} before {where}")
        driver = drivers.get(net)
        if driver is None:
            starts.add(f"port or undriven net {net}")
            depth[net] = 0
            return 0
        name, master = driver
        if FLOP_CELL.match(master) or LATCH_CELL.match(master):
            starts.add(name)
            depth[net] = 0
            return 0
        if TIE_CELL.match(master) or not master.endswith(("_R", "_L", "_SL")):
            starts.add(f"{master} {name}")
            depth[net] = 0
            return 0
        inputs = [item for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS for item in nets]
        if not inputs:
            raise CheckError(f"{master} {name} before {where} has no input")
        deepest = max(walk(item, trail | {net}) for item in inputs)
        depth[net] = deepest + (0 if PASS_CELL.match(master) else 1)
        return depth[net]

    cells = walk(net, frozenset())
    return {"cells": cells, "starts": sorted(starts)}


def enable_cone(instances, drivers, gate):
    """The cone of a gate's enable, and the cone of the data input of
    the flop that drives it, scan input left out."""
    nets = instances[gate][1].get("ENA", [])
    if len(nets) != 1:
        raise CheckError(f"gate {gate} has no enable net")
    cone = logic_cone(instances, drivers, nets[0], f"the enable of {gate}")
    cone["before"] = None
    flops = [start for start in cone["starts"] if start in instances and FLOP_CELL.match(instances[start][0])]
    if len(flops) == 1:
        data = instances[flops[0]][1].get("D", [])
        if len(data) != 1:
            raise CheckError(f"enable flop {flops[0]} of {gate} has no data input")
        cone["before"] = logic_cone(instances, drivers, data[0], f"the enable flop {flops[0]}")
    return cone


def unit_of(name):
    """Top-level instance of a cell, with the channel of a generated one."""
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_ch[") and len(parts) > 2 else parts[0]


# ----------------------------------------------------------------------
# Clock-path slew limits in the constraints
# ----------------------------------------------------------------------

def slew_limits(sdc_paths, limits_path):
    found = []
    for path in sdc_paths:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                code = line.split("#", 1)[0]
                if "set_max_transition" in code and "-clock_path" in code:
                    found.append(f"{path} line {number}")
    if limits_path:
        with open(limits_path, "rb") as text:
            limits = tomllib.load(text)

        def walk(table, prefix):
            for key, value in table.items():
                if re.search(r"slew|transition", key):
                    found.append(f"{limits_path} key {prefix}{key}")
                if isinstance(value, dict):
                    walk(value, f"{prefix}{key}.")
                elif isinstance(value, list):
                    for item in value:
                        if isinstance(item, dict):
                            walk(item, f"{prefix}{key}.")
        walk(limits, "")
    return found


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def read_pending(path):
    keys = set()
    if path:
        with open(path) as text:
            for line in text:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def ordered_regions(regions):
    units = list(UNIT_REGION.values())

    def order(region):
        if region == "ungated":
            return (len(units), 0)
        unit, channel = region.rsplit(" ", 1)
        return (units.index(unit) if unit in units else len(units), int(channel) if channel.isdigit() else 0)
    return sorted(regions, key=order)


def main():
    parser = argparse.ArgumentParser(description="Judges the clock reports of both corners and the gated share.")
    parser.add_argument("--slow", required=True, help="clock report at SS")
    parser.add_argument("--fast", required=True, help="clock report at FF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of every mode")
    parser.add_argument("--limits", help="sign-off limits")
    parser.add_argument("--pending", help="list of open misses")
    parser.add_argument("--handoff", help="hand-off report to write")
    parser.add_argument("--run", help="name of the run that made the database, for the hand-off report")
    parser.add_argument("--command", help="command that writes the hand-off report, for its header")
    options = parser.parse_args()
    if options.handoff and not (options.run and options.command):
        raise CheckError("a hand-off report needs the run's name and the command that writes it")

    reports = {"slow": read_report(options.slow), "fast": read_report(options.fast)}
    for corner, report in reports.items():
        if report["corner"] != corner:
            raise CheckError(f"the {corner} report is of corner {report['corner']}")
    if reports["slow"]["database"] != reports["fast"]["database"]:
        raise CheckError("the two reports read different databases")
    share = gated_share(options.netlist)
    limits = slew_limits(options.sdc, options.limits)
    pending = read_pending(options.pending)

    lines = []
    misses = []
    gaps = []

    def judge(key, failed, text):
        if failed:
            misses.append((key, text))
        return f"MISS {key}" if failed else "met"

    def line(figure, corner, value, target, result):
        lines.append((figure, CORNER_NAME.get(corner, "netlist"), value, target, result))

    # Reports against the netlist
    pins = share["flops"] + share["sram_pins"]
    for corner, report in reports.items():
        if report["sinks"]["core_clk"]["count"] != pins:
            raise CheckError(f"the {corner} report counts {report['sinks']['core_clk']['count']} core_clk pins "
                             f"and the netlist {pins}, so they describe different layouts")

    # Rows by active edge
    # The all-pins row must be its rising and falling rows together, so
    # that no pin is judged at the wrong edge
    for corner, report in reports.items():
        core, rising, falling = (report["sinks"][row] for row in SINK_ROWS[:3])
        if (rising["edge"], falling["edge"]) != ("rise", "fall"):
            gaps.append(f"the {corner} report reads its rising-edge row at {rising['edge']} and its "
                        f"falling-edge row at {falling['edge']}")
        if falling["count"] != share["falling"]:
            gaps.append(f"the {corner} report reads {falling['count']} core_clk pins at the falling edge "
                        f"and the netlist has {share['falling']} falling-edge flops (DFFL, SDFL) on core_clk")
        if report["sinks"]["sram_clock_pins"]["count"] != share["sram_pins"]:
            gaps.append(f"the {corner} report reads {report['sinks']['sram_clock_pins']['count']} SRAM clock pins "
                        f"on core_clk and the netlist has {share['sram_pins']}")
        count = rising["count"] + falling["count"]
        union = {"edge": "rise/fall" if rising["count"] and falling["count"] else rising["edge"], "count": count,
                 "least": min(rising["least"], falling["least"]), "most": max(rising["most"], falling["most"]),
                 "mean": (rising["mean"] * rising["count"] + falling["mean"] * falling["count"]) / count}
        if core["edge"] != union["edge"] or core["count"] != count \
                or abs(core["least"] - union["least"]) > 0.05 or abs(core["most"] - union["most"]) > 0.05 \
                or abs(core["mean"] - union["mean"]) > 0.1:
            gaps.append(f"the {corner} report's core_clk row ({core['count']} pins at {core['edge']}, "
                        f"{core['least']:.1f} to {core['most']:.1f} ps, mean {core['mean']:.1f} ps) is not its "
                        f"rising and falling-edge rows together ({count} pins, {union['least']:.1f} to "
                        f"{union['most']:.1f} ps, mean {union['mean']:.1f} ps)")
    region_of = {gate: gate_region(gate) for gate in share["gates"]}
    channels = sorted({int(region.rsplit(" ", 1)[1]) for region in region_of.values()})
    expected = {f"{unit} {channel}" for unit in UNIT_REGION.values() for channel in range(channels[-1] + 1)} \
        if channels else set()
    for region in sorted(expected - set(region_of.values())):
        gaps.append(f"the netlist has no regional gate for {region}")
    regions = ordered_regions(set(region_of.values()) | {"ungated"})
    gates_of = {}
    for gate, region in sorted(region_of.items()):
        gates_of.setdefault(region, []).append(gate)
    netlist_pins = {region: sum(share["gates"][gate] + share["srams"].get(gate, 0) for gate in gates)
                    for region, gates in gates_of.items()}
    netlist_pins["ungated"] = share["flops"] - share["gated"] + share["srams"].get(None, 0)
    for corner, report in reports.items():
        for region in regions:
            row = report["regions"].get(region)
            if row is None:
                gaps.append(f"the {corner} report has no row for region {region}")
            elif row["count"] != netlist_pins[region]:
                gaps.append(f"the {corner} report has {row['count']} pins in region {region} "
                            f"and the netlist {netlist_pins[region]}")
        for region in sorted(set(report["regions"]) - set(regions)):
            gaps.append(f"the {corner} report has region {region}, which the netlist has no gate for")
        for gate in sorted(set(share["gates"]) - set(report["gates"])):
            gaps.append(f"the {corner} report has no enable slack for gate {gate}")
        for gate in sorted(set(report["gates"]) - set(share["gates"])):
            if gate in share["ports"] or gate_kind(gate) == "port":
                gaps.append(f"the {corner} report names port gate {gate} as a regional gate")
            else:
                gaps.append(f"the {corner} report has gate {gate}, which is no regional gate in the netlist")

        # Port gates in rows of their own, each below its regional gate
        for gate in sorted(set(share["ports"]) - set(report["ports"])):
            gaps.append(f"the {corner} report has no row for port gate {gate}")
        for gate, row in sorted(report["ports"].items()):
            if gate in share["gates"] or gate_kind(gate) == "regional":
                gaps.append(f"the {corner} report names regional gate {gate} as a port gate")
            elif gate not in share["ports"]:
                gaps.append(f"the {corner} report has port gate {gate}, which is no port gate in the netlist")
            elif row["above"] != (share["ports"][gate]["above"] or "ungated"):
                gaps.append(f"the {corner} report puts port gate {gate} below {row['above']} and the netlist "
                            f"below {share['ports'][gate]['above'] or 'no regional gate'}")

    # A gate below a regional gate clocks part of that region: it may be
    # a port gate, never a regional gate of its own
    for gate, above in sorted(share["nested"].items()):
        gaps.append(f"the netlist names {gate} as a regional gate, but it stands below gate {above}, "
                    f"as a port gate does")
    for gate, port in sorted(share["ports"].items()):
        if port["above"] is None:
            gaps.append(f"port gate {gate} has no regional gate above it in the netlist")
        elif region_of[port["above"]] != port_region(gate):
            gaps.append(f"port gate {gate} stands below {port['above']} of region {region_of[port['above']]}, "
                        f"not of {port_region(gate)}")
        if port["port_above"]:
            gaps.append(f"port gate {gate} stands below port gate {port['port_above']}")

    print(f"database {reports['slow']['database']}")
    for corner, report in reports.items():
        print(f"{corner} wires {report['wires']}")

    # Insertion and skew
    region_tables = {}
    port_rows = {}
    for corner, report in reports.items():
        core, rising, falling = (report["sinks"][row] for row in SINK_ROWS[:3])
        capture = report["sinks"]["rx_capture"]
        link = report["sinks"]["lnk_tx_registers"]
        slow = corner == "slow"

        def edge_of(key):
            """The edge rows that hold the all-pins extreme."""
            names = [name for name, row in (("rising-edge", rising), ("falling-edge", falling))
                     if abs(row[key] - core[key]) <= 0.05]
            return " and ".join(names) or "no edge row"
        line("core_clk insertion, latest flop or SRAM clock pin at its active edge", corner,
             f"{core['most']:.1f} ps (mean {core['mean']:.1f} ps)", "380 ps" if slow else "none at FF",
             judge("clock_insertion", core["most"] > INSERTION_MAX,
                   f"core_clk insertion {core['most']:.1f} ps at the latest pin at SS, a {edge_of('most')} pin "
                   f"(mean {core['mean']:.1f} ps), against {INSERTION_MAX:.0f} ps") if slow else "not judged")
        line("core_clk skew, all flops and SRAM clock pins at their active edges", corner,
             f"{core['spread']:.1f} ps over {core['count']:,} pins", f"{SKEW_MAX:.0f} ps",
             judge("clock_skew", core["spread"] > SKEW_MAX,
                   f"core_clk skew {core['spread']:.1f} ps at {CORNER_NAME[corner]} over all flops and SRAM clock pins "
                   f"at their active edges, from {core['least']:.1f} ps ({edge_of('least')}) to {core['most']:.1f} ps "
                   f"({edge_of('most')}), against {SKEW_MAX:.0f} ps"))
        line("core_clk falling-edge registers at the falling edge", corner,
             f"latest {falling['most']:.1f} ps, mean {falling['mean']:.1f} ps, skew {falling['spread']:.1f} ps "
             f"over {falling['count']:,} registers", "none of its own", "in the all-pins figures")
        sram = report["sinks"]["sram_clock_pins"]
        line("SRAM clock pins, behind port gates or not", corner,
             f"latest {sram['most']:.1f} ps, mean {sram['mean']:.1f} ps, skew {sram['spread']:.1f} ps "
             f"over {sram['count']:,} pins", "none of their own", "in the all-pins figures")
        line("rx_clk insertion, latest lnk_rx capture register", corner,
             f"{capture['most']:.1f} ps (mean {capture['mean']:.1f} ps)", "185 ps" if slow else "none at FF",
             judge("rx_capture_insertion", capture["most"] > RX_INSERTION_MAX,
                   f"rx_clk insertion {capture['most']:.1f} ps at SS at the capture registers, "
                   f"against {RX_INSERTION_MAX:.0f} ps") if slow else "not judged")
        line("rx_clk skew, lnk_rx capture registers", corner,
             f"{capture['spread']:.1f} ps over {capture['count']:,} registers", f"{RX_SKEW_MAX:.0f} ps",
             judge("rx_capture_skew", capture["spread"] > RX_SKEW_MAX,
                   f"rx_clk skew {capture['spread']:.1f} ps at {CORNER_NAME[corner]} at the capture registers, "
                   f"against {RX_SKEW_MAX:.0f} ps"))

        # Regions, their gates and enables
        rows = []
        for region in regions:
            row = report["regions"].get(region)
            if row is None:
                rows.append([region, "no row in the report"] + [""] * 8 + ["FAIL"])
                continue
            names = gates_of.get(region, [])
            found = {name: report["gates"][name] for name in names if name in report["gates"]}
            results = [judge("clock_skew", row["spread"] > SKEW_MAX,
                             f"core_clk skew {row['spread']:.1f} ps at {CORNER_NAME[corner]} in {region}, "
                             f"against {SKEW_MAX:.0f} ps")]
            for name, gate in sorted(found.items()):
                results.append(judge("gate_enable_slack", gate["setup"] < ENABLE_SLACK_MIN,
                                     f"enable of {name} misses setup by {-gate['setup']:.1f} ps "
                                     f"at {CORNER_NAME[corner]}"))
                results.append(judge("gate_enable_slack", gate["hold"] < ENABLE_SLACK_MIN,
                                     f"enable of {name} misses hold by {-gate['hold']:.1f} ps "
                                     f"at {CORNER_NAME[corner]}"))
            if found and len(found) == len(names):
                latencies = [gate["latency"] for gate in found.values()]
                timing = [f"{len(names)}", f"{min(latencies):.1f} to {max(latencies):.1f}",
                          f"{min(gate['setup'] for gate in found.values()):.1f}",
                          f"{min(gate['hold'] for gate in found.values()):.1f}"]
            elif region == "ungated":
                timing = ["none"] * 4
            else:
                timing = ["no row"] * 4
                results.append("FAIL")
            failed = sorted({result for result in results if result != "met"})
            rows.append([region, f"{row['count']:,}", row["edge"], f"{row['mean']:.1f}", f"{row['most']:.1f}",
                         f"{row['spread']:.1f}"] + timing + [", ".join(failed) or "met"])
        region_tables[corner] = rows
        present = [(region, report["regions"][region]) for region in regions if region in report["regions"]]
        worst = max(present, key=lambda item: item[1]["spread"])
        line("core_clk skew, largest in a region", corner, f"{worst[1]['spread']:.1f} ps ({worst[0]})",
             f"{SKEW_MAX:.0f} ps", "met" if worst[1]["spread"] <= SKEW_MAX else "MISS clock_skew")
        gates = report["gates"]
        for side, label in (("setup", "setup"), ("hold", "hold")):
            least = min(gates.items(), key=lambda item: item[1][side])
            line(f"Enable {label} slack, least of {len(gates)} gates", corner,
                 f"{least[1][side]:.1f} ps ({region_of.get(least[0], least[0])})", "0 ps",
                 "met" if least[1][side] >= ENABLE_SLACK_MIN else "MISS gate_enable_slack")

        # Port gates, judged apart from the regions
        ports = report["ports"]
        for name, gate in sorted(ports.items()):
            results = [judge("port_enable_slack", gate[side] < ENABLE_SLACK_MIN,
                             f"enable of port gate {name} misses {side} by {-gate[side]:.1f} ps "
                             f"at {CORNER_NAME[corner]}") for side in ("setup", "hold")]
            port_rows.setdefault(name, {})[corner] = (gate, [result for result in results if result != "met"])
        for side in ("setup", "hold"):
            if ports:
                least = min(ports.items(), key=lambda item: item[1][side])
                line(f"Port gate enable {side} slack, least of {len(ports)} port gates", corner,
                     f"{least[1][side]:.1f} ps ({least[0]})", "0 ps",
                     "met" if least[1][side] >= ENABLE_SLACK_MIN else "MISS port_enable_slack")
            else:
                line(f"Port gate enable {side} slack", corner, "no port gates in the report or the netlist",
                     "0 ps", "none to judge")

        # lnk_tx window
        window = report["lnk_tx"]
        line("lnk_tx change after a tx_clk rise", corner, f"{window['early']:.1f} to {window['late']:.1f} ps",
             "200 to 340 ps",
             judge("lnk_tx_window", window["setup"] < 0 or window["hold"] < 0,
                   f"lnk_tx outputs change {window['early']:.1f} to {window['late']:.1f} ps after a tx_clk rise "
                   f"at {CORNER_NAME[corner]}, against 200 to 340 ps"))
        line("lnk_tx output register spread", corner, f"{link['spread']:.1f} ps over {link['count']:,} registers",
             "none", "not judged")

    # Gates, gated share and enables from the netlist
    # Regions are judged: a gate's copies by place share its enable net
    regional = len(gates_of)
    fraction = share["gated"] / share["flops"]
    line("Regional gates with a driven enable", "netlist",
         f"{regional} regions on {len(share['gates'])} gates, copies by place included "
         f"({len(share['always_on'])} more held open, {len(share['ports'])} port gates not counted)",
         f"at least {GATES_MIN}",
         judge("regional_gates", regional < GATES_MIN, f"{regional} regions with a gate, against at least {GATES_MIN}"))
    line("core_clk flops behind regional gates", "netlist",
         f"{share['gated']:,} of {share['flops']:,} ({fraction:.1%})", f"at least {GATED_SHARE_MIN:.0%}",
         judge("gated_share", fraction < GATED_SHARE_MIN,
               f"{share['gated']:,} of {share['flops']:,} core_clk flops ({fraction:.1%}) behind the regional "
               f"gates, against {GATED_SHARE_MIN:.0%}"))
    netlist_rows = []
    for region in regions[:-1]:
        results = []
        starts = set()
        cells = 0
        befores = []
        for gate in gates_of[region]:
            enable = share["enables"][gate]
            flops = [start for start in enable["starts"] if start in share["all_flops"]]
            others = [start for start in enable["starts"] if start not in share["all_flops"]]
            results.append(judge("gate_enable_depth", enable["cells"] > ENABLE_GATES_MAX or others or not flops,
                                 f"enable of {gate} is {enable['cells']} logic cells from "
                                 f"{', '.join(enable['starts'])}, against at most {ENABLE_GATES_MAX} from flops"))
            starts.update(enable["starts"])
            cells = max(cells, enable["cells"])
            if enable["before"]:
                befores.append(enable["before"])
        failed = sorted({result for result in results if result != "met"})
        if befores:
            earlier = [f"{max(before['cells'] for before in befores)}",
                       ", ".join(sorted({unit_of(start) for before in befores for start in before["starts"]}))]
        else:
            earlier = ["none", "not one flop"]
        names = gates_of[region]
        netlist_rows.append([region, f"{len(names)}", f"{sum(share['gates'][gate] for gate in names):,}",
                             f"{sum(share['srams'].get(gate, 0) for gate in names)}",
                             ", ".join(sorted(starts)), f"{cells}", ", ".join(failed) or "met"] + earlier)
    depths = {gate: enable["cells"] for gate, enable in share["enables"].items()}
    if depths:
        deepest = max(depths, key=depths.get)
        where = "every gate" if len(set(depths.values())) == 1 else region_of[deepest]
        line("Logic cells from a flop to a gate's enable, most", "netlist", f"{depths[deepest]} ({where})",
             f"{ENABLE_GATES_MAX}",
             "met" if all(row[6] == "met" for row in netlist_rows) else "MISS gate_enable_depth")

    for figure, corner, value, target, result in lines:
        print(f"{corner}: {figure} {value} (target {target}) {result}")
    print(f"netlist: {share['sram_pins']} SRAM clock pins, {share['falling']:,} falling-edge flops, "
          f"{share['latches']} scan lockup latches not counted")
    print(f"netlist: {len(share['ports'])} port gates, {sum(port['srams'] for port in share['ports'].values())} "
          f"SRAM clock pins behind them, counted in the region of the regional gate above")
    for stop in share["stops"]:
        print(f"netlist: core_clk also reaches {stop}")

    # Clock-path slew
    if limits:
        raise CheckError(f"clock-path slew is limited ({'; '.join(limits)}), and the report has no slew section")
    print("clock-path slew: no limit in the constraints or the limits, so not measured")

    for key, text in misses:
        listed = "listed in pending" if key in pending else "not in pending"
        print(f"MISS  {key:22s} {text} ({listed})")
    for text in gaps:
        print(f"FAIL  {text}")

    if options.handoff:
        write_handoff(options, reports, share, lines, region_tables, netlist_rows, port_rows, misses, gaps,
                      pending)
        print(f"hand-off report {options.handoff}")

    if misses or gaps:
        print(f"{len(misses)} misses, {len(gaps)} {'gap' if len(gaps) == 1 else 'gaps'} in the reports")
        return 1
    print("PASS  clock report meets every target")
    return 0


# ----------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def text(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, text(headers), rule] + [text(row) for row in rows] + [rule]


def file_identity(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"SHA-256 {digest.hexdigest()[:16]}, written {written:%Y-%m-%d %H:%M} UTC"


def source_commit(report_path):
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode:
            raise CheckError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
        return result.stdout.rstrip("\n")
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = [item[3:] for item in git("status", "--porcelain", "--untracked-files=no").splitlines()
               if os.path.normpath(item[3:]) != os.path.normpath(report_path)]
    if changed:
        return f"{commit} with uncommitted changes in {', '.join(changed[:4])}" + (" and more" if len(changed) > 4 else "")
    return commit


def write_handoff(options, reports, share, lines, region_tables, netlist_rows, port_rows, misses, gaps, pending):
    database = reports["slow"]["database"]
    listed = sum(1 for key, _ in misses if key in pending)
    result = f"{len(misses)} misses, {listed} of them listed as pending" if misses else "every target met"
    if gaps:
        result += f", and {len(gaps)} {'gap' if len(gaps) == 1 else 'gaps'} in the reports"
    name = os.path.basename(options.handoff)
    text = [
        ".. " + "=" * 70,
        f".. {name}   clock trees of the routed database against targets",
        ".. " + "=" * 70,
        "",
        "=" * 24,
        "irlc Clock Hand-off",
        "=" * 24,
        "",
    ]
    text += textwrap.wrap(
        f"This report is generated by ``{options.command}``, which runs flow/clock_report.tcl once per "
        "corner and then scripts/check_clock_report.py. It is not edited by hand. The table names the "
        "commit of the checkout that wrote it, the layout run that made the database, and the files "
        "that it read, each with the start of its SHA-256 digest and the time that the file was written.",
        width=72, break_on_hyphens=False)
    text.append("")
    identity = [
        ["Commit", source_commit(options.handoff)],
        ["Run", options.run],
        ["Database", database],
        ["", file_identity(database)],
        ["Wires at SS", reports["slow"]["wires"]],
        ["Wires at FF", reports["fast"]["wires"]],
        ["Netlist", options.netlist],
        ["", file_identity(options.netlist)],
        ["Result", result],
    ]
    text += rst_table(["Item", "Source"], identity)
    text += [
        "",
        "1 Targets",
        "=========",
        "",
    ]
    text += textwrap.wrap(
        "Latency is the midpoint of the early and late arrival at a clock pin's active edge, with the derates "
        "of the functional constraints, less the arrival of the same edge at the clock port. The active edge "
        "comes from the cell's Liberty arcs: the falling edge for the falling-edge flops (the lnk_tx port "
        "registers), the rising edge for every other flop, SRAM clock pin and clock gate. Skew is the largest "
        "latency less the smallest over a group of pins. The scan lockup latches and the clock gates are not "
        "counted among the pins. The targets are the specification's. The table gives each figure against "
        "its target, with the key under which a miss is listed as pending.", width=72, break_on_hyphens=False)
    text.append("")
    text += rst_table(["Figure", "Corner", "Measured", "Target", "Result"], [list(row) for row in lines])
    headers = ["Region", "Pins", "Edge", "Mean", "Latest", "Skew", "Gates", "Gate CLK", "Setup", "Hold", "Result"]
    for number, corner in enumerate(("slow", "fast"), 2):
        title = f"{number} Regions at {CORNER_NAME[corner]}"
        text += ["", title, "=" * len(title), ""]
        if corner == "slow":
            text += [
                "Each region is the set of core_clk flops and SRAM clock pins below one",
                "regional gate and its copies by place, found by following the tree in",
                "the database. The edge column gives the active edges of its pins.",
                "Latency, skew and the gates' latency at CLK (least to most) are in ps,",
                "as are the least setup and hold slack at their enables (ENA). Skew",
                f"must stay within {SKEW_MAX:.0f} ps and both slacks at or above 0 ps at every",
                "gate. The table gives the regions at SS.",
            ]
        else:
            text += ["The table gives the regions at FF, with the columns of section 2."]
        text.append("")
        text += rst_table(headers, region_tables[corner])
    title = "4 Gates and enables in the netlist"
    text += [
        "",
        title,
        "=" * len(title),
        "",
    ]
    text += textwrap.wrap(
        "The final netlist is followed from the core_clk port through buffers, inverters and clock gates. "
        "A flop below a regional gate with a driven enable is gated, and the SRAM pins below a regional gate, "
        "through a port gate or not, are part of its region. Port gates are not counted as gates. "
        f"{share['sram_pins']} SRAM clock pins, {share['falling']:,} falling-edge flops and "
        f"{share['latches']} scan lockup latches hang on core_clk in all, and the latches are counted in no "
        "region. The gate of region ob_slice c is g_ch[c].u_cg_ob.u_icg, and its copies by place, "
        "on the same enable net, are g_ch_c__u_cg_ob_u_icg_copy_k; those of ib_slice, tx_lane and rx_lane "
        "are named the same way.", width=72, break_on_hyphens=False)
    text.append("")
    text += textwrap.wrap(
        "The enable flop is the cell that starts every path to the gate's ENA, and the logic column counts "
        f"the logic cells on the longest of those paths, against at most {ENABLE_GATES_MAX}. Buffers and "
        "inverters are left out of the count, because timing repair adds inverters in pairs as buffers. The "
        "last two columns count the same way up to the enable flop's data input, and name the blocks whose "
        "flops start those paths. They are not judged.", width=72, break_on_hyphens=False)
    text.append("")
    text += rst_table(["Region", "Gates", "Flops", "SRAM pins", "Enable flop", "Logic", "Result",
                       "Logic before it", "Its inputs from"], netlist_rows)
    title = "5 Port gates"
    text += ["", title, "=" * len(title), ""]
    if port_rows or share["ports"]:
        text += textwrap.wrap(
            "A port gate (g_ch[c].u_ob_slice.u_hold.u_port_read.u_icg, u_port_write and the same under "
            "u_ib_slice) clocks one port of a slice's SRAM pair from its region's tree. It is told from the "
            "regional gates by its instance path. The table gives each port gate with the regional gate or "
            "copy above it and the SRAM clock pins below it in the final netlist, and its latency at CLK and "
            "the setup and hold slack at ENA at SS and FF in ps, from the reports. Both slacks must stay at or "
            "above 0 ps. The enable is the same-cycle port enable, so the enable depth of the regional gates "
            "does not apply.", width=72, break_on_hyphens=False)
        text.append("")
        table = []
        for name in sorted(set(port_rows) | set(share["ports"])):
            port = share["ports"].get(name)
            cells = [name, port_region(name) if gate_kind(name) == "port" else "none",
                     (port["above"] or "none") if port else "not in the netlist", f"{port['srams']}" if port else ""]
            failed = set()
            for corner in ("slow", "fast"):
                if corner in port_rows.get(name, {}):
                    gate, results = port_rows[name][corner]
                    cells += [f"{gate['latency']:.1f}", f"{gate['setup']:.1f}", f"{gate['hold']:.1f}"]
                    failed.update(results)
                else:
                    cells += ["no row"] * 3
                    failed.add("FAIL")
            if not port:
                failed.add("FAIL")
            table.append(cells + [", ".join(sorted(failed)) or "met"])
        text += rst_table(["Port gate", "Region", "Above", "SRAM pins", "SS CLK", "SS setup", "SS hold",
                           "FF CLK", "FF setup", "FF hold", "Result"], table)
    else:
        text += ["The final netlist and the reports have no port gates."]
    title = "6 Misses and what is not measured"
    text += ["", title, "=" * len(title), ""]
    if misses or gaps:
        text += ["The misses are listed below, each with its pending key.", ""]
        for key, message in misses:
            text.append(f"- {key}: {message} ({'listed' if key in pending else 'not listed'} as pending).")
        for message in gaps:
            text.append(f"- Gap in the reports: {message}.")
        text.append("")
    text += [
        "The shift mode's clocks are not reported. The slew at clock pins is",
        "not measured, because neither the constraints nor the sign-off limits",
        "limit it. Insertion is judged at SS only. The falling-edge registers'",
        "own figures are printed but not judged alone, since the all-pins",
        "figures hold them.",
    ]
    directory = os.path.dirname(options.handoff)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(options.handoff, "w") as report:
        report.write("\n".join(text) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, CheckError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  clock report cannot be judged: {error}")
        sys.exit(1)
