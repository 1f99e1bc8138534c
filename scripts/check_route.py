#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py   judge the routed database for continuous integration
# ----------------------------------------------------------------------
"""Fails on an unconstrained end, a constraint that matches nothing, an
illegal macro, an unconnected supply pin, an unrouted net, a router
violation or negative slack, unless signoff/pending lists that miss.
A missing log, section or figure fails too."""

import argparse
import re
import sys

PENDING_KEYS = {"violations": "route_drc", "slack": "flow_slack"}

# Ends that the timer's setup check calls unconstrained, and why they are
ALLOWED_ENDS = [
    (r"tx_clk", "the forwarded clock's port, timed as the source of tx_clk"),
    (r"apb_penable", "read by no logic, since a transfer starts on apb_psel"),
    (r"apb_pwdata\[1[2-5]\]", "read by no logic, since no register field lies in write data bits 15 to 12"),
    (r"u_monitor\.u_alarm_sync\.stage_q\[\d\]\$_DFF_P_/(D|SI)",
     "first stage of a droop alarm synchronizer, bounded by set_max_delay"),
]


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def section(lines, name):
    try:
        start = lines.index(f"check_route: {name} begin")
        end = lines.index(f"check_route: {name} end")
    except ValueError:
        sys.exit(f"check_route: no {name} section in the check log")
    return lines[start + 1:end]


def figure(lines, name):
    for line in lines:
        match = re.fullmatch(rf"check_route: {name} (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit(f"check_route: no figure {name} in the check log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check-log", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True, help="routed stage whose log is read, such as 5_route")
    args = parser.parse_args()

    with open(args.check_log) as log:
        lines = [line.rstrip("\n") for line in log]
    with open(args.route_log) as log:
        route = log.read()
    pending = pending_keys(args.pending)
    if "check_route: done" not in lines:
        sys.exit("check_route: the check session did not end")

    misses = []

    # Constraints that match nothing
    unmatched = [line for line in section(lines, "sdc")
                 if re.search(r"not found|no valid objects|matched no", line)]
    for line in unmatched:
        misses.append(f"constraint matches nothing: {line.strip()}")

    # Unconstrained ends, each allowed by name or a miss, and unclocked
    # registers and loops
    listing = None
    allowed = 0
    for line in section(lines, "setup"):
        if re.search(r"unconstrained endpoint", line):
            listing = "ends"
            continue
        if re.search(r"no clock|combinational loop|Warning", line, re.I):
            listing = None
            misses.append(f"timing check: {line.strip()}")
            continue
        if listing == "ends" and line.startswith("  "):
            name = line.strip()
            if any(re.fullmatch(pattern, name) for pattern, _ in ALLOWED_ENDS):
                allowed += 1
            else:
                misses.append(f"unconstrained end {name}")
    print(f"check_route: {allowed} unconstrained ends allowed by name")

    for name, what in (("illegal_macros", "illegal macros"), ("unconnected_supply", "unconnected supply pins"),
                       ("unrouted_nets", "unrouted nets")):
        count = figure(lines, name)
        print(f"check_route: {what} {count}")
        if count:
            misses.append(f"{count} {what}")
    print(f"check_route: {figure(lines, 'signal_nets')} signal nets, {figure(lines, 'macros')} macros")

    # Router violations left by the stage's last route, after repair in
    # the route stage and after each ECO route
    stage = re.escape(args.stage)
    match = re.findall(rf"^(?:route_end: (\d+) markers left after repair"
                       rf"|{stage}: \d+ nets routed again, (\d+) router violations)$", route, re.M)
    if not match:
        sys.exit("check_route: no violation count in the route log")
    violations = int("".join(match[-1]))
    print(f"check_route: router violations {violations}")
    if violations and PENDING_KEYS["violations"] not in pending:
        misses.append(f"{violations} router violations, not in signoff/pending")

    # Slack of the routed stage at both corners
    slacks = re.findall(rf"^{stage}: (slow|fast) setup WNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps", route, re.M)
    if len(slacks) != 2:
        sys.exit("check_route: no slack of both corners in the route log")
    for corner, setup, hold in slacks:
        print(f"check_route: {corner} setup WNS {setup} ps, hold WNS {hold} ps")
        if (float(setup) < 0 or float(hold) < 0) and PENDING_KEYS["slack"] not in pending:
            misses.append(f"negative slack at {corner} (setup {setup}, hold {hold} ps), not in signoff/pending")

    for miss in misses:
        print(f"check_route: MISS {miss}")
    if misses:
        sys.exit(f"check_route: {len(misses)} misses")
    print("check_route: pass")


if __name__ == "__main__":
    main()
