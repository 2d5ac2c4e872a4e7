#!/usr/bin/env python3
"""Hold buffers of a routed netlist, counted by the path that each one sits on."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<number>\d+)
    | (?P<mark>[().,;{}\[\]:])
    )""", re.VERBOSE)

DECLARATIONS = ("input", "output", "inout", "wire")

# Cells searched behind or ahead of a logic cell for the nearest register, port or macro
LOGIC_DEPTH = 8

START_LABELS = {"register": "register", "input port": "input port", "input port buffer": "behind input port buffer",
                "macro": "macro output", "constant": "constant"}
END_LABELS = {"register": "register", "scan input": "scan input", "macro": "macro input",
              "output port": "output port", "input port buffer": "input port buffer"}


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = {}
        self.clocked = False


def read_lefs(paths):
    """Pin directions of every cell and macro, and the bus widths of macro pins."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = Cell(words[1], "core")
                    cells[cell.name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    cell.kind = "block" if words[1] == "BLOCK" else words[1].lower()
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell.pins[pin] = {"direction": None, "use": "signal"}
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[pin]["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    cell.pins[pin]["use"] = words[1].rstrip(";").lower()
                    if cell.pins[pin]["use"] == "clock":
                        cell.clocked = True
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    for cell in cells.values():
        cell.buses = defaultdict(list)
        for pin in cell.pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                cell.buses[match.group(1)].append(int(match.group(2)))
    return cells


def statements(path):
    """Token lists of the netlist's statements, each with its first line number."""
    tokens = []
    first_line = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            position = 0
            text = line.rstrip("\n")
            comment = text.find("//")
            if comment >= 0 and "\\" not in text[:comment]:
                text = text[:comment]
            while position < len(text):
                if text[position:].strip() == "":
                    break
                match = TOKEN.match(text, position)
                if match is None or match.end() == position:
                    raise NetlistError(f"line {number}: cannot parse '{text.strip()}'")
                position = match.end()
                kind = match.lastgroup
                value = match.group(kind)
                if kind == "escaped":
                    kind, value = "name", value[1:]
                if first_line is None:
                    first_line = number
                tokens.append((kind, value))
                if value == "endmodule" and kind == "name":
                    yield first_line, tokens
                    tokens, first_line = [], None
                elif kind == "mark" and value == ";":
                    yield first_line, tokens
                    tokens, first_line = [], None
    if tokens:
        raise NetlistError(f"line {first_line}: statement without an end")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)

    def bits(self, name, msb=None, lsb=None):
        if name not in self.buses:
            if msb is not None:
                return [f"{name}[{msb}]"] if lsb is None else None
            return [name]
        high, low = self.buses[name]
        if msb is None:
            msb, lsb = high, low
        elif lsb is None:
            lsb = msb
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read(self, path):
        modules = 0
        for line, tokens in statements(path):
            kinds = [kind for kind, _ in tokens]
            values = [value for _, value in tokens]
            try:
                if values[0] == "module":
                    modules += 1
                    if modules > 1:
                        raise NetlistError("a second module, only flat netlists are read")
                    self.module = values[1]
                elif values[0] == "endmodule":
                    continue
                elif values[0] in DECLARATIONS:
                    self.declare(values, kinds)
                elif kinds[0] == "name" and kinds[1] == "name" and values[2] == "(":
                    self.instance(values, kinds)
                else:
                    raise NetlistError("unknown statement")
            except (NetlistError, IndexError, ValueError) as error:
                text = " ".join(values)[:80]
                reason = error if isinstance(error, NetlistError) else "malformed statement"
                raise NetlistError(f"line {line}: {reason}: '{text}'")
        if self.module is None:
            raise NetlistError("no module")

    def declare(self, values, kinds):
        direction = values[0]
        position = 1
        width = None
        if values[1] == "[":
            if values[3] != ":" or values[5] != "]":
                raise NetlistError("malformed range")
            width = (int(values[2]), int(values[4]))
            position = 6
        names = values[position:-1]
        if values[-1] != ";" or not names:
            raise NetlistError("malformed declaration")
        for index, name in enumerate(names):
            if index % 2 == 1:
                if name != ",":
                    raise NetlistError("malformed declaration")
                continue
            if kinds[position + index] != "name":
                raise NetlistError("malformed declaration")
            if width is not None:
                self.buses[name] = width
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction
                    if direction == "input":
                        self.drivers[bit] = ("port", bit)

    def expression(self, values, kinds, position):
        """Bits of one connection, most significant first, and the position after it."""
        if values[position] == ")":
            return [], position
        if values[position] == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(values, kinds, position)
                bits += part
                if values[position] == ",":
                    position += 1
                elif values[position] == "}":
                    return bits, position + 1
                else:
                    raise NetlistError("malformed concatenation")
        if kinds[position] == "constant":
            return [f"constant {values[position]}"], position + 1
        if kinds[position] != "name":
            raise NetlistError("malformed connection")
        name = values[position]
        position += 1
        if values[position] == "[":
            msb = int(values[position + 1])
            if values[position + 2] == ":":
                bits = self.bits(name, msb, int(values[position + 3]))
                position += 5
            else:
                bits = self.bits(name, msb)
                position += 3
            if values[position - 1] != "]" or bits is None:
                raise NetlistError("malformed bit select")
            return bits, position
        return self.bits(name), position

    def instance(self, values, kinds):
        master, name = values[0], values[1]
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"cell {master} is in no LEF given")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        pins = {}
        position = 3
        while values[position] != ")":
            if values[position] != "." or kinds[position + 1] != "name" or values[position + 2] != "(":
                raise NetlistError("malformed pin")
            pin = values[position + 1]
            bits, position = self.expression(values, kinds, position + 3)
            if values[position] != ")":
                raise NetlistError("malformed pin")
            position += 1
            if values[position] == ",":
                position += 1
            if pin in cell.pins:
                pin_bits = [pin]
            elif pin in cell.buses:
                indices = sorted(cell.buses[pin], reverse=True)
                pin_bits = [f"{pin}[{index}]" for index in indices]
            else:
                raise NetlistError(f"{master} has no pin {pin}")
            if bits and len(bits) != len(pin_bits):
                raise NetlistError(f"{len(bits)} bits on pin {pin} of {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                pins[pin_bit] = net
        if values[position + 1] != ";":
            raise NetlistError("malformed instance")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = cell.pins[pin]["direction"] if pin in cell.pins else None
            if direction == "output":
                if net in self.drivers:
                    raise NetlistError(f"net {net} has a second driver")
                self.drivers[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))


