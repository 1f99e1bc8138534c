#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py   scan shift simulation of an irlc netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(SCRIPTS, "scan_shift_tb.sv")
CLOCK_GATE = os.path.join(SCRIPTS, "scan_shift_cells.sv")

# Cells with no logic, which get empty models
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
ICG = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w+_ASAP7_75t_\w+$")
FALLING_FLOP = re.compile(r"^SDFL\w+_ASAP7_75t_\w+$")
LATCH_LOW = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")
PASSING = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
RESULT = re.compile(r"^scan shift: chain (\d+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] "
                    r"compared (\d+) mismatches (\d+) captured (\d+) (PASS|FAIL)$")
SUMMARY = re.compile(r"^scan shift: (\d+) passed, (\d+) failed$")
DETAIL = re.compile(r"^scan shift: chain \d+ edge \d+ scan_out\[\d+\] [01], expected [01]$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file {path}")
    chains = {}
    flops = {}
    clocks = {}
    lockups = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            port_in = re.fullmatch(r"scan_in\[(\d+)\]", words[3]) if len(words) > 3 else None
            port_out = re.fullmatch(r"scan_out\[(\d+)\]", words[4]) if len(words) > 4 else None
            if words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[2].isdigit() \
                    and port_in and port_out:
                index = int(words[1])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} twice")
                chains[index] = {"length": int(words[2]), "input": int(port_in.group(1)),
                                 "output": int(port_out.group(1)), "first": words[5], "last": words[6]}
            elif words[0] == "flop" and len(words) == 6 and words[1].isdigit() and words[2].isdigit():
                flops.setdefault(int(words[1]), []).append((int(words[2]), words[3], words[5]))
                clocks.setdefault(int(words[1]), []).append((int(words[2]), words[3], words[4]))
            elif words[0] == "lockup" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
                chain_lockups = lockups.setdefault(int(words[1]), {})
                if int(words[2]) in chain_lockups:
                    raise CheckError(f"{path}:{number}: two lockup latches ahead of one flop")
                chain_lockups[int(words[2])] = words[3]
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")

    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    names = set()
    for index, chain in chains.items():
        members = flops.get(index, [])
        if [position for position, _, _ in members] != list(range(chain["length"])):
            raise CheckError(f"{path}: chain {index} lists {len(members)} flops, not positions 0 to "
                             f"{chain['length'] - 1}")
        if members[0][1] != chain["first"] or members[-1][1] != chain["last"]:
            raise CheckError(f"{path}: chain {index} first or last flop differs from its flop lines")
        for _, name, _ in members:
            if name in names:
                raise CheckError(f"{path}: {name} is on two chains")
            names.add(name)
        chain["flops"] = [name for _, name, _ in members]
        chain["regions"] = [region for _, _, region in members]
        chain["clocks"] = [clock for _, _, clock in clocks.get(index, [])]

        # A lockup latch at each change of clock region, and nowhere else
        chain["lockups"] = lockups.get(index, {})
        changes = {position for position in range(1, chain["length"])
                   if chain["regions"][position] != chain["regions"][position - 1]}
        if set(chain["lockups"]) != changes:
            raise CheckError(f"{path}: chain {index} has lockup latches ahead of positions "
                             f"{sorted(chain['lockups'])[:5]}, and region changes at {sorted(changes)[:5]}")
    if (set(flops) | set(lockups)) - set(chains):
        raise CheckError(f"{path}: flop or lockup lines for chains that have no chain line")
    for key in ("input", "output"):
        bits = [chain[key] for chain in chains.values()]
        if len(set(bits)) != len(bits) or max(bits) > 15:
            raise CheckError(f"{path}: scan port bits {bits} repeat or exceed 15")
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def gate_region(name):
    """The regional gate that a gate stands for: itself, or for a copy by
    place (g_ch_c__u_cg_ob_u_icg_copy_k) the gate g_ch[c].u_cg_ob.u_icg,
    whose enable net the copy shares."""
    found = re.match(r"^g_ch_(\d+)__u_cg_(ob|ib|tx|rx)_u_icg_copy_\d+$", name)
    return f"g_ch[{found.group(1)}].u_cg_{found.group(2)}.u_icg" if found else name


