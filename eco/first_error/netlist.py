"""Flat gate-level netlists of the top and their logic, read with the kit's Liberty functions."""

import glob
import gzip
import os
import random
import re

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))


# Liberty

def liberty_files(corner="SS"):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")
    return sorted(files)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin: function text
        self.state = None      # (variable, next state, clocked_on) of a flop
        self.latch = False
        self.clock_gate = False


def read_liberty(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            direction = None
            ff_vars = None
            for line in stream:
                line = line.strip()
                match = re.match(r"cell \((\S+)\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = ff_vars = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin \((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction : (\w+);", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function : \"(.*)\";", line)
                if match and pin and direction == "output":
                    cell.outputs[pin] = match.group(1)
                    continue
                match = re.match(r"ff \((\w+),(\w+)\)", line)
                if match:
                    ff_vars = match.group(1)
                    continue
                match = re.match(r"next_state : \"(.*)\";", line)
                if match and ff_vars:
                    cell.state = (ff_vars, match.group(1))
                    continue
                if line.startswith("latch ("):
                    cell.latch = True
                if line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    return cells


# Boolean expressions of Liberty, as Python code over big integers

def expression_code(text, names):
    """Python expression over the dictionary v, with ~ of width mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']|\s+", text)
    out = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "!":
            out.append("M^")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "M")
        else:
            out.append(f"v[{names.index(token)}]" if token in names else f"v[{token!r}]")
    # ! binds tighter than * and +: M^x must group as (M^x)
    code = " ".join(out)
    return re.sub(r"M\^ (v\[[^\]]+\]|\w+)", r"(M^\1)", code)


def compile_function(text, names):
    code = expression_code(text, names)
    # a ! before a parenthesis
    while "M^ (" in code:
        start = code.index("M^ (")
        depth = 0
        for index in range(start + 3, len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        code = code[:start] + "(M^" + code[start + 3:index + 1] + ")" + code[index + 1:]
    return eval(f"lambda v, M: {code}")


# Netlists

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins       # pin or pin[bit]: net


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit name: direction
        self.buses = {}        # name: (msb, lsb)
        self.instances = {}
        self.assigns = []      # (left, right) bit nets
        self._read(path)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression.strip()[1:-1]):
                result += self.bits(part)
            return result
        if re.fullmatch(r"\d+'[bB][01]+", expression):
            return [f"1'b{bit}" for bit in expression.split("'")[1][1:]]
        name = plain(expression) if expression.startswith("\\") else expression
        match = re.fullmatch(r"([^\s\[]+)\s*\[(\d+):(\d+)\]", name)
        if match:
            base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
        match = re.fullmatch(r"([^\s\[]+)\s*\[(\d+)\]", name)
        if match and not expression.startswith("\\"):
            return [f"{match.group(1)}[{match.group(2)}]"]
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def _read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if match:
                kind = match.group(1)
                for name in match.group(4).split(","):
                    name = plain(name)
                    if match.group(2) is not None:
                        msb, lsb = int(match.group(2)), int(match.group(3))
                        self.buses[name] = (msb, lsb)
                        names = self.bits(name)
                    else:
                        names = [name]
                    if kind != "wire":
                        for bit in names:
                            self.ports[bit] = kind
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if match:
                left, right = self.bits(match.group(1)), self.bits(match.group(2))
                self.assigns += list(zip(left, right))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for connection in split_top(connections):
                connection = connection.strip()
                pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection)
                if not pin_match:
                    raise ValueError(f"{path}: unparsed pin of {name}: {connection[:80]}")
                pin, net = pin_match.group(1), pin_match.group(2).strip()
                if not net:
                    continue
                bits = self.bits(net)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = Instance(name, master, pins)


class Logic:
    """Combinational logic of a netlist between cut points: register states, inputs, macro outputs."""

    def __init__(self, netlist, cells, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants or {}
        self.driver = {}       # net: (instance, pin) or ("cut", name)
        self.sinks = {}        # net: [(instance, pin)]
        self.registers = {}    # register name: instance
        self.cuts = {}         # cut name: net or None
        self.compiled = {}
        netlist_ports = netlist.ports
        for bit, direction in netlist_ports.items():
            if direction == "input":
                self.driver[bit] = ("cut", f"port:{bit}")
        for inst in netlist.instances.values():
            cell = cells.get(inst.master)
            if cell is None:
                # macro: every pin with a net is an input unless it drives nothing else
                continue
            for pin, net in inst.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (inst, pin)
                elif pin in cell.inputs:
                    self.sinks.setdefault(net, []).append((inst, pin))
            if cell.state:
                self.registers[register_name(inst.name)] = inst
        self.macro_inputs = {}
        for inst in netlist.instances.values():
            if inst.master in cells:
                continue
            for pin, net in inst.pins.items():
                if net in self.driver or net.startswith("1'b"):
                    self.sinks.setdefault(net, []).append((inst, pin))
                    self.macro_inputs[f"macro:{inst.name}/{pin}"] = net
                else:
                    self.driver[net] = ("cut", f"macro:{inst.name}/{pin}")
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.sinks.setdefault(right, []).append(("assign", left))
        self.outputs = {f"port:{bit}": bit for bit, direction in netlist_ports.items() if direction == "output"}

    def compare_points(self):
        """Register next states, outputs and macro inputs, each as (kind, net, invert)."""
        points = {}
        for name, inst in self.registers.items():
            points[f"reg:{name}"] = inst
        for name, net in self.outputs.items():
            points[name] = net
        for name, net in self.macro_inputs.items():
            points[name] = net
        return points

    # Simulation over random words

    def simulate(self, width=4096, seed=1, force=None, examples=()):
        mask = (1 << width) - 1
        self.mask = mask
        values = {}
        cut_values = {}

        def cut_value(name):
            if name not in cut_values:
                key = name.split(":", 1)[1]
                if name.startswith("port:") and key in self.constants:
                    cut_values[name] = mask if self.constants[key] else 0
                else:
                    # drawn from the name, so that both netlists see the same values
                    word = weighted_word(random.Random(f"{seed}:{name}"), width)
                    # counterexamples of earlier proofs take the lowest bits
                    for index, example in enumerate(examples):
                        if name in example:
                            word = (word & ~(1 << index)) | (example[name] << index)
                    cut_values[name] = word
            return cut_values[name]

        self.cut_values = cut_values
        self._cut_value = cut_value
        self.values = values
        self.force = force or {}
        self._stack_guard = set()
        return values

    def state_of(self, inst):
        """Value of the flop's state variable named in its Liberty ff group."""
        cell = self.cells[inst.master]
        variable = cell.state[0]
        stored = self._cut_value(f"reg:{register_name(inst.name)}")
        # the state is the captured data; a variable ending in N is its complement
        return (self.mask ^ stored) if variable.endswith("N") else stored

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        order = []
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            pending = [n for n in self._fanin(current) if n not in values]
            if pending and current not in self._stack_guard:
                self._stack_guard.add(current)
                stack.extend(pending)
                continue
            values[current] = self._evaluate(current)
            stack.pop()
        return values[net]

    def _fanin(self, net):
        if net in self.force:
            return []
        source = self.driver.get(net)
        if source is None or source[0] == "cut":
            return []
        if source[0] == "assign":
            return [] if source[1].startswith("1'b") else [source[1]]
        inst, pin = source
        cell = self.cells[inst.master]
        if cell.state or cell.latch or cell.clock_gate:
            return []
        return [inst.pins[p] for p in cell.inputs if p in inst.pins]

    def _evaluate(self, net):
        mask = self.mask
        if net in self.force:
            return self.force[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        source = self.driver.get(net)
        if source is None:
            return 0           # undriven reads 0
        if source[0] == "cut":
            return self._cut_value(source[1])
        if source[0] == "assign":
            return self.value(source[1])
        inst, pin = source
        cell = self.cells[inst.master]
        if cell.latch or cell.clock_gate:
            return self._cut_value(f"latch:{inst.name}/{pin}")
        if cell.state:
            variable = cell.state[0]
            stored = self.state_of(inst)
            key = (inst.master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell.outputs[pin], [variable])
            return self.compiled[key]([stored], mask)
        key = (inst.master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        arguments = []
        for input_pin in cell.inputs:
            input_net = inst.pins.get(input_pin)
            arguments.append(self.value(input_net) if input_net else 0)
        return self.compiled[key](arguments, mask)

    def next_state(self, inst):
        """Captured data of a flop in functional mode (scan enable held by the constants)."""
        cell = self.cells[inst.master]
        variable, text = cell.state
        arguments = [self.value(inst.pins[p]) if p in inst.pins else 0 for p in cell.inputs]
        key = (inst.master, "next")
        if key not in self.compiled:
            self.compiled[key] = compile_function(text, cell.inputs)
        result = self.compiled[key](arguments, self.mask)
        data = (self.mask ^ result) if variable.endswith("N") else result
        # a gated clock holds the register while its enable is low
        enable = self.clock_enable(inst)
        if enable is None:
            return data
        stored = self._cut_value(f"reg:{register_name(inst.name)}")
        return (enable & data) | ((self.mask ^ enable) & stored)

    def clock_enable(self, inst):
        """Enable of the clock gates between the clock port and the flop, or None."""
        enable = None
        net = inst.pins.get("CLK")
        while net is not None:
            source = self.driver.get(net)
            if source is None or source[0] == "cut":
                break
            if source[0] == "assign":
                net = source[1]
                continue
            gate, pin = source
            cell = self.cells[gate.master]
            if cell.clock_gate:
                gate_enable = self.value(gate.pins["ENA"]) | self.value(gate.pins["SE"])
                enable = gate_enable if enable is None else enable & gate_enable
                net = gate.pins.get("CLK")
            elif len(cell.inputs) == 1 and not cell.state:
                net = gate.pins.get(cell.inputs[0])
            else:
                break
        return enable

    def point_value(self, name, point):
        if isinstance(point, Instance):
            return self.next_state(point)
        return self.value(point)

    def support(self, net, memo=None):
        """Cut points that a net depends on."""
        memo = self.__dict__.setdefault("_support", {})
        if net in memo:
            return memo[net]
        order, stack = [], [net]
        while stack:
            current = stack.pop()
            if current in memo or current in order:
                continue
            order.append(current)
            stack += [n for n in self._fanin(current) if n not in memo]
        for current in reversed(order):
            if current in memo:
                continue
            source = self.driver.get(current)
            result = set()
            if source is not None and source[0] == "cut":
                result.add(source[1])
            elif source is not None and source[0] != "assign":
                inst, pin = source
                cell = self.cells[inst.master]
                if cell.state:
                    result.add("reg:" + register_name(inst.name))
                elif cell.latch or cell.clock_gate:
                    result.add(f"latch:{inst.name}/{pin}")
            for fanin in self._fanin(current):
                result |= memo.get(fanin) or self.support(fanin)
            memo[current] = frozenset(result)
        return memo[net]

    def fanin_cone(self, nets):
        """Instances and nets between the given nets and the cut points."""
        seen, insts = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "cut":
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            inst, pin = source
            cell = self.cells[inst.master]
            if cell.state or cell.latch or cell.clock_gate:
                continue
            insts.add(inst.name)
            stack += [inst.pins[p] for p in cell.inputs if p in inst.pins]
        return insts, seen


def weighted_word(rng, width):
    """Random bits in segments of different densities, so that counters reach their ends."""
    segment = width // 8
    word = 0
    for index, (operation, count) in enumerate([("or", 1), ("or", 1), ("or", 2), ("and", 2),
                                                 ("or", 4), ("and", 4), ("or", 6), ("and", 6)]):
        bits = rng.getrandbits(segment)
        for _ in range(count - 1):
            bits = (bits | rng.getrandbits(segment)) if operation == "or" else (bits & rng.getrandbits(segment))
        word |= bits << (index * segment)
    return word


def register_name(name):
    """Register names as synthesis gives them, without the type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))
