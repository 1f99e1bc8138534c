#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_report.py   clock reports and gated share against targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

# Targets of the specification, in ps where a time
INSERTION_MAX    = 380.0     # core_clk, latest pin, at SS
SKEW_MAX         = 60.0      # core_clk over all pins and in each region, each corner
RX_INSERTION_MAX = 185.0     # rx_clk at the capture registers, latest, at SS
RX_SKEW_MAX      = 60.0      # rx_clk at the capture registers, each corner
GATES_MIN        = 16
GATED_SHARE_MIN  = 0.85
ENABLE_SLACK_MIN = 0.0

SINK_ROWS   = ("core_clk", "rx_clk", "rx_capture", "lnk_tx_registers")
UNIT_REGION = {"ob": "ob_slice", "ib": "ib_slice", "tx": "tx_lane", "rx": "rx_lane"}
NUMBER      = r"(-?\d+(?:\.\d+)?)"

# Cells of the clock network in the netlist
PASS_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL   = re.compile(r"^ICG")
FLOP_CELL   = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH_CELL  = re.compile(r"^(DHL|DLL)")
TIE_HIGH    = re.compile(r"^TIEHI")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Clock report of one corner
# ----------------------------------------------------------------------

def read_report(path):
    report = {"sinks": {}, "regions": {}, "gates": {}, "wns": {}, "ended": False}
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
        if table and re.match(r"(Sinks|Region|Gate)\s", line):
            continue
        if table in ("sinks", "regions"):
            found = re.match(rf"(\S.*?)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$", line)
            if not found:
                raise CheckError(f"{where}: unparsed {table} row: {line}")
            label = found.group(1)
            count = int(found.group(2))
            mean, least, most, spread = (float(value) for value in found.groups()[2:])
            report[table][label] = {"count": count, "mean": mean, "least": least, "most": most, "spread": spread}
            continue
        if table == "gates":
            found = re.match(rf"(\S+)\s+{NUMBER}\s+{NUMBER}$", line)
            if not found:
                raise CheckError(f"{where}: unparsed gate row: {line}")
            report["gates"][found.group(1)] = {"latency": float(found.group(2)), "slack": float(found.group(3))}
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
    if not report["ended"]:
        missing.append("end of report")
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")

    # Every gate's region is reported, and no region without a gate
    expected = {"ungated"}
    for gate in report["gates"]:
        found = re.match(r"g_ch\[(\d+)\]\.u_cg_(ob|ib|tx|rx)\.u_icg$", gate)
        if not found:
            raise CheckError(f"{path}: gate {gate} belongs to no region")
        expected.add(f"{UNIT_REGION[found.group(2)]} {found.group(1)}")
    if set(report["regions"]) != expected:
        odd = sorted(set(report["regions"]) ^ expected)
        raise CheckError(f"{path}: regions and gates disagree at {', '.join(odd[:6])}")
    return report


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
    latches = 0
    sram_pins = 0
    gates = {}
    always_on = []
    stops = []
    seen = set()
    queue = [(root, None)]
    while queue:
        net, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin in OUTPUT_PINS:
                continue
            if PASS_CELL.match(master) and pin == "A":
                queue.extend((out, gate) for out in pins.get("Y", []))
            elif GATE_CELL.match(master) and pin == "CLK":
                if tied_high(pins.get("ENA", [])):
                    always_on.append(name)
                    below = gate
                else:
                    gates.setdefault(name, 0)
                    below = name
                queue.extend((out, below) for out in pins.get("GCLK", []))
            elif FLOP_CELL.match(master) and pin == "CLK":
                flops[name] = gate
            elif LATCH_CELL.match(master) and pin == "CLK":
                latches += 1
            elif not master.endswith(("_R", "_L", "_SL")) and "clk" in pin.lower():
                sram_pins += 1
            else:
                stops.append(f"{master} {name} pin {pin}")

    if not flops:
        raise CheckError(f"{path}: no flops below {root}")
    for gate in flops.values():
        if gate is not None:
            gates[gate] += 1
    gated = sum(1 for gate in flops.values() if gate is not None)
    return {"flops": len(flops), "latches": latches, "gated": gated, "gates": gates, "always_on": always_on,
            "sram_pins": sram_pins, "stops": stops}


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