def late_gates(netlist, skew_ps):
    """Every other regional gate, in the order of their names, when there
    is a skew. A gate's copies are as late as the gate."""
    names = set()
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and ICG.match(found.group(1)):
                names.add(gate_region(plain_name(found.group(2))))
    if skew_ps and not names:
        raise CheckError(f"no regional gate in {netlist} to make late")
    return set(sorted(names)[::2]) if skew_ps else set()


def prepare_netlist(netlist, copy, late, skew_ps):
    """Copy of the netlist for Verilator, which refuses an instance named
    like a net, as the router names clock pad cells and their nets. The
    late gates get the skew."""
    with open(netlist) as text:
        lines = text.readlines()
    nets = set()
    for line in lines:
        found = re.match(r"\s*(wire|input|output|inout)\s+(\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
        if found:
            nets.add(found.group(3))
    masters = set()
    gates = {}
    renamed = 0
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("module "):
            inside = True
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        found = INSTANCE.match(line) if inside else None
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters.add(found.group(1))
        name = found.group(2)
        if ICG.match(found.group(1)):
            gates[plain_name(name)] = index
        if name in nets:
            lines[index] = line[:found.start(2)] + name + "_cell" + line[found.end(2):]
            renamed += 1
    if set(late) - {gate_region(name) for name in gates}:
        raise CheckError(f"late gates not in the netlist: {sorted(set(late) - set(gates))[:3]}")
    delayed = 0
    for name, index in gates.items():
        if gate_region(name) not in late:
            continue
        line = lines[index]
        found = INSTANCE.match(line)
        lines[index] = line[:found.start(2)] + f"#(.SKEW_PS({skew_ps})) " + line[found.start(2):]
        delayed += 1
    with open(copy, "w") as text:
        text.writelines(lines)
    if renamed:
        print(f"scan shift: {renamed} instances named like a net renamed in the copy")
    if late:
        print(f"scan shift: {len(late)} regional gates late by {skew_ps} ps, "
              f"{delayed} of {len(gates)} gates with their copies")
    return masters


def plain_name(name):
    """Name without the escapes of the chain file or the netlist."""
    return name.replace("\\", "")


def instance_block(lines, name):
    """First and last line of an instance's port list."""
    target = plain_name(name)
    for index, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found and plain_name(found.group(2)) == target:
            end = index
            while ");" not in lines[end]:
                end += 1
            return index, end
    raise CheckError(f"instance {name} not in the netlist")


def pin_net(lines, block, pin):
    text = " ".join(lines[block[0]:block[1] + 1])
    found = re.search(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, text)
    if not found:
        raise CheckError(f"pin {pin} not found in {lines[block[0]].strip()}")
    return found.group(1).strip()


def break_chain(netlist, copy, chains, chain_index):
    """Moves one SI link of a chain two flops back, so that one flop drops out."""
    chain = chains[chain_index]
    position = chain["length"] // 2
    victim = chain["flops"][position]
    source = chain["flops"][position - 2]
    with open(netlist) as text:
        lines = text.readlines()
    victim_block = instance_block(lines, victim)
    new_net = pin_net(lines, instance_block(lines, source), "QN")
    old_net = pin_net(lines, victim_block, "SI")
    for index in range(victim_block[0], victim_block[1] + 1):
        if f".SI({old_net}" in lines[index]:
            lines[index] = lines[index].replace(f".SI({old_net}", f".SI({new_net} ", 1)
            break
    else:
        raise CheckError(f"SI of {victim} not rewritten")
    with open(copy, "w") as text:
        text.writelines(lines)
    print(f"scan shift: broken copy, chain {chain_index} flop {position} ({victim}) takes SI from "
          f"the QN of flop {position - 2} instead of {old_net}")


def bypass_lockup(netlist, copy, chains, chain_index, late):
    """Puts a buffer in place of the first lockup latch of a chain that
    passes from a region on time to a late one."""
    chain = chains[chain_index]
    for position, latch in sorted(chain["lockups"].items()):
        launch = plain_name(chain["regions"][position - 1])
        capture = plain_name(chain["regions"][position])
        if capture in late and launch not in late:
            break
    else:
        raise CheckError(f"chain {chain_index} has no lockup latch from a region on time to a late one")
    with open(netlist) as text:
        lines = text.readlines()
    block = instance_block(lines, latch)
    name = INSTANCE.match(lines[block[0]]).group(2)
    data, output = (net + " " if net.startswith("\\") else net
                    for net in (pin_net(lines, block, "D"), pin_net(lines, block, "Q")))
    lines[block[0]:block[1] + 1] = [f" BUFx2_ASAP7_75t_R {name} (.A({data}), .Y({output}));\n"]
    with open(copy, "w") as text:
        text.writelines(lines)
    print(f"scan shift: bypassed copy, chain {chain_index} lockup latch {latch} ahead of flop {position} "
          f"replaced by a buffer, from {launch} to {capture}")


# ----------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------

def index_netlist(netlist):
    """Masters and pin nets of every instance, and the driver of each net."""
    with open(netlist) as text:
        lines = text.readlines()
    instances = {}
    drivers = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("module "):
            inside = True
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        if current is None:
            found = INSTANCE.match(line)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            current = [found.group(1), found.group(2), line]
        else:
            current[2] += line
        if ");" in line:
            master, name, text = current
            name = plain_name(name)
            pins = {pin: net.strip() for pin, net in PIN.findall(text)}
            instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    drivers[net] = (name, pin)
            current = None
    return instances, drivers


def trace_back(net, instances, drivers):
    """First cell other than a buffer or inverter behind a net: instance,
    pin and inversions, or a port's net with instance None."""
    inversions = 0
    for _ in range(256):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        master, pins = instances[name]
        if PASSING.match(master) or INVERTING.match(master):
            inversions += bool(INVERTING.match(master))
            net = pins.get("A", "")
            continue
        return name, pin, inversions
    return None, None, inversions


def clock_root(name, instances, drivers):
    """Regional gate (a copy by place standing for its gate), test mux or
    port that a clock pin's net comes from."""
    root, pin, _ = trace_back(instances[name][1].get("CLK", ""), instances, drivers)
    return gate_region(root) if root is not None else pin


def check_links(netlist, chains):
    """Each SI back to the QN before it in the chain file, through the
    listed lockup latch where there is one, and each latch on the
    launching flop's clock. Gives the failures by chain."""
    instances, drivers = index_netlist(netlist)
    failures = {}
    latches = 0
    for index, chain in chains.items():
        found = []
        flops = [plain_name(name) for name in chain["flops"]]
        rising = None
        for position, flop in enumerate(flops):
            if flop not in instances or not SCAN_FLOP.match(instances[flop][0]):
                found.append(f"position {position}: {flop} is no scan flop of the netlist")
                continue
            if not FALLING_FLOP.match(instances[flop][0]):
                rising = position
            elif rising is not None:
                found.append(f"position {position}: falling-edge {flop} follows the rising-edge flop at {rising}")
            source, pin, inversions = trace_back(instances[flop][1].get("SI", ""), instances, drivers)
            if position in chain["lockups"]:
                latch = plain_name(chain["lockups"][position])
                if (source, pin) != (latch, "Q") or inversions % 2:
                    found.append(f"position {position}: SI comes from {source} {pin}, not the latch {latch}")
                    continue
                if not LATCH_LOW.match(instances[latch][0]):
                    found.append(f"position {position}: {latch} is a {instances[latch][0]}, not a latch open low")
                    continue
                if clock_root(latch, instances, drivers) != clock_root(flops[position - 1], instances, drivers):
                    found.append(f"position {position}: {latch} is clocked from "
                                 f"{clock_root(latch, instances, drivers)}, the launching flop from "
                                 f"{clock_root(flops[position - 1], instances, drivers)}")
                    continue
                latches += 1
                source, pin, inversions = trace_back(instances[latch][1].get("D", ""), instances, drivers)
            if position == 0:
                expected = (None, f"scan_in[{chain['input']}]")
            else:
                expected = (flops[position - 1], "QN")
            if (source, pin) != expected or inversions % 2:
                found.append(f"position {position}: SI comes from {source} {pin}, {inversions} inversions")
        source, pin, inversions = trace_back(f"scan_out[{chain['output']}]", instances, drivers)
        if (source, pin) != (flops[-1], "QN") or inversions % 2:
            found.append(f"scan_out[{chain['output']}] comes from {source} {pin}")
        if found:
            failures[index] = found
    listed = sum(len(chain["lockups"]) for chain in chains.values())
    placed = sum(1 for master, _ in instances.values() if LATCH_LOW.match(master))
    if placed != listed:
        failures.setdefault(-1, []).append(f"{placed} latches in the netlist, {listed} in the chain file")
    return failures, latches


# ----------------------------------------------------------------------
# Scan chain description of the hand-off views
# ----------------------------------------------------------------------

DESCRIPTION_CHAIN = re.compile(r"^chain (\d+) head scan_in\[(\d+)\] tail scan_out\[(\d+)\] length (\d+)$")
DESCRIPTION_ELEMENT = re.compile(r"^(\d+) (\S+) (flop|lockup) (\S+)$")


def read_description(path):
    """Chains of the description, keyed by scan_out bit, each a list of
    (instance, kind, clock domain) from scan_in to scan_out."""
    if not os.path.isfile(path):
        raise CheckError(f"no scan chain description {path}")
    chains = {}
    ports = {}
    current = None
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text]
    if not lines or not re.match(r"^# irlc scan chains, traced from \S+", lines[0]):
        raise CheckError(f"{path}:1: not a title line of an irlc scan chain description")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            current = None
            continue
        if words[0].startswith("#"):
            continue
        if words[0] in ("scan_enable", "scan_mode") and len(words) == 2 and current is None:
            if words[0] in ports:
                raise CheckError(f"{path}:{number}: {words[0]} twice")
            ports[words[0]] = words[1]
            continue
        found = DESCRIPTION_CHAIN.match(" ".join(words))
        if found and current is None:
            index, head, tail, length = (int(found.group(i)) for i in range(1, 5))
            if tail in chains:
                raise CheckError(f"{path}:{number}: a second chain ends at scan_out[{tail}]")
            current = {"index": index, "head": head, "tail": tail, "length": length, "elements": []}
            chains[tail] = current
            continue
        found = DESCRIPTION_ELEMENT.match(" ".join(words))
        if found and current is not None:
            if int(found.group(1)) != len(current["elements"]):
                raise CheckError(f"{path}:{number}: position {found.group(1)} where "
                                 f"{len(current['elements'])} is due")
            current["elements"].append((plain_name(found.group(2)), found.group(3), found.group(4)))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains.values():
        if len(chain["elements"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} states {chain['length']} elements and lists "
                             f"{len(chain['elements'])}")
    return ports, chains


