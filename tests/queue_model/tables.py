#!/usr/bin/env python3
import sys

# Pending run length per record, by level, from the HIST lines of qmodel runs given as NAME=OUTPUT
if len(sys.argv) < 2:
    sys.exit("usage: tables.py NAME=OUTPUT ...")

for argument in sys.argv[1:]:
    name, path = argument.split("=", 1)
    header = None
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "HIST":
            continue
        if fields[2] == "level":
            header = fields[3:]
        else:
            rows[(fields[1], int(fields[2]))] = fields[3:]

    kinds = ("release", "tail")
    if header is None or any(len(rows.get((kind, level), [])) != len(header) for kind in kinds for level in range(8)):
        sys.exit(f"tables.py: incomplete HIST lines in {path}")

    print(f"RUNS {name}: records by pending run length (release records, then flush tails)")
    print("RUNS level kind    " + " ".join(f"{bin:>8}" for bin in header))
    for level in range(8):
        for kind in kinds:
            print(f"RUNS {level:>5} {kind:<7} " + " ".join(f"{value:>8}" for value in rows[(kind, level)]))
