#!/usr/bin/env python3
# Usage: trace_chains.py NETLIST CHAINS OUTDIR MODELS...
import os
import re
import sys
from collections import Counter, defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"SDFH\w*")
CLOCK_GATE = re.compile(r"ICG\w*")

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(.)",
                   re.S)


class TraceError(Exception):
    pass


# CELL MODELS
def read_models(paths):
    # Pin directions come from the port declarations. A cell is a link cell when its only
    # function is one buf or not primitive from A to Y.
    directions = {}
    link_cells = {}
    for path in paths:
        with open(path) as model_file:
            text = model_file.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[name] = pins
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(([^)]*)\);", function, re.M)
            if pins == {"Y": "output", "A": "input"} and len(gates) == 1:
                gate, wires = gates[0]
                if gate in ("buf", "not") and [w.strip() for w in wires.split(",")] == ["Y", "A"]:
                    link_cells[name] = gate == "not"
    return directions, link_cells


# NETLIST
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        elif mark is not None:
            yield "mark", mark


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as netlist_file:
            self.stream = tokens(netlist_file.read())
        self.ahead = None
        self.parse(directions)

    def next(self):
        if self.ahead is not None:
            token, self.ahead = self.ahead, None
            return token
        return next(self.stream, ("end", ""))

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", ""))
        return self.ahead

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            raise TraceError(f"netlist: expected {text!r}, found {value!r}")

    def skip_statement(self):
        while True:
            kind, value = self.next()
            if kind == "end":
                raise TraceError("netlist: unexpected end of file")
            if value == ";":
                return

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        first = int(self.next()[1])
        last = first
        if self.peek()[1] == ":":
            self.next()
            last = int(self.next()[1])
        self.expect("]")
        return first, last

    def expression(self):
        # Returns the bit nets of a connection, None for a constant bit.
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    raise TraceError(f"netlist: {value!r} in a concatenation")
        if kind == "number":
            return [None]
        if kind != "name":
            raise TraceError(f"netlist: {value!r} where a net was expected")
        selected = self.range()
        if selected is None:
            return [value]
        first, last = selected
        step = 1 if last >= first else -1
        return [f"{value}[{bit}]" for bit in range(first, last + step, step)]

    def parse(self, directions):
        self.expect("module")
        self.next()
        self.skip_statement()
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if kind == "end":
                raise TraceError("netlist: no endmodule")
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                names = []
                while True:
                    names.append(self.next()[1])
                    if self.next()[1] == ";":
                        break
                if word != "wire":
                    for name in names:
                        bits = [name] if span is None else [
                            f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                continue
            if word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise TraceError("netlist: assign of unequal widths")
                for left, right in zip(target, source):
                    self.aliases[left] = right
                continue
            self.instance(word, directions)

    def instance(self, cell, directions):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise TraceError(f"netlist: instance {name} repeated")
        self.instances[name] = (cell, pins, directions.get(cell, {}))


# TRACE
class Tracer:
    def __init__(self, netlist, link_cells):
        self.netlist = netlist
        self.link_cells = link_cells
        self.drivers = defaultdict(list)
        for name, (cell, pins, directions) in netlist.instances.items():
            for pin, bits in pins.items():
                if directions.get(pin) == "output" and len(bits) == 1 and bits[0] is not None:
                    self.drivers[bits[0]].append((name, pin))
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[port].append((None, port))

    def driver(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers:
            if net in seen:
                raise TraceError(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise TraceError(f"net {net} has {len(found)} drivers")
        return found[0]

    def source(self, net, passes):
        # Walks back through cells that pass their input on, counting inversions.
        inversions = 0
        for depth in range(64):
            if net is None:
                raise TraceError("tied to a constant")
            instance, pin = self.driver(net)
            if instance is None:
                return ("port", pin), inversions
            cell, pins, directions = self.netlist.instances[instance]
            step = passes(cell)
            if step is None:
                return (instance, pin), inversions
            input_pin, inverts = step
            inversions += inverts
            net = pins.get(input_pin, [None])[0]
        raise TraceError(f"more than 64 cells behind {net}")

    def data_step(self, cell):
        if cell in self.link_cells:
            return "A", int(self.link_cells[cell])
        return None

    def clock_step(self, cell):
        if CLOCK_GATE.fullmatch(cell):
            return "CLK", 0
        return self.data_step(cell)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)\s*", line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise ValueError(f"line {number}: chain {index} listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None:
                # The stitcher writes database names, whose brackets carry backslashes.
                current["flops"].append(line.strip().replace("\\", ""))
            else:
                raise ValueError(f"line {number}: cannot read {line.rstrip()!r}")
    return chains


def list_problems(chains, flops):
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} gives length {chain['length']} "
                            f"but names {len(chain['flops'])} flops")
    if not flops:
        problems.append("no SDFH instance in the netlist")
    in_chains = Counter(name for chain in chains.values() for name in chain["flops"])
    checks = [
        ("named twice in the chain list", [n for n, c in in_chains.items() if c > 1]),
        ("not in any chain", [n for n in flops if n not in in_chains]),
        ("listed but no SDFH in the netlist", [n for n in in_chains if n not in flops]),
    ]
    for label, names in checks:
        if names:
            problems.append(f"{len(names)} {label}, first {names[:3]}")
    return problems


