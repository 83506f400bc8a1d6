#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MARGIN = 16


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def tokenize(text):
    text = COMMENT.sub(blank, text)
    return [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
# Pin directions come from the same models that are simulated.
def read_directions(files):
    directions = {}
    for file in files:
        text = COMMENT.sub(blank, Path(file).read_text(errors="replace"))
        for body in re.finditer(r"\bmodule\s+([^\s;(#]+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for part in (body.group(2) or "", body.group(3)):
                pieces = re.split(r"\b(input|output|inout)\b", part)
                for direction, declaration in zip(pieces[1::2], pieces[2::2]):
                    names = re.sub(r"\b(reg|wire|logic|signed)\b|\[[^\]]*\]", " ", declaration.split(";")[0])
                    for name in re.findall(r"[A-Za-z_]\w*", names):
                        pins[name] = direction
            directions[body.group(1)] = pins
    return directions


def cell_kind(cell):
    name = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)
    for pattern, kind in (
        (r"^SDF[HL]x", "scan_flop"),
        (r"^DFF", "flop"),
        (r"^(DLL|DHL)x", "latch"),
        (r"^ICGx", "gate"),
        (r"^(BUFx|HB\dxp|CKBUF)", "buffer"),
        (r"^(INVx|CKINVDCx)", "inverter"),
        (r"^TIE(LO|HI)", "tie"),
    ):
        if re.match(pattern, name):
            return kind
    return "logic"


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.text = Path(path).read_text(errors="replace")
        self.tokens = tokenize(self.text)
        self.directions = directions
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.problems = []
        self.parse()
        self.connect()

    def parse(self):
        tokens = self.tokens
        modules = [index for index, token in enumerate(tokens) if token[0] == "module"]
        if not modules:
            raise SystemExit("netlist: no module found")
        names = [tokens[index + 1][0] for index in modules]
        top = modules[names.index("ace")] if "ace" in names else modules[-1]
        if len(modules) > 1:
            self.problems.append("netlist holds %d modules, only %s is traced" % (len(modules), tokens[top + 1][0]))
        self.defined = set(names)
        position = top
        while tokens[position][0] != ";":
            position += 1
        position += 1
        self.assigns = []
        while position < len(tokens) and tokens[position][0] != "endmodule":
            statement = []
            while tokens[position][0] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if statement:
                self.statement(statement)

    def statement(self, statement):
        word = statement[0][0]
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            body = [token[0] for token in statement[1:]]
            width = None
            if body and body[0] in ("wire", "reg", "logic"):
                body = body[1:]
            if body and body[0] == "[":
                closing = body.index("]")
                width = (int(body[1]), int(body[3]))
                body = body[closing + 1:]
            for name in body:
                if name == ",":
                    continue
                name = plain(name)
                if width:
                    self.ranges[name] = width
                if word in ("input", "output", "inout"):
                    self.ports[name] = word
            return
        if word == "assign":
            split = [token[0] for token in statement].index("=")
            self.assigns.append((self.expression(statement[1:split]), self.expression(statement[split + 1:])))
            return
        cell = plain(word)
        position = 1
        if statement[position][0] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position][0] == "(":
                    depth += 1
                elif statement[position][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = plain(statement[position][0])
        position += 2
        pins = {}
        spans = {}
        while position < len(statement):
            if statement[position][0] == ".":
                pin = plain(statement[position + 1][0])
                start = position + 3
                depth = 1
                end = start
                while depth:
                    if statement[end][0] == "(":
                        depth += 1
                    elif statement[end][0] == ")":
                        depth -= 1
                    end += 1
                expression = statement[start:end - 1]
                pins[pin] = self.expression(expression)
                spans[pin] = (statement[start - 1][2], statement[end - 1][1])
                position = end
            else:
                position += 1
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans}

    def expression(self, tokens):
        words = [token[0] for token in tokens]
        if not words:
            return []
        if words[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token[0] in "{":
                    depth += 1
                elif token[0] == "}":
                    depth -= 1
                if token[0] == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        if "'" in words[0]:
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", words[0])
            size = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(size))]
        name = plain(words[0])
        if len(words) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]
        if len(words) >= 6 and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return ["%s[%s]" % (name, words[2])]

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def connect(self):
        for left, right in self.assigns:
            for target, source in zip(left, right):
                target, source = self.find(target), self.find(source)
                if target != source:
                    if target.startswith("1'b"):
                        target, source = source, target
                    self.alias[target] = source
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.expression([(name, 0, 0)]):
                    self.driver[self.find(bit)] = ("port", bit, None)
        for name, instance in self.instances.items():
            cell = instance["cell"]
            if cell in self.defined:
                self.problems.append("instance %s of module %s is not a cell, the netlist is not flat" % (name, cell))
            directions = self.directions.get(cell)
            if directions is None:
                self.problems.append("no model for cell %s (instance %s)" % (cell, name))
                directions = {}
            instance["kind"] = cell_kind(cell)
            for pin, bits in instance["pins"].items():
                bits = [self.find(bit) for bit in bits]
                instance["pins"][pin] = bits
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)

    def net(self, name, pin):
        bits = self.instances[name]["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# CHAIN TRACING
INVERTING = {"scan_flop", "inverter"}


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}

    def source(self, net, through_gates):
        """Follow a net back through buffers and inverters (and clock gates) to a port."""
        parity = 0
        seen = set()
        tree = None
        while True:
            if net is None:
                return None, parity, "an unconnected pin", tree
            if net.startswith("1'b"):
                return None, parity, "the constant %s" % net, tree
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, parity, "the undriven net %s" % net, tree
            if driver[0] == "port":
                return driver[1], parity, None, tree or driver[1]
            name = driver[1]
            instance = self.netlist.instances[name]
            if name in seen:
                return None, parity, "a loop at %s" % name, tree
            seen.add(name)
            if instance["kind"] in ("buffer", "inverter"):
                parity ^= instance["kind"] == "inverter"
                net = self.netlist.net(name, "A")
            elif through_gates and instance["kind"] == "gate":
                tree = tree or name
                net = self.netlist.net(name, "CLK")
            else:
                return None, parity, "%s (%s)" % (name, instance["cell"]), tree

    def clock(self, name):
        net = self.netlist.net(name, "CLK")
        if net not in self.clock_cache:
            port, parity, problem, tree = self.source(net, True)
            if port is not None and port not in ("clk", "cfg_clk"):
                problem = "port %s" % port
            self.clock_cache[net] = port, parity, problem, tree
        return self.clock_cache[net]

    def chain(self, index):
        """Walk from scan_out[index] back to scan_in[index]; return elements in shift order."""
        elements = []
        seen = set()
        net = self.netlist.find("scan_out[%d]" % index)
        while True:
            pin = "the scan input of %s" % elements[-1]["name"] if elements else "scan_out[%d]" % index
            if net is None or net.startswith("1'b"):
                return elements, "%s is tied to %s" % (pin, net or "nothing")
            driver = self.netlist.driver.get(net)
            if driver is None:
                return elements, "%s is on net %s, which has no driver" % (pin, net)
            if driver[0] == "port":
                if driver[1] == "scan_in[%d]" % index:
                    elements.reverse()
                    return elements, None
                return elements, "the chain starts at port %s" % driver[1]
            name = driver[1]
            if name in seen:
                return elements, "the chain loops at %s" % name
            seen.add(name)
            instance = self.netlist.instances[name]
            kind = instance["kind"]
            element = {"name": name, "cell": instance["cell"], "kind": kind}
            if kind == "scan_flop":
                port, parity, problem, tree = self.clock(name)
                element.update(clock=tree, clock_inverted=parity, clock_problem=problem)
                scan_enable, enable_parity, enable_problem, _ = self.source(self.netlist.net(name, "SE"), False)
                if scan_enable != "scan_en" or enable_parity:
                    element["enable_problem"] = enable_problem or "SE is driven by %s%s" % (
                        "inverted " if enable_parity else "", scan_enable)
                net = self.netlist.net(name, "SI")
            elif kind == "latch":
                port, parity, problem, tree = self.clock(name)
                element.update(clock=tree, clock_inverted=parity, clock_problem=problem)
                net = self.netlist.net(name, "D")
            elif kind in ("buffer", "inverter"):
                net = self.netlist.net(name, "A")
            elif re.match(r"^AND2x", instance["cell"]) and not any(e["kind"] == "scan_flop" for e in elements):
                # The output gate: scan_out is the chain end ANDed with scan_en, which is high in shift mode.
                # One input must come from scan_en without inversion; the chain continues on the other.
                sources = {pin: self.source(self.netlist.net(name, pin), False) for pin in ("A", "B")}
                enables = [pin for pin, found in sources.items() if found[0] == "scan_en" and not found[1]]
                if len(enables) != 1:
                    return elements, "the output gate %s (%s) has no single plain scan_en input" % (
                        name, instance["cell"])
                element["kind"] = "output_gate"
                net = self.netlist.net(name, "B" if enables[0] == "A" else "A")
            else:
                return elements, "the chain reaches %s (%s) from its pin %s" % (name, instance["cell"], driver[2])
            elements.append(element)


