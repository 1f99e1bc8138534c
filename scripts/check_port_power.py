#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_port_power.py   SRAM port clock edges and stand-in power
# ----------------------------------------------------------------------
"""Judge the port probe's lines of one bench run.

Every SRAM clock pin must take two edges in each slice clock cycle that
enables its port and none in any other: its edges number twice the
enabled cycles, and none of its rising edges falls in an idle cycle.
The stand-in memory's clock power of all SRAMs must stay within a
quarter of the ungated figure, the figure of the outbound write ports
clocked in every cycle, because the workload run neither replays nor
stalls the fabric.
"""

import argparse
import re
import sys

SRAMS = 32
EDGE_SLACK = 1          # a run may end between the two edges of a cycle

RUN_LINE = re.compile(
    r"^port power: run (?P<span>[0-9.]+) ns, core_clk (?P<cycles>[0-9]+) cycles, "
    r"(?P<ghz>[0-9.]+) GHz, every core_clk edge at both pins (?P<core_mw>[0-9.]+) mW an sram$")
SRAM_LINE = re.compile(
    r"^port power: sram (?P<name>\S+) slice_edges (?P<slice>[0-9]+) "
    r"read_enabled (?P<read_enabled>[0-9]+) rclk_edges (?P<rclk>[0-9]+) rclk_idle (?P<rclk_idle>[0-9]+) "
    r"write_enabled (?P<write_enabled>[0-9]+) wclk_edges (?P<wclk>[0-9]+) wclk_idle (?P<wclk_idle>[0-9]+) "
    r"gated_mw (?P<gated>[0-9.]+) ungated_mw (?P<ungated>[0-9.]+)$")
TOTAL_LINE = re.compile(
    r"^port power: total srams (?P<srams>[0-9]+) gated_mw (?P<gated>[0-9.]+) "
    r"ungated_mw (?P<ungated>[0-9.]+)$")


def read_log(path):
    run = None
    srams = []
    total = None
    verdict = None
    unread = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                verdict = line
            if not line.startswith("port power:"):
                continue
            for pattern, kind in ((RUN_LINE, "run"), (SRAM_LINE, "sram"), (TOTAL_LINE, "total")):
                match = pattern.match(line)
                if match:
                    break
            else:
                unread.append(line)
                continue
            if kind == "run":
                run = match.groupdict()
            elif kind == "sram":
                srams.append(match.groupdict())
            else:
                total = match.groupdict()
    return run, srams, total, verdict, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the bench run with the port probe")
    args = parser.parse_args()

    try:
        run, srams, total, verdict, unread = read_log(args.log)
    except OSError as error:
        print(f"port power cannot be judged: {error}")
        return 1

    problems = []
    if unread:
        problems += [f"unread line: {line}" for line in unread]
    if run is None:
        problems.append("no run line")
    if total is None:
        problems.append("no total line")
    if len(srams) != SRAMS or len({sram["name"] for sram in srams}) != SRAMS:
        problems.append(f"{len(srams)} SRAM lines, {SRAMS} distinct expected")
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict {verdict or 'missing'}, BENCH PASS expected")
    if problems:
        print("port power cannot be judged:")
        for problem in problems:
            print(f"    {problem}")
        return 1

    # Per SRAM
    misses = []
    print(f"{'SRAM':<36} {'slice':>6} {'rd en':>6} {'rclk':>6} {'idle':>5} {'wr en':>6} {'wclk':>6} "
          f"{'idle':>5} {'gated mW':>9} {'ungated mW':>10}")
    for sram in srams:
        figures = {key: int(sram[key]) for key in ("slice", "read_enabled", "rclk", "rclk_idle",
                                                    "write_enabled", "wclk", "wclk_idle")}
        print(f"{sram['name']:<36} {figures['slice']:>6} {figures['read_enabled']:>6} {figures['rclk']:>6} "
              f"{figures['rclk_idle']:>5} {figures['write_enabled']:>6} {figures['wclk']:>6} "
              f"{figures['wclk_idle']:>5} {float(sram['gated']):>9.3f} {float(sram['ungated']):>10.3f}")
        for pin, enabled in (("rclk", "read_enabled"), ("wclk", "write_enabled")):
            expected = 2 * figures[enabled]
            if abs(figures[pin] - expected) > EDGE_SLACK:
                misses.append(f"{sram['name']} {pin}: {figures[pin]} edges, {expected} expected from "
                              f"{figures[enabled]} enabled cycles ({figures['slice']} slice clock edges)")
            if figures[pin + "_idle"]:
                misses.append(f"{sram['name']} {pin}: {figures[pin + '_idle']} rising edges with the port idle")

    # All SRAMs
    gated = float(total["gated"])
    ungated = float(total["ungated"])
    bound = ungated / 4.0
    print(f"run {float(run['span']):.3f} ns, {run['cycles']} core_clk cycles at {float(run['ghz']):.4f} GHz, "
          f"{float(run['core_mw']):.3f} mW an SRAM for every core_clk edge at both pins")
    print(f"stand-in SRAM clock power of {total['srams']} SRAMs: gated {gated:.3f} mW, "
          f"ungated {ungated:.3f} mW, bound {bound:.3f} mW (a quarter of the ungated figure)")
    if gated > bound:
        misses.append(f"gated {gated:.3f} mW above the bound of {bound:.3f} mW")

    if misses:
        for miss in misses:
            print(f"port power: FAIL {miss}")
        return 1
    print("port power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
