#!/usr/bin/env python3
# ============================================================================
# unorm_patch.py    Cell edits that turn each unorm instance into the new one
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
from collections import defaultdict

INPUTS = 16
SIZE = 1 << INPUTS
MASK = (1 << SIZE) - 1
CONSTANTS = {"$false": 0, "$true": MASK, "$undef": 0}


def fail(message):
    print(f"unorm_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Truth tables
# ----------------------------------------------------------------------------
# Every net is a function of the 16 bits of half, held as a 65,536-bit
# integer, so comparing two nets is exact.
def variable(index):
    if index < 3:
        pattern = bytes([(0xAA, 0xCC, 0xF0)[index]])
        return int.from_bytes(pattern * (SIZE // 8), "little")
    span = 1 << (index - 3)
    block = bytes(span) + b"\xff" * span
    return int.from_bytes(block * (SIZE // 8 // (2 * span)), "little")


VARIABLES = [variable(index) for index in range(INPUTS)]


def influence(table, index):
    step = 1 << index
    mask = VARIABLES[index]
    return (((table & mask) >> step) ^ (table & (MASK ^ mask))).bit_count()


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = Cell(name)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                stop = body.find("\n    pin (", pin.end())
                pin_body = body[pin.end(): stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function is None:
                        fail(f"{name}/{pin.group(1)} has no function")
                    cell.functions[pin.group(1)] = function.group(1)
            cells[name] = cell
    missing = wanted - set(cells)
    if missing:
        fail(f"no Liberty function for {', '.join(sorted(missing))}")
    return cells


def evaluate(function, values):
    if function.strip() in ("0", "1"):
        return MASK if function.strip() == "1" else 0
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"values['{m.group(0)}']", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"values": values}) & MASK


# ----------------------------------------------------------------------------
# Mapped netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.cells = {}       # name: (master, {pin: net})
        self.inputs = {}      # net: truth table
        self.outputs = []
        self.positions = {}

    def drivers(self, library):
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin in library[master].functions:
                if pin in pins:
                    driver[pins[pin]] = (name, pin)
        return driver

    def simulate(self, library):
        values = dict(self.inputs)
        driver = self.drivers(library)
        for net in driver:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in driver:
                    fail(f"net {top} has no driver")
                name, pin = driver[top]
                master, pins = self.cells[name]
                missing = [pins[i] for i in library[master].inputs if i in pins and pins[i] not in values]
                if missing:
                    if len(stack) > len(driver) + 1:
                        fail("combinational loop")
                    stack.extend(missing)
                    continue
                inputs = {i: values[pins[i]] for i in library[master].inputs if i in pins}
                values[top] = evaluate(library[master].functions[pin], inputs)
                stack.pop()
        return values


def read_lines(path):
    lines = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if lines and lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1] + " " + line
            elif line and not line.startswith("#"):
                lines.append(line)
    return lines


def read_mapped(path, variables):
    netlist = Netlist()
    for index, line in enumerate(read_lines(path)):
        words = line.split()
        if words[0] == ".inputs":
            for net in words[1:]:
                netlist.inputs[net] = variables(net)
        elif words[0] == ".outputs":
            netlist.outputs += words[1:]
        elif words[0] == ".subckt":
            pins = dict(word.split("=", 1) for word in words[2:])
            netlist.cells[f"c{index}"] = (words[1], pins)
        elif words[0] == ".names":
            fail(f"{path}: a .names line is left ({line})")
    return netlist


def half_bit(net):
    match = re.fullmatch(r"half\[(\d+)\]", net)
    if match is None:
        fail(f"unexpected input {net}")
    return VARIABLES[int(match.group(1))]


# ----------------------------------------------------------------------------
# Generic gates
# ----------------------------------------------------------------------------
class Gates:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.gates = []       # (inputs, output, cover rows)
        lines = read_lines(path)
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[0] == ".inputs":
                self.inputs += words[1:]
            elif words[0] == ".outputs":
                self.outputs += words[1:]
            elif words[0] == ".names":
                rows = []
                while index < len(lines) and not lines[index].startswith("."):
                    rows.append(lines[index].split())
                    index += 1
                self.gates.append((words[1:-1], words[-1], rows))
            elif words[0] in (".subckt", ".gate", ".latch"):
                fail(f"{path}: unexpected {words[0]} in generic gates")
        self.order()

    def order(self):
        driver = {gate[1]: index for index, gate in enumerate(self.gates)}
        placed = set(self.inputs) | set(CONSTANTS)
        ordered = []
        state = {}
        for start in range(len(self.gates)):
            stack = [start]
            while stack:
                top = stack[-1]
                if state.get(top) == 2:
                    stack.pop()
                    continue
                state[top] = 1
                waiting = [driver[net] for net in self.gates[top][0]
                           if net not in placed and net in driver and state.get(driver[net]) != 2]
                if waiting:
                    if any(state.get(gate) == 1 for gate in waiting):
                        fail("combinational loop in the generic gates")
                    stack.extend(waiting)
                    continue
                state[top] = 2
                placed.add(self.gates[top][1])
                ordered.append(self.gates[top])
                stack.pop()
        self.gates = ordered

    # A cover lists the cubes of the on-set, or of the off-set when its
    # rows end in 0. Yosys leaves a few dead nets undriven, and they read 0;
    # a live one would fail the comparison with the mapped netlist.
    @staticmethod
    def apply(gate, values):
        inputs, output, rows = gate
        if not inputs:
            return MASK if rows and rows[0][0] == "1" else 0
        cover = 0
        for row in rows:
            cube = MASK
            for literal, net in zip(row[0], inputs):
                if literal == "1":
                    cube &= values.get(net, 0)
                elif literal == "0":
                    cube &= MASK ^ values.get(net, 0)
            cover |= cube
        return MASK ^ cover if rows and rows[0][1] == "0" else cover

    def simulate(self, inputs, substitutes=None):
        values = dict(CONSTANTS)
        values.update(inputs)
        substitutes = substitutes or {}
        for gate in self.gates:
            output = gate[1]
            values[output] = substitutes[output] if output in substitutes else self.apply(gate, values)
        return values


# ----------------------------------------------------------------------------
# Frozen instances
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, path):
        self.path = path
        self.netlist = Netlist()
        self.boundary_inputs = {}   # net: (root, inverted)
        self.boundary_outputs = []
        self.upright = {}
        self.anchors = defaultdict(list)


def read_cells(path):
    instances = {}
    current = None
    owner = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "instance":
                current = instances.setdefault(words[1], Instance(words[1]))
            elif words[0] == "cell":
                instance = instances[words[1]]
                instance.netlist.cells[words[2]] = (words[3], {})
                instance.netlist.positions[words[2]] = (int(words[4]), int(words[5]))
                owner[words[2]] = instance
            elif words[0] == "pin":
                owner[words[1]].netlist.cells[words[1]][1][words[2]] = words[3]
            elif words[0] == "input":
                instances[words[1]].boundary_inputs[words[2]] = (words[3], int(words[4]))
            elif words[0] == "output":
                instances[words[1]].boundary_outputs.append(words[2])
            elif words[0] == "anchor":
                current.anchors[words[1]].append((int(words[3]), int(words[4])))
    return instances


# Root nets of the boundary inputs are matched to the bits of half by how
# often each one changes each output, since every bit has its own weight in
# the conversion. The pairing is then proved on all 65,536 inputs.
def map_inputs(instance, library, reference, reference_values):
    roots = sorted({root for root, _ in instance.boundary_inputs.values()})
    if len(roots) > INPUTS:
        raise LookupError(f"{len(roots)} distinct input nets")

    # A bit of half is taken to arrive upright on the boundary net that has
    # the fewest inverters behind it (the slice input register drives the
    # lanes through one inverter from its QN).
    upright = instance.upright
    for net, (root, inverted) in instance.boundary_inputs.items():
        upright[root] = min(upright.get(root, 1), inverted)

    def simulate_with(assignment):
        netlist = instance.netlist
        netlist.inputs = {}
        for net, (root, inverted) in instance.boundary_inputs.items():
            table = assignment[root]
            netlist.inputs[net] = (MASK ^ table) if inverted != upright[root] else table
        return netlist.simulate(library)

    trial = simulate_with({root: VARIABLES[index] for index, root in enumerate(roots)})
    groups = defaultdict(lambda: ([], []))
    for index, root in enumerate(roots):
        groups[tuple(sorted(influence(trial[net], index) for net in instance.boundary_outputs))][0].append(root)
    for bit in range(INPUTS):
        signature = tuple(sorted(influence(reference_values[net], bit) for net in reference.outputs))
        if any(signature):
            groups[signature][1].append(bit)
    for old, new in groups.values():
        if len(old) != len(new):
            raise LookupError(f"inputs {old} and bits {new} do not pair up")

    choices = [[list(zip(old, order)) for order in itertools.permutations(new)] for old, new in groups.values()]
    for tried, choice in enumerate(itertools.product(*choices)):
        if tried > 1000:
            break
        pairing = dict(pair for group in choice for pair in group)
        values = simulate_with({root: VARIABLES[bit] for root, bit in pairing.items()})
        outputs = {}
        for net in instance.boundary_outputs:
            ports = [port for port in reference.outputs if reference_values[port] == values[net]]
            if len(ports) != 1:
                break
            outputs[ports[0]] = net
        else:
            if len(outputs) == len(reference.outputs):
                return pairing, values, outputs
    raise LookupError("no pairing of the inputs reproduces the frozen outputs")


# ----------------------------------------------------------------------------
# Reuse of frozen nets
# ----------------------------------------------------------------------------
# Going from the outputs back, each net of the patched generic gates is
# replaced by a frozen net that equals it wherever it can change an output
# (its observability), or by the frozen net's complement. Every replacement
# is checked on the gates as they stand, so the outputs never change.
def cut(gates, frozen):
    inputs = {net: half_bit(net) for net in gates.inputs}
    tables = dict(frozen)
    substitutes = {}
    chosen = {}
    exact = {}
    for net, table in frozen:
        exact.setdefault(table, (net, False))
        exact.setdefault(MASK ^ table, (net, True))
    position = {gate[1]: index for index, gate in enumerate(gates.gates)}

    def live():
        needed = set(gates.outputs)
        for gate_inputs, output, rows in reversed(gates.gates):
            if output in needed and output not in chosen:
                needed.update(gate_inputs)
        return needed

    values = gates.simulate(inputs)
    needed = live()
    for gate_inputs, output, rows in reversed(gates.gates):
        if output not in needed:
            continue
        table = values[output]
        match = exact.get(table)
        if match is None:
            flipped = dict(values)
            flipped[output] = MASK ^ table
            changed = {output}
            for index in range(position[output] + 1, len(gates.gates)):
                gate = gates.gates[index]
                if gate[1] not in substitutes and any(net in changed for net in gate[0]):
                    flipped[gate[1]] = gates.apply(gate, flipped)
                    if flipped[gate[1]] != values[gate[1]]:
                        changed.add(gate[1])
            care = 0
            for port in gates.outputs:
                care |= values[port] ^ flipped[port]
            for net, old in frozen:
                if not (table ^ old) & care:
                    match = (net, False)
                    break
                if not (table ^ MASK ^ old) & care:
                    match = (net, True)
                    break
        if match is None:
            continue
        net, inverted = match
        chosen[output] = match
        substitutes[output] = (MASK ^ tables[net]) if inverted else tables[net]
        values = gates.simulate(inputs, substitutes)
        needed = live()
    return chosen, needed


def write_residual(gates, chosen, needed, path, model):
    names = {}

    def name(net):
        if net in CONSTANTS:
            return net
        if net.startswith("half[") or net in gates.outputs:
            return net
        return names.setdefault(net, f"n{len(names)}")

    old_inputs = {}
    for output, (net, inverted) in chosen.items():
        old_inputs.setdefault(net, f"old{len(old_inputs)}")
    lines = []
    for gate_inputs, output, rows in gates.gates:
        if output not in needed:
            continue
        if output in chosen:
            net, inverted = chosen[output]
            lines.append(f".names {old_inputs[net]} {name(output)}")
            lines.append("0 1" if inverted else "1 1")
            continue
        lines.append(f".names {' '.join(name(net) for net in gate_inputs)} {name(output)}")
        lines.extend(" ".join(row) for row in rows)
    used_half = [net for net in gates.inputs if net in needed]
    with open(path, "w") as file:
        file.write(f".model {model}\n")
        file.write(f".inputs {' '.join(used_half + list(old_inputs.values()))}\n")
        file.write(f".outputs {' '.join(gates.outputs)}\n")
        file.write(".names $false\n.names $true\n1\n.names $undef\n")
        file.write("\n".join(lines) + "\n.end\n")
    return {value: key for key, value in old_inputs.items()}


def map_residual(path, output, log):
    environment = dict(os.environ, UNORM_BLIF=path, UNORM_OUTPUT=output)
    environment.pop("UNORM_RTL", None)
    with open(log, "w") as file:
        result = subprocess.run([os.environ.get("YOSYS_EXE", "yosys"), "-c", "flow/tbu_slice/unorm_synth.tcl"],
                                env=environment, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"mapping of {path} failed, see {log}")
    return f"{output}.blif"


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def plan(instance, library, patch, old_inputs, pairing, old_values, outputs, patched_values, edits, counter):
    old = instance.netlist
    old_driver = old.drivers(library)
    changed = {port for port, net in outputs.items() if patched_values[port] != old_values[net]}

    bit_nets = defaultdict(list)
    for net, (root, inverted) in instance.boundary_inputs.items():
        bit_nets[(pairing[root], inverted != instance.upright[root])].append(net)
    rotation = defaultdict(int)

    # Loads of one bit of half are dealt in turn over the nets that carry
    # it, so that the repair buffers outside the instance keep their loads.
    def input_net(net):
        if net in old_inputs:
            return old_inputs[net]
        bit = int(re.fullmatch(r"half\[(\d+)\]", net).group(1))
        choices = bit_nets[(bit, False)]
        if not choices:
            fail(f"{instance.path}: no upright net carries half[{bit}]")
        rotation[bit] += 1
        return choices[(rotation[bit] - 1) % len(choices)]

    patch_driver = patch.drivers(library)
    used = {net for net in old_inputs.values()}
    skipped = set()
    for port in patch.outputs:
        if port not in changed and patch_driver.get(port) is not None:
            cell, pin = patch_driver[port]
            master, pins = patch.cells[cell]
            source = [pins[i] for i in library[master].inputs]
            if master.startswith("BUF") and len(source) == 1 and old_inputs.get(source[0]) == outputs[port]:
                skipped.add(cell)
                used.add(outputs[port])

    kept = set()
    stack = [net for net in used if net in old_driver]
    while stack:
        net = stack.pop()
        cell = old_driver[net][0]
        if cell in kept:
            continue
        kept.add(cell)
        master, pins = old.cells[cell]
        stack.extend(pins[pin] for pin in library[master].inputs if pins.get(pin) in old_driver)
    removed = [cell for cell in old.cells if cell not in kept]

    # A kept cell that drove an output which the new logic drives moves
    # onto a net of its own, with the kept cells that read it.
    splits = {}
    for port in patch.outputs:
        net = outputs[port]
        redriven = patch_driver.get(port) is not None and patch_driver[port][0] not in skipped
        if redriven and net in old_driver and old_driver[net][0] in kept:
            splits[net] = f"{instance.path}/unorm_eco_split{counter[0]}"
            counter[0] += 1

    # An adder cell from the adder map may have an output that nothing
    # reads, and that pin is left unconnected.
    loads = defaultdict(int)
    for cell, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if pin not in library[master].functions:
                loads[net] += 1

    net_names = {}
    added = {}
    for cell, (master, pins) in sorted(patch.cells.items()):
        if cell in skipped:
            continue
        connections = {}
        for pin, net in pins.items():
            if pin in library[master].functions and net not in patch.outputs and loads[net] == 0:
                continue
            if net in patch.outputs:
                connections[pin] = outputs[net]
            elif net in patch.inputs:
                connections[pin] = input_net(net)
                connections[pin] = splits.get(connections[pin], connections[pin])
            else:
                if net not in net_names:
                    net_names[net] = f"{instance.path}/unorm_eco_net{counter[0]}"
                    counter[0] += 1
                connections[pin] = net_names[net]
        added[f"{instance.path}/unorm_eco{counter[0]}"] = (master, connections)
        counter[0] += 1

    # Proof on all inputs: the kept cells and the new ones give the patched
    # outputs on the boundary nets.
    final = Netlist()
    for cell in kept:
        master, pins = old.cells[cell]
        final.cells[cell] = (master, {pin: splits.get(net, net) for pin, net in pins.items()})
    for cell, (master, connections) in added.items():
        final.cells[cell] = (master, connections)
    final.inputs = {net: old_values[net] for net in instance.boundary_inputs}
    values = final.simulate(library)
    for port, net in outputs.items():
        if values.get(net) != patched_values[port]:
            fail(f"{instance.path}: {net} does not give the patched {port}")

    # New cells start where their neighbours are: kept cells, the cells
    # just outside the boundary, and each other.
    positions = defaultdict(list)
    for cell in kept:
        for pin, net in final.cells[cell][1].items():
            positions[net].append(old.positions[cell])
    for net, points in instance.anchors.items():
        positions[net].extend(points)
    everything = list(old.positions.values())
    centre = (sum(x for x, _ in everything) // len(everything), sum(y for _, y in everything) // len(everything))
    place = {name: centre for name in added}
    for _ in range(20):
        points_of = defaultdict(list)
        for name, (master, connections) in added.items():
            for net in connections.values():
                points_of[net].append((name, place[name]))
        for name, (master, connections) in added.items():
            points = [point for net in connections.values() for point in positions[net]]
            points += [point for net in connections.values() for other, point in points_of[net] if other != name]
            if points:
                place[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    for cell in removed:
        edits.write(f"remove {cell}\n")
    for net, split in splits.items():
        edits.write(f"net {split}\n")
        for cell in sorted(kept):
            for pin, pin_net in old.cells[cell][1].items():
                if pin_net == net:
                    edits.write(f"move {cell} {pin} {split}\n")
    for net in sorted(net_names.values()):
        edits.write(f"net {net}\n")
    for name, (master, connections) in added.items():
        x, y = place[name]
        edits.write(f"add {name} {master} {x} {y}\n")
        for pin, net in connections.items():
            edits.write(f"connect {name} {pin} {net}\n")
    return len(removed), len(added), len(kept), len(changed), len(splits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--reuse", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    instances = read_cells(arguments.cells)
    sets = sorted(name.removesuffix(".blif") for name in os.listdir(f"{arguments.synth}/reference")
                  if name.endswith(".blif") and not name.endswith(".generic.blif"))
    if not sets:
        fail(f"no netlists in {arguments.synth}/reference")
    references = {name: read_mapped(f"{arguments.synth}/reference/{name}.blif", half_bit) for name in sets}
    patched = {name: read_mapped(f"{arguments.synth}/patched/{name}.blif", half_bit) for name in sets}
    generic = {name: Gates(f"{arguments.synth}/patched/{name}.generic.blif") for name in sets}

    masters = set()
    for netlist in list(references.values()) + list(patched.values()) + [i.netlist for i in instances.values()]:
        masters |= {master for master, _ in netlist.cells.values()}
    library = read_liberty(arguments.liberty, masters | {"BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"})

    reference_values = {name: netlist.simulate(library) for name, netlist in references.items()}
    patched_values = {name: netlist.simulate(library) for name, netlist in patched.items()}
    for name in sets:
        values = generic[name].simulate({net: half_bit(net) for net in generic[name].inputs})
        for port in patched[name].outputs:
            if values[port] != patched_values[name][port]:
                fail(f"{name}: generic and mapped netlists differ at {port}")

    counter = [0]
    rows = []
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.edits, "w") as edits:
        for number, path in enumerate(sorted(instances)):
            instance = instances[path]
            found = None
            for name in sets:
                try:
                    pairing, old_values, outputs = map_inputs(instance, library, references[name],
                                                              reference_values[name])
                except LookupError:
                    continue
                found = name
                break
            if found is None:
                fail(f"{path}: no parameter set reproduces the frozen cells")

            if arguments.reuse:
                old_driver = instance.netlist.drivers(library)
                frozen = [(net, old_values[net]) for net in sorted(instance.boundary_inputs)]
                frozen += [(net, old_values[net]) for net in sorted(old_driver)]
                chosen, needed = cut(generic[found], frozen)
                residual = f"{arguments.work}/{found}_{number}.cut.blif"
                old_inputs = write_residual(generic[found], chosen, needed, residual, f"{found}_{number}")
                mapped = map_residual(residual, f"{arguments.work}/{found}_{number}.patch",
                                      f"{arguments.work}/{found}_{number}.log")
                patch = read_mapped(mapped, lambda net: None)
                extra = {master for master, _ in patch.cells.values()} - set(library)
                if extra:
                    library.update(read_liberty(arguments.liberty, extra))
            else:
                patch = patched[found]
                old_inputs = {}
            counts = plan(instance, library, patch, old_inputs, pairing, old_values, outputs,
                          patched_values[found], edits, counter)
            rows.append((path, found, len(instance.netlist.cells)) + counts)
            print(f"unorm_patch: {path} {found}: {counts[0]} removed, {counts[1]} added", flush=True)

    with open(arguments.report, "w") as report:
        report.write(f"{'instance':<44} {'netlist':<18} {'frozen':>6} {'removed':>7} {'added':>6} "
                     f"{'kept':>5} {'changed':>7} {'split':>5}\n")
        for row in rows:
            report.write(f"{row[0]:<44} {row[1]:<18} {row[2]:>6} {row[3]:>7} {row[4]:>6} "
                         f"{row[5]:>5} {row[6]:>7} {row[7]:>5}\n")
        totals = [sum(row[index] for row in rows) for index in range(2, 8)]
        report.write(f"{'total':<63} {totals[0]:>6} {totals[1]:>7} {totals[2]:>6} {totals[3]:>5} "
                     f"{totals[4]:>7} {totals[5]:>5}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
