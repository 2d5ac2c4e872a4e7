#!/usr/bin/env python3
"""Changed cone of the patched top against the routed netlist, and the patch in spare gates."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Logic, Netlist, compile_function, liberty_files, read_liberty, register_name  # noqa: E402

# Spare gate types and their functions over the inputs' words
GATES = {
    "INV": (["A"], lambda v, m: m ^ v[0]),
    "BUF": (["A"], lambda v, m: v[0]),
    "NAND2": (["A", "B"], lambda v, m: m ^ (v[0] & v[1])),
    "NOR2": (["A", "B"], lambda v, m: m ^ (v[0] | v[1])),
    "AOI22": (["A1", "A2", "B1", "B2"], lambda v, m: m ^ ((v[0] & v[1]) | (v[2] & v[3]))),
    "OAI22": (["A1", "A2", "B1", "B2"], lambda v, m: m ^ ((v[0] | v[1]) & (v[2] | v[3]))),
}
# Kit cells that the proof instantiates for each spare type
GATE_CELLS = {
    "INV": "INVx1_ASAP7_75t_R", "BUF": "BUFx2_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R", "AOI22": "AOI22x1_ASAP7_75t_R", "OAI22": "OAI22x1_ASAP7_75t_R",
}

# Scan is compared in functional mode; the chains' outputs are not compared
SCAN_ENABLE = "scan_en"
SCAN_OUTPUTS = "port:scan_out["

# Spare cells of the spare stage
SPARE = re.compile(r"spare_\d+_")

# Buffers, which pass their input's value on
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_[RLS]+$")

# Net of the new signal
PATCH_NET = "eco_first_error"


def changed_points(frozen, patched):
    frozen_points = frozen.compare_points()
    patched_points = patched.compare_points()
    missing = sorted(set(frozen_points) ^ set(patched_points))
    changed = []
    for name in sorted(set(frozen_points) & set(patched_points)):
        if name.startswith(SCAN_OUTPUTS):
            continue
        if frozen.point_value(name, frozen_points[name]) != patched.point_value(name, patched_points[name]):
            changed.append(name)
    return changed, missing


def exclusive_cone(logic, registers):
    """Cells and nets that reach only the given registers' data pins."""
    data_nets = [logic.registers[name].pins["D"] for name in registers]
    insts, nets = logic.fanin_cone(data_nets)
    targets = {logic.registers[name].name for name in registers}
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for name in insts - exclusive:
            inst = logic.netlist.instances[name]
            cell = logic.cells[inst.master]
            outputs = [inst.pins[p] for p in cell.outputs if p in inst.pins]
            ok = True
            for net in outputs:
                for sink, pin in logic.sinks.get(net, []):
                    if sink == "assign":
                        ok = False
                    elif sink.name in targets and pin == "D":
                        continue
                    elif sink.name not in exclusive:
                        ok = False
                if logic.netlist.ports.get(net) == "output":
                    ok = False
            if ok:
                exclusive.add(name)
                changed = True
    return exclusive, insts, nets


def evaluate_with(logic, registers, order, pins, value):
    """Data of the registers with the given pins of the exclusive cone driven by value."""
    mask = logic.mask
    local = {}

    def read(inst, pin):
        if (inst.name, pin) in pins:
            return pins[(inst.name, pin)] if isinstance(pins, dict) else value
        net = inst.pins.get(pin)
        if net is None:
            return 0
        if net in local:
            return local[net]
        return logic.value(net)

    for name in order:
        inst = logic.netlist.instances[name]
        cell = logic.cells[inst.master]
        for out_pin in cell.outputs:
            if out_pin not in inst.pins:
                continue
            function = logic.compiled.get((inst.master, out_pin))
            if function is None:
                function = logic.compiled[(inst.master, out_pin)] = compile_function(cell.outputs[out_pin], cell.inputs)
            local[inst.pins[out_pin]] = function([read(inst, p) for p in cell.inputs], mask)
    result = {}
    for name in registers:
        inst = logic.registers[name]
        cell = logic.cells[inst.master]
        variable, text = cell.state
        key = (inst.master, "next")
        if key not in logic.compiled:
            logic.compiled[key] = compile_function(text, cell.inputs)
        data = logic.compiled[key]([read(inst, p) for p in cell.inputs], mask)
        result[name] = (mask ^ data) if variable.endswith("N") else data
    return result


