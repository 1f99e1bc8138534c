# ----------------------------------------------------------------------
# check.py   one eqcheck run on a copy of a netlist
# ----------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so the work folder is resolved to its real path and the
# inputs go into in/ below it.
#
# The golden is the RTL (--rtl, through gatesyn's reference) or an earlier
# netlist of the same layout (--golden), which gets the same edits as the
# candidate.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE       = os.path.dirname(os.path.abspath(__file__))
EXIT_TEXT  = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
              4: "job, library or golden refused", 5: "could not run"}
TIME_LIMIT = 900


def run(command, log, cwd=None, limit=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def fail(name, text):
    print(f"equivalence {name}: FAIL, {text}")
    sys.exit(1)


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def edit(name, source, target, ports, cells, extra, log):
    command = [sys.executable, os.path.join(HERE, "netlist_edit.py"), source, target]
    for port in ports:
        command += ["--remove-port", port]
    if cells:
        command += ["--drop-cells"] + cells
    status = run(command + extra, log)
    with open(log) as handle:
        sys.stdout.write(handle.read())
    if status != 0:
        fail(name, f"netlist copy of {source} not written")


def main():
    parser = argparse.ArgumentParser(description="eqcheck of one netlist")
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--golden", help="netlist taken as golden in place of the RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--stages", help="folder of the synthesis stages, used as hints")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--drop-cells", nargs="*", default=[])
    parser.add_argument("--mutate", help="OLD=NEW master of one instance, for a bad input")
    parser.add_argument("--borrow-pin", help="INST:PIN=INST2:PIN2, one pin moved to another's net, "
                        "for a bad input")
    parser.add_argument("--expect", type=int, default=0)
    parser.add_argument("--expect-reason", help="reason code that the report must give, for a bad input")
    parser.add_argument("--expect-detail", help="pattern (Python re) that the reason's detail must match, for a bad input")
    arguments = parser.parse_args()
    name = arguments.name

    if bool(arguments.rtl) == bool(arguments.golden):
        fail(name, "give either --rtl or --golden")
    golden_files = arguments.rtl or [arguments.golden]
    for path in [arguments.netlist, arguments.job] + golden_files + arguments.lib:
        if not os.path.isfile(path):
            fail(name, f"missing input {path}")

    # Work folder and inputs
    work   = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Golden: the RTL's reference, or a copy of an earlier netlist
    if arguments.rtl:
        reference = os.path.join(inputs, f"{arguments.top}_ref.v")
        command = ["gatesyn", "ref", "--top", arguments.top, "--threads", "2",
                   "-o", reference, "--findings", reference + ".findings"]
        for lib in arguments.lib:
            command += ["--lib", lib]
        for box in arguments.blackbox:
            command += ["--blackbox", box]
        for port in arguments.remove_port:
            command += ["--remove-port", port]
        status = run(command + arguments.rtl, os.path.join(work, "reference.log"))
        if status != 0 or not os.path.isfile(reference + ".boxes"):
            fail(name, f"reference not written (exit {status}, see reference.log)")
        with open(reference + ".findings") as handle:
            kinds = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        if "stop" in kinds:
            fail(name, "reference stopped (findings: stop)")
        for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case"):
            if kind in kinds:
                print(f"equivalence {name}: reference findings name {kind} {kinds.count(kind)} times")
        golden = [reference, reference + ".boxes"]
    else:
        copy = os.path.join(inputs, "golden_" + os.path.basename(arguments.golden))
        if os.path.basename(copy) == os.path.basename(arguments.netlist):
            fail(name, "golden and candidate copies would share a name")
        edit(name, arguments.golden, copy, arguments.remove_port, arguments.drop_cells, [],
             os.path.join(work, "golden_edit.log"))
        golden = [copy]

    # Candidate: a copy of the netlist, with the bad input's edit if any
    candidate = os.path.join(inputs, os.path.basename(arguments.netlist))
    extra = []
    if arguments.mutate:
        extra += ["--mutate", arguments.mutate]
    if arguments.borrow_pin:
        extra += ["--borrow-pin", arguments.borrow_pin]
    edit(name, arguments.netlist, candidate, arguments.remove_port, arguments.drop_cells, extra,
         os.path.join(work, "netlist_edit.log"))
    candidate_files = [candidate] + golden[1:]

    # Hints
    hints = None
    if arguments.stages:
        if os.path.isfile(os.path.join(arguments.stages, "ladder.txt")):
            hints = os.path.join(inputs, "stages")
            try:
                shutil.copytree(arguments.stages, hints, copy_function=os.link)
            except OSError:
                shutil.rmtree(hints, ignore_errors=True)
                shutil.copytree(arguments.stages, hints)
        else:
            print(f"equivalence {name}: no stages in {arguments.stages}, run without hints")

    # Job
    relative = lambda path: os.path.relpath(path, work)
    job = os.path.join(work, "job.yaml")
    with open(arguments.job) as handle:
        template = handle.read()
    with open(job, "w") as handle:
        handle.write(template.rstrip() + "\n\n# Inputs\n")
        handle.write("input_paths:\n")
        handle.write(f"  - {quoted([relative(path) for path in golden])}\n")
        handle.write(f"  - {quoted([relative(path) for path in candidate_files])}\n")
        handle.write(f"verilog_design1_top: {arguments.top}\n")
        handle.write(f"verilog_design2_top: {arguments.top}\n")
        handle.write(f"liberty_files: {quoted(arguments.lib)}\n")
        if hints:
            handle.write(f"hints: {quoted([relative(hints)])}\n")
        handle.write(f"report_json: {name}.report.json\n")
        handle.write(f"log_file: {name}.eqcheck.log\n")

    # Run
    start  = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"),
                 cwd=work, limit=TIME_LIMIT)
    wall   = time.time() - start
    if status is None:
        fail(name, f"eqcheck stopped after {TIME_LIMIT} s")

    verdict = ""
    with open(os.path.join(work, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    report_file = os.path.join(work, f"{name}.report.json")
    report = {}
    if os.path.isfile(report_file):
        with open(report_file) as handle:
            report = json.load(handle)

    print(f"equivalence {name}: exit {status} ({EXIT_TEXT.get(status, 'unknown')}) in {wall:.0f} s")
    print(f"equivalence {name}: {verdict or 'no verdict line, see eqcheck.out'}")
    for difference in report.get("comparison", {}).get("differences", [])[:4]:
        print(f"equivalence {name}: difference {json.dumps(difference)[:300]}")

    if status != arguments.expect:
        fail(name, f"exit {status} where {arguments.expect} is expected")
    expected_verdict = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "INCONCLUSIVE"}.get(arguments.expect)
    if report.get("verdict") != expected_verdict:
        fail(name, f"report verdict {report.get('verdict')} where {expected_verdict} is expected")
    reasons = {str(reason.get("code")): str(reason.get("detail", "")) for reason in report.get("reasons", [])}
    for code, detail in reasons.items():
        print(f"equivalence {name}: reason {code}: {detail[:200]}")
    if arguments.expect_reason:
        if arguments.expect_reason not in reasons:
            fail(name, f"reason {arguments.expect_reason} not in the report")
        if arguments.expect_detail and not re.search(arguments.expect_detail, reasons[arguments.expect_reason]):
            fail(name, f"reason {arguments.expect_reason} without '{arguments.expect_detail}'")
    print(f"equivalence {name}: PASS")


if __name__ == "__main__":
    main()
