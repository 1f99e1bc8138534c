# ----------------------------------------------------------------------
# netlist_edit.py   netlist copy for eqcheck, with edits
# ----------------------------------------------------------------------
# A dropped cell must have no connection, so that no cell with a function
# leaves the netlist under a pattern that is too wide.

import argparse
import fnmatch
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
              "assign", "supply0", "supply1", "tri", "wand", "wor"}


def split_statements(text):
    """Splits the text at each semicolon outside escaped names and comments."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if text.startswith("//", index):
            index = text.find("\n", index)
            if index < 0:
                index = length
            continue
        if text.startswith("/*", index):
            index = text.find("*/", index)
            index = length if index < 0 else index + 2
            continue
        if char == ";":
            statements.append(text[start:index + 1])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def strip_comments(statement):
    statement = re.sub(r"/\*.*?\*/", " ", statement, flags=re.S)
    return re.sub(r"//[^\n]*", " ", statement)


def first_words(statement):
    """Keyword or master, and instance name, of a statement."""
    words = re.match(r"\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")?",
                     strip_comments(statement), flags=re.S)
    if not words:
        return None, None
    return words.group(1).strip(), (words.group(2) or "").strip()


def names_port(text, port):
    return re.search(r"(?<![\w$\\.])" + re.escape(port) + r"(?![\w$])", text) is not None


# Edits
def remove_port(statements, port, counts):
    pattern_connection = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(" + re.escape(port)
                                    + r"(?:\s*\[[^\]]*\])?)\s*\)")
    for number, statement in enumerate(statements):
        if not names_port(strip_comments(statement), port):
            continue
        keyword, _ = first_words(statement)
        if keyword == "module":
            header = re.sub(r",\s*" + re.escape(port) + r"(?![\w$])", "", statement, count=1)
            if header == statement:
                header = re.sub(r"(?<=\()\s*" + re.escape(port) + r"\s*,", "", statement, count=1)
            if header == statement:
                sys.exit(f"netlist_edit: port {port} not found in the module header")
            statements[number] = header
            counts["header"] += 1
        elif keyword in ("output", "wire"):
            body = strip_comments(statement)
            names = re.sub(r"^\s*" + keyword + r"\s*(\[[^\]]*\])?", "", body).strip().rstrip(";").split(",")
            if [name.strip() for name in names] != [port]:
                sys.exit(f"netlist_edit: declaration shares {port} with other names: {body.strip()}")
            statements[number] = ""
            counts["declaration" if keyword == "output" else "wire"] += 1
        elif keyword == "assign":
            left = strip_comments(statement).split("=", 1)[0]
            if not names_port(left, port):
                sys.exit(f"netlist_edit: {port} is read by {statement.strip()}")
            statements[number] = ""
            counts["assign"] += 1
        else:
            edited, cut = pattern_connection.subn(lambda match: f".{match.group(1)}()", statement)
            if names_port(strip_comments(edited), port):
                sys.exit(f"netlist_edit: {port} is joined in a way not handled: {statement.strip()[:200]}")
            statements[number] = edited
            counts["connection"] += cut


def drop_cells(statements, patterns, counts):
    for number, statement in enumerate(statements):
        master, name = first_words(statement)
        if master is None or master in KEYWORDS or not name:
            continue
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        body = strip_comments(statement)
        if re.search(r"\.\s*" + IDENTIFIER + r"\s*\(\s*[^)\s]", body):
            sys.exit(f"netlist_edit: {master} {name} has a connection and is kept out of the drop")
        statements[number] = ""
        counts[master] = counts.get(master, 0) + 1


def mutate(statements, swap, skip):
    old_master, new_master = swap.split("=")
    seen = 0
    for number, statement in enumerate(statements):
        master, name = first_words(statement)
        if master != old_master:
            continue
        if seen < skip:
            seen += 1
            continue
        statements[number] = statement.replace(old_master, new_master, 1)
        return name
    sys.exit(f"netlist_edit: no instance of {old_master} to change")


def find_instance(statements, wanted):
    for number, statement in enumerate(statements):
        master, name = first_words(statement)
        if master is None or master in KEYWORDS or not name:
            continue
        if name.lstrip("\\") == wanted:
            return number
    sys.exit(f"netlist_edit: no instance {wanted}")


def pin_pattern(pin):
    return re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(" + IDENTIFIER + r"|[^()\s]+)\s*\)")


def borrow_pin(statements, borrow):
    """Moves one pin to the net of another instance's pin."""
    target, source = borrow.split("=")
    target_inst, target_pin = target.rsplit(":", 1)
    source_inst, source_pin = source.rsplit(":", 1)
    source_match = pin_pattern(source_pin).search(statements[find_instance(statements, source_inst)])
    if not source_match:
        sys.exit(f"netlist_edit: {source_inst} has no connection on {source_pin}")
    net = source_match.group(1).strip()
    number = find_instance(statements, target_inst)
    target_match = pin_pattern(target_pin).search(statements[number])
    if not target_match:
        sys.exit(f"netlist_edit: {target_inst} has no connection on {target_pin}")
    old = target_match.group(1).strip()
    if old == net:
        sys.exit(f"netlist_edit: {target_inst}:{target_pin} is already on {net}")
    statement = statements[number]
    net_text = net + " " if net.startswith("\\") else net
    statements[number] = (statement[:target_match.start()] + f".{target_pin}({net_text})"
                          + statement[target_match.end():])
    return old, net


def main():
    parser = argparse.ArgumentParser(description="netlist copy with edits")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", nargs="*", default=[])
    parser.add_argument("--mutate", help="OLD=NEW master of one instance")
    parser.add_argument("--skip", type=int, default=0, help="instances of OLD passed over first")
    parser.add_argument("--borrow-pin", help="INST:PIN=INST2:PIN2, INST's PIN moved to the net of "
                        "INST2's PIN2")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") > 1:
        sys.exit("netlist_edit: more than one module, a flat netlist is expected")
    statements = split_statements(text)

    for port in arguments.remove_port:
        counts = {"header": 0, "declaration": 0, "assign": 0, "wire": 0, "connection": 0}
        remove_port(statements, port, counts)
        if counts["header"] != 1 or counts["declaration"] != 1:
            sys.exit(f"netlist_edit: port {port}: {counts}")
        print(f"netlist edit: port {port} removed, {counts['connection']} pins and "
              f"{counts['assign']} assigns cut")

    if arguments.drop_cells:
        dropped = {}
        drop_cells(statements, arguments.drop_cells, dropped)
        total = sum(dropped.values())
        listing = ", ".join(f"{master} {count}" for master, count in sorted(dropped.items()))
        print(f"netlist edit: {total} cells without function dropped ({listing})")

    if arguments.mutate:
        name = mutate(statements, arguments.mutate, arguments.skip)
        print(f"netlist edit: instance {name} changed {arguments.mutate.replace('=', ' to ')}")

    if arguments.borrow_pin:
        old, net = borrow_pin(statements, arguments.borrow_pin)
        print(f"netlist edit: {arguments.borrow_pin.split('=')[0]} moved from {old} to {net}")

    with open(arguments.output, "w") as handle:
        handle.write("".join(statements))


if __name__ == "__main__":
    main()