def main():
    parser = argparse.ArgumentParser(description="Judges the clock reports of both corners and the gated share.")
    parser.add_argument("--slow", required=True, help="clock report at SS")
    parser.add_argument("--fast", required=True, help="clock report at FF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of every mode")
    parser.add_argument("--limits", help="sign-off limits")
    parser.add_argument("--pending", help="list of open misses")
    options = parser.parse_args()

    reports = {"slow": read_report(options.slow), "fast": read_report(options.fast)}
    for corner, report in reports.items():
        if report["corner"] != corner:
            raise CheckError(f"the {corner} report is of corner {report['corner']}")
    if reports["slow"]["database"] != reports["fast"]["database"]:
        raise CheckError("the two reports read different databases")
    share = gated_share(options.netlist)
    limits = slew_limits(options.sdc, options.limits)
    pending = read_pending(options.pending)

    misses = []

    def judge(key, failed, text):
        if failed:
            misses.append((key, text))

    print(f"database {reports['slow']['database']}")
    for corner, report in reports.items():
        print(f"{corner} wires {report['wires']}")

    # Insertion and skew
    for corner, report in reports.items():
        core = report["sinks"]["core_clk"]
        capture = report["sinks"]["rx_capture"]
        link = report["sinks"]["lnk_tx_registers"]
        print(f"{corner}: core_clk insertion mean {core['mean']:.1f} ps, latest {core['most']:.1f} ps, "
              f"skew {core['spread']:.1f} ps over {core['count']} pins")
        print(f"{corner}: rx_clk at capture insertion mean {capture['mean']:.1f} ps, latest {capture['most']:.1f} ps, "
              f"skew {capture['spread']:.1f} ps over {capture['count']} pins")
        print(f"{corner}: lnk_tx registers {link['least']:.1f} to {link['most']:.1f} ps, "
              f"spread {link['spread']:.1f} ps over {link['count']} pins")
        worst = max(report["regions"].items(), key=lambda item: item[1]["spread"])
        print(f"{corner}: largest skew in a region {worst[1]['spread']:.1f} ps ({worst[0]}), "
              f"{len(report['regions'])} regions")
        if corner == "slow":
            judge("clock_insertion", core["most"] > INSERTION_MAX,
                  f"core_clk insertion {core['most']:.1f} ps at the latest pin at SS "
                  f"(mean {core['mean']:.1f} ps), against {INSERTION_MAX:.0f} ps")
            judge("rx_capture_insertion", capture["most"] > RX_INSERTION_MAX,
                  f"rx_clk insertion {capture['most']:.1f} ps at SS at the capture registers, "
                  f"against {RX_INSERTION_MAX:.0f} ps")
        judge("clock_skew", core["spread"] > SKEW_MAX,
              f"core_clk skew {core['spread']:.1f} ps at {corner} over all flops and SRAM clock pins, "
              f"against {SKEW_MAX:.0f} ps")
        for region, row in sorted(report["regions"].items()):
            judge("clock_skew", row["spread"] > SKEW_MAX,
                  f"core_clk skew {row['spread']:.1f} ps at {corner} in {region}, against {SKEW_MAX:.0f} ps")
        judge("rx_capture_skew", capture["spread"] > RX_SKEW_MAX,
              f"rx_clk skew {capture['spread']:.1f} ps at {corner} at the capture registers, "
              f"against {RX_SKEW_MAX:.0f} ps")

        # Enables and the lnk_tx window
        gates = report["gates"]
        least = min(gates.items(), key=lambda item: item[1]["slack"])
        print(f"{corner}: {len(gates)} gates, enable slack {least[1]['slack']:.1f} ps at least ({least[0]})")
        for gate, row in sorted(gates.items()):
            judge("gate_enable_slack", row["slack"] < ENABLE_SLACK_MIN,
                  f"enable of {gate} misses setup by {-row['slack']:.1f} ps at {corner}")
        window = report["lnk_tx"]
        print(f"{corner}: lnk_tx data changes {window['early']:.1f} to {window['late']:.1f} ps after tx_clk rises "
              f"(setup {window['setup']:.1f} ps, hold {window['hold']:.1f} ps)")
        judge("lnk_tx_window", window["setup"] < 0 or window["hold"] < 0,
              f"lnk_tx outputs change {window['early']:.1f} to {window['late']:.1f} ps after a tx_clk rise "
              f"at {corner}, against 200 to 340 ps")

    # Gates and gated share from the netlist
    regional = len(share["gates"])
    fraction = share["gated"] / share["flops"]
    counts = sorted(share["gates"].values())
    print(f"netlist: {regional} regional gates with {counts[0] if counts else 0} to {counts[-1] if counts else 0} "
          f"flops each, {len(share['always_on'])} gates held on, {share['sram_pins']} SRAM clock pins, "
          f"{share['latches']} scan lockup latches")
    print(f"netlist: {share['gated']} of {share['flops']} core_clk flops ({fraction:.1%}) behind regional gates")
    for stop in share["stops"]:
        print(f"netlist: core_clk also reaches {stop}")
    judge("regional_gates", regional < GATES_MIN, f"{regional} regional gates, against at least {GATES_MIN}")
    judge("gated_share", fraction < GATED_SHARE_MIN,
          f"{share['gated']:,} of {share['flops']:,} core_clk flops ({fraction:.1%}) behind the regional gates, "
          f"against {GATED_SHARE_MIN:.0%}")
    pins = share["flops"] + share["sram_pins"]
    for corner, report in reports.items():
        if report["sinks"]["core_clk"]["count"] != pins:
            raise CheckError(f"the {corner} report counts {report['sinks']['core_clk']['count']} core_clk pins "
                             f"and the netlist {pins}, so they describe different layouts")
    gate_names = set(reports["slow"]["gates"])
    if set(share["gates"]) != gate_names:
        odd = sorted(set(share["gates"]) ^ gate_names)
        raise CheckError(f"the netlist and the reports name different gates, such as {', '.join(odd[:4])}")

    # Clock-path slew
    if limits:
        raise CheckError(f"clock-path slew is limited ({'; '.join(limits)}), and the report has no slew section")
    print("clock-path slew: no limit in the constraints or the limits, so not measured")

    for key, text in misses:
        listed = "listed in pending" if key in pending else "not in pending"
        print(f"MISS  {key:22s} {text} ({listed})")
    if misses:
        print(f"{len(misses)} misses")
        return 1
    print("PASS  clock report meets every target")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, CheckError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  clock report cannot be judged: {error}")
        sys.exit(1)
