#!/usr/bin/env python3
"""Write the patch that gives a routed database the registers and cones of a new netlist."""
import argparse
import fnmatch
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FAMILY = re.compile(r"^(.*?)x(p?\d+)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def read_lefs(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK" and pin is None:
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for master in masters.values():
        buses = defaultdict(list)
        for name in master["pins"]:
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        master["buses"] = {name: sorted(bits, reverse=True) for name, bits in buses.items()}
    return masters


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def base(name):
    """A register's name without the flop kind that synthesis appends, which the change can alter."""
    return name.split("$_", 1)[0]


class Netlist:
    """A flat gate netlist: instances with pin to net maps, ports and drivers."""

    def __init__(self, path, masters):
        self.masters = masters
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        with open(path) as source:
            text = source.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        self.position = 0
        self.parse()
        self.connect()
        self.by_base = {base(name): name for name, (master, pins) in self.cells.items() if self.is_boundary(master)}

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise SyntaxError(f"expected {wanted!r}, read {token!r} at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                raise SyntaxError("assign statements are not read")
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        span = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = unescape(self.next())
            if span:
                self.ranges[name] = span
            bits = self.bits(name, span)
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            separator = self.next()
            if separator == ";":
                return

    @staticmethod
    def bits(name, span):
        if not span:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.next() == "}":
                    return nets
        if "'" in token:
            value = int(token.split("'")[1][1:].replace("_", "") or "0", 2 if token.split("'")[1][0] in "bB" else 16)
            width = int(token.split("'")[0])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = unescape(token)
        if self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                second = int(self.next())
                self.expect("]")
                return self.bits(name, (first, second))
            self.expect("]")
            return [f"{name}[{first}]"]
        return self.bits(name, self.ranges.get(name))

    def instance(self, master):
        name = unescape(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, self.bit_pins(master, pins))

    def bit_pins(self, master, pins):
        view = self.masters.get(master)
        if view is None:
            raise KeyError(f"no LEF view of {master}")
        bits = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin in view["pins"]:
                bits[pin] = nets[0]
            elif pin in view["buses"]:
                for index, net in zip(view["buses"][pin], nets):
                    bits[f"{pin}[{index}]"] = net
            else:
                raise KeyError(f"{master} has no pin {pin}")
        return bits

    def direction(self, master, pin):
        return self.masters[master]["pins"][pin]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_boundary(self, master):
        return bool(SEQUENTIAL.match(master)) or self.masters[master]["block"]

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, each with its net."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(master):
                for pin, net in pins.items():
                    if self.direction(master, pin) != "OUTPUT":
                        found[(base(name), pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "-1", text)
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


class Cones:
    """Structural keys and random-pattern values of every net, shared between
    netlists so that both compare. Buffers are transparent, and cells compare
    by function, not by size or threshold flavour."""

    def __init__(self, functions, patterns, salt=""):
        self.table = {}
        self.functions = functions
        self.patterns = patterns
        self.salt = salt
        self.mask = (1 << patterns) - 1
        self.values = {}

    def key(self, item):
        return self.table.setdefault(item, len(self.table))

    def value(self, item):
        if item not in self.values:
            if item[0] == "constant":
                self.values[item] = self.mask if item[1] == "1'b1" else 0
            else:
                self.values[item] = self.draw(random.Random(repr(item) + self.salt))
        return self.values[item]

    def draw(self, source):
        """Patterns in eight parts, with ones in a part at 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16 and
        1/2 again, so that wide conditions are met often enough to show a difference."""
        size = self.patterns // 8
        value = 0
        for part, (words, union) in enumerate([(1, False), (2, False), (2, True), (3, False),
                                                (3, True), (4, False), (4, True), (1, False)]):
            bits = source.getrandbits(size)
            for _ in range(words - 1):
                bits = bits | source.getrandbits(size) if union else bits & source.getrandbits(size)
            value |= bits << (part * size)
        return value

    def of(self, netlist):
        keys = {}
        values = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in keys:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                item = self.leaf(netlist, net)
                if item is not None:
                    keys[net] = self.key(item)
                    values[net] = self.value(item)
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                inputs = sorted((p, n) for p, n in pins.items() if netlist.direction(master, p) != "OUTPUT")
                missing = [n for p, n in inputs if n not in keys]
                if missing:
                    if len(stack) > 100000:
                        raise RecursionError(f"combinational loop near {name}")
                    stack.extend(missing)
                    continue
                if family(master) == "BUF":
                    keys[net] = keys[inputs[0][1]]
                else:
                    keys[net] = self.key((family(master), pin, tuple((p, keys[n]) for p, n in inputs)))
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise KeyError(f"no function for {master}/{pin}")
                values[net] = eval(function, {}, {"v": {p: values[n] for p, n in inputs}}) & self.mask
                stack.pop()
        return keys, values

    def spread(self, value):
        """Whether a value is far enough from constant for equal values to mean equal functions."""
        ones = bin(value).count("1")
        return self.patterns // 64 < ones < self.patterns - self.patterns // 64

    @staticmethod
    def leaf(netlist, net):
        if net.startswith("1'b"):
            return ("constant", net)
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven",)
        name, pin = source
        if name == "port":
            return ("port", pin)
        master = netlist.cells[name][0]
        if netlist.is_boundary(master):
            return ("register", base(name), pin)
        return None


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def read_locations(path):
    """Placed locations of the database's instances, from the COMPONENTS section of its DEF."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


class Patch:
    """Cones of the new netlist built on the database: nets of the same function
    are joined, gates of the database whose output serves no unchanged end are
    rewired where they stand, and the rest is copied, onto spare cells where
    one of the same cell is near."""

    def __init__(self, old, new, database, locations, spare_pattern, cones, inserted=()):
        self.old = old
        self.new = new
        self.database = database
        self.locations = locations
        self.cones = cones
        self.inserted = inserted
        self.old_keys, self.old_values = cones.of(old)
        self.new_keys, self.new_values = cones.of(new)
        _, self.database_values = cones.of(database)
        self.database_by_value = defaultdict(list)
        for net, value in self.database_values.items():
            if cones.spread(value):
                self.database_by_value[value].append(net)
        for nets in self.database_by_value.values():
            nets.sort(key=lambda net: (self.database_buffered(net), net))
        self.old_by_key = defaultdict(list)
        for net, key in self.old_keys.items():
            self.old_by_key[key].append(net)
        self.reaches_new = self.fan_out([net for name, (master, pins) in new.cells.items()
                                         if new.is_boundary(master) and base(name) not in database.by_base
                                         for pin, net in pins.items() if new.direction(master, pin) == "OUTPUT"])
        self.spares = sorted(name for name, (master, pins) in database.cells.items()
                             if re.fullmatch(spare_pattern, name) and SEQUENTIAL.match(master))
        self.spare_gates = {name for name in database.cells if name.startswith("spare_")}
        self.free_gates = defaultdict(list)
        for name in sorted(self.spare_gates):
            master = database.cells[name][0]
            if name in locations and not SEQUENTIAL.match(master) and not master.startswith("TIE"):
                self.free_gates[master].append(name)
        self.banned = set()
        self.forced = set()
        self.clear()

    def clear(self):
        self.resolved = {}
        self.protected = set()
        self.claimed = set()
        self.cells = []
        self.nets = []
        self.connections = []
        self.rewires = []
        self.flops = {}
        self.joined = 0
        self.rewired_gates = set()
        self.gates = []

    def fan_out(self, nets):
        """Nets of the new netlist that read any of nets through logic; no net of the
        database can match one of these."""
        found = set(nets)
        queue = list(nets)
        while queue:
            net = queue.pop()
            for name, pin in self.new.loads.get(net, []):
                master, pins = self.new.cells[name]
                if self.new.is_boundary(master):
                    continue
                for output, target in pins.items():
                    if self.new.direction(master, output) == "OUTPUT" and target not in found:
                        found.add(target)
                        queue.append(target)
        return found

    def database_buffered(self, net):
        source = self.database.driver.get(net)
        return bool(source and source[0] != "port" and family(self.database.cells[source[0]][0]) == "BUF")

    def database_source(self, net):
        """The net ahead of any buffers that drive net."""
        while self.database_buffered(net):
            name = self.database.driver[net][0]
            master, pins = self.database.cells[name]
            net = next(n for p, n in pins.items() if self.database.direction(master, p) != "OUTPUT")
        return net

    def trusted(self, value):
        return self.cones.spread(value)

    def changed_endpoints(self):
        old_ends = self.old.endpoints()
        database_ends = self.database.endpoints()
        changed = []
        for end, net in sorted(self.new.endpoints().items()):
            if end[0] == "port" and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in self.inserted):
                continue
            if end not in database_ends or net in self.reaches_new or end in self.forced:
                changed.append(end)
                continue
            value = self.new_values[net]
            if self.database_values[database_ends[end]] == value:
                if self.trusted(value):
                    continue
                old_net = old_ends.get(end)
                if old_net and self.old_keys[old_net] == self.new_keys[net] and self.old_values[old_net] == value:
                    continue
            changed.append(end)
        dropped = sorted({end[0] for end in old_ends if end[0] != "port" and end[0] not in self.new.by_base})
        return changed, dropped, database_ends

    def protect(self, nets):
        """Marks the fan-in of nets as needed as it is, unless it holds a rewired gate."""
        stack = [net for net in nets if net not in self.protected]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.protected:
                continue
            if net in self.claimed:
                return False
            seen.add(net)
            source = self.database.driver.get(net)
            if source and source[0] != "port":
                master, pins = self.database.cells[source[0]]
                if not self.database.is_boundary(master):
                    stack.extend(n for p, n in pins.items() if self.database.direction(master, p) != "OUTPUT")
        self.protected.update(seen)
        return True

    def database_port_net(self, port):
        """The net behind the input buffer of a port, where the layout gave it one."""
        net = port
        loads = self.database.loads.get(net, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = self.database.cells[name]
            if family(master) == "BUF":
                for output, target in pins.items():
                    if self.database.direction(master, output) == "OUTPUT":
                        return target
        return net

    def existing(self, new_net, hint):
        """A database net of the same function as new_net, if one can be kept as it is."""
        if new_net in self.reaches_new:
            return None
        value = self.new_values[new_net]
        candidates = []
        if self.trusted(value):
            if hint is not None and self.database_values.get(hint) == value:
                candidates.append(self.database_source(hint))
            candidates.extend(self.database_by_value.get(value, []))
        else:
            for old_net in self.old_by_key.get(self.new_keys[new_net], []):
                source = self.old.driver.get(old_net)
                if source is None or source[0] == "port":
                    continue
                cell = self.database.cells.get(source[0])
                if cell and family(cell[0]) == family(self.old.cells[source[0]][0]) and source[1] in cell[1]:
                    net = cell[1][source[1]]
                    if self.database_values.get(net) == value:
                        candidates.append(net)
        for net in candidates:
            if (new_net, net) not in self.banned and self.protect([net]):
                return net
        return None

    def net(self, new_net, hint=None):
        """The database net or new net that carries what new_net carries in the new netlist."""
        if new_net in self.resolved:
            return self.resolved[new_net]
        if new_net.startswith("1'b"):
            raise ValueError(f"constant {new_net} in a cone: the netlist should carry tie cells")
        source = self.new.driver.get(new_net)
        if source is None:
            raise ValueError(f"net {new_net} has no driver in the new netlist")
        name, pin = source
        if name == "port":
            self.resolved[new_net] = self.database_port_net(pin)
            return self.resolved[new_net]
        master, pins = self.new.cells[name]
        if self.new.is_boundary(master):
            if base(name) in self.database.by_base:
                target = self.database.cells[self.database.by_base[base(name)]][1].get(pin)
                if target is None:
                    raise ValueError(f"{name}/{pin} is unconnected in the database")
                self.resolved[new_net] = target
            else:
                self.flop(name)
            return self.resolved[new_net]
        target = self.existing(new_net, hint)
        if target is not None:
            self.resolved[new_net] = target
            self.joined += 1
            return target
        if hint is not None and self.rewire_gate(name, pin, self.database_source(hint)):
            return self.resolved[new_net]
        self.copy(name)
        return self.resolved[new_net]

    def rewire_gate(self, name, pin, hint):
        """Gives the database gate that drives hint the function of the new gate name, where
        nothing unchanged reads its output."""
        source = self.database.driver.get(hint)
        if source is None or source[0] == "port" or hint in self.protected or hint in self.claimed:
            return False
        gate, output = source
        if gate in self.spare_gates or output != pin:
            return False
        gate_master, gate_pins = self.database.cells[gate]
        master, pins = self.new.cells[name]
        outputs = [p for p in pins if self.new.direction(master, p) == "OUTPUT"]
        if self.database.is_boundary(gate_master) or family(gate_master) != family(master) or len(outputs) != 1:
            return False
        self.claimed.add(hint)
        self.resolved[pins[pin]] = hint
        self.rewired_gates.add(gate)
        for input_pin, net in sorted(pins.items()):
            if input_pin == pin:
                continue
            present = gate_pins.get(input_pin)
            value = self.new_values[net]
            if present is not None and net not in self.reaches_new and self.database_values.get(present) == value \
                    and self.trusted(value) and self.protect([present]):
                continue
            self.rewires.append((gate, input_pin, self.net(net, present)))
        return True

    def new_net_name(self, new_net):
        return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", new_net).strip("_")

    def copy(self, name):
        master, pins = self.new.cells[name]
        instance = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        for pin, net in pins.items():
            if self.new.direction(master, pin) == "OUTPUT":
                self.nets.append(self.new_net_name(net))
                self.resolved[net] = self.new_net_name(net)
        self.cells.append((instance, master, name))
        for pin, net in sorted(pins.items()):
            if self.new.direction(master, pin) == "OUTPUT":
                self.connections.append((instance, pin, self.new_net_name(net)))
        for pin, net in sorted(pins.items()):
            if self.new.direction(master, pin) != "OUTPUT":
                self.connections.append((instance, pin, self.net(net)))

    def flop(self, name):
        """A new register, which takes a spare flop once all are placed."""
        master, pins = self.new.cells[name]
        instance = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        self.flops[name] = [instance, "new", master]
        for pin, net in pins.items():
            if self.new.direction(master, pin) == "OUTPUT":
                self.nets.append(self.new_net_name(net))
                self.resolved[net] = self.new_net_name(net)
                self.connections.append((instance, pin, self.new_net_name(net)))

    def build(self):
        changed, dropped, database_ends = self.changed_endpoints()
        if dropped:
            raise ValueError(f"registers of the frozen netlist are gone from the new one: {dropped[:5]}")
        changed_set = set(changed)
        unchanged = [net for end, net in database_ends.items() if end not in changed_set]
        self.protect(unchanged)
        for end, pin in changed:
            if end == "port":
                present = database_ends[(end, pin)]
                target = self.net(pin, present)
                if target != self.database_source(present):
                    self.rewires.append(("port", pin, target))
                continue
            name = self.new.by_base[end]
            pins = self.new.cells[name][1]
            if end in self.database.by_base:
                if pin in CLOCK_PINS:
                    raise ValueError(f"the clock of {name} changed, which a cone copy can't mend")
                present = database_ends[(end, pin)]
                target = self.net(pins[pin], present)
                if target != self.database_source(present):
                    self.rewires.append((self.database.by_base[end], pin, target))
                continue
            if name not in self.flops:
                self.net(self.register_output(name))
            if pin in CLOCK_PINS:
                continue
            self.connections.append((self.flops[name][0], pin, self.net(pins[pin])))
        self.changed = changed
        return changed

    def check(self, second):
        """Joins and unchanged ends that a second, larger draw of patterns refutes, which
        the next build avoids. Returns how many were found."""
        new_keys, new_values = second.of(self.new)
        database_keys, database_values = second.of(self.database)
        found = 0
        for new_net, target in self.resolved.items():
            if target in self.claimed or target.startswith("eco_") or self.new.driver[new_net][0] == "port":
                continue
            name = self.new.driver[new_net][0]
            if self.new.is_boundary(self.new.cells[name][0]):
                continue
            if new_values[new_net] != database_values[target]:
                self.banned.add((new_net, target))
                found += 1
        database_ends = self.database.endpoints()
        changed = set(self.changed)
        for end, net in self.new.endpoints().items():
            if end in database_ends and end not in changed and (end[0] != "port" or not any(
                    fnmatch.fnmatchcase(end[1], pattern) for pattern in self.inserted)):
                if new_values[net] != database_values[database_ends[end]]:
                    self.forced.add(end)
                    found += 1
        return found

    def register_output(self, name):
        master, pins = self.new.cells[name]
        for pin, net in pins.items():
            if self.new.direction(master, pin) == "OUTPUT":
                return net
        raise ValueError(f"register {name} drives nothing")

    def targets(self):
        """Start locations of the new cells and flops, each at the mean of the cells on its nets."""
        members = defaultdict(set)
        for instance, pin, net in self.connections + [rewire for rewire in self.rewires if rewire[0] != "port"]:
            members[net].add(instance)
        for net in list(members):
            if not net.startswith("eco_"):
                for name, pin in self.database.loads.get(net, []) + [self.database.driver.get(net, ("port", ""))]:
                    if name != "port":
                        members[net].add(name)
        movable = [cell[0] for cell in self.cells] + [flop[0] for flop in self.flops.values()]
        neighbours = defaultdict(set)
        for net, names in members.items():
            if len(names) <= 24:
                for name in names:
                    neighbours[name].update(names - {name})
        anchors = [self.locations[name] for name in self.spares] or list(self.locations.values())
        middle = (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors))
        position = {name: middle for name in movable}
        for _ in range(30):
            for name in movable:
                points = [self.locations.get(other) or position.get(other) for other in neighbours[name]]
                points = [point for point in points if point]
                if points:
                    position[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        return position

    def assign_spares(self, position):
        """Each new flop takes the nearest free spare, the flop with the nearest spare first."""
        free = list(self.spares)
        pending = [name for name, flop in self.flops.items() if flop[2].startswith("DFF")]
        renames = {}
        while pending and free:
            distance, register, spare = min(
                (abs(position[self.flops[register][0]][0] - self.locations[spare][0])
                 + abs(position[self.flops[register][0]][1] - self.locations[spare][1]), register, spare)
                for register in pending for spare in free)
            renames[self.flops[register][0]] = spare
            self.flops[register][0:2] = [spare, "spare"]
            pending.remove(register)
            free.remove(spare)
        for register in pending:
            instance, kind, master = self.flops[register]
            self.cells.append((instance, master, register))
            nearest = min(self.spares, key=lambda spare: abs(position[instance][0] - self.locations[spare][0])
                          + abs(position[instance][1] - self.locations[spare][1]))
            self.connections.append((instance, "CLK", self.database.cells[nearest][1]["CLK"]))
        self.connections = [(renames.get(instance, instance), pin, net) for instance, pin, net in self.connections]

    def assign_spare_gates(self, position, reach):
        """Each copied gate whose master a free spare gate has takes the nearest one within
        reach, the gate with the nearest spare first, so that the change adds fewer cells."""
        renames = {}
        pending = [cell for cell in self.cells if self.free_gates.get(cell[1])]
        while pending:
            distance, instance, spare = min(
                (abs(position[cell[0]][0] - self.locations[spare][0])
                 + abs(position[cell[0]][1] - self.locations[spare][1]), cell[0], spare)
                for cell in pending for spare in self.free_gates[cell[1]])
            if distance > reach:
                break
            cell = next(cell for cell in pending if cell[0] == instance)
            renames[instance] = spare
            self.gates.append((spare, cell[2]))
            self.free_gates[cell[1]].remove(spare)
            pending = [other for other in pending if other is not cell and self.free_gates.get(other[1])]
        self.cells = [cell for cell in self.cells if cell[0] not in renames]
        self.connections = [(renames.get(instance, instance), pin, net) for instance, pin, net in self.connections]

    def write(self, path, reach):
        position = self.targets()
        self.assign_spares(position)
        self.assign_spare_gates(position, reach)
        with open(path, "w") as patch:
            for register, (instance, kind, master) in sorted(self.flops.items()):
                patch.write(f"flop\t{instance}\t{kind}\t{register}\n")
            for spare, source in sorted(self.gates):
                patch.write(f"gate\t{spare}\t{source}\n")
            for instance, master, source in self.cells:
                x, y = position[instance]
                patch.write(f"cell\t{instance}\t{master}\t{round(x)}\t{round(y)}\n")
            for net in sorted(set(self.nets)):
                patch.write(f"net\t{net}\n")
            for instance, pin, net in self.connections:
                patch.write(f"connect\t{instance}\t{pin}\t{net}\n")
            for instance, pin, net in self.rewires:
                patch.write(f"rewire\t{instance}\t{pin}\t{net}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the frozen database")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the frozen database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns that compare functions")
    parser.add_argument("--spares", default=r"spare_flop_\d+", help="names of the spare flops")
    parser.add_argument("--spare-reach", type=float, default=20.0,
                        help="farthest a copied gate may go to take a spare gate, in um")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout drives, left as they are")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lefs = []
    for item in options.lef:
        lefs.extend(sorted(glob.glob(f"{item}/*.lef")) if not item.endswith(".lef") else [item])
    masters = read_lefs(lefs)
    old = Netlist(options.old, masters)
    new = Netlist(options.new, masters)
    database = Netlist(options.database, masters)
    functions = read_functions(options.liberty)
    cones = Cones(functions, options.patterns)
    patch = Patch(old, new, database, read_locations(options.definition), options.spares, cones, options.inserted)
    second = Cones(functions, 8 * options.patterns, "second")
    for attempt in range(10):
        changed = patch.build()
        refuted = patch.check(second)
        print(f"eco: round {attempt + 1}, {refuted} joins or unchanged ends refuted by the second draw")
        if not refuted:
            break
        patch.clear()
    else:
        raise RuntimeError("joins are still refuted after ten rounds")
    with open(options.definition) as definition:
        units = next((int(line.split()[3]) for line in definition if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise ValueError(f"{options.definition} gives no distance units")
    patch.write(options.patch, options.spare_reach * units)

    added = sorted(set(new.by_base) - set(old.by_base))
    rows = []
    for end, pin in changed:
        if end == "port":
            rows.append((pin, "-", "output port", "-"))
        elif end in patch.database.by_base:
            rows.append((end, pin, "changed", patch.database.by_base[end]))
        else:
            rows.append((end, pin, "added", patch.flops[new.by_base[end]][0]))
    registers = {state: len({row[0] for row in rows if row[2] == state}) for state in ("added", "changed", "output port")}
    with open(options.report, "w") as report:
        report.write(f"registers_added {len(added)}\n")
        report.write(f"registers_changed {registers['changed']}\n")
        report.write(f"outputs_changed {registers['output port']}\n")
        report.write(f"cells_copied {len(patch.cells)}\n")
        report.write(f"spare_gates_used {len(patch.gates)}\n")
        report.write(f"gates_rewired {len(patch.rewired_gates)}\n")
        report.write(f"pins_rewired {len(patch.rewires)}\n")
        report.write(f"nets_joined {patch.joined}\n")
        report.write(f"spares_used {sum(1 for flop in patch.flops.values() if flop[1] == 'spare')}\n")
        report.write("\nregister\tpin\tstate\tcell\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
    print(f"eco: {len(added)} registers added, {registers['changed']} changed, {registers['output port']} outputs changed, "
          f"{len(patch.cells)} cells copied, {len(patch.rewired_gates)} gates rewired, {patch.joined} nets joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
