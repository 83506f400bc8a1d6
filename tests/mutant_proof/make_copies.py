#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

WRITE = re.compile(r"\bif\s*\(\s*push_first\s*&\s*\(\s*tail_q\s*==\s*[^;\n]*?\(\s*entry\s*\)\s*\)\s*\)\s*begin\b")
SECOND = re.compile(r"\s*else\s+if\s*\(\s*push_second\s*&\s*\(\s*tail_second\s*==\s*[^;\n]*?\(\s*entry\s*\)\s*\)\s*\)"
                    r"\s*begin\b")
CLEAR = re.compile(r"\bentry_ones_q\s*\[\s*entry\s*\]\s*<=\s*1'b0\s*;")
ONES = re.compile(r"\bentry_ones_q\s*\[\s*entry\s*\]\s*<=\s*([^;]+);")
MODULE = re.compile(r"\bmodule\s+ace_packer\b")
DEPTH = re.compile(r"\blocalparam\s+int\s+DEPTH\s*=\s*(\d+)\s*;")
PLUSARGS = re.compile(r"^  logic\s+mutant_here;\n  string mutant_path;\n\n  initial begin\n.*?\n  end\n", re.M | re.S)
TOKEN = re.compile(r"\b(begin|end)\b")


def fail(message):
    print("make_copies: " + message)
    sys.exit(1)


def only(pattern, text, what, start=0, end=None):
    found = list(pattern.finditer(text, start, len(text) if end is None else end))
    if len(found) != 1:
        fail("%d matches of %s, expected exactly 1" % (len(found), what))
    return found[0]


def block_end(text, start):
    depth = 1
    for token in TOKEN.finditer(text, start):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return token.end()
    fail("no end for the begin at offset %d" % start)


def rename(text, name):
    found = only(MODULE, text, "'module ace_packer'")
    return text[:found.start()] + "module " + name + text[found.end():]


# SECOND WRITE OF THE ONES BIT
# Returns the span of 'entry_ones_q[entry] <= 1'b0;' in the closing record write, and the value of the first write.
def second_clear(text):
    first = only(WRITE, text, "the queue write 'if (push_first & (tail_q == ...(entry))) begin'")
    first_end = block_end(text, first.end())
    value = only(ONES, text, "the ones bit write under push_first", first.end(), first_end).group(1).strip()
    second = SECOND.match(text, first_end)
    if not second:
        fail("the push_first write is not followed by 'else if (push_second & (tail_second == ...(entry))) begin'")
    second_end = block_end(text, second.end())
    clear = only(CLEAR, text, "'entry_ones_q[entry] <= 1'b0;' under push_second", second.end(), second_end)
    return clear, value


def narrow(text):
    clear, value = second_clear(text)
    return text[:clear.start()] + "entry_ones_q[entry]   <= %s;" % value + text[clear.end():]


def held(text, entry, depth):
    if not 0 <= entry < depth:
        fail("entry %d is outside the queue of %d" % (entry, depth))
    clear, _ = second_clear(text)
    return (text[:clear.start()] + "if (entry != %d) entry_ones_q[entry] <= 1'b0;" % entry + text[clear.end():])


# The instance select of the simulation copy reads a plusarg, so the mutant is switched on for good instead.
def every_cycle(source, folder):
    built = folder / "every_cycle_sim.sv"
    done = subprocess.run([sys.executable, str(Path(__file__).parent.parent / "queue_records" / "mutate.py"),
                           str(source), str(built)], capture_output=True, text=True)
    print(done.stdout.strip())
    if done.returncode != 0 or not built.is_file():
        fail("mutate.py failed: " + done.stdout.strip() + done.stderr.strip())
    text = built.read_text()
    select = only(PLUSARGS, text, "the plusarg instance select of mutate.py")
    return text[:select.start()] + "  wire mutant_here = 1'b1;\n" + text[select.end():]


def main():
    if len(sys.argv) != 4:
        fail("usage: make_copies.py narrow|held=ENTRY|every_cycle PACKER.sv OUT.sv")
    variant, source, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    depth = int(only(DEPTH, text, "'localparam int DEPTH = N;'").group(1))

    if variant == "narrow":
        mutant = narrow(text)
    elif re.fullmatch(r"held=\d+", variant):
        mutant = held(text, int(variant.split("=")[1]), depth)
    elif variant == "every_cycle":
        mutant = every_cycle(source, out.parent)
    else:
        fail("unknown variant " + variant)
    if mutant == text:
        fail("variant %s left the source unchanged" % variant)

    out.write_text("`define PACKER_DEPTH %d\n\n" % depth + rename(text, "ace_packer_original") + "\n"
                   + rename(mutant, "ace_packer_mutant"))
    print("make_copies: %s variant of %s in %s, queue of %d" % (variant, source, out, depth))


main()
