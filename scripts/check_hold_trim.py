#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_hold_trim.py   put-back test of the ECO hold trim
# ----------------------------------------------------------------------

import re
import sys

SCENES = {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")}

RECHECK = re.compile(r"^5_3_eco: hold trim, (func|shift) (slow|typical|fast), (\d+) ends of changed cells, "
                     r"least hold slack (\S+) ps, (\d+) under (\S+) ps$")
MISSED = re.compile(r"^5_3_eco: hold trim, (\d+) ends missed, (\d+) changes to undo")
PUT_BACK = re.compile(r"^5_3_eco: hold trim, (\d+) cells put back, (\d+) given their size back$")


class CheckError(Exception):
    pass


def read_log(path):
    rounds = [{}, {}]
    missed = None
    put_back = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if match := RECHECK.match(line):
                scene = (match.group(1), match.group(2))
                index = 0 if missed is None else 1
                if scene in rounds[index]:
                    raise CheckError(f"scene {scene[0]} {scene[1]} read twice in one recheck")
                rounds[index][scene] = int(match.group(5))
            elif match := MISSED.match(line):
                missed = (int(match.group(1)), int(match.group(2)))
            elif match := PUT_BACK.match(line):
                put_back = int(match.group(1)) + int(match.group(2))
    return rounds, missed, put_back


def main():
    if len(sys.argv) != 2:
        print("usage: check_hold_trim.py LOG", file=sys.stderr)
        return 2
    try:
        rounds, missed, put_back = read_log(sys.argv[1])
        for index, name in ((0, "first"), (1, "second")):
            absent = SCENES - set(rounds[index])
            if absent:
                raise CheckError(f"{name} recheck has no line for " + ", ".join(" ".join(s) for s in sorted(absent)))
        if missed is None or put_back is None:
            raise CheckError("no put-back session in the log")
        first = sum(rounds[0].values())
        second = sum(rounds[1].values())
        failures = []
        if first == 0:
            failures.append("the trim judged alone left no hold miss")
        if put_back == 0:
            failures.append("the put-back changed no cell")
        if second != 0:
            failures.append(f"{second} hold misses left after the put-back")
    except (OSError, CheckError) as error:
        print(f"check_hold_trim: MISS {error}")
        return 1
    for failure in failures:
        print(f"check_hold_trim: MISS {failure}")
    if failures:
        return 1
    print(f"check_hold_trim: {first} hold misses before the put-back, {put_back} cells put back or resized, "
          f"{second} misses after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