def derive(tracer, flops):
    # Every SI and scan_out is traced back to its source, then each chain is walked forward
    # from its scan_in port. A source feeding two SIs or none ends the walk with a problem.
    problems = []
    flops = set(flops)
    following = defaultdict(list)
    for name in flops:
        cell, pins, directions = tracer.netlist.instances[name]
        try:
            source, inversions = tracer.source(pins.get("SI", [None])[0], tracer.data_step)
        except TraceError as error:
            problems.append(f"SI of {name}: {error}")
            continue
        if source[0] != "port" and (source[0] not in flops or source[1] not in ("QN", "Q")):
            cell = tracer.netlist.instances[source[0]][0]
            problems.append(f"SI of {name}: driven by {cell} {source[0]} pin {source[1]}")
        following[source].append((name, inversions))
    for index in range(CHAINS):
        try:
            source, inversions = tracer.source(f"scan_out[{index}]", tracer.data_step)
        except TraceError as error:
            problems.append(f"scan_out[{index}]: {error}")
            continue
        following[source].append((("port", f"scan_out[{index}]"), inversions))

    derived = {}
    for index in range(CHAINS):
        links = []
        source = ("port", f"scan_in[{index}]")
        while True:
            targets = following.get(source, [])
            if len(targets) != 1:
                where = source[1] if source[0] == "port" else f"{source[0]} {source[1]}"
                problems.append(f"chain {index}: {where} feeds {len(targets)} scan inputs "
                                f"after {len(links)} flops")
                break
            target, inversions = targets[0]
            if isinstance(target, tuple):
                links.append((target[1], None, inversions))
                break
            if len(links) > len(flops):
                problems.append(f"chain {index}: loop at {target}")
                break
            outputs = [pin for pin in ("QN", "Q") if (target, pin) in following]
            if len(outputs) != 1:
                problems.append(f"chain {index}: {target} feeds scan inputs from "
                                f"{len(outputs)} outputs after {len(links)} flops")
                break
            links.append((target, outputs[0], inversions))
            source = (target, outputs[0])
        derived[index] = links
    return derived, problems


def clock_of(tracer, name):
    cell, pins, directions = tracer.netlist.instances[name]
    try:
        source, inversions = tracer.source(pins.get("CLK", [None])[0], tracer.clock_step)
    except TraceError as error:
        return f"unknown ({error})"
    return source[1] if source[0] == "port" else f"{source[0]} {source[1]}"


# COMPARISON
def compare(tracer, chains, derived):
    problems = []
    summaries = []
    for index in range(CHAINS):
        links = derived.get(index, [])
        order = [flop for flop, output, inversions in links if output is not None]
        listed = chains.get(index, {"flops": [], "clock": None})
        end = links[-1][0] if links and links[-1][1] is None else None
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end or 'no scan_out'}")
        if order != listed["flops"]:
            position = next((k for k, (a, b) in enumerate(zip(order, listed["flops"])) if a != b),
                            min(len(order), len(listed["flops"])))
            netlist_name = order[position] if position < len(order) else "end of chain"
            list_name = listed["flops"][position] if position < len(listed["flops"]) else "end of chain"
            problems.append(f"chain {index}: flop {position} is {netlist_name} in the netlist "
                            f"but {list_name} in the chain list")

        # The stitcher links SI straight to the previous output and repair keeps the logic, so
        # an odd number of inverters is a fault. The exception is a synchronizer's second stage,
        # whose SI stays on its D net and so follows the D path of the RTL, inverters included.
        inverting, on_d_path = [], 0
        for k, (flop, output, inversions) in enumerate(links):
            if inversions % 2 == 0:
                continue
            if k > 0 and output is not None:
                pins = tracer.netlist.instances[flop][1]
                try:
                    d_source = tracer.source(pins.get("D", [None])[0], tracer.data_step)
                except TraceError:
                    d_source = None
                if d_source == ((links[k - 1][0], links[k - 1][1]), inversions):
                    on_d_path += 1
                    continue
            inverting.append(k)
        if inverting:
            k = inverting[0]
            before = "scan_in" if k == 0 else links[k - 1][0]
            problems.append(f"chain {index}: {len(inverting)} inverting link"
                            f"{'s' if len(inverting) > 1 else ''} off the D path, first from "
                            f"{before} to {links[k][0]}")

        clocks = Counter(clock_of(tracer, flop) for flop in order)
        strays = {clock: count for clock, count in clocks.items() if clock != listed["clock"]}
        if strays:
            problems.append(f"chain {index}: listed on {listed['clock']} but flops on {strays}")

        outputs = Counter(output for flop, output, inversions in links if output is not None)
        inverters = sum(inversions for flop, output, inversions in links)
        summaries.append(f"chain {index}: {len(order)} flops on {listed['clock']}, outputs "
                         f"{outputs['QN']} QN and {outputs['Q']} Q, {inverters} inverters in links, "
                         f"{on_d_path} inverting links on a D path")
    return problems, summaries