def topological(logic, insts):
    order, seen = [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        inst = logic.netlist.instances[name]
        cell = logic.cells[inst.master]
        for pin in cell.inputs:
            source = logic.driver.get(inst.pins.get(pin))
            if source and source[0] not in ("cut", "assign") and source[0].name in insts:
                visit(source[0].name)
        order.append(name)

    for name in sorted(insts):
        visit(name)
    return order


def downstream(logic, pins, exclusive):
    """Nets of the exclusive cone that the given pins reach: they cannot feed the patch."""
    nets = set()
    stack = [logic.netlist.instances[name] for name, _ in pins if name in exclusive]
    while stack:
        inst = stack.pop()
        cell = logic.cells[inst.master]
        for pin in cell.outputs:
            net = inst.pins.get(pin)
            if net and net not in nets:
                nets.add(net)
                for sink, _ in logic.sinks.get(net, []):
                    if sink != "assign" and sink.name in exclusive:
                        stack.append(sink)
    return nets


def search_gates(pool, on, off, mask, max_cost):
    """Smallest network of spare gates over pool signals that is 1 on on and 0 on off."""
    care = on | off
    # signals with their cost: existing nets cost nothing, inverted ones an inverter
    signals = {}
    for net, value in pool.items():
        key = value & care
        if key not in signals:
            signals[key] = ("net", net)
    for net, value in pool.items():
        key = (mask ^ value) & care
        if key not in signals:
            signals[key] = ("INV", net)
    items = list(signals.items())
    cost = {key: (0 if source[0] == "net" else 1) for key, source in items}
    best = None

    def consider(gate, inputs, gate_cost):
        nonlocal best
        if best is None or gate_cost < best[0]:
            best = (gate_cost, gate, inputs)

    # one existing net, or its inverse
    if on in signals:
        consider(None, [on], cost[on])
    if best and best[0] == 0:
        return best, signals
    # two-input gates
    ones = [key for key, _ in items if key & off == off]       # 1 on every off bit
    zeros = [key for key, _ in items if key & on == 0]         # 0 on every on bit
    for index, a in enumerate(ones):
        for b in ones[index:]:
            if (a & b & on) == 0 and (a & b & off) == off:
                consider("NAND2", [a, b], 1 + cost[a] + cost[b])
    for index, a in enumerate(zeros):
        for b in zeros[index:]:
            if (a | b) & off == off:
                consider("NOR2", [a, b], 1 + cost[a] + cost[b])
    if best and best[0] <= 1:
        return best, signals
    # four-input gates: AOI22 is 0 where a product holds, OAI22 where a sum fails
    products = {}
    for index, a in enumerate(zeros):
        for b in zeros[index:]:
            product = a & b
            if product & off and (product not in products or cost[a] + cost[b] < products[product][0]):
                products[product] = (cost[a] + cost[b], a, b)
    for key in [k for k, _ in items if k & on == 0 and k & off]:
        if key not in products or cost[key] < products[key][0]:
            products[key] = (cost[key], key, key)
    product_list = sorted(products.items(), key=lambda item: item[1][0])
    for index, (p, (pc, a1, a2)) in enumerate(product_list):
        for q, (qc, b1, b2) in product_list[index:]:
            if (p | q) & off == off:
                consider("AOI22", [a1, a2, b1, b2], 1 + pc + qc)
    sums = {}
    for index, a in enumerate(ones):
        for b in ones[index:]:
            total = a | b
            if total & off == off and (total not in sums or cost[a] + cost[b] < sums[total][0]):
                sums[total] = (cost[a] + cost[b], a, b)
    sum_list = sorted(sums.items(), key=lambda item: item[1][0])
    for index, (s, (sc, a1, a2)) in enumerate(sum_list):
        if sc >= max_cost:
            break
        for t, (tc, b1, b2) in sum_list[index:]:
            if (s & t & on) == 0:
                consider("OAI22", [a1, a2, b1, b2], 1 + sc + tc)
    if best and best[0] <= 2:
        return best, signals
    # two levels of NAND2 and NOR2 over the signals
    inner = {}
    for index, (a, _) in enumerate(items):
        for b, _ in items[index:]:
            for gate, value in (("NAND2", mask ^ (a & b)), ("NOR2", mask ^ (a | b))):
                value &= care
                gate_cost = 1 + cost[a] + cost[b]
                if value not in cost and (value not in inner or gate_cost < inner[value][0]):
                    inner[value] = (gate_cost, gate, a, b)
    for h, (hc, inner_gate, ha, hb) in inner.items():
        for a in ones if h & off == off else ():
            if (a & h & on) == 0 and (a & h & off) == off:
                consider("NAND2", [a, ("gate", inner_gate, ha, hb)], 1 + cost[a] + hc)
        for a in zeros if h & on == 0 else ():
            if (a | h) & off == off:
                consider("NOR2", [a, ("gate", inner_gate, ha, hb)], 1 + cost[a] + hc)
    return best, signals


def find_patch(arguments, cells, frozen, patched, examples):
    frozen_netlist, patched_netlist = frozen.netlist, patched.netlist
    frozen.simulate(examples=examples)
    patched.simulate(examples=examples)
    mask = frozen.mask

    # Changed registers
    changed, missing = changed_points(frozen, patched)
    print(f"compare points: {len(frozen.compare_points())} frozen, {len(patched.compare_points())} patched")
    if missing:
        print(f"FAIL: points in one netlist only: {missing[:10]}")
        return 1
    expected = re.compile(".*".join(re.escape(part) for part in arguments.expect.split("*")) + "$")
    unexpected = [name for name in changed if not (name.startswith("reg:") and expected.match(name[4:]))]
    print(f"changed next-state functions: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    if unexpected or not changed:
        print(f"FAIL: unexpected changes: {unexpected}" if unexpected else "FAIL: no change found")
        return 1
    registers = [name[4:] for name in changed]
    for name in registers:
        if frozen.clock_enable(frozen.registers[name]) is not None:
            print(f"FAIL: {name} is on a gated clock, which the patch does not handle")
            return 1
    targets = {name: patched.point_value(f"reg:{name}", patched.registers[name]) for name in registers}

    # Rectification points: a net whose sinks inside the exclusive cone, once driven
    # by a new signal, give every changed register its new function
    exclusive, cone_insts, cone_nets = exclusive_cone(frozen, registers)
    order = topological(frozen, exclusive)
    print(f"fan-in cone: {len(cone_insts)} cells, {len(exclusive)} of them only feed the changed registers")
    candidates = {}
    for name in exclusive | {frozen.registers[r].name for r in registers}:
        inst = frozen_netlist.instances[name]
        cell = cells[inst.master]
        for pin in cell.inputs:
            if cell.state and pin != "D":
                continue
            net = inst.pins.get(pin)
            if net is None or net.startswith("1'b"):
                continue
            candidates.setdefault(net, set()).add((name, pin))

    # Behind a buffer that also feeds other logic, a net's sinks in the cone move
    # with the net's own, since synthesis may split the load and hold branches of
    # one signal over buffered copies
    for net in list(candidates):
        stack, seen = [net], {net}
        while stack:
            current = stack.pop()
            for sink, _ in frozen.sinks.get(current, []):
                if sink == "assign" or sink.name in exclusive or not BUFFER.match(sink.master):
                    continue
                output = sink.pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    stack.append(output)
                    candidates[net] |= candidates.get(output, set())

    # Signals that the patch may read: nets of the fan-in cones of the register block
    prefix = registers[0].rsplit(".", 1)[0] + "."
    block_points = [inst.pins["D"] for name, inst in frozen.registers.items() if name.startswith(prefix)]
    _, pool_nets = frozen.fanin_cone(block_points)
    for name, inst in frozen.registers.items():
        if name.startswith(prefix):
            pool_nets |= {inst.pins[p] for p in ("QN", "Q") if p in inst.pins}
    pool_nets = sorted(net for net in pool_nets if not net.startswith("1'b") and net in frozen.driver)
    print(f"signals open to the patch: {len(pool_nets)} nets of the fan-in of {prefix}*")

    # Only signals within the support of the new functions can help
    target_support = set()
    for name in registers:
        target_support |= patched.support(patched.registers[name].pins["D"])
    pool_nets = [net for net in pool_nets if frozen.support(net) <= target_support]
    print(f"of them within the support of the new functions: {len(pool_nets)}")

    solutions = []
    for net, pins in sorted(candidates.items()):
        data_zero = evaluate_with(frozen, registers, order, pins, 0)
        data_one = evaluate_with(frozen, registers, order, pins, mask)
        zero_fits = mask
        one_fits = mask
        for name in registers:
            zero_fits &= mask ^ (data_zero[name] ^ targets[name])
            one_fits &= mask ^ (data_one[name] ^ targets[name])
        if (zero_fits | one_fits) != mask:
            continue
        on = one_fits & (mask ^ zero_fits)
        off = zero_fits & (mask ^ one_fits)
        blocked = downstream(frozen, pins, exclusive)
        pool = {n: frozen.value(n) for n in pool_nets if n not in blocked and frozen.support(n) <= target_support}
        best, signals = search_gates(pool, on, off, mask, 6)
        if best is None:
            continue
        solutions.append((best[0], len(pins), net, pins, best, signals, on, off))
    points = []
    if solutions:
        solutions.sort(key=lambda item: (item[0], item[1], item[2]))
        print(f"rectification points that admit a patch: {len(solutions)}")
        for cost, count, net, pins, best, _, _, _ in solutions[:5]:
            print(f"  {net}: {count} pins, {cost} gates ({best[1] or 'wire'})")
        cost, _, point, pins, best, signals, on, off = solutions[0]
        points = [(point, pins, best, signals)]
    else:
        print("no single rectification point with a patch of spare gates")
        pair = find_pair(frozen, registers, order, candidates, targets, exclusive, pool_nets, target_support, mask)
        if pair is None:
            print("FAIL: no pair of rectification points with a patch of spare gates")
            return 1
        points = pair
        print(f"rectification points: {' and '.join(point for point, _, _, _ in points)}")

    # Patch as gates on named nets, one network for each point
    gates = []
    rewire = []
    sources = []
    for index, (point, pins, best, signals) in enumerate(points):
        patch_net = PATCH_NET if index == 0 else f"{PATCH_NET}_{index}"
        source = patch_network(best, signals, patch_net, gates)
        sources.append(source)
        rewire += [{"instance": name, "pin": pin, "from": frozen_netlist.instances[name].pins[pin], "to": source}
                   for name, pin in sorted(pins)]
    for index, gate in enumerate(gates):
        gate["name"] = f"g{index}"
    count = {}
    for gate in gates:
        count[gate["type"]] = count.get(gate["type"], 0) + 1
    point = " ".join(point for point, _, _, _ in points)
    source = " ".join(sources)
    print(f"patch at {point}: {len(gates)} spare gates, {len(rewire)} pins moved to {source}")
    for gate in gates:
        print(f"  {gate['name']} {gate['type']} {gate['inputs']} -> {gate['output']}")
    for item in rewire:
        print(f"  {item['instance']}/{item['pin']}: {item['from']} -> {item['to']}")

    return registers, point, gates, rewire, source


def patch_network(best, signals, patch_net, gates):
    """Gates of one searched network, appended to gates; returns the net that carries it."""
    first = len(gates)

    def signal_net(key):
        if isinstance(key, tuple):
            inner_output = f"{patch_net}_{len(gates) - first}"
            inner_inputs = [signal_net(item) for item in key[2:]]
            gates.append({"type": key[1], "inputs": dict(zip(GATES[key[1]][0], inner_inputs)), "output": inner_output})
            return inner_output
        kind, net = signals[key]
        if kind == "net":
            return net
        inverted = f"{patch_net}_not_{len(gates) - first}"
        gates.append({"type": "INV", "inputs": {"A": net}, "output": inverted})
        return inverted

    gate_type, inputs = best[1], best[2]
    if gate_type is None:
        source = signal_net(inputs[0])
        if signals[inputs[0]][0] == "INV":
            gates[-1]["output"] = patch_net
            source = patch_net
        return source
    input_nets = [signal_net(key) for key in inputs]
    gates.append({"type": gate_type, "inputs": dict(zip(GATES[gate_type][0], input_nets)), "output": patch_net})
    return patch_net


def network_value(logic, best, signals, mask):
    """Value of a searched network on every example, don't-care ones included."""
    def value(key):
        if isinstance(key, tuple):
            left, right = value(key[2]), value(key[3])
            return mask ^ (left & right) if key[1] == "NAND2" else mask ^ (left | right)
        kind, net = signals[key]
        return logic.value(net) if kind == "net" else mask ^ logic.value(net)

    gate_type, inputs = best[1], best[2]
    values = [value(key) for key in inputs]
    if gate_type is None:
        return values[0]
    if gate_type == "NAND2":
        return mask ^ (values[0] & values[1])
    if gate_type == "NOR2":
        return mask ^ (values[0] | values[1])
    if gate_type == "AOI22":
        return mask ^ ((values[0] & values[1]) | (values[2] & values[3]))
    return mask ^ ((values[0] | values[1]) & (values[2] | values[3]))


def find_pair(frozen, registers, order, candidates, targets, exclusive, pool_nets, target_support, mask):
    """Two rectification points, each with its own network, where no single one serves.
    Synthesis may feed a register's load and hold terms from different nets."""
    names = sorted(candidates)
    found = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            pins_first, pins_second = candidates[first], candidates[second]
            if pins_first & pins_second:
                continue
            fits = {}
            for a in (0, 1):
                for b in (0, 1):
                    forced = {pin: (mask if a else 0) for pin in pins_first}
                    forced.update({pin: (mask if b else 0) for pin in pins_second})
                    data = evaluate_with(frozen, registers, order, forced, None)
                    fit = mask
                    for name in registers:
                        fit &= mask ^ (data[name] ^ targets[name])
                    fits[(a, b)] = fit
            if fits[(0, 0)] | fits[(0, 1)] | fits[(1, 0)] | fits[(1, 1)] != mask:
                continue
            blocked = downstream(frozen, pins_first | pins_second, exclusive)
            pool = {n: frozen.value(n) for n in pool_nets if n not in blocked and frozen.support(n) <= target_support}
            # Each order: the point searched first takes the bits that only one of its values fits
            for lead, follow, swap in ((second, first, True), (first, second, False)):
                def fit(lead_value, follow_value):
                    return fits[(follow_value, lead_value)] if swap else fits[(lead_value, follow_value)]
                lead_one = (fit(1, 0) | fit(1, 1)) & (mask ^ (fit(0, 0) | fit(0, 1)))
                lead_zero = (fit(0, 0) | fit(0, 1)) & (mask ^ (fit(1, 0) | fit(1, 1)))
                best_lead, signals_lead = search_gates(pool, lead_one, lead_zero, mask, 6)
                if best_lead is None:
                    continue
                lead_value = network_value(frozen, best_lead, signals_lead, mask)
                follow_zero_fits = (fit(0, 0) & (mask ^ lead_value)) | (fit(1, 0) & lead_value)
                follow_one_fits = (fit(0, 1) & (mask ^ lead_value)) | (fit(1, 1) & lead_value)
                if follow_zero_fits | follow_one_fits != mask:
                    continue
                follow_on = follow_one_fits & (mask ^ follow_zero_fits)
                follow_off = follow_zero_fits & (mask ^ follow_one_fits)
                best_follow, signals_follow = search_gates(pool, follow_on, follow_off, mask, 6)
                if best_follow is None:
                    continue
                cost = best_lead[0] + best_follow[0]
                found.append((cost, lead, follow, [(lead, candidates[lead], best_lead, signals_lead),
                                                   (follow, candidates[follow], best_follow, signals_follow)]))
    if not found:
        return None
    found.sort(key=lambda item: (item[0], item[1], item[2]))
    print(f"pairs of rectification points that admit a patch: {len(found)}")
    for cost, lead, follow, _ in found[:5]:
        print(f"  {lead} and {follow}: {cost} gates")
    return found[0][3]


def verify(arguments, cells, frozen, patched):
    """Every point of the patched routed netlist against synthesis, with a proof of the expected registers."""
    frozen.simulate()
    patched.simulate()
    changed, missing = changed_points(frozen, patched)
    print(f"compare points: {len(frozen.compare_points())} routed, {len(patched.compare_points())} synthesized")
    print(f"points that differ in simulation: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    if missing or changed:
        print(f"FAIL: {len(missing)} points in one netlist only, {len(changed)} differ")
        return 1
    expected = re.compile(".*".join(re.escape(part) for part in arguments.expect.split("*")) + "$")
    registers = sorted(name for name in frozen.registers if expected.match(name))
    os.makedirs(arguments.work, exist_ok=True)
    ok, log, _ = prove_data(arguments.work, frozen, patched, registers, [], [], cells)
    print(f"proof: D of {len(registers)} registers, routed netlist = patched synthesis: {'PASS' if ok else 'FAIL'} ({log})")
    if not ok:
        return 1
    print("PASS: the routed netlist matches the patched synthesis")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--expect", default="u_registers.error_latest[*]", help="registers that may change")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--work", required=True, help="folder of the proofs")
    parser.add_argument("--verify", action="store_true",
                        help="the routed netlist already holds the patch: no point may differ")
    arguments = parser.parse_args()

    cells = read_liberty(liberty_files())
    frozen_netlist = Netlist(arguments.frozen)
    patched_netlist = Netlist(arguments.patched)
    constants = {SCAN_ENABLE: 0}
    frozen = Logic(frozen_netlist, cells, constants)
    patched = Logic(patched_netlist, cells, constants)
    # spare flops are no part of the function
    spares = [name for name in frozen.registers if SPARE.match(name)]
    for name in spares:
        del frozen.registers[name]
    print(f"spare flops left out: {len(spares)}")
    if arguments.verify:
        return verify(arguments, cells, frozen, patched)

    examples = []
    for attempt in range(1, 21):
        result = find_patch(arguments, cells, frozen, patched, examples)
        if isinstance(result, int):
            return result
        registers, point, gates, rewire, source = result
        os.makedirs(arguments.work, exist_ok=True)
        ok, log, example = prove_data(arguments.work, frozen, patched, registers, gates, rewire, cells)
        print(f"proof {attempt}: D of {len(registers)} registers, routed netlist with the patch = patched synthesis: "
              f"{'PASS' if ok else 'FAIL'} ({log})")
        if ok:
            break
        if not example:
            print("FAIL: the proof failed without a counterexample")
            return 1
        examples.append(example)
        print(f"  counterexample {len(examples)} joins the simulation")
    else:
        print("FAIL: no proved patch after 20 attempts")
        return 1

    # Each net that the patch reads is proved against the patched synthesis
    reused = sorted({net for gate in gates for net in gate["inputs"].values() if not net.startswith(PATCH_NET)})
    proofs = prove_reused(arguments.work, frozen, patched, reused, cells)
    for line in proofs["lines"]:
        print(line)
    if not proofs["passed"]:
        print("FAIL: proof")
        return 1

    patch = {
        "frozen": arguments.frozen, "patched": arguments.patched,
        "changed_registers": registers, "point": point, "gates": gates, "rewire": rewire,
        "reused_nets": proofs["reused"], "gate_cells": GATE_CELLS, "proof": log,
    }
    with open(arguments.out, "w") as stream:
        json.dump(patch, stream, indent=2)
    # the same for the layout script, one item a line
    with open(os.path.splitext(arguments.out)[0] + ".txt", "w") as stream:
        for gate in gates:
            pins = " ".join(f"{pin} {net}" for pin, net in gate["inputs"].items())
            stream.write(f"gate {gate['name']} {gate['type']} {gate['output']} {pins}\n")
        for item in rewire:
            stream.write(f"rewire {item['instance']} {item['pin']} {item['from']} {item['to']}\n")
    print(f"PASS: patch written to {arguments.out}")
    return 0


# Proofs

def verilog_name(name):
    return "\\" + name + " "


def cone_module(module, logic, outputs, extra_cells=(), replaced=None, pull=()):
    """Verilog of the cones of the given nets, cut at registers, ports and macros."""
    replaced = replaced or {}
    insts, nets = logic.fanin_cone([net for _, net in outputs] + list(pull))
    lines, inputs, wires = [], set(), set()
    body = []
    for name in sorted(insts):
        inst = logic.netlist.instances[name]
        connections = []
        for pin, net in inst.pins.items():
            net = replaced.get((name, pin), net)
            wires.add(net)
            connections.append(f".{pin}({verilog_name(net) if not net.startswith(chr(49) + chr(39)) else net})")
        body.append(f"  {inst.master} {verilog_name('c_' + name)} ({', '.join(connections)});")
    for cell_name, pins in extra_cells:
        for net in pins.values():
            wires.add(net)
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        body.append(f"  {cell_name} {verilog_name('c_' + str(len(body)))} ({connections});")
    # cut points become inputs named by what they are
    assigns = []
    for net in sorted(wires | {net for _, net in outputs}):
        if net.startswith("1'b"):
            continue
        source = logic.driver.get(net)
        if source is None:
            continue
        if source[0] == "cut" and source[1] == f"port:{SCAN_ENABLE}":
            assigns.append(f"  assign {verilog_name(net)} = 1'b0;")
        elif source[0] == "cut":
            inputs.add(source[1])
            assigns.append(f"  assign {verilog_name(net)} = {verilog_name(source[1])};")
        elif source[0] == "assign":
            assigns.append(f"  assign {verilog_name(net)} = {verilog_name(source[1])};")
        elif source[0].name not in insts:
            inst = source[0]
            cell = logic.cells[inst.master]
            if cell.state:
                state = "reg:" + register_name(inst.name)
                inputs.add(state)
                variable = cell.state[0]
                # QN of a flop whose variable is IQN: QN = !data; others as Liberty says
                text = cell.outputs[source[1]]
                value = verilog_name(state)
                positive = (text == variable) != variable.endswith("N")
                assigns.append(f"  assign {verilog_name(net)} = {'' if positive else '~'}{value};")
            else:
                cut = f"latch:{inst.name}/{source[1]}"
                inputs.add(cut)
                assigns.append(f"  assign {verilog_name(net)} = {verilog_name(cut)};")
    ports = [verilog_name(name) for name in sorted(inputs)] + [verilog_name("out:" + name) for name, _ in outputs]
    lines.append(f"module {module} ({', '.join(ports)});")
    for name in sorted(inputs):
        lines.append(f"  input {verilog_name(name)};")
    for name, _ in outputs:
        lines.append(f"  output {verilog_name('out:' + name)};")
    for net in sorted(wires):
        if not net.startswith("1'b"):
            lines.append(f"  wire {verilog_name(net)};")
    lines += assigns + body
    for name, net in outputs:
        lines.append(f"  assign {verilog_name('out:' + name)} = {verilog_name(net)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs


def run_miter(work, tag, gold_text, gate_text, gold_inputs, gate_inputs, cells):
    """Yosys proof that two cone modules agree; inputs only on one side are free."""
    gold_path = os.path.join(work, f"{tag}_gold.v")
    gate_path = os.path.join(work, f"{tag}_gate.v")
    with open(gold_path, "w") as stream:
        stream.write(gold_text)
    with open(gate_path, "w") as stream:
        stream.write(gate_text)
    libs = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    # both modules get the union of inputs, so that the miter pairs them by name
    script = (f"{libs} read_verilog {gold_path} {gate_path}; "
              f"hierarchy -check; flatten; opt_clean; "
              f"miter -equiv -flatten -make_outputs gold gate miter; "
              f"hierarchy -top miter; sat -verify -prove trigger 0 -show-inputs -set-init-zero miter")
    log_path = os.path.join(work, f"{tag}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    with open(log_path) as stream:
        text = stream.read()
    passed = status == 0 and "SAT proof finished - no model found: SUCCESS" in text
    return passed, log_path


def padded(text, inputs, all_inputs, module):
    """A cone module with unused inputs added, so that both sides share one port list."""
    extra = sorted(set(all_inputs) - set(inputs))
    if not extra:
        return text
    head, rest = text.split("\n", 1)
    ports = head[len(f"module {module} ("):-2]
    ports = ", ".join([ports] + [verilog_name(name) for name in extra])
    declarations = "".join(f"  input {verilog_name(name)};\n" for name in extra)
    return f"module {module} ({ports});\n" + declarations + rest


def prove_data(work, frozen, patched, registers, gates, rewire, cells):
    """The patched data functions of the routed netlist against synthesis, with a counterexample."""
    replaced = {(item["instance"], item["pin"]): item["to"] for item in rewire}
    extra = []
    for gate in gates:
        pins = dict(gate["inputs"])
        pins["Y"] = gate["output"]
        extra.append((GATE_CELLS[gate["type"]], pins))
    outputs_frozen = [(name, frozen.registers[name].pins["D"]) for name in registers]
    outputs_patched = [(name, patched.registers[name].pins["D"]) for name in registers]
    gate_text, gate_inputs = cone_module_patch(frozen, outputs_frozen, replaced, extra)
    gold_text, gold_inputs = cone_module("gold", patched, outputs_patched)
    every = gate_inputs | gold_inputs
    gold_text = padded(gold_text, gold_inputs, every, "gold")
    gate_text = padded(gate_text, gate_inputs, every, "gate")
    ok, log = run_miter(work, "data", gold_text, gate_text, gold_inputs, gate_inputs, cells)
    example = {}
    if not ok:
        with open(log) as stream:
            for line in stream:
                match = re.match(r"\s+\\in_(\S+)\s+\S+\s+\S+\s+([01])\s*$", line)
                if match:
                    example[match.group(1)] = int(match.group(2))
    return ok, log, example


def prove_reused(work, frozen, patched, reused, cells):
    """Each reused net equals a net of the patched synthesis with the same function."""
    lines = []
    passed = True
    patched_values = {}
    for net in patched.driver:
        if not net.startswith("1'b"):
            patched_values.setdefault(patched.value(net), net)
    reused_info = {}
    for net in reused:
        value = frozen.value(net)
        partner = patched_values.get(value)
        inverted = False
        if partner is None:
            partner = patched_values.get(frozen.mask ^ value)
            inverted = partner is not None
        if partner is None:
            # a signal that synthesis of the new RTL does not keep; the data proof covers it
            reused_info[net] = {"equals": None, "meaning": describe(frozen, net), "proved": "by the data proof"}
            lines.append(f"proof: reused net {net} ({describe(frozen, net)}) has no single equal in the patched "
                         f"synthesis, proved only within the data functions")
            continue
        frozen_text, frozen_inputs = cone_module("gate", frozen, [("net", net)])
        patched_text, patched_inputs = cone_module("gold", patched, [("net", partner)])
        if inverted:
            patched_text = patched_text.replace(f"assign {verilog_name('out:net')} = ", f"assign {verilog_name('out:net')} = ~")
        every = frozen_inputs | patched_inputs
        ok, log = run_miter(work, f"net_{len(reused_info)}", padded(patched_text, patched_inputs, every, "gold"),
                            padded(frozen_text, frozen_inputs, every, "gate"), patched_inputs, frozen_inputs, cells)
        meaning = describe(frozen, net)
        reused_info[net] = {"equals": ("!" if inverted else "") + partner, "meaning": meaning, "proved": ok}
        lines.append(f"proof: reused net {net} ({meaning}) = {'!' if inverted else ''}{partner} of the patched "
                     f"synthesis: {'PASS' if ok else 'FAIL'} ({log})")
        passed &= ok
    return {"lines": lines, "passed": passed, "reused": reused_info}


def describe(logic, net):
    """What a net is, when it is a register output, port or one cell away from one."""
    source = logic.driver.get(net)
    depth = 0
    inverted = False
    while source and source[0] not in ("cut",) and depth < 8:
        if source[0] == "assign":
            source = logic.driver.get(source[1])
            continue
        inst, pin = source
        cell = logic.cells[inst.master]
        if cell.state:
            variable = cell.state[0]
            positive = (cell.outputs[pin] == variable) != variable.endswith("N")
            return f"{'!' if positive == inverted else ''}{register_name(inst.name)}"
        if len(cell.inputs) == 1 and cell.outputs.get(pin) in ("A", "!A", "(!A)"):
            inverted ^= cell.outputs[pin] != "A"
            source = logic.driver.get(inst.pins[cell.inputs[0]])
            depth += 1
            continue
        return f"{'!' if inverted else ''}output {pin} of {inst.master} {inst.name}"
    if source and source[0] == "cut":
        return f"{'!' if inverted else ''}{source[1]}"
    return "unknown"


def cone_module_patch(logic, outputs, replaced, extra):
    """The routed netlist's cones with the rewired pins and the new gates."""
    # the new gates' inputs are existing nets, so their cones join the module
    new_nets = {pins["Y"] for _, pins in extra}
    input_nets = [net for _, pins in extra for pin, net in pins.items() if pin != "Y" and net not in new_nets]
    text, inputs = cone_module("gate", logic, outputs, extra, replaced, pull=input_nets)
    return text, inputs


if __name__ == "__main__":
    sys.exit(main())
