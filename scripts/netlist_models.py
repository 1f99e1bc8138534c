#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_models.py   cell models and start-state probe of an irlc netlist
# ----------------------------------------------------------------------
# Writes, for a gate-level simulation of a netlist with the testbench:
# a copy of the netlist that the simulators accept (instances named like
# a net renamed), the models of its cells from the kit's Liberty (the
# clock gates from scripts/scan_shift_cells.sv), and a probe module that
# prints the state of a spread of flip-flops, latches and SRAM words half
# a picosecond into the run, before the resets fall and before any clock
# edge. The file list goes to WORK/files.f, in the order the simulator
# reads it.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

FLOP = re.compile(r"^(SDF[HL]|DFF[HL])\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w+_ASAP7_75t_\w+$")
SRAM = "fakeregfile_128x64"


def main():
    parser = argparse.ArgumentParser(description="Cell models and a start-state probe for a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench-top", default="irlc_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--probe-flops", type=int, default=64)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        raise scan_shift.CheckError(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "netlist.v")
    masters = scan_shift.prepare_netlist(args.netlist, copy, set(), 0)
    models = scan_shift.build_models(args.work, args.liberty.split(), masters, args.macro)

    # Flops, latches and SRAMs of the copy, in netlist order
    flops, latches, srams = [], [], []
    with open(copy) as text:
        for line in text:
            found = scan_shift.INSTANCE.match(line)
            if not found:
                continue
            master, name = found.group(1), found.group(2)
            if FLOP.match(master):
                flops.append((master, name))
            elif LATCH.match(master):
                latches.append((master, name))
            elif master == SRAM:
                srams.append(name)
    if len(flops) < args.probe_flops or not latches or not srams:
        raise scan_shift.CheckError(f"{copy}: {len(flops)} flip-flops, {len(latches)} latches and "
                                    f"{len(srams)} SRAMs, too few to probe")

    # State variable of each model: the register that drives Q or QN
    state = {}
    with open(models[0]) as text:
        module = None
        for line in text:
            found = re.match(r"module (\w+)\(", line)
            if found:
                module = found.group(1)
            found = re.match(r"\s*reg (IQN?);", line)
            if found and module:
                state.setdefault(module, found.group(1))
    step = len(flops) // args.probe_flops
    chosen = flops[::step][:args.probe_flops] + latches[:4]
    terms = []
    for master, name in chosen:
        if master not in state:
            raise scan_shift.CheckError(f"no state register in the model of {master}")
        escaped = name if name.startswith("\\") else name
        terms.append(f"{args.bench_top}.{args.dut}.{escaped} .{state[master]}")
    words = [f"{args.bench_top}.{args.dut}.{srams[0]} .memory[0]",
             f"{args.bench_top}.{args.dut}.{srams[-1]} .memory[127]"]

    probe = os.path.join(args.work, "start_probe.sv")
    with open(probe, "w") as out:
        out.write("// Written by scripts/netlist_models.py: start state of the netlist before its first edge\n")
        out.write("`timescale 1ns/1fs\n\nmodule irlc_start_probe;\n  initial begin\n    #0.0005;\n")
        out.write(f'    $display("start state: %b %h %h",\n')
        out.write("      {" + ",\n       ".join(terms) + "},\n")
        out.write("      " + ",\n      ".join(words) + ");\n")
        out.write("  end\nendmodule\n")

    with open(os.path.join(args.work, "files.f"), "w") as out:
        for path in [copy, *models, scan_shift.CLOCK_GATE, *args.macro, probe]:
            out.write(path + "\n")
    print(f"netlist models: {len(masters)} masters, probe of {len(chosen)} flip-flops and latches "
          f"and {len(words)} SRAM words, {args.work}/files.f")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except scan_shift.CheckError as error:
        print(f"netlist models: FAIL {error}")
        sys.exit(1)
