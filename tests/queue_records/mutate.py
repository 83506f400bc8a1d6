#!/usr/bin/env python3
import re
import sys

WRITE = re.compile(r"\bif\s*\(\s*push_first\s*&\s*\(\s*tail_q\s*==\s*[^;\n]*?\(\s*entry\s*\)\s*\)\s*\)\s*begin\b")
ONES = re.compile(r"\bentry_ones_q\s*\[\s*entry\s*\]\s*<=\s*([^;]+);")
POP = re.compile(r"\bif\s*\(\s*pop\s*\)\s*begin\b")
DRAIN_ONES = re.compile(r"\bones_q\s*<=\s*head_ones\s*;")
TOKEN = re.compile(r"\b(begin|end)\b")


def fail(message):
    print("mutate: " + message)
    sys.exit(1)


# Position just past the end that closes the begin ending at start.
def block_end(text, start):
    depth = 1
    for token in TOKEN.finditer(text, start):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return token.end()
    fail("no end for the begin at offset %d" % start)


# Position just past the closing parenthesis of the one opening at start.
def paren_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("no closing parenthesis for the one at offset %d" % start)


# Position just past the last else branch of the if chain whose first branch ends at start. An override placed
# there comes after every branch, and the last assignment in the block wins.
def chain_end_after(text, start):
    chain_end = start
    while True:
        follow = re.compile(r"\s*else\b\s*").match(text, chain_end)
        if not follow:
            break
        position = follow.end()
        if re.compile(r"if\b\s*").match(text, position):
            position = re.compile(r"if\b\s*").match(text, position).end()
            if text[position] != "(":
                fail("else if without a condition at offset %d" % position)
            position = paren_end(text, position)
        opening = re.compile(r"\s*begin\b").match(text, position)
        if not opening:
            fail("an else branch has no begin, at offset %d" % position)
        chain_end = block_end(text, opening.end())
    return chain_end


def main():
    arguments = sys.argv[1:]
    drain_too = arguments[:1] == ["--drain"]
    if drain_too:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: mutate.py [--drain] PACKER.sv OUT.sv")
    source, target = arguments
    text = open(source).read()

    # WRITE CONDITION
    matches = list(WRITE.finditer(text))
    if len(matches) != 1:
        fail("%d queue writes of the form 'if (push_first & (tail_q == ...(entry))) begin' in %s, expected 1"
             % (len(matches), source))
    write = matches[0]
    line = text.count("\n", 0, write.start()) + 1
    branch_end = block_end(text, write.end())
    values = ONES.findall(text, write.end(), branch_end)
    if len(values) != 1:
        fail("%d writes of entry_ones_q[entry] under the queue write condition, expected 1" % len(values))
    value = values[0].strip()

    # DRAIN COPY
    # With --drain the copy that the drain takes of the head's ones bit, when the first byte leaves, is rewritten
    # too, so a record loses its ones bit wherever it is held until its run is out.
    where = "the queue write at line %d" % line
    if drain_too:
        drains = [match for match in POP.finditer(text)
                  if len(DRAIN_ONES.findall(text, match.end(), block_end(text, match.end()))) == 1]
        if len(drains) != 1:
            fail("%d blocks 'if (pop) begin' with 'ones_q <= head_ones;' in %s, expected 1" % (len(drains), source))
        drain = drains[0]
        where += " and the drain copy at line %d" % (text.count("\n", 0, drain.start()) + 1)
        drain_end = chain_end_after(text, block_end(text, drain.end()))
        line_start = text.rfind("\n", 0, drain.start()) + 1
        override = "\n%sif (mutant_here) ones_q <= %s;" % (text[line_start:drain.start()], value)
        text = text[:drain_end] + override + text[drain_end:]
    written = "entry_ones_q and ones_q" if drain_too else "entry_ones_q"

    # END OF THE IF CHAIN
    chain_end = chain_end_after(text, branch_end)

    line_start = text.rfind("\n", 0, write.start()) + 1
    indent = text[line_start:write.start()]
    override = "\n%sif (mutant_here) entry_ones_q[entry] <= %s;" % (indent, value)
    text = text[:chain_end] + override + text[chain_end:]

    # INSTANCE SELECT
    # The instance path comes from +mutant= at run time, so one build serves any instance.
    always = text.rfind("always_ff", 0, write.start())
    if always < 0:
        fail("no always_ff before the queue write")
    always = text.rfind("\n", 0, always) + 1
    declaration = (
        "  logic  mutant_here;\n"
        "  string mutant_path;\n"
        "\n"
        "  initial begin\n"
        "    mutant_here = 1'b0;\n"
        "    if ($value$plusargs(\"mutant=%s\", mutant_path))\n"
        "      mutant_here = mutant_path == $sformatf(\"%m\");\n"
        "    if (mutant_here)\n"
        "      $display(\"MUTANT %m " + written + " written every cycle with " + value.replace('"', "'") + "\");\n"
        "  end\n"
        "\n"
    )
    text = text[:always] + declaration + text[always:]

    open(target, "w").write(text)
    print("mutate: %s <= %s on every cycle, %s of %s" % (written, value, where, source))


main()
