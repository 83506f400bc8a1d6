#!/usr/bin/env python3
import os
import sys

INPUTS = ["rst", "advance", "w1_valid", "w1_first", "w1_last", "w1_nobyte", "carry", "shift", "bits", "low",
          "settled", "byte_ready", "run_close", "fill"]
OUTPUTS = ["byte_valid", "byte_data", "byte_last", "run_valid", "run_stop", "stall_request", "busy"]
WIDE = {"shift", "bits", "low", "fill", "byte_data", "run_stop"}


def fail(message):
    print("show_trace: " + message)
    sys.exit(1)


# Top-level signals of the miter, as {name: {time: bits}}
def read_vcd(path):
    codes, values, scopes, time = {}, {}, [], 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and len(scopes) <= 1:
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0][0] in "bB" and len(words) == 2 and words[1] in codes:
            values.setdefault(codes[words[1]], {})[time] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            values.setdefault(codes[words[0][1:]], {})[time] = words[0][0]
    return values


def sample(changes, time):
    known = [at for at in changes if at <= time]
    if not known:
        return None
    bits = changes[max(known)]
    return int(bits, 2) if set(bits) <= {"0", "1"} else bits


def main():
    if len(sys.argv) != 2:
        fail("usage: show_trace.py TRACE.vcd")
    if not os.path.isfile(sys.argv[1]):
        fail("no trace " + sys.argv[1])
    values = read_vcd(sys.argv[1])
    wanted = INPUTS + ["original_" + name for name in OUTPUTS] + ["mutant_" + name for name in OUTPUTS]
    missing = [name for name in wanted if name not in values]
    if missing:
        fail("no %s in %s" % (", ".join(missing), sys.argv[1]))
    if "smt_step" not in values:
        fail("no smt_step in %s" % sys.argv[1])
    steps = max(int(bits, 2) for bits in values["smt_step"].values()) + 1

    print("step  " + " ".join("%-10s" % name for name in INPUTS + OUTPUTS))
    for step in range(steps):
        fields, differs = [], []
        for name in INPUTS:
            value = sample(values[name], 10 * step)
            fields.append(("%x" if name in WIDE else "%s") % value if isinstance(value, int) else str(value))
        for name in OUTPUTS:
            original = sample(values["original_" + name], 10 * step)
            mutant = sample(values["mutant_" + name], 10 * step)
            form = "%02x" if name in WIDE else "%s"
            if original == mutant:
                fields.append(form % original)
            else:
                fields.append((form + "/" + form + "*") % (original, mutant))
                differs.append(("step %d: %s is " + form + " in the original and " + form + " in the mutant")
                               % (step, name, original, mutant))
        print("%4d  " % step + " ".join("%-10s" % field for field in fields))
        if differs:
            print("\n".join(differs))
            return
    fail("no output differs in the %d steps of %s" % (steps, sys.argv[1]))


main()