# BENCH PLAN
def write_plan(derived, outdir):
    # chains.hex holds 2 * length + polarity a chain. flops.hex holds, for every flop in chain
    # order, bit 0 the polarity from scan_in to its output and bit 1 an inverting output.
    os.makedirs(outdir, exist_ok=True)
    flop_lines, chain_lines, pins = [], [], []
    for index in range(CHAINS):
        parity = 0
        for flop, output, inversions in derived[index]:
            parity ^= inversions & 1
            if output is None:
                continue
            inverts = int(output == "QN")
            parity ^= inverts
            flop_lines.append(f"{parity | inverts << 1:x}")
            spelled = flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else f"\\{flop} "
            pins.append((f"dut.{spelled}", output))
        length = sum(1 for link in derived[index] if link[1] is not None)
        chain_lines.append(f"{2 * length + parity:x}")

    with open(os.path.join(outdir, "chains.hex"), "w") as out:
        out.write("\n".join(chain_lines) + "\n")
    with open(os.path.join(outdir, "flops.hex"), "w") as out:
        out.write("\n".join(flop_lines) + "\n")

    # The probes are read in tasks at the few points of the bench that need them. Continuous
    # assigns into one wide vector would copy the whole vector on every flop change.
    with open(os.path.join(outdir, "probes.vh"), "w") as out:
        out.write(f"  localparam integer FLOPS = {len(pins)};\n"
                  f"  reg [FLOPS-1:0] probe_out, probe_d, probe_clk;\n")
        for task, vector in (("sample_out", "probe_out"), ("sample_d", "probe_d"),
                             ("sample_clk", "probe_clk")):
            out.write(f"  task {task};\n    begin\n")
            for bit, (path, output) in enumerate(pins):
                pin = {"sample_out": output, "sample_d": "D", "sample_clk": "CLK"}[task]
                out.write(f"      {vector}[{bit}] = {path}.{pin};\n")
            out.write("    end\n  endtask\n")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: trace_chains.py NETLIST CHAINS OUTDIR MODELS...")
    netlist_path, chain_path, outdir = sys.argv[1:4]

    try:
        chains = read_chains(chain_path)
    except (OSError, ValueError) as error:
        print(f"FAIL chain list {chain_path}: {error}")
        return 1
    directions, link_cells = read_models(sys.argv[4:])
    if not link_cells or not any(SCAN_FLOP.fullmatch(cell) for cell in directions):
        print("FAIL chain trace: no buffers, inverters or SDFH flops in the cell models")
        return 1
    try:
        netlist = Netlist(netlist_path, directions)
    except (OSError, TraceError, ValueError) as error:
        print(f"FAIL chain trace: {netlist_path}: {error}")
        return 1
    flops = [name for name, (cell, pins, dirs) in netlist.instances.items()
             if SCAN_FLOP.fullmatch(cell)]
    unknown = sorted({cell for cell, pins, dirs in netlist.instances.values() if not dirs})
    print(f"chain trace: {len(netlist.instances)} instances, {len(flops)} scan flops, "
          f"cells without a model: {' '.join(unknown) or 'none'}")

    problems = list_problems(chains, set(flops))
    if problems:
        for problem in problems:
            print(f"FAIL chain list: {problem}")
        return 1
    print(f"PASS chain list: {len(flops)} scan flops in {CHAINS} chains, each named once")

    tracer = Tracer(netlist, link_cells)
    derived, problems = derive(tracer, flops)
    if not problems:
        compared, summaries = compare(tracer, chains, derived)
        problems += compared
    if problems:
        for problem in problems[:20]:
            print(f"FAIL chain trace: {problem}")
        if len(problems) > 20:
            print(f"FAIL chain trace: {len(problems) - 20} more problems")
        return 1
    for summary in summaries:
        print(summary)
    write_plan(derived, outdir)
    print(f"PASS chain trace: every chain of the netlist runs from scan_in to scan_out "
          f"in the listed order, clock and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