def latency(elements):
    """Cycles from scan_in to scan_out in half-period slots; slot 2k is the low phase of cycle k.

    Input changes in slot 0 and scan_out is strobed at the end of a low phase, so a rising-edge
    flop takes one cycle, and a latch passes its data as soon as it is transparent.
    """
    slot = 0
    for element in elements:
        if element["kind"] == "scan_flop":
            active = 1 if element["cell"].startswith("SDFH") else 0
            active ^= element["clock_inverted"]
            slot += 1
            while slot % 2 != active:
                slot += 1
        elif element["kind"] == "latch":
            transparent = 0 if element["cell"].startswith("DLL") else 1
            transparent ^= element["clock_inverted"]
            if slot % 2 != transparent:
                slot += 1
    return (slot + 1) // 2


# STIMULUS
def stimulus(longest, chains):
    phase = longest + MARGIN
    generator = random.Random(2718)
    walking = [1 << (cycle % chains) for cycle in range(phase)]
    noise = [generator.getrandbits(chains) for _ in range(phase)]
    return walking + noise


def bench(netlist, cycles, chains):
    held = {"clk": "test_clock", "cfg_clk": "test_clock", "scan_en": "1'b1", "rst_n": "1'b1",
            "cfg_rst_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port, direction in sorted(netlist.ports.items()):
        if port in held:
            connections.append("    .%s(%s)" % (port, held[port]))
        elif direction == "input":
            connections.append("    .%s('0)" % port)
    return """`timescale 1ns/10ps
module ace_scan_tb;

  reg test_clock = 1'b0;
  reg [%d:0] scan_in = '0;
  wire [%d:0] scan_out;
  reg [%d:0] pattern [0:%d];
  integer cycle;
  integer file;

  ace dut (
%s
  );

  always #5 test_clock = ~test_clock;

  // DRIVE AND STROBE
  initial begin
    $readmemb("stimulus.mem", pattern);
    file = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #3 $fdisplay(file, "%%b", scan_out);
      #6;
    end
    $fclose(file);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
""" % (chains - 1, chains - 1, chains - 1, cycles - 1, ",\n".join(connections), cycles)


def prepare(arguments):
    directions = read_directions(arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for problem in netlist.problems[:20]:
        print("FAIL netlist: %s" % problem)
    missing = [port for port in ("clk", "cfg_clk", "scan_en", "scan_in", "scan_out") if port not in netlist.ports]
    if missing:
        print("FAIL netlist: ports %s are missing" % " ".join(missing))
    width = arguments.chains
    for port in ("scan_in", "scan_out"):
        if port in netlist.ports and netlist.ranges.get(port) != (width - 1, 0):
            print("FAIL netlist: %s is declared %s, not [%d:0] for %d chains" % (
                port, "[%d:%d]" % netlist.ranges[port] if port in netlist.ranges else "one bit wide", width - 1,
                width))
    tracer = Tracer(netlist)
    chains = []
    placed = {}
    for index in range(width):
        elements, problem = tracer.chain(index)
        if problem:
            # A broken chain is traced from scan_out only, so its part is put in shift order for the crossings.
            elements.reverse()
        flops = [element for element in elements if element["kind"] == "scan_flop"]
        latches = [element for element in elements if element["kind"] == "latch"]
        problems = [problem] if problem else []
        for element in elements:
            if element["kind"] in ("scan_flop", "latch"):
                if element["name"] in placed:
                    problems.append("%s is also on chain %d" % (element["name"], placed[element["name"]]))
                placed[element["name"]] = index
            if element.get("clock_problem"):
                problems.append("the clock of %s comes from %s" % (element["name"], element["clock_problem"]))
            if element.get("enable_problem"):
                problems.append("%s: %s" % (element["name"], element["enable_problem"]))
        crossings = []
        bridged = 0
        for first, second in zip(flops, flops[1:]):
            if first["clock"] == second["clock"]:
                continue
            between = elements[elements.index(first) + 1:elements.index(second)]
            latched = [element for element in between if element["kind"] == "latch"]
            crossing = "%s -> %s" % (first["clock"], second["clock"])
            crossings.append(crossing)
            bridged += bool(latched)
            if not latched:
                problems.append("crossing %d from %s (%s) to %s (%s) has no lock-up latch" % (
                    len(crossings), first["name"], first["clock"], second["name"], second["clock"]))
            elif len(latched) > 1 or latched[0]["clock"] != first["clock"] or latched[0]["clock_inverted"]:
                # The latch must open on the falling edge of the launching branch, else it can pass the new
                # value within the same cycle.
                problems.append("the lock-up latch %s between %s and %s is clocked from %s%s, not from %s" % (
                    latched[0]["name"], first["name"], second["name"],
                    "inverted " if latched[0]["clock_inverted"] else "", latched[0]["clock"], first["clock"]))
        changes = len(crossings)
        chain = {
            "index": index,
            "flops": len(flops),
            "latches": len(latches),
            "buffers": sum(1 for element in elements if element["kind"] == "buffer"),
            "inverters": sum(1 for element in elements if element["kind"] == "inverter"),
            "clock_changes": changes,
            "bridged": bridged,
            "crossings": crossings,
            "inverted": sum(1 for element in elements if element["kind"] in INVERTING) % 2,
            "latency": latency(elements) if not problem else None,
            "problems": problems,
            "elements": [element["name"] for element in elements],
        }
        chains.append(chain)
        if problems:
            print("FAIL trace chain %d: %s" % (index, "; ".join(problems[:5])))
        else:
            print("PASS trace chain %d: %d scan flops, %d lock-up latches, %d buffers, %d inverters, "
                  "%d clock branch crossings (%d with a latch), shift latency %d cycles, scan_out %s" % (
                      index, chain["flops"], chain["latches"], chain["buffers"], chain["inverters"], changes,
                      bridged, chain["latency"], "inverted" if chain["inverted"] else "true"))
        for crossing in crossings:
            print("  chain %d crossing %s" % (index, crossing))

    # COVERAGE
    flops = [name for name, instance in netlist.instances.items() if instance["kind"] in ("scan_flop", "flop")]
    plain_flops = [name for name in flops if netlist.instances[name]["kind"] == "flop"]
    off_chain = [name for name in flops if name not in placed]
    if off_chain or plain_flops:
        print("FAIL coverage: %d of %d flops are on no chain, %d are not scan flops (first: %s)" % (
            len(off_chain), len(flops), len(plain_flops), ", ".join(sorted(off_chain + plain_flops)[:3])))
    else:
        print("PASS coverage: all %d flops are scan flops on exactly one chain" % len(flops))

    # LEVEL
    # The flop count comes from the synthesis report of the level, so a netlist of the other level fails here.
    if len(flops) != arguments.flops:
        print("FAIL level: the netlist has %d flops, but synthesis of %s gave %d" % (
            len(flops), arguments.level, arguments.flops))
    else:
        print("PASS level: the netlist has the %d flops that synthesis of %s gave" % (len(flops), arguments.level))

    longest = max([chain["latency"] or 0 for chain in chains] + [len(chain["elements"]) for chain in chains])
    pattern = stimulus(longest, width)
    (work / "stimulus.mem").write_text("".join(format(value, "0%db" % width) + "\n" for value in pattern))
    (work / "ace_scan_tb.sv").write_text(bench(netlist, len(pattern), width))
    (work / "chains.json").write_text(json.dumps({"cycles": len(pattern), "width": width, "chains": chains},
                                                 indent=1))


# COMPARISON
def compare(arguments):
    work = Path(arguments.work)
    record = json.loads((work / "chains.json").read_text())
    pattern = [line.strip() for line in (work / "stimulus.mem").read_text().split()]
    observed = [line.strip() for line in (work / "scan_out.txt").read_text().split()]
    cycles = record["cycles"]
    width = record["width"]
    if len(observed) != cycles:
        print("FAIL simulation: %d of %d scan_out samples were written" % (len(observed), cycles))
        return
    phase = cycles // 2

    def bit(word, index):
        return word[width - 1 - index]

    sent = ["".join(bit(word, index) for word in pattern) for index in range(width)]
    seen = ["".join(bit(word, index) for word in observed) for index in range(width)]
    flipped = [text.translate(str.maketrans("01", "10")) for text in sent]

    def mismatches(index, delay, inverted):
        source = flipped[index] if inverted else sent[index]
        differ = [cycle for cycle in range(delay, cycles) if seen[index][cycle] != source[cycle - delay]]
        return len(differ), differ[0] if differ else None

    def search(index):
        for delay in range(0, cycles - MARGIN):
            for inverted in (0, 1):
                source = flipped[index] if inverted else sent[index]
                if seen[index][delay:] == source[:cycles - delay]:
                    return delay, inverted
        return None

    for chain in record["chains"]:
        index = chain["index"]
        delay = chain["latency"]
        if delay is None:
            found = search(index)
            verdict = "scan_out never follows scan_in[%d]" % index if found is None else \
                "scan_out follows scan_in[%d] after %d cycles%s" % (index, found[0], ", inverted" if found[1] else "")
            print("FAIL shift chain %d: no complete chain was traced, %s" % (index, verdict))
            continue
        errors, first = mismatches(index, delay, chain["inverted"])
        unknown = sum(1 for value in seen[index][delay:] if value not in "01")
        checked = cycles - delay
        walking = max(0, min(phase, cycles - delay))
        if errors == 0:
            print("PASS shift chain %d: %d flops and %d lock-up latches, pattern at scan_out after %d cycles%s, "
                  "%d walking and %d pseudo-random bits compared" % (index, chain["flops"], chain["latches"], delay,
                                                  ", inverted" if chain["inverted"] else "", walking,
                                                  checked - walking))
        else:
            found = search(index)
            verdict = "scan_out never follows scan_in[%d]" % index if found is None else \
                "scan_out follows after %d cycles%s" % (found[0], ", inverted" if found[1] else "")
            print("FAIL shift chain %d: %d of %d bits differ (%d unknown), first at cycle %d, expected after %d "
                  "cycles%s, %s" % (index, errors, checked, unknown, first, delay,
                                    " inverted" if chain["inverted"] else "", verdict))


# BROKEN COPY
def breakage(arguments):
    directions = read_directions(arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    tracer = Tracer(netlist)
    for index in range(arguments.chains):
        elements, problem = tracer.chain(index)
        flops = [element["name"] for element in elements if element["kind"] == "scan_flop"]
        if arguments.mode in ("latch", "latch_clock"):
            # Only a latch on a clock gate branch is broken, so the damaged crossing lies between two gate branches.
            latches = [position for position, element in enumerate(elements) if element["kind"] == "latch"
                       and 0 < position < len(elements) - 1
                       and (tracer.clock(element["name"])[3] or "") not in ("clk", "cfg_clk")]
            if problem is None and latches:
                break
        elif problem is None and len(flops) >= 4:
            break
    else:
        raise SystemExit("selftest: no complete chain to break in mode %s" % arguments.mode)
    middle = len(flops) // 2
    edits = []
    if arguments.mode == "latch":
        position = latches[0]
        latch = elements[position]["name"]
        after = elements[position + 1]
        pin = {"scan_flop": "SI", "latch": "D"}.get(after["kind"], "A")
        data = netlist.instances[latch]["spans"]["D"]
        edits.append((netlist.instances[after["name"]]["spans"][pin], netlist.text[data[0]:data[1]]))
        note = "lock-up latch %s (chain %d) bypassed, %s/%s takes its D net" % (latch, index, after["name"], pin)
    elif arguments.mode == "latch_clock":
        latch = elements[latches[0]]["name"]
        edits.append((netlist.instances[latch]["spans"]["CLK"], "clk"))
        note = "lock-up latch %s (chain %d) clocked from the clk port" % (latch, index)
    elif arguments.mode == "enable":
        gates = [element["name"] for element in elements if element["kind"] == "output_gate"]
        if not gates:
            raise SystemExit("selftest: chain %d has no output gate to break" % index)
        gate = gates[0]
        pin = [pin for pin in ("A", "B")
               if tracer.source(netlist.net(gate, pin), False)[0] == "scan_en"][0]
        edits.append((netlist.instances[gate]["spans"][pin], "1'b1"))
        note = "scan_en input %s of the output gate %s (chain %d) tied high" % (pin, gate, index)
    elif arguments.mode == "tie":
        edits.append((netlist.instances[flops[middle]]["spans"]["SI"], "1'b0"))
        note = "SI of %s (chain %d, position %d) tied low" % (flops[middle], index, middle)
    else:
        first, second = flops[middle], flops[middle + 2]
        first_span = netlist.instances[first]["spans"]["SI"]
        second_span = netlist.instances[second]["spans"]["SI"]
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        note = "SI of %s and %s (chain %d, positions %d and %d) swapped" % (first, second, index, middle, middle + 2)
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.output).write_text(text)
    print(note)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--flops", type=int, required=True)
    command.add_argument("--level", required=True)
    command.add_argument("netlist")
    command.add_argument("work")
    command.add_argument("models", nargs="+")
    command = commands.add_parser("compare")
    command.add_argument("work")
    command = commands.add_parser("break")
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("mode", choices=("tie", "swap", "enable", "latch", "latch_clock"))
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    {"prepare": prepare, "compare": compare, "break": breakage}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
