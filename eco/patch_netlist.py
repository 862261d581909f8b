"""Functional patch between two synthesized netlists of one design.

Registers, clock gates and macros keep their names from one synthesis to the next, while the
logic between them is rebuilt and renamed. Both netlists are simulated from the same random
values on every register output, macro output and input port, and every input pin of a register,
clock gate or macro, and every output port, whose value differs is an end point of the patch.
The patch is the fan-in cone of those end points in the new netlist, up to registers, macros and
ports. Simulation finds every end point that differs on some drawn value; an end point that it
misses leaves the patched layout unequal to the new netlist, which the equivalence check of the
patched layout then finds.

usage: patch_netlist.py LIBERTY OLD.v NEW.v START.v OUT_DIR
"""

import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PASSES = 32
EXHAUSTIVE_SOURCES = 24
BIASES = (("and", 1), ("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5))


def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [match.start() for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
    starts.append(len(text))
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        name = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?', body).group(1)
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 6000]
            stop = re.search(r'\n\s*pin\s*\(', chunk)
            if stop:
                chunk = chunk[:stop.start()]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', chunk)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def every_value(position, count):
    """the word of one source in a table of every value of count sources"""
    if position < 3:
        pattern = bytes([(0xAA, 0xCC, 0xF0)[position]])
    else:
        run = 1 << (position - 3)
        pattern = b"\x00" * run + b"\xff" * run
    total = max(1, (1 << count) // 8)
    return int.from_bytes(pattern * (total // len(pattern)) if total >= len(pattern) else pattern[:total], "little") \
        & ((1 << (1 << count)) - 1)


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{name}\b", f"v['{name}']", text)
    text = re.sub(r"\)\s*\(", ")&(", text)
    return eval("lambda v: " + text)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        for item in text[1:-1].split(","):
            parts.append(item.strip())
        return parts
    return [text]


def read_netlist(path, library):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", module):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for master, name, body in pattern.findall(module):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
            bits = split_bits(net)
            if len(bits) == 1:
                connections[pin] = clean(bits[0])
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
        instances[name] = (master, connections)
    return ports, instances


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.strip()


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path, library)
        self.library = library
        self.driver = {}
        self.boundary = {}
        self.endpoints = {}
        self.logic = []
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                for pin, net in connections.items():
                    base = pin.split("[")[0]
                    direction = cell["pins"][base][0] if cell and base in cell["pins"] else None
                    if direction is None:
                        direction = "output" if base.startswith("dout") else "input"
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        self.boundary[net] = f"{name}/{pin}"
                    else:
                        self.endpoints[f"{name}/{pin}"] = net
            else:
                for pin, net in connections.items():
                    if cell["pins"][pin][0] == "output":
                        self.driver[net] = (name, pin)
                self.logic.append(name)
        for port, direction in self.ports.items():
            if direction == "input":
                self.boundary[port] = port
                self.driver[port] = (None, port)
            else:
                self.endpoints[port] = port
        self.order = self.levelize()

    def levelize(self):
        level = {}
        order = []
        pending = list(self.logic)
        stack = []
        for name in pending:
            if name in level:
                continue
            stack.append((name, False))
            while stack:
                current, expanded = stack.pop()
                if current in level:
                    continue
                if expanded:
                    level[current] = True
                    order.append(current)
                    continue
                stack.append((current, True))
                master, connections = self.instances[current]
                pins = self.library[master]["pins"]
                for pin, net in connections.items():
                    if pins[pin][0] != "output" and net in self.driver:
                        source = self.driver[net][0]
                        if source is not None and source not in level and source in self.instances \
                                and not self.library.get(self.instances[source][0], {"sequential": True})["sequential"]:
                            stack.append((source, False))
        return order

    def compile(self):
        self.programs = []
        for name in self.order:
            master, connections = self.instances[name]
            pins = self.library[master]["pins"]
            inputs = {pin: net for pin, net in connections.items() if pins[pin][0] != "output"}
            for pin, net in connections.items():
                if pins[pin][0] == "output" and pins[pin][1] is not None:
                    self.programs.append((name, net, compile_function(pins[pin][1], list(pins)), inputs))

    def simulate(self, values):
        nets = dict(values)
        nets["1'b0"] = 0
        nets["1'b1"] = MASK
        for name, net, function, inputs in self.programs:
            nets[net] = function({pin: nets.get(source, 0) for pin, source in inputs.items()}) & MASK
        return nets

    def simulate_cone(self, cells, values, mask):
        nets = dict(values)
        nets["1'b0"] = 0
        nets["1'b1"] = mask
        for name, net, function, inputs in self.programs:
            if name in cells:
                nets[net] = function({pin: nets.get(source, 0) for pin, source in inputs.items()}) & mask
        return nets

    def supports(self, index):
        support = {net: 1 << index[key] for net, key in self.boundary.items()}
        for name, net, function, inputs in self.programs:
            mask = 0
            for source in inputs.values():
                mask |= support.get(source, 0)
            support[net] = mask
        return support

    def cone(self, nets, stop=()):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            source = self.driver[net][0]
            if source is None or net in self.boundary or net in stop:
                continue
            cells.add(source)
            master, connections = self.instances[source]
            pins = self.library[master]["pins"]
            stack.extend(n for p, n in connections.items() if pins[p][0] != "output")
        return cells


def main():
    liberty, old_path, new_path, start_path, out_dir = sys.argv[1:6]
    library = read_liberty(liberty)
    old = Design(old_path, library)
    new = Design(new_path, library)
    start = Design(start_path, library)
    old.compile()
    new.compile()
    start.compile()

    boundary_keys = sorted(set(old.boundary.values()) & set(new.boundary.values()))
    missing = set(old.boundary.values()) ^ set(new.boundary.values())
    if missing:
        sys.exit(f"error: register, macro or port outputs present in one netlist only: {sorted(missing)[:10]}")
    if set(old.endpoints) != set(new.endpoints):
        sys.exit(f"error: end points present in one netlist only: {sorted(set(old.endpoints) ^ set(new.endpoints))[:10]}")

    old_net = {key: net for net, key in old.boundary.items()}
    new_net = {key: net for net, key in new.boundary.items()}
    generator = random.Random(1)
    changed = set()
    old_signature = defaultdict(int)
    new_signature = defaultdict(int)
    start_signature = defaultdict(int)
    start_net = {key: net for net, key in start.boundary.items()}
    for index in range(PASSES):
        bias = BIASES[index % len(BIASES)]
        kind, depth = bias
        drawn = {}
        for key in boundary_keys:
            word = generator.getrandbits(WIDTH)
            for _ in range(depth - 1):
                if kind == "and":
                    word &= generator.getrandbits(WIDTH)
                else:
                    word |= generator.getrandbits(WIDTH)
            drawn[key] = word
        old_values = old.simulate({old_net[key]: value for key, value in drawn.items()})
        new_values = new.simulate({new_net[key]: value for key, value in drawn.items()})
        for net, value in old_values.items():
            old_signature[net] = hash((old_signature[net], value))
        for net, value in new_values.items():
            new_signature[net] = hash((new_signature[net], value))
        start_values = start.simulate({start_net[key]: value for key, value in drawn.items() if key in start_net})
        for net, value in start_values.items():
            start_signature[net] = hash((start_signature[net], value))
        for point in old.endpoints:
            if point in changed:
                continue
            if old_values.get(old.endpoints[point], 0) != new_values.get(new.endpoints[point], 0):
                changed.add(point)
        print(f"pass {index + 1}: {kind} of {depth}, {len(changed)} end points differ", flush=True)

    # An end point whose cone reads other registers, macros or ports than before may differ only
    # on rare words, such as a decoded address, that the drawn values miss: a clock gate whose
    # enable gains a write is one. Such an end point is compared on every value of the sources
    # that either cone reads, where they are few enough.
    simulated = set(changed)
    index = {key: position for position, key in enumerate(boundary_keys)}
    old_support = old.supports(index)
    new_support = new.supports(index)
    exhaustive = set()
    undecided = set()
    for point in sorted(old.endpoints):
        if point in changed:
            continue
        old_mask = old_support.get(old.endpoints[point], 0)
        new_mask = new_support.get(new.endpoints[point], 0)
        if old_mask == new_mask:
            continue
        sources = [key for key in boundary_keys if (old_mask | new_mask) >> index[key] & 1]
        if len(sources) <= EXHAUSTIVE_SOURCES:
            size = 1 << len(sources)
            words = {key: every_value(position, len(sources)) for position, key in enumerate(sources)}
        else:
            # every value of the sources that only one cone reads, each with drawn values of the rest
            apart = [key for key in boundary_keys if (old_mask ^ new_mask) >> index[key] & 1]
            if len(apart) > EXHAUSTIVE_SOURCES - 6:
                undecided.add(point)
                continue
            size = 64 << len(apart)
            words = {}
            for position, key in enumerate(apart):
                table = every_value(position, len(apart))
                word = 0
                for copy in range(64):
                    word |= table << (copy << len(apart))
                words[key] = word
            for key in sources:
                if key not in words:
                    words[key] = generator.getrandbits(size)
        full = (1 << size) - 1
        old_cells = old.cone([old.endpoints[point]])
        new_cells = new.cone([new.endpoints[point]])
        old_values = old.simulate_cone(old_cells, {old_net[key]: word for key, word in words.items()}, full)
        new_values = new.simulate_cone(new_cells, {new_net[key]: word for key, word in words.items()}, full)
        if old_values.get(old.endpoints[point], 0) != new_values.get(new.endpoints[point], 0):
            changed.add(point)
            exhaustive.add(point)
        elif len(sources) > EXHAUSTIVE_SOURCES:
            undecided.add(point)
    print(f"{len(simulated)} end points differ in simulation, {len(exhaustive)} more on every value of their sources "
          f"or of those that one cone alone reads; {len(undecided)} read other sources than before and are equal on "
          f"the values tried, but have too many sources to try all, so are taken as unchanged")

    points = sorted(changed)
    old_cone = old.cone(old.endpoints[p] for p in points)

    # The new cone stops at a net of the start layout that has the same function: equal on every
    # drawn value, reading the same sources, and, where they are few enough, equal on every value
    # of them. The start layout's own netlist is simulated for this, since the flow's repairs
    # rebuilt some of the synthesized logic under the old names.
    for key in start.boundary.values():
        if key not in index:
            index[key] = len(index)
    start_support = start.supports(index)
    by_signature = defaultdict(list)
    for net, (driver, pin) in start.driver.items():
        if driver is not None and net not in start.boundary:
            by_signature[start_signature[net]].append(net)
    def match(net):
        for candidate in by_signature.get(new_signature[net], []):
            mask = start_support.get(candidate)
            if mask != new_support.get(net):
                continue
            sources = [key for key in index if mask >> index[key] & 1]
            if len(sources) <= EXHAUSTIVE_SOURCES - 4:
                size = 1 << len(sources)
                words = {key: every_value(position, len(sources)) for position, key in enumerate(sources)}
                full = (1 << size) - 1
                new_values = new.simulate_cone(new.cone([net]), {new_net[k]: w for k, w in words.items()}, full)
                start_values = start.simulate_cone(start.cone([candidate]), {start_net[k]: w for k, w in words.items()}, full)
                if new_values.get(net, 0) != start_values.get(candidate, 0):
                    continue
            return candidate
        return None

    reused = {}
    new_cone = set()
    stack = [new.endpoints[p] for p in points]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in new.driver:
            continue
        seen.add(net)
        source = new.driver[net][0]
        if source is None or net in new.boundary:
            continue
        candidate = match(net)
        if candidate is not None:
            reused[net] = candidate
            continue
        new_cone.add(source)
        master, connections = new.instances[source]
        pins = library[master]["pins"]
        stack.extend(n for p, n in connections.items() if pins[p][0] != "output")
    used = set(new.endpoints[p] for p in points)
    for name in new_cone:
        used.update(new.instances[name][1].values())
    reused = {net: candidate for net, candidate in reused.items() if net in used}
    print(f"the new cone reads {len(reused)} nets of the start layout")

    def count(design, cells):
        kinds = defaultdict(int)
        for name in cells:
            kinds[design.instances[name][0].replace("sky130_fd_sc_hd__", "")] += 1
        return kinds

    with open(f"{out_dir}/patch.rpt", "w") as report:
        report.write(f"end points that differ: {len(points)}, {len(simulated)} in simulation\n")
        for point in points:
            report.write(f"  {point}{'' if point in simulated else ' (on every value of the sources that one cone alone reads)'}\n")
        report.write(f"nets of the start layout that the new cone reads in place of copying their logic: {len(reused)}\n")
        report.write(f"end points that read other sources than before, equal on the values tried but with too many sources to try all, taken as unchanged: {len(undecided)}\n")
        for point in sorted(undecided):
            report.write(f"  {point}\n")
        for label, design, cells in (("old", old, old_cone), ("new", new, new_cone)):
            kinds = count(design, cells)
            report.write(f"{label} cone: {len(cells)} cells, " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")

    # the patch for the layout: cells, their nets and the end points that they drive
    def quote(text):
        return "{" + text + "}"

    internal = set(new.endpoints[p] for p in points)
    for name in new_cone:
        master, connections = new.instances[name]
        internal.update(connections.values())
    with open(f"{out_dir}/patch.tcl", "w") as script:
        script.write("set patch_cells {\n")
        for name in sorted(new_cone):
            master, connections = new.instances[name]
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(connections.items()))
            script.write(f"  {{{quote(name)} {master} {{{pins}}}}}\n")
        script.write("}\n")
        script.write("set patch_sources {\n")
        for net in sorted(internal):
            if net in new.boundary:
                key = new.boundary[net]
                script.write(f"  {quote(net)} {quote(key)}\n")
            elif net in reused:
                driver, pin = start.driver[reused[net]]
                script.write(f"  {quote(net)} {quote(driver + '/' + pin)}\n")
        script.write("}\n")
        script.write("set patch_endpoints {\n")
        for point in points:
            script.write(f"  {quote(point)} {quote(new.endpoints[point])}\n")
        script.write("}\n")
    print(f"end points that differ: {len(points)}; old cone {len(old_cone)} cells, new cone {len(new_cone)} cells")


if __name__ == "__main__":
    main()