def swap_description(path, copy, tail):
    """Copy of a description with the middle element of one chain and the
    one after it swapped."""
    with open(path) as text:
        lines = text.readlines()
    inside = False
    block = []
    for index, line in enumerate(lines):
        found = DESCRIPTION_CHAIN.match(" ".join(line.split()))
        if found:
            inside = int(found.group(3)) == tail
            continue
        if not line.strip():
            inside = False
        elif inside and DESCRIPTION_ELEMENT.match(" ".join(line.split())):
            block.append(index)
    if len(block) < 2:
        raise CheckError(f"{path}: no chain at scan_out[{tail}] with two elements to swap")
    first, second = block[len(block) // 2], block[len(block) // 2 + 1]
    words = [lines[i].split() for i in (first, second)]
    lines[first] = " ".join([words[0][0]] + words[1][1:]) + "\n"
    lines[second] = " ".join([words[1][0]] + words[0][1:]) + "\n"
    names = [words[0][1], words[1][1]]
    with open(copy, "w") as text:
        text.writelines(lines)
    print(f"scan shift: swapped description, chain at scan_out[{tail}] positions "
          f"{len(block) // 2} and {len(block) // 2 + 1} ({names[0]}, {names[1]}) exchanged")


def trace_chain(tail, instances, drivers, domains):
    """Elements of the chain that ends at scan_out[tail], traced back
    through the netlist from QN to SI, through lockup latches, to its
    scan_in bit. Gives the head bit and the elements from scan_in on."""
    elements = []
    seen = set()
    source, pin, inversions = trace_back(f"scan_out[{tail}]", instances, drivers)
    while True:
        if source is None:
            found = re.fullmatch(r"scan_in\[(\d+)\]", pin or "")
            if not found or inversions % 2:
                raise CheckError(f"chain at scan_out[{tail}] starts at {pin} with {inversions} inversions")
            break
        if source in seen or len(elements) > 100000:
            raise CheckError(f"chain at scan_out[{tail}] loops at {source}")
        seen.add(source)
        master = instances[source][0]
        if SCAN_FLOP.match(master) and pin == "QN" and not inversions % 2:
            elements.append([source, "flop"])
            source, pin, inversions = trace_back(instances[source][1].get("SI", ""), instances, drivers)
        elif LATCH_LOW.match(master) and pin == "Q" and not inversions % 2:
            elements.append([source, "lockup"])
            source, pin, inversions = trace_back(instances[source][1].get("D", ""), instances, drivers)
        else:
            raise CheckError(f"chain at scan_out[{tail}] passes {source} {pin} ({master}), "
                             f"{inversions} inversions")
    elements.reverse()

    # A flop's clock domain is the chain file's, a latch's that of the
    # flop that launches into it
    domain = "none"
    for element in elements:
        if element[1] == "flop":
            domain = domains.get(element[0], "unknown")
        element.append(domain)
    return int(found.group(1)), [tuple(element) for element in elements]


def check_description(netlist, chains, path):
    """Order of every traced chain against the description. Gives the
    failures by scan_out bit."""
    ports, described = read_description(path)
    instances, drivers = index_netlist(netlist)
    domains = {}
    for chain in chains.values():
        for name, domain in zip(chain["flops"], chain["clocks"]):
            domains[plain_name(name)] = domain
    failures = {}
    for key, expected in (("scan_enable", "scan_en"), ("scan_mode", "scan_mode")):
        if ports.get(key) != expected:
            failures.setdefault(-1, []).append(f"{key} is {ports.get(key)}, the bench drives {expected}")
    tails = sorted(chain["output"] for chain in chains.values())
    for tail in tails:
        try:
            head, traced = trace_chain(tail, instances, drivers, domains)
        except CheckError as error:
            failures[tail] = [str(error)]
            continue
        chain = described.get(tail)
        if chain is None:
            failures[tail] = ["not in the description"]
            continue
        found = []
        if chain["head"] != head:
            found.append(f"head scan_in[{chain['head']}], traced scan_in[{head}]")
        if len(chain["elements"]) != len(traced):
            found.append(f"{len(chain['elements'])} elements, traced {len(traced)}")
        for position, (listed, actual) in enumerate(zip(chain["elements"], traced)):
            if listed != actual:
                found.append(f"position {position} is {' '.join(listed)}, traced {' '.join(actual)}")
        if found:
            failures[tail] = found
        else:
            print(f"scan shift: description, chain at scan_out[{tail}] matches the netlist, "
                  f"{len(traced)} elements")
    for tail in sorted(set(described) - set(tails)):
        failures.setdefault(tail, []).append("in the description, but no such chain was traced")
    return failures


# ----------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------

def build_models(work, liberty_files, masters, macro_files):
    reads = []
    for index, path in enumerate(liberty_files):
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
        plain = os.path.join(work, f"library_{index}.lib")
        if path.endswith(".gz"):
            with open(plain, "wb") as out:
                subprocess.run(["gzip", "-dc", path], stdout=out, check=True)
        else:
            shutil.copyfile(path, plain)
        reads.append(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {plain}")
    cells = os.path.join(work, "cells.v")
    script = "; ".join(reads + [f"write_verilog -noattr {cells}"])
    with open(os.path.join(work, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read the Liberty files ({work}/yosys.log)")

    modelled = set()
    with open(cells) as text:
        for line in text:
            found = re.match(r"module (\w+)\(", line)
            if found:
                modelled.add(found.group(1))
    for path in macro_files:
        with open(path) as text:
            modelled.update(re.findall(r"^module\s+(\w+)", text.read(), re.M))

    extra = os.path.join(work, "cells_extra.v")
    missing = []
    with open(extra, "w") as out:
        for master in sorted(masters - modelled):
            if ICG.match(master):
                out.write(f"module {master} #(parameter int SKEW_PS = 0) "
                          f"(input CLK, input ENA, input SE, output GCLK);\n"
                          f"  scan_shift_clock_gate #(.SKEW_PS(SKEW_PS)) u_gate "
                          f"(.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                          f"endmodule\n")
            elif PHYSICAL.match(master):
                out.write(f"module {master};\nendmodule\n")
            elif master != "irlc":
                missing.append(master)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    return [cells, extra]


def write_header(path, chains):
    count = len(chains)
    order = range(count)
    with open(path, "w") as out:
        out.write("// Written by scan_shift.py from the chain file\n")
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(chains[i]["length"]) for i in order))
        out.write("localparam int INPUT_BIT [CHAINS] = '{%s};\n" % ", ".join(str(chains[i]["input"]) for i in order))
        out.write("localparam int OUTPUT_BIT [CHAINS] = '{%s};\n" % ", ".join(str(chains[i]["output"]) for i in order))


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s ({log_path})")
    return result.returncode


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="simulate a copy with one link of this chain moved")
    parser.add_argument("--bypass-lockup", type=int,
                        help="simulate a copy with a buffer in place of one lockup latch of this chain")
    parser.add_argument("--gate-skew", type=int, default=0, help="delay of every other regional gate, in ps")
    parser.add_argument("--description", help="scan chain description that every traced chain must match")
    parser.add_argument("--swap-description", type=int,
                        help="compare a copy of the description with two elements of the chain at this "
                             "scan_out bit swapped")
    parser.add_argument("--description-only", action="store_true",
                        help="check the links and the description, and run no simulation")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    netlist = args.netlist
    late = late_gates(netlist, args.gate_skew)
    if args.break_chain is not None:
        if args.break_chain not in chains:
            raise CheckError(f"no chain {args.break_chain}")
        netlist = os.path.join(args.work, "broken.v")
        break_chain(args.netlist, netlist, chains, args.break_chain)
    if args.bypass_lockup is not None:
        if args.bypass_lockup not in chains:
            raise CheckError(f"no chain {args.bypass_lockup}")
        if not late:
            raise CheckError("a bypassed lockup latch shows only with a gate skew")
        netlist = os.path.join(args.work, "bypassed.v")
        bypass_lockup(args.netlist, netlist, chains, args.bypass_lockup, late)

    # Links against the chain file
    link_failures, latches = check_links(netlist, chains)
    for index, found in sorted(link_failures.items()):
        where = "netlist" if index < 0 else f"chain {index}"
        for text in found[:3]:
            print(f"scan shift: link check, {where}, {text}")
    print(f"scan shift: links of {len(chains) - len([i for i in link_failures if i >= 0])} of {len(chains)} "
          f"chains match the chain file, with {latches} lockup latches")

    # Order of every chain against the description
    description_failures = {}
    if args.swap_description is not None and not args.description:
        raise CheckError("a swapped description needs --description")
    if args.description:
        description = args.description
        if args.swap_description is not None:
            description = os.path.join(args.work, "swapped.scan")
            swap_description(args.description, description, args.swap_description)
        description_failures = check_description(netlist, chains, description)
        for tail, found in sorted(description_failures.items()):
            where = "header" if tail < 0 else f"chain at scan_out[{tail}]"
            for text in found[:3]:
                print(f"scan shift: description, {where}, {text}")
        matched = len(chains) - len([tail for tail in description_failures if tail >= 0])
        print(f"scan shift: {matched} of {len(chains)} chains match the description {description}")

    if args.description_only:
        if not args.description:
            raise CheckError("--description-only needs --description")
        failures = [f"links of chain {index} differ from the chain file" if index >= 0
                    else "latches of the netlist differ from the chain file" for index in sorted(link_failures)]
        failures += [f"description of the chain at scan_out[{tail}] differs from the netlist" if tail >= 0
                     else "description header differs" for tail in sorted(description_failures)]
        for failure in failures:
            print(f"scan shift: FAIL {failure}")
        if failures:
            return 1
        print(f"scan shift: links and description of {len(chains)} chains match, no simulation run")
        return 0

    simulated = os.path.join(args.work, "netlist.v")
    masters = prepare_netlist(netlist, simulated, late, args.gate_skew)
    models = build_models(args.work, args.liberty.split(), masters, args.macro)
    write_header(os.path.join(args.work, "scan_shift_chains.svh"), chains)

    build = os.path.join(args.work, "build")
    command = ["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "--build-jobs", str(args.threads), "-Mdir", build, "-I" + args.work,
               *models, CLOCK_GATE, *args.macro, simulated, BENCH]
    print(f"scan shift: building {netlist} with {len(chains)} chains")
    if run(command, os.path.join(args.work, "verilator.log"), args.timeout) != 0:
        raise CheckError(f"Verilator failed ({args.work}/verilator.log)")

    binary = os.path.join(build, "Vscan_shift_tb")
    log_path = os.path.join(args.work, "simulation.log")
    code = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log_path, args.timeout)

    results = {}
    summary = None
    with open(log_path) as text:
        for line in text:
            line = line.rstrip()
            if not line.startswith("scan shift:"):
                continue
            print(line)
            found = RESULT.match(line)
            if found:
                index = int(found.group(1))
                if index in results:
                    raise CheckError(f"chain {index} reported twice")
                results[index] = found
                continue
            found = SUMMARY.match(line)
            if found:
                summary = (int(found.group(1)), int(found.group(2)))
                continue
            if DETAIL.match(line):
                continue
            raise CheckError(f"unparsed line of the simulation: {line}")

    failures = [f"links of chain {index} differ from the chain file" if index >= 0
                else "latches of the netlist differ from the chain file" for index in sorted(link_failures)]
    failures += [f"description of the chain at scan_out[{tail}] differs from the netlist" if tail >= 0
                 else "description header differs" for tail in sorted(description_failures)]
    for index, chain in chains.items():
        found = results.get(index)
        if not found:
            failures.append(f"chain {index} not reported")
            continue
        length, port_in, port_out, compared, mismatches, captured = (int(found.group(i)) for i in range(2, 8))
        if (length, port_in, port_out) != (chain["length"], chain["input"], chain["output"]):
            failures.append(f"chain {index} reported with another length or other ports")
        elif compared == 0 or mismatches or 10 * captured < length or found.group(8) != "PASS":
            failures.append(f"chain {index} failed")
    failed = sum(1 for found in results.values() if found.group(8) == "FAIL")
    if summary != (len(results) - failed, failed):
        failures.append(f"summary line {summary} disagrees with the chain lines")
    if code != 0 and not failures:
        failures.append(f"simulation exited with {code}")

    if failures:
        for failure in failures:
            print(f"scan shift: FAIL {failure}")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains of {netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL {error}")
        sys.exit(1)
