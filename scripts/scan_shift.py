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

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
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
            elif words[0] == "flop" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
                flops.setdefault(int(words[1]), []).append((int(words[2]), words[3]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")

    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    names = set()
    for index, chain in chains.items():
        members = flops.get(index, [])
        if [position for position, _ in members] != list(range(chain["length"])):
            raise CheckError(f"{path}: chain {index} lists {len(members)} flops, not positions 0 to "
                             f"{chain['length'] - 1}")
        if members[0][1] != chain["first"] or members[-1][1] != chain["last"]:
            raise CheckError(f"{path}: chain {index} first or last flop differs from its flop lines")
        for _, name in members:
            if name in names:
                raise CheckError(f"{path}: {name} is on two chains")
            names.add(name)
        chain["flops"] = [name for _, name in members]
    if set(flops) - set(chains):
        raise CheckError(f"{path}: flop lines for chains that have no chain line")
    for key in ("input", "output"):
        bits = [chain[key] for chain in chains.values()]
        if len(set(bits)) != len(bits) or max(bits) > 15:
            raise CheckError(f"{path}: scan port bits {bits} repeat or exceed 15")
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def verilog_name(odb_name):
    """Instance name as write_verilog spells it."""
    plain = odb_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain


def prepare_netlist(netlist, copy):
    """Copy of the netlist for Verilator, which refuses an instance named
    like a net, as the router names clock pad cells and their nets."""
    with open(netlist) as text:
        lines = text.readlines()
    nets = set()
    for line in lines:
        found = re.match(r"\s*(wire|input|output|inout)\s+(\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
        if found:
            nets.add(found.group(3))
    masters = set()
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
        if name in nets:
            lines[index] = line[:found.start(2)] + name + "_cell" + line[found.end(2):]
            renamed += 1
    with open(copy, "w") as text:
        text.writelines(lines)
    if renamed:
        print(f"scan shift: {renamed} instances named like a net renamed in the copy")
    return masters


def instance_block(lines, name):
    """First and last line of an instance's port list."""
    target = verilog_name(name)
    for index, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found and found.group(2) == target:
            end = index
            while ");" not in lines[end]:
                end += 1
            return index, end
    raise CheckError(f"instance {target} not in the netlist")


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
                out.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                          f"  scan_shift_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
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
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    netlist = args.netlist
    if args.break_chain is not None:
        if args.break_chain not in chains:
            raise CheckError(f"no chain {args.break_chain}")
        netlist = os.path.join(args.work, "broken.v")
        break_chain(args.netlist, netlist, chains, args.break_chain)

    simulated = os.path.join(args.work, "netlist.v")
    masters = prepare_netlist(netlist, simulated)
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

    failures = []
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