def bus(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def hierarchy(instance):
    """The instance's module path without indices, two levels at most."""
    parts = re.split(r"\.(?![^\[]*\])", instance)[:-1]
    if not parts:
        return "top level"
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:2])


class Classifier:
    def __init__(self, netlist, pattern):
        self.netlist = netlist
        self.pattern = re.compile(pattern)
        self.holds = {name for name in netlist.instances if self.pattern.fullmatch(name)}

    def cell(self, instance):
        return self.netlist.cells[self.netlist.instances[instance][0]]

    def signal_pins(self, instance, direction):
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        return [pin for pin, data in cell.pins.items()
                if data["direction"] == direction and data["use"] not in ("power", "ground")]

    def buffer_pins(self, instance):
        inputs = self.signal_pins(instance, "input")
        outputs = self.signal_pins(instance, "output")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        pins = self.netlist.instances[instance][1]
        return pins.get(inputs[0]), pins.get(outputs[0])

    def port_behind(self, instance):
        """The input port that drives this buffer, through hold buffers or not."""
        net = self.buffer_pins(instance)[0]
        seen = set()
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] in seen:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] not in self.holds:
                return None
            seen.add(driver[0])
            net = self.buffer_pins(driver[0])[0]

    def port_ahead(self, instance):
        """The output port that this buffer drives alone, through hold buffers or not."""
        nets = [self.buffer_pins(instance)[1]]
        ports = []
        while nets:
            net = nets.pop()
            if self.netlist.ports.get(net) == "output":
                ports.append(net)
            for name, _ in self.netlist.loads.get(net, []):
                if name not in self.holds or len(ports) + len(nets) > 64:
                    return None
                nets.append(self.buffer_pins(name)[1])
        return ports[0] if len(ports) == 1 else None

    def port_buffer(self, instance, direction):
        """The port of an input or output port buffer, else None."""
        if instance in self.holds or self.cell(instance).clocked:
            return None
        if self.buffer_pins(instance) is None or None in self.buffer_pins(instance):
            return None
        if direction == "input":
            return self.port_behind(instance)
        return self.port_ahead(instance)

    def kind_of_driver(self, driver):
        """Start kind of a driving pin or port: a point where timing paths start, or logic."""
        name, pin = driver
        if name == "port":
            return "input port", pin
        cell = self.cell(name)
        if cell.kind == "block":
            return "macro", f"{name}/{pin}"
        if cell.clocked:
            return "register", name
        port = self.port_buffer(name, "input")
        if port is not None:
            return "input port buffer", f"{name} ({port})"
        if not self.signal_pins(name, "input"):
            return "constant", name
        return "logic", name

    def kind_of_load(self, load):
        """End kind of a driven pin: a point where timing paths end, or logic."""
        name, pin = load
        cell = self.cell(name)
        if cell.kind == "block":
            return "macro", f"{name}/{pin}", "macro " + re.sub(r"\[\d+\]", "", name)
        if cell.clocked and pin == "SI":
            return "scan input", name, hierarchy(name)
        if cell.clocked:
            return "register", f"{name}/{pin}", hierarchy(name)
        port = self.port_buffer(name, "output")
        if port is not None:
            return "output port", f"{name} ({port})", f"port {bus(port)}"
        port = self.port_buffer(name, "input")
        if port is not None:
            return "input port buffer", f"{name} ({port})", f"port {bus(port)}"
        return "logic", f"{name}/{pin}", hierarchy(name)

    def start(self, hold):
        """What drives the chain of hold buffers that holds this one."""
        seen = set()
        instance = hold
        while True:
            if instance in seen:
                raise NetlistError(f"{hold}: hold buffers in a loop")
            seen.add(instance)
            net = self.buffer_pins(instance)[0]
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{hold}: input net {net} has no driver")
            if driver[0] == "port" or driver[0] not in self.holds:
                return self.kind_of_driver(driver)
            instance = driver[0]

    def nearest_starts(self, instance):
        """Start kinds nearest behind a logic cell, counted in cells."""
        level = [instance]
        seen = {instance}
        for _ in range(LOGIC_DEPTH):
            kinds = set()
            following = []
            for name in level:
                pins = self.netlist.instances[name][1]
                for pin in self.signal_pins(name, "input"):
                    driver = self.netlist.drivers.get(pins.get(pin))
                    if driver is None or driver[0] in seen:
                        continue
                    kind, _ = self.kind_of_driver(driver)
                    if kind == "logic" or driver[0] in self.holds:
                        seen.add(driver[0])
                        following.append(driver[0])
                    else:
                        kinds.add(kind)
            if kinds:
                return kinds
            level = following
        return set()

    def nearest_ends(self, instance):
        """End kinds and their hierarchy nearest ahead of a logic cell, counted in cells."""
        level = [instance]
        seen = {instance}
        for _ in range(LOGIC_DEPTH):
            kinds = set()
            groups = set()
            following = []
            for name in level:
                pins = self.netlist.instances[name][1]
                for pin in self.signal_pins(name, "output"):
                    net = pins.get(pin)
                    if self.netlist.ports.get(net) == "output":
                        kinds.add("output port")
                        groups.add(f"port {bus(net)}")
                    for load in self.netlist.loads.get(net, []):
                        if load[0] in seen:
                            continue
                        kind, _, group = self.kind_of_load(load)
                        if kind == "logic" or load[0] in self.holds:
                            seen.add(load[0])
                            following.append(load[0])
                        else:
                            kinds.add(kind)
                            groups.add(group)
            if kinds:
                return kinds, groups
            level = following
        return set(), set()

    def ends(self, hold):
        """The pins and ports where the chain from this buffer on ends."""
        found = []
        stack = [hold]
        seen = set()
        while stack:
            instance = stack.pop()
            if instance in seen:
                raise NetlistError(f"{hold}: hold buffers in a loop")
            seen.add(instance)
            net = self.buffer_pins(instance)[1]
            if net is None:
                raise NetlistError(f"{hold}: output of {instance} is not connected")
            if self.netlist.ports.get(net) == "output":
                found.append(("output port", net, f"port {bus(net)}"))
            loads = self.netlist.loads.get(net, [])
            if not loads and self.netlist.ports.get(net) != "output":
                raise NetlistError(f"{hold}: output net {net} of {instance} drives nothing")
            for load in loads:
                if load[0] in self.holds:
                    stack.append(load[0])
                else:
                    found.append(self.kind_of_load(load))
        return found

    def classify(self, hold):
        pins = self.buffer_pins(hold)
        if pins is None:
            raise NetlistError(f"{hold}: {self.netlist.instances[hold][0]} is not a buffer")
        if None in pins:
            raise NetlistError(f"{hold}: a pin is not connected")
        start_kind, start = self.start(hold)
        start_label = START_LABELS.get(start_kind)
        through = False
        if start_kind == "logic":
            kinds = self.nearest_starts(start)
            through = True
            for kind in ("input port", "input port buffer", "macro", "register", "constant"):
                if kind in kinds:
                    start_label = START_LABELS[kind]
                    break

        ends = self.ends(hold)
        direct = {kind for kind, _, _ in ends}
        reached = direct - {"logic"}
        groups = {group for kind, _, group in ends if kind != "logic"}
        for kind, end, _ in ends:
            if kind == "logic":
                more_kinds, more_groups = self.nearest_ends(end.rsplit("/", 1)[0])
                reached |= more_kinds
                groups |= more_groups
                through = True
        group = groups.pop() if len(groups) == 1 else "several"

        if start_kind == "register" and direct == {"scan input"}:
            name = "scan hop"
        elif start_kind == "register" and "scan input" in direct:
            name = "scan hop, shared with logic"
        elif start_kind in ("input port", "input port buffer") and direct == {"scan input"}:
            name = "scan input port to first flop"
        elif start_kind == "input port" and direct == {"input port buffer"}:
            name = "input port to its buffer"
        elif start_label is None or len(reached) != 1:
            name = "other"
        else:
            name = f"{start_label} to {END_LABELS[reached.pop()]}"
            if through:
                name += ", through logic"
        return name, group, start, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold buffers")
    parser.add_argument("--list", help="file for one line a buffer: name, class, hierarchy, start, ends")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, read_lefs(options.lef))
    except (OSError, NetlistError) as error:
        print(f"FAIL {options.netlist}: {error}")
        return 1

    classifier = Classifier(netlist, options.pattern)
    classes = Counter()
    groups = defaultdict(Counter)
    others = []
    faults = []
    lines = []
    for hold in sorted(classifier.holds, key=lambda name: (len(name), name)):
        try:
            name, group, start, ends = classifier.classify(hold)
        except NetlistError as error:
            faults.append(str(error))
            continue
        classes[name] += 1
        groups[name][group] += 1
        ends_text = " ".join(sorted({end for _, end, _ in ends}))
        if name == "other":
            others.append(f"{hold} from {start} to {ends_text}")
        lines.append(f"{hold}\t{name}\t{group}\t{start}\t{ends_text}")

    if options.list:
        with open(options.list, "w") as file:
            file.write("\n".join(lines) + "\n")

    total = sum(classes.values())
    print(f"{netlist.module}: {len(classifier.holds)} hold buffers ({options.pattern})")
    print()
    print(f"{'class':<50} {'buffers':>8}  endpoint hierarchy")
    for name, count in sorted(classes.items(), key=lambda item: -item[1]):
        split = ", ".join(f"{group} {number}" for group, number in groups[name].most_common())
        print(f"{name:<50} {count:>8}  {split}")
    print(f"{'total':<50} {total:>8}")
    for line in others:
        print(f"other: {line}")

    if not classifier.holds:
        print(f"FAIL {options.netlist}: no instance matches {options.pattern}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
