#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

# Shortest run length that can still stall one packer (lane 0, level 0, lane 1 idle). Records arrive at the fastest
# byte completion the coder allows, a shift of 5 on every decision. After a release the partial byte holds at most
# 4 bits. After a flush the next block starts from 0 bits with an empty cache, so its first completed byte fills the
# cache and records follow from the second on.
parser = argparse.ArgumentParser()
parser.add_argument("qmodel")
parser.add_argument("work")
parser.add_argument("--depth", type=int, required=True)
parser.add_argument("--drain", type=int, default=1)
parser.add_argument("--mask", action="store_true", help="the mask drain of the RTL instead of --drain")
parser.add_argument("--longest", type=int, default=80)
arguments = parser.parse_args()
drain_name = "mask" if arguments.mask else str(arguments.drain)
records_path = os.path.join(arguments.work, f"worst_d{arguments.depth}_{drain_name}.txt")


def token(record=-1, last=0, tail=-1):
    return f"{record} -1 -1 -1 -1 -1 -1 -1 {last} {tail} -1 -1 -1 -1 -1 -1 -1\n"


def schedule(kind, length, alignment, delay):
    lines = []

    # single-byte records to set the assembly fill
    for _ in range(alignment):
        lines.append(token(0))
        lines += [token()] * 15
    lines += [token()] * 20

    if kind == "release":
        lines.append(token(length))
        bits, completed = 4, 1
    else:
        lines.append(token(last=1, tail=length))
        bits, completed = 0, 0
    for decision in range(1, 40):
        if decision <= delay:
            lines.append(token())
            continue
        bits += 5
        if bits >= 8:
            bits -= 8
            completed += 1
            lines.append(token(0) if completed >= 2 else token())
        else:
            lines.append(token())

    lines += [token()] * 60
    lines.append(token(last=1, tail=0))
    return lines


def stalls(lines, ideal):
    with open(records_path, "w") as records:
        records.writelines(lines)
    command = [arguments.qmodel, "-r", records_path, "-d", str(arguments.depth)]
    command += ["-m"] if arguments.mask else ["-n", str(arguments.drain)]
    if ideal:
        command.append("-i")
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        fields = dict(field.split("=", 1) for field in line.split()[1:])
        if line.startswith("LANE ") and fields.get("lane") == "0":
            return int(fields["stall_cycles"])
    sys.exit(f"worst_case.py: no lane 0 line from {' '.join(command)} (exit {result.returncode})\n{result.stderr}")


def shortest(kind, ideal):
    for length in range(arguments.longest):
        for alignment in range(8):
            for delay in range(3):
                if stalls(schedule(kind, length, alignment, delay), ideal):
                    return str(length)
    return "none"


for ideal in (True, False):
    release = shortest("release", ideal)
    tail = shortest("tail", ideal)
    print(f"WORST depth={arguments.depth} drain={drain_name} staging={'ideal' if ideal else 'rtl'} "
          f"release_min={release} tail_min={tail}")
