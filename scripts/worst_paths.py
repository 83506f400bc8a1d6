#!/usr/bin/env python3
"""Worst setup path at SS and hold path at FF of each mode, from the sign-off's timing reports, with the units each
crosses, for the run record."""
import re
import sys
from pathlib import Path

CORNERS = {"setup": "SS", "hold": "FF"}
POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){2,4}[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not slack or not end:
            raise ValueError("%s: a path without slack or endpoint" % report)
        data = block.split("data arrival time")[0]
        data = data.split("input external delay")[-1] if "input external delay" in data else data
        start = block.split()[0]
        launched = "input external delay" in block.split("data arrival time")[0]
        units = []
        for line in data.splitlines():
            point = POINT.match(line)
            if not point:
                continue
            name = point.group(1).rsplit("/", 1)[0]
            launched = launched or name == start
            if not launched or name == point.group(1):
                continue
            unit = name.rsplit("/", 1)[0] if "/" in name else "top"
            if not units or units[-1] != unit:
                units.append(unit)
        yield float(slack.group(1)), start, end.group(1), units


def main():
    if len(sys.argv) != 2:
        print("usage: worst_paths.py SIGNOFF_OUT")
        return 1
    timing = Path(sys.argv[1]) / "timing"
    status = 0
    for mode in ("func", "shift"):
        for check, corner in CORNERS.items():
            report = timing / mode / corner / ("%s.rpt" % check)
            if not report.is_file():
                print("FAIL %s %s %s: no report %s" % (mode, check, corner, report))
                status = 1
                continue
            found = sorted(paths(report))
            if not found:
                print("FAIL %s %s %s: no path in %s" % (mode, check, corner, report))
                status = 1
                continue
            slack, start, end, units = found[0]
            print("WORST %s %s %s %.1f ps from %s to %s through %s" % (
                mode, check, corner, slack * 1000, start, end, " > ".join(units) or "top"))
    return status


if __name__ == "__main__":
    sys.exit(main())
