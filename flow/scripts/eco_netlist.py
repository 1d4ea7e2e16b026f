"""Functional patch of a routed netlist from two synthesized netlists.

Every net of the three netlists gets a value from the same random patterns on registers, macro
outputs and ports, so that nets of equal function carry equal values whatever gates, sizes,
buffers or pin order implement them. Sinks (register and macro inputs, outputs) whose value differs
between the routed netlist and the new synthesized one get the new synthesized cone, copied down to
nets that the routed netlist already carries. The patched routed netlist is then simulated again,
and every sink must match the new netlist. Equal values are not a proof: the equivalence check of
sign-off proves the result.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

# LIBRARY

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*true')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text or None
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if SEQUENTIAL_RE.match(line):
                    cell.sequential = True
                    continue
                if pin is None:
                    continue
                match = DIRECTION_RE.match(line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                if CLOCK_RE.match(line):
                    cell.clocks.add(pin)
    return cells


def read_macro_lef(paths, cells):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = cells.setdefault(words[1], Cell(words[1]))
                macro.sequential = True
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    macro.inputs.append(pin)
                    if pin in ("clk", "CLK", "clock"):
                        macro.clocks.add(pin)
                elif words[1] == "OUTPUT":
                    macro.outputs[pin] = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# NETLIST

TOKEN_RE = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[().,;:\[\]{}=]|\S")


def net_name(token):
    """The name as the database keeps it: an escaped identifier's brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}    # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = []
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("module", "wire", "reg", "endmodule", "inout", "supply0", "supply1"):
                if keyword == "endmodule" and len(words) > 1:
                    self._statement(words[1], cells)
                continue
            if keyword in ("input", "output"):
                self._ports(keyword, words[1])
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases.append((net_name(left), net_name(right)))
                continue
            self._statement(statement, cells)

    def _ports(self, direction, text):
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text.strip(), flags=re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [name.strip() for name in match.group(3).split(",")]
            bits = [f"{name}[{index}]" for name in names for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [net_name(name) for name in text.split(",")]
        (self.inputs if direction == "input" else self.outputs).extend(bits)

    def _statement(self, statement, cells):
        match = re.match(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_netlist: cannot parse statement: {statement[:120]}")
        master = match.group(1)
        if master not in cells:
            raise SystemExit(f"eco_netlist: no library cell {master}")
        name = net_name(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|\{[^{}]*\}|[^()]*?)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", net + " ")
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        self.instances[name] = (master, pins)


# VALUES BY SIMULATION

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
CONSTANT = {0: 0, 1: MASK}


def random_value(*parts):
    text = "/".join(str(part) for part in parts).encode()
    return int.from_bytes(hashlib.shake_128(text).digest(PATTERNS // 8), "little")


# Uniform patterns almost never set a 16-bit word to a bound such as 0x7FFF, or its low 14 bits
# all to one, so two nets that differ only when a counter saturates or carries into its top bits
# get equal values (run 033). In the upper half of the patterns each register word and input bus
# takes, for each pattern, one of these values: zero, all ones, the largest and smallest signed
# values, one, all ones but bit 0, or random bits with a run of ones or of zeros at the bottom.
WORD_WIDTH = {}
CORNERS = 8
WORD_MASKS = {}


def word_of(name):
    """A register's or port bit's word and bit index, from names such as u.skw\\[0\\]\\[13\\]$_DFF_P_."""
    plain = re.sub(r"\$_.*$", "", name).replace("\\", "")
    match = re.fullmatch(r"(.*)\[(\d+)\]", plain)
    return (match.group(1), int(match.group(2))) if match else (plain, 0)


def note_word(name):
    word, bit = word_of(name)
    WORD_WIDTH[word] = max(WORD_WIDTH.get(word, 1), bit + 1)


def word_masks(word):
    """Patterns of each kind of value, and for each bit the patterns whose run covers it."""
    if word not in WORD_MASKS:
        width = WORD_WIDTH.get(word, 1)
        half = PATTERNS // 2
        choice = hashlib.shake_128(f"C/{word}".encode()).digest(half)
        runs = hashlib.shake_128(f"L/{word}".encode()).digest(half)
        masks = [0] * CORNERS
        by_length = [0] * (width + 1)
        for pattern in range(half):
            masks[choice[pattern] % CORNERS] |= 1 << (half + pattern)
            by_length[runs[pattern] % (width + 1)] |= 1 << (half + pattern)
        covered = []
        longer = 0
        for bit in reversed(range(width)):
            longer |= by_length[bit + 1]
            covered.append(longer)
        covered.reverse()
        WORD_MASKS[word] = (masks, covered)
    return WORD_MASKS[word]


def leaf_value(kind, name):
    uniform = random_value(kind, name)
    word, bit = word_of(name)
    width = WORD_WIDTH.get(word, 1)
    masks, covered = word_masks(word)
    run = covered[bit] if bit < len(covered) else 0
    top = bit == width - 1
    sets = [False, True, not top, top, bit == 0, bit != 0]
    corner = 0
    for index, value in enumerate(sets):
        if value:
            corner |= masks[index]
    lower = (1 << (PATTERNS // 2)) - 1
    free = lower | ((masks[6] | masks[7]) & ~run)
    return (uniform & free) | corner | (masks[6] & run)


def negate(value):
    return value ^ MASK


FUNCTIONS = {}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    if expression.strip() in ("0", "1"):
        value = int(expression.strip())
        return lambda env: MASK if value else 0
    code = compile(expression, "<function>", "eval")
    return lambda env: eval(code, {}, env) & MASK


def function_of(cell, pin):
    key = (cell.name, pin)
    if key not in FUNCTIONS:
        text = cell.outputs[pin]
        if text is None:
            raise SystemExit(f"eco_netlist: {cell.name}/{pin} has no function")
        FUNCTIONS[key] = compile_function(text)
    return FUNCTIONS[key]


class Named:
    """Nets of one netlist with their drivers, loads and names by function."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        self.alias = {}
        self.depths = {}
        self.supports = {}
        self.buffers = set()
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port)
        for left, right in self.netlist.aliases:
            self.driver[left] = ("alias", right)
            self.loads[right].append(("alias", left))
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco_netlist: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
        self.names = {}
        self.depths = {}
        self.supports = {}

    def depth(self, net):
        """Gate levels from a register, macro or port. Buffers do not count."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths or constant(current) is not None:
                stack.pop()
                continue
            children = [child for child in self._inputs(current) if constant(child) is None]
            pending = [child for child in children if child not in self.depths]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            below = max((self.depths[child] for child in children), default=-1)
            source = self.driver.get(current)
            level = 0
            if source is not None and source[0] not in ("port", "alias") and children:
                level = 0 if self.netlist.instances[source[0]][0] in self.buffers else 1
            self.depths[current] = below + level if children else 0
        return self.depths.get(net, 0)

    def name(self, net):
        if net in self.names:
            return self.names[net]
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.names:
                continue
            if expanded:
                self.names[current] = self._name_now(current)
                visiting.discard(current)
                continue
            if current in visiting:
                raise SystemExit(f"eco_netlist: combinational loop through {current}")
            visiting.add(current)
            stack.append((current, True))
            for child in self._inputs(current):
                if child not in self.names and constant(child) is None:
                    stack.append((child, False))
        return self.names[net]

    def _inputs(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return []
        if source[0] == "alias":
            return [source[1]]
        instance, pin = source
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.sequential:
            return []
        return [pins[p] for p in cell.inputs if p in pins]

    def _pending(self, net):
        return [n for n in self._inputs(net) if n not in self.names and not constant(n)]

    def _name_now(self, net):
        if constant(net) is not None:
            return CONSTANT[constant(net)]
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_netlist: net {net} has no driver")
        if source[0] == "port":
            return leaf_value("P", net)
        if source[0] == "alias":
            return self.lookup(source[1])
        instance, pin = source
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.sequential:
            function = (cell.outputs.get(pin) or "").strip()
            register = self.alias.get(instance, instance)
            if function == "IQN":
                return negate(leaf_value("R", register))
            if function == "IQ":
                return leaf_value("R", register)
            return random_value("M", instance, pin)
        env = {p: self.lookup(pins[p]) if p in pins else 0 for p in cell.inputs}
        return function_of(cell, pin)(env)

    def support(self, net):
        """The registers, macro pins and ports that the net's logic reads, as a bit mask."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if constant(current) is not None:
                self.supports[current] = 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port":
                self.supports[current] = leaf_bit(("P", current))
                stack.pop()
                continue
            if source[0] != "alias":
                master, pins = self.netlist.instances[source[0]]
                cell = self.cells[master]
                if cell.sequential:
                    function = (cell.outputs.get(source[1]) or "").strip()
                    register = self.alias.get(source[0], source[0])
                    key = ("R", register) if function in ("IQ", "IQN") else ("M", source[0], source[1])
                    self.supports[current] = leaf_bit(key)
                    stack.pop()
                    continue
            children = self._inputs(current)
            pending = [child for child in children if child not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            mask = 0
            for child in children:
                mask |= self.supports[child]
            self.supports[current] = mask
        return self.supports[net]

    def lookup(self, net):
        value = constant(net)
        if value is not None:
            return CONSTANT[value]
        return self.names[net] if net in self.names else self.name(net)

    def sinks(self):
        result = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if not cell.sequential:
                continue
            for pin in cell.inputs:
                if pin in cell.clocks or pin not in pins:
                    continue
                result[(name, pin)] = pins[pin]
        for port in self.netlist.outputs:
            result[("port", port)] = port
        return result


LEAF_BITS = {}


def leaf_bit(key):
    if key not in LEAF_BITS:
        LEAF_BITS[key] = len(LEAF_BITS)
    return 1 << LEAF_BITS[key]


def weak(value):
    """A value that random patterns leave at one level almost always, such as the AND of twelve
    bits. Many routed nets share it, and run 032 took an OR3 of the release for a derivative's
    all-ones test, so such a net is copied by structure and never matched by its value."""
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) < WEAK_COUNT


WEAK_COUNT = 64


def constant(net):
    match = re.fullmatch(r"\d+'[bh]([01])", net)
    return int(match.group(1)) if match else None


# PATCH

class Patch:
    def __init__(self, final, new, prefix, buffers):
        self.final = final
        self.new = new
        self.prefix = prefix
        self.buffers = buffers
        self.count = 0
        self.added = []        # (instance, master)
        self.added_nets = []
        self.reconnected = []  # (instance, pin, old net, new net)
        self.realized = {}
        self.pending_flops = []
        self.by_name = defaultdict(list)
        for net in set(final.driver) | set(final.loads):
            if constant(net) is None:
                self.by_name[final.lookup(net)].append(net)
        for nets in self.by_name.values():
            nets.sort()
        self.hints = set()
        self.depth_margin = None
        self.fed_by_new = set()
        self.realized_fed = {}

    def _rank(self, net):
        """Logic outputs first, then a port's input buffer, other buffers, and the port itself."""
        source = self.final.driver.get(net)
        if source is None or source[0] == "alias":
            return 4
        if source[0] == "port":
            return 3
        master, pins = self.final.netlist.instances[source[0]]
        if master not in self.buffers:
            return 0
        upstream = self.final.driver.get(pins[self.final.cells[master].inputs[0]])
        return 1 if upstream is not None and upstream[0] == "port" else 2

    def existing(self, value, limit=None, support=None):
        """The routed net for 'value': one that the replaced logic used, or the best ranked.
        With a limit, only a net at most that many gate levels deep serves. With a support, only
        a net that reads exactly those registers and ports serves: equal values over the random
        patterns can hide a difference in rare states, such as a counter's clear at the end of a
        group of four windows against the release's clear at every window (run 033)."""
        nets = self.by_name.get(value)
        if nets and limit is not None:
            nets = [net for net in nets if self.final.depth(net) <= limit]
        if nets and support is not None:
            nets = [net for net in nets if self.final.support(net) == support]
        if not nets:
            return None
        hinted = [net for net in nets if net in self.hints]
        if hinted:
            return min(hinted, key=lambda net: (not self._feeds_logic(net), self._rank(net)))
        return min(nets, key=self._rank)

    def _feeds_logic(self, net):
        for instance, pin in self.final.loads.get(net, []):
            if instance == "alias":
                continue
            master, pins = self.final.netlist.instances[instance]
            if master not in self.buffers and any(pins.get(p) in self.hints for p in self.final.cells[master].outputs):
                return True
        return False

    def hint_cone(self, net, depth=6):
        """Nets of the routed cone in front of a sink, which new gates should reuse. Buffers
        do not count as a level."""
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            if current in self.hints or level > depth:
                continue
            self.hints.add(current)
            source = self.final.driver.get(current)
            if source is None or source[0] in ("port", "alias"):
                continue
            master, pins = self.final.netlist.instances[source[0]]
            if self.final.cells[master].sequential:
                continue
            step = 0 if master in self.buffers else 1
            stack.extend((pins[p], level + step) for p in self.final.cells[master].inputs if p in pins)

    def _new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def _add_instance(self, master, pins, name=None):
        name = name or self._new_name("cell")
        self.final.netlist.instances[name] = (master, dict(pins))
        self.added.append((name, master))
        return name

    def _add_net(self):
        net = self._new_name("net")
        self.added_nets.append(net)
        return net

    def realize(self, value, new_net):
        """A routed net that carries 'value', copying gates of the new netlist. A routed net
        deeper than the patched netlist's is not taken, so that the patch keeps the patched
        netlist's depth."""
        # A net fed by a new register is copied by structure: random patterns can take it for a
        # routed net whose function differs only in rare states (es != 0 against e != 0).
        fed = new_net in self.fed_by_new or weak(value)
        if fed:
            if new_net in self.realized_fed:
                return self.realized_fed[new_net]
            return self._copy(value, new_net, fed)
        limit = self.new.depth(new_net) + self.depth_margin if self.depth_margin is not None else None
        support = self.new.support(new_net)
        if self.existing(value, limit, support) is not None:
            return self.existing(value, limit, support)
        key = (value, support)
        if key in self.realized:
            return self.realized[key]
        inverted_limit = limit - 1 if limit is not None else None
        if self.existing(negate(value), inverted_limit, support) is not None:
            net = self._add_net()
            self._add_instance(self.inverter, {"A": self.existing(negate(value), inverted_limit, support), "Y": net})
            self.realized[key] = net
            return net
        return self._copy(value, new_net, fed)

    def _copy(self, value, new_net, fed):
        """The patched netlist's gate or register for 'new_net', with its inputs realized."""
        cache = self.realized_fed if fed else self.realized
        key = new_net if fed else (value, self.new.support(new_net))
        source = self.new.driver.get(new_net)
        if source is None or source[0] == "port":
            raise SystemExit(f"eco_netlist: no routed net for {new_net}")
        if source[0] == "alias":
            return self.realize(value, source[1])
        instance, pin = source
        master, pins = self.new.netlist.instances[instance]
        cell = self.new.cells[master]
        if cell.sequential:
            if instance in self.final.netlist.instances:
                raise SystemExit(f"eco_netlist: register {instance} exists but its output was not found")
            net = self._add_net()
            cache[key] = net
            self._add_instance(master, {pin: net}, name=instance)
            self.pending_flops.append(instance)
            return net
        if master in self.buffers:
            return self.realize(value, pins[cell.inputs[0]])
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.realize(self.new.lookup(pins[input_pin]), pins[input_pin])
        if key in cache:
            return cache[key]
        net = self._add_net()
        connections[pin] = net
        self._add_instance(master, connections)
        cache[key] = net
        return net

    def connect_flops(self, clock_net_of):
        while self.pending_flops:
            instance = self.pending_flops.pop()
            master, pins = self.new.netlist.instances[instance]
            cell = self.new.cells[master]
            final_pins = self.final.netlist.instances[instance][1]
            for pin in cell.inputs:
                if pin not in pins:
                    continue
                if pin in cell.clocks:
                    final_pins[pin] = clock_net_of(instance, pins[pin])
                else:
                    final_pins[pin] = self.realize(self.new.lookup(pins[pin]), pins[pin])

    def reconnect(self, instance, pin, net):
        # Hold buffers in front of the sink stay: the new logic drives the start of the chain.
        while True:
            current = self.final.netlist.instances[instance][1].get(pin)
            source = self.final.driver.get(current)
            if source is None or source[0] in ("port", "alias"):
                break
            master, buffer_pins = self.final.netlist.instances[source[0]]
            if master not in self.buffers or self.final.loads.get(current) != [(instance, pin)]:
                break
            instance, pin = source[0], self.final.cells[master].inputs[0]
        pins = self.final.netlist.instances[instance][1]
        self.reconnected.append((instance, pin, pins.get(pin), net))
        pins[pin] = net


def sweep(final, protected):
    """Remove gates whose outputs drive nothing, repeatedly."""
    removed = []
    final.rebuild()
    outputs = set(final.netlist.outputs)
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in list(final.netlist.instances.items()):
            cell = final.cells[master]
            if cell.sequential or name in protected or not cell.outputs:
                continue
            driven = [pins[p] for p in cell.outputs if p in pins]
            if not driven:
                continue
            if any(final.loads.get(net) or net in outputs for net in driven):
                continue
            del final.netlist.instances[name]
            removed.append((name, master))
            for pin, net in pins.items():
                if pin in cell.inputs:
                    final.loads[net] = [load for load in final.loads[net] if load[0] != name]
            changed = True
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--leave", default="", help="sinks left unpatched, a bad case for the final check")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--depth-margin", type=int, default=0,
                        help="gate levels by which a reused routed net may be deeper than the patched one")
    parser.add_argument("--frozen", help="sign-off [frozen] table to write")
    parser.add_argument("--start", help="start database named in the [frozen] table")
    parser.add_argument("--clock-leaves", help="leaf buffers that the Vt step swaps, for the [frozen] table")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_macro_lef(args.macro_lef, cells)
    buffers = {name for name, cell in cells.items()
               if not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1
               and (list(cell.outputs.values())[0] or "").strip() == cell.inputs[0]}

    released = Named(Netlist(args.released, cells), cells)
    patched = Named(Netlist(args.patched, cells), cells)
    routed = Named(Netlist(args.routed, cells), cells)
    for named in (released, patched, routed):
        for name, (master, _) in named.netlist.instances.items():
            if cells[master].sequential:
                note_word(name)
        for port in named.netlist.inputs:
            note_word(port)

    # Every sink of the release must carry the same function in the routed netlist.
    def inserted(key):
        return key[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in args.inserted)

    released_sinks = {key: net for key, net in released.sinks().items() if not inserted(key)}
    routed_sinks = routed.sinks()
    mismatched = [key for key, net in released_sinks.items()
                  if key not in routed_sinks or released.lookup(net) != routed.lookup(routed_sinks[key])]
    print(f"eco_netlist: {len(released_sinks)} sinks in the released netlist, {len(mismatched)} differ in the routed one")
    if mismatched:
        for key in mismatched[:20]:
            print(f"eco_netlist: routed sink differs from release: {key}")
        raise SystemExit(1)

    # Synthesis keeps one of two equal registers (the top bits of a binary and a Gray count), and
    # which one can change from one run to the next. A register that only one netlist has is
    # paired with the one that only the other has in the same module, and their next states must
    # then agree.
    def registers(named):
        return {name for name, (master, _) in named.netlist.instances.items()
                if cells[master].sequential and cells[master].outputs and not cells[master].clocks.isdisjoint(cells[master].inputs)}

    only_released = registers(released) - registers(patched)
    only_patched = registers(patched) - registers(released)
    def module(name):
        return name.rsplit(".", 1)[0] if "." in name else ""
    for name in sorted(only_patched):
        partners = [other for other in only_released if module(other) == module(name)]
        mine = [other for other in only_patched if module(other) == module(name)]
        if len(partners) == 1 and len(mine) == 1:
            patched.alias[name] = partners[0]
            print(f"eco_netlist: register {name} stands for {partners[0]}")
    # Two equal registers in different modules (a delayed sample that the estimator and fusion
    # both hold) can also swap which one synthesis keeps. A register that only the patched
    # netlist has is then paired with the only released-only register of the same next state.
    released_by_next = defaultdict(list)
    for other in sorted(only_released - set(patched.alias.values())):
        pin = released.netlist.instances[other][1].get("D")
        if pin is not None:
            released_by_next[released.lookup(pin)].append(other)
    for name in sorted(only_patched - set(patched.alias)):
        pin = patched.netlist.instances[name][1].get("D")
        partners = released_by_next.get(patched.lookup(pin), []) if pin is not None else []
        if len(partners) == 1:
            patched.alias[name] = partners[0]
            print(f"eco_netlist: register {name} stands for {partners[0]}, which has its next state")
    patched.names = {}
    for name, other in patched.alias.items():
        mine = patched.netlist.instances[name][1].get("D")
        theirs = released.netlist.instances[other][1].get("D")
        if mine is None or theirs is None or patched.lookup(mine) != released.lookup(theirs):
            raise SystemExit(f"eco_netlist: {name} and {other} have different next states")

    patched_sinks = {(patched.alias.get(key[0], key[0]), key[1]): net
                     for key, net in patched.sinks().items() if not inserted(key)}
    # Nets of the patched netlist that a new register feeds, through logic only.
    new_registers = {name for name in registers(patched) - registers(released) if name not in patched.alias}
    fed_by_new = set()
    frontier = []
    for name in new_registers:
        master, pins = patched.netlist.instances[name]
        frontier.extend(pins[p] for p in cells[master].outputs if p in pins)
    while frontier:
        net = frontier.pop()
        if net in fed_by_new:
            continue
        fed_by_new.add(net)
        for instance, pin in patched.loads.get(net, []):
            if instance == "alias":
                frontier.append(pin)
                continue
            master, pins = patched.netlist.instances[instance]
            if not cells[master].sequential:
                frontier.extend(pins[p] for p in cells[master].outputs if p in pins)
    changed = [key for key, net in patched_sinks.items()
               if key not in routed_sinks or net in fed_by_new
               or patched.lookup(net) != routed.lookup(routed_sinks[key])]
    removed_sinks = [key for key in released_sinks if key not in patched_sinks]
    print(f"eco_netlist: {len(changed)} sinks change, {len(removed_sinks)} sinks are removed")
    for key in removed_sinks:
        print(f"eco_netlist: sink removed: {key}")

    # Gates that drove nothing before the patch are not the patch's to remove.
    outputs = set(routed.netlist.outputs)
    already_unloaded = set()
    for name, (master, pins) in routed.netlist.instances.items():
        cell = cells[master]
        driven = [pins[p] for p in cell.outputs if p in pins]
        if not cell.sequential and cell.outputs and not any(routed.loads.get(n) or n in outputs for n in driven):
            already_unloaded.add(name)

    routed.buffers = buffers
    patched.buffers = buffers
    patch = Patch(routed, patched, args.prefix, buffers)
    patch.fed_by_new = fed_by_new
    patch.inverter = args.inverter
    patch.depth_margin = args.depth_margin
    for key in changed:
        instance, pin = key
        if instance == "port":
            raise SystemExit(f"eco_netlist: output {pin} changes, which this script does not patch")
        if instance not in routed.netlist.instances:
            continue
        if args.leave and re.fullmatch(args.leave.replace("*", ".*"), instance):
            continue
        patch.hints = set()
        if key in routed_sinks:
            patch.hint_cone(routed_sinks[key])
        net = patch.realize(patched.lookup(patched_sinks[key]), patched_sinks[key])
        patch.reconnect(instance, pin, net)

    # New registers take the clock net of the nearest existing register on the same clock.
    patched_clock = {}
    for name, (master, pins) in patched.netlist.instances.items():
        cell = cells[master]
        for pin in cell.clocks:
            if pin in pins:
                patched_clock[name] = pins[pin]

    def clock_net_of(instance, net):
        best = None
        for name, clock in patched_clock.items():
            if clock != net or name not in routed.netlist.instances or name in patch_registers:
                continue
            master, pins = routed.netlist.instances[name]
            if name == instance:
                continue
            common = 0
            for a, b in zip(name, instance):
                if a != b:
                    break
                common += 1
            clock_pins = [p for p in cells[master].clocks if p in pins]
            if clock_pins and (best is None or common > best[0]):
                best = (common, pins[clock_pins[0]], name)
        if best is None:
            raise SystemExit(f"eco_netlist: no clock net for {instance}")
        print(f"eco_netlist: {instance} takes the clock of {best[2]} ({best[1]})")
        return best[1]

    patch_registers = {name for name, (master, _) in patched.netlist.instances.items()
                       if cells[master].sequential and name not in released.netlist.instances}
    patch.connect_flops(clock_net_of)

    released_pins = {name: dict(pins) for name, (master, pins) in routed.netlist.instances.items()}
    added_names = {name for name, _ in patch.added}
    removed = sweep(routed, added_names | already_unloaded)

    # Check: every sink of the patched netlist carries its new function.
    routed.rebuild()
    routed_sinks = routed.sinks()
    wrong = [key for key, net in patched_sinks.items()
             if key not in routed_sinks or patched.lookup(net) != routed.lookup(routed_sinks[key])]
    extra = [key for key in routed_sinks if key not in patched_sinks and key[1] not in ("SI", "SE") and not inserted(key)]
    print(f"eco_netlist: after the patch {len(wrong)} sinks differ from the patched netlist")
    for key in wrong[:20]:
        print(f"eco_netlist: still differs: {key}")
    if wrong:
        raise SystemExit(1)
    if extra:
        print(f"eco_netlist: {len(extra)} routed sinks have no patched counterpart, e.g. {extra[:5]}")

    # TCL
    # Database edits, with the names that the database keeps.
    touched = set(patch.added_nets)
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NEW NETS AND CELLS")
    for net in patch.added_nets:
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    for name, master in patch.added:
        lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {{{name}}}")
    lines.append("")
    lines.append("# CONNECTIONS OF THE NEW CELLS")
    for name, master in patch.added:
        for pin, net in sorted(routed.netlist.instances[name][1].items()):
            touched.add(net)
            lines.append(f"[[$block findInst {{{name}}}] findITerm {pin}] connect [$block findNet {{{net}}}]")
    lines.append("")
    lines.append("# SINKS MOVED TO THE NEW LOGIC")
    for instance, pin, old, new in patch.reconnected:
        touched.update(net for net in (old, new) if net)
        lines.append(f"[[$block findInst {{{instance}}}] findITerm {pin}] disconnect")
        lines.append(f"[[$block findInst {{{instance}}}] findITerm {pin}] connect [$block findNet {{{new}}}]")
    lines.append("")
    lines.append("# GATES LEFT WITHOUT LOADS")
    removed_nets = set()
    for name, master in removed:
        removed_nets.update(net for net in released_pins.get(name, {}).values())
        lines.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")
    lines.append("")
    lines.append("# CLOCK PEERS")
    lines.append("# The registers of the release on each new register's clock net in the patched netlist.")
    lines.append("# eco_place.tcl moves a new register to the clock net of its nearest peer once it is placed.")
    lines.append("set eco_clock_peers [dict create]")
    macros = set()
    for path in args.macro_lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), flags=re.M))

    def peer_is_macro(master):
        return master in macros

    groups = {}
    for name, master in patch.added:
        if not cells[master].sequential or name not in patched_clock:
            continue
        clock = patched_clock[name]
        # Only flip-flops serve: a RAM or a clock gate on the same net can have a clock of its own.
        if clock not in groups:
            groups[clock] = sorted(peer for peer, net in patched_clock.items()
                                   if net == clock and peer in released.netlist.instances
                                   and peer not in patch_registers
                                   and "D" in cells[released.netlist.instances[peer][0]].inputs
                                   and not peer_is_macro(released.netlist.instances[peer][0]))
        if not groups[clock]:
            raise SystemExit(f"eco_netlist: no register of the release shares the clock of {name}")
        lines.append(f"dict set eco_clock_peers {{{name}}} {{{' '.join('{' + peer + '}' for peer in groups[clock])}}}")
    lines.append("")
    lines.append(f"set eco_cells {{{' '.join('{' + name + '}' for name, _ in patch.added)}}}")
    lines.append(f"set eco_nets {{{' '.join('{' + net + '}' for net in sorted(touched | removed_nets))}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # FROZEN TABLE
    # Every removed gate leaves the release's placement, and every new register joins a clock
    # tree, so both are listed with their reason.
    if args.frozen:
        new_registers = sorted(name for name, master in patch.added if cells[master].sequential)
        leaves = []
        if args.clock_leaves:
            leaves = sorted(line.strip() for line in open(args.clock_leaves)
                            if line.strip() and not line.startswith("#"))
        names = sorted(name for name, _ in removed) + new_registers + leaves
        lines = [
            f"# Written by flow/scripts/eco_netlist.py for {args.prefix} from the release's netlists and the",
            "# patched RTL's synthesis. Do not edit: make the ECO's netlist step again.",
            "[frozen]",
            f'start = "{args.start}"',
            'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
            "except = [",
        ]
        # Escaped names keep their backslashes, so they go in TOML literal strings.
        lines += [f"    '{name}'," if "\\" in name else f'    "{name}",' for name in names]
        lines += [
            "]",
            f'reason = "{len(removed)} gates of the release lose their loads to the patch and are removed, '
            f'and {len(new_registers)} new registers join the cfg_clk and core_clk trees'
            + (f', and {len(leaves)} leaf buffers of core_clk take another Vt flavour of their footprint, '
               'for the clock slew limit where the new registers loaded a leaf past any leaf of the release, '
               "and to bring the members of the skew schedule's groups within 12 ps of their offsets"
               if leaves else '') + '"',
        ]
        with open(args.frozen, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    summary = {
        "changed_sinks": [list(key) for key in changed],
        "added": [list(entry) for entry in patch.added],
        "removed": [list(entry) for entry in removed],
        "added_nets": sorted(patch.added_nets),
        "touched_nets": sorted(touched | removed_nets),
        "reconnected": [list(entry) for entry in patch.reconnected],
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_netlist: {len(patch.added)} cells added, {len(removed)} removed, "
          f"{len(patch.reconnected)} pins reconnected, {len(patch.added_nets)} new nets, "
          f"{len(touched | removed_nets)} nets touched")


if __name__ == "__main__":
    main()
