#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tx_window_budget.py   lnk_tx window budget from sign-off path reports
# ----------------------------------------------------------------------

import argparse
import itertools
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
ROOT = "tx_tree_0_8/Y"
WINDOW = 112.0          # 340 - 200 less 20 ps setup and 8 ps hold uncertainty
MARGIN = 5.0
EARLY, LATE = 0.95, 1.05
STAGES_REMOVED = 2
PADS_ADDED = 2


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------

POINT = re.compile(r"^\s*(?:[-\d.]+\s+){1,4}?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def read_paths(path):
    """Each path of a full_clock_expanded report: its points, CRPR and slack."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        crpr = re.search(r"^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", block, re.M)
        if not (end and slack and crpr):
            raise ReportError(f"{path}: a path without endpoint, slack or reconvergence line")
        launch, capture = block.split("data arrival time", 1)
        paths.append({
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "crpr": abs(float(crpr.group(1))),
            "launch": points(launch),
            "capture": points(capture.split("clock uncertainty")[0]),
        })
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def points(text):
    found = []
    for line in text.splitlines():
        match = POINT.match(line)
        if match:
            delay, time, edge, pin, cell = match.groups()
            found.append({"pin": pin, "cell": cell or "", "delay": float(delay), "time": float(time), "edge": edge})
    return found


def time_at(points_, pin):
    for point in points_:
        if point["pin"] == pin:
            return point["time"], point["edge"]
    raise ReportError(f"no point {pin} on the path")


def clock_pin(points_):
    for point in points_:
        if point["pin"].endswith("/CLK"):
            return point["time"]
    raise ReportError("no register clock pin on the launch path")


def corner_figures(setup_paths, hold_paths):
    """Root arrivals, C, S and the slack of each output at one corner."""
    first_setup, first_hold = setup_paths[0], hold_paths[0]
    launch_edge = first_setup["launch"][0]["time"] - first_setup["launch"][0]["delay"]
    capture_edge = first_setup["capture"][0]["time"] - first_setup["capture"][0]["delay"]
    late_launch, launch_kind = time_at(first_setup["launch"], ROOT)
    early_capture, capture_kind = time_at(first_setup["capture"], ROOT)
    early_launch, _ = time_at(first_hold["launch"], ROOT)
    late_capture, _ = time_at(first_hold["capture"], ROOT)
    hold_launch_edge = first_hold["launch"][0]["time"] - first_hold["launch"][0]["delay"]
    hold_capture_edge = first_hold["capture"][0]["time"] - first_hold["capture"][0]["delay"]
    figures = {
        "launch_late": late_launch - launch_edge, "launch_early": early_launch - hold_launch_edge,
        "capture_early": early_capture - capture_edge, "capture_late": late_capture - hold_capture_edge,
        "launch_kind": launch_kind, "capture_kind": capture_kind,
        "crpr": first_setup["crpr"],
        "c_early": time_at(first_setup["capture"], "tx_clk")[0] - early_capture,
        "c_late": time_at(first_hold["capture"], "tx_clk")[0] - late_capture,
        "chain_early": stage_delays(first_setup["capture"]), "chain_late": stage_delays(first_hold["capture"]),
        "above_early": above_root(first_hold["launch"]), "above_late": above_root(first_setup["launch"]),
        "above_capture_early": above_root(first_setup["capture"]), "above_capture_late": above_root(first_hold["capture"]),
    }
    ends = {}
    for path in setup_paths:
        root, _ = time_at(path["launch"], ROOT)
        ends.setdefault(path["end"], {})["setup"] = path["slack"]
        ends[path["end"]]["s_late"] = time_at(path["launch"], path["end"])[0] - root
        ends[path["end"]]["branch_late"] = clock_pin(path["launch"]) - root
    for path in hold_paths:
        root, _ = time_at(path["launch"], ROOT)
        ends.setdefault(path["end"], {})["hold"] = path["slack"]
        ends[path["end"]]["s_early"] = time_at(path["launch"], path["end"])[0] - root
        ends[path["end"]]["branch_early"] = clock_pin(path["launch"]) - root
    incomplete = [name for name, end in ends.items() if len(end) != 6]
    if incomplete:
        raise ReportError(f"{len(incomplete)} outputs lack a setup or hold path, first {incomplete[0]}")
    figures["ends"] = ends
    return figures


def stage_delays(points_):
    """Cells of the tx_clk chain below the root, with their delays."""
    after = False
    stages = []
    for point in points_:
        if point["pin"] == ROOT:
            after = True
        elif after and point["cell"]:
            stages.append((point["pin"].split("/")[0], point["cell"], point["delay"]))
    return stages


def above_root(points_):
    stages = []
    for point in points_:
        if point["pin"] == ROOT:
            return stages
        if point["cell"]:
            stages.append((point["pin"].split("/")[0], point["cell"], point["delay"], point["edge"]))
    raise ReportError("no root on the clock path")


# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

def mean_delay(stages, cell_prefix, name_prefix):
    values = [delay for name, cell, delay in stages if cell.startswith(cell_prefix) and name.startswith(name_prefix)]
    if not values:
        raise ReportError(f"no {cell_prefix} stage named {name_prefix}* in the chain")
    return statistics.mean(values)


def candidate(figures, swap, wire, short, balance, corner):
    """Setup and hold of every output at one corner, before the chain is set."""
    base = figures["swap" if swap else "base"][corner]
    ends = base["ends"]
    setup = {name: end["setup"] for name, end in ends.items()}
    hold = {name: end["hold"] for name, end in ends.items()}
    notes = {}

    if short:
        # two stages less below the root, and two pads more above it, so
        # that the output registers move only 20 ps earlier at SS and stay
        # within the 60 ps skew target of the latest core_clk pin
        def pad(stages):
            delays = [stage[2] for stage in stages if stage[1].startswith("BUFx2")][1:-1]
            return statistics.mean(delays)
        added = PADS_ADDED
        offset_early = added * (pad(base["above_capture_early"]) - pad(base["above_early"]))
        offset_late = added * (pad(base["above_capture_late"]) - pad(base["above_late"]))
        if swap:
            offset_early = added * (pad(base["above_early"]) - pad(base["above_capture_early"]))
            offset_late = added * (pad(base["above_late"]) - pad(base["above_capture_late"]))
        branch = figures["branch_stage"][corner]
        for name in setup:
            if swap:
                setup[name] -= offset_late
                hold[name] += offset_early
            else:
                setup[name] += offset_early
                hold[name] -= offset_late
            setup[name] += STAGES_REMOVED * branch["late"]
            hold[name] -= STAGES_REMOVED * branch["early"]
        notes["short"] = (offset_early, offset_late, STAGES_REMOVED * branch["late"], STAGES_REMOVED * branch["early"])

    if balance:
        # register clocks, the sideband's too, at the median of the branch
        # within 3 ps, and the five slowest and fastest data paths (an
        # inverter that also drives a far scan input) brought to the body
        late = statistics.median(end["branch_late"] for end in ends.values())
        early = statistics.median(end["branch_early"] for end in ends.values())
        for name, end in ends.items():
            setup[name] += end["branch_late"] - late - 1.5
            hold[name] += early - end["branch_early"] - 1.5
        setup = dict(sorted(setup.items(), key=lambda item: item[1])[5:])
        hold = dict(sorted(hold.items(), key=lambda item: item[1])[5:])

    return min(setup.values()), min(hold.values()), notes


def best_chain(slacks, ratio, wire_allowed, wire_step=0.5, wire_max=120.0):
    """Chain change t (ps of chain at SS, scaled by corner) and wire delay w
    that give the largest least slack over setup and hold at every corner."""
    best = None
    wires = [w * wire_step for w in range(int(wire_max / wire_step) + 1)] if wire_allowed else [0.0]
    for wire in wires:
        # least slack is piecewise linear in t: scan it finely
        for step in range(-3000, 3001):
            chain = step * 0.1
            values = {}
            for corner in CORNERS:
                setup, hold = slacks[corner]
                added = chain * ratio[corner] + wire
                values[corner] = (setup + EARLY * added, hold - LATE * added)
            least = min(min(pair) for pair in values.values())
            if best is None or least > best[0] + 1e-9:
                best = (least, chain, wire, values)
    return best


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of TAG.CORNER.max.rpt and .min.rpt")
    parser.add_argument("--base", default="base")
    parser.add_argument("--swap", default="neg")
    options = parser.parse_args()

    figures = {"base": {}, "swap": {}}
    for key, tag in (("base", options.base), ("swap", options.swap)):
        for corner in CORNERS:
            setup_paths = read_paths(f"{options.reports}/{tag}.{corner}.max.rpt")
            hold_paths = read_paths(f"{options.reports}/{tag}.{corner}.min.rpt")
            figures[key][corner] = corner_figures(setup_paths, hold_paths)

    # chain stage and register branch stage delays, early and late
    ratio, figures["branch_stage"] = {}, {}
    for corner in CORNERS:
        base = figures["base"][corner]
        chain = mean_delay(base["chain_late"], "BUFx16f", "tx_clk_buffer")
        ratio[corner] = chain / mean_delay(figures["base"]["SS"]["chain_late"], "BUFx16f", "tx_clk_buffer")
        worst = min(base["ends"].items(), key=lambda item: item[1]["setup"])[0]
        figures["branch_stage"][corner] = {
            "late": statistics.mean(e["branch_late"] for e in base["ends"].values()) / 5,
            "early": statistics.mean(e["branch_early"] for e in base["ends"].values()) / 5,
        }

    print("Measured, sign-off method (ps)")
    print(f"{'Figure':44s}" + "".join(f"{c:>10s}" for c in CORNERS))
    for key, label in (("base", "logic-01"), ("swap", "falling-edge registers")):
        rows = []
        for corner in CORNERS:
            f = figures[key][corner]
            ends = f["ends"].values()
            s_late = max(e["s_late"] for e in ends)
            s_early = min(e["s_early"] for e in ends)
            mean_gap = statistics.mean(e["s_late"] - e["s_early"] for e in ends)
            rows.append({
                "root, launch edge early/late": f"{f['launch_early']:.1f}/{f['launch_late']:.1f}",
                "root, capture edge early/late": f"{f['capture_early']:.1f}/{f['capture_late']:.1f}",
                "credited common path (CRPR)": f"{f['crpr']:.1f}",
                "C early/late": f"{f['c_early']:.1f}/{f['c_late']:.1f}",
                "S late, longest / early, shortest": f"{s_late:.1f}/{s_early:.1f}",
                "register branch late, mean": f"{statistics.mean(e['branch_late'] for e in ends):.1f}",
                "early-late gap of S, mean": f"{mean_gap:.1f}",
                "spread of S beyond that": f"{s_late - s_early - mean_gap:.1f}",
                "setup / hold WNS": f"{min(e['setup'] for e in ends):.1f}/{min(e['hold'] for e in ends):.1f}",
                "sum": f"{min(e['setup'] for e in ends) + min(e['hold'] for e in ends):.1f}",
            })
        print(f"-- {label}")
        for name in rows[0]:
            print(f"{name:44s}" + "".join(f"{row[name]:>12s}" for row in rows))
    print("chain stage ratio to SS: " + ", ".join(f"{c} {ratio[c]:.3f}" for c in CORNERS))

    print()
    print("Candidates, chain set for the largest least slack (ps)")
    print(f"{'swap wire short balance':26s} {'chain':>7s} {'wire':>6s}  " +
          "  ".join(f"{c + ' su/ho':>14s}" for c in CORNERS) + f"  {'SS sum':>7s} {'least':>7s}  verdict")
    for swap, wire, short, balance in itertools.product((0, 1), repeat=4):
        slacks = {}
        for corner in CORNERS:
            setup, hold, _ = candidate(figures, swap, wire, short, balance, corner)
            slacks[corner] = (setup, hold)
        least, chain, wire_delay, values = best_chain(slacks, ratio, wire)
        ss_sum = sum(values["SS"])
        verdict = "closes" if least >= MARGIN else "misses"
        print(f"{swap:4d} {wire:4d} {short:5d} {balance:7d}      {chain:+7.1f} {wire_delay:6.1f}  " +
              "  ".join(f"{values[c][0]:+6.1f}/{values[c][1]:+6.1f}" for c in CORNERS) +
              f"  {ss_sum:+7.1f} {least:+7.1f}  {verdict}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"tx budget: {error}", file=sys.stderr)
        sys.exit(1)
