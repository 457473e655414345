# ============================================================================
# netlist.py    Flat view of structural Verilog netlists
# ============================================================================

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.assigns = []
        self.instances = []


def parse_range(items, at):
    """Reads [msb:lsb] at items[at] and gives (msb, lsb, next index)."""
    if items[at] != "[":
        return None, None, at
    msb = int(items[at + 1])
    lsb = int(items[at + 3])
    return msb, lsb, at + 5


def parse_expression(items, at):
    """Gives a list of bit names, most significant first, and the next index."""
    if items[at] == "{":
        bits = []
        at += 1
        while items[at] != "}":
            part, at = parse_expression(items, at)
            bits.extend(part)
            if items[at] == ",":
                at += 1
        return bits, at + 1
    word = items[at]
    if "'" in word:
        size, value = word.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size)
        if base == "b":
            text = digits.rjust(width, "0")
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
            text = text[-width:].rjust(width, "0")
        else:
            text = format(int(digits), "b").rjust(width, "0")
        return ["const" + bit.lower() for bit in text], at + 1
    if at + 1 < len(items) and items[at + 1] == "[":
        if items[at + 3] == ":":
            msb, lsb = int(items[at + 2]), int(items[at + 4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (word, i) for i in range(msb, lsb + step, step)], at + 6
        return ["%s[%s]" % (word, items[at + 2])], at + 4
    return [("bus", word)], at + 1


def parse_file(path, modules):
    items = tokens(path)
    at = 0
    while at < len(items):
        if items[at] != "module":
            at += 1
            continue
        module = Module(items[at + 1])
        at += 2
        if items[at] == "(":
            while items[at] != ")":
                if items[at] not in "(,":
                    module.ports.append(items[at])
                at += 1
        while items[at] != ";":
            at += 1
        at += 1
        while items[at] != "endmodule":
            word = items[at]
            if word in ("input", "output", "inout", "wire"):
                msb, lsb, at = parse_range(items, at + 1)
                while items[at] != ";":
                    if items[at] != ",":
                        if word != "wire":
                            module.direction[items[at]] = word
                        if msb is not None:
                            module.width[items[at]] = (msb, lsb)
                    at += 1
                at += 1
            elif word == "assign":
                left, at = parse_expression(items, at + 1)
                right, at = parse_expression(items, at + 1)
                module.assigns.append((left, right))
                at += 1
            elif word == ";":
                at += 1
            else:
                cell, name = word, items[at + 1]
                at += 2
                if items[at] != "(":
                    raise NetlistError("%s: can't read the statement at %s %s" % (path, cell, name))
                at += 1
                pins = {}
                while items[at] != ")":
                    if items[at] == ".":
                        pin = items[at + 1]
                        if items[at + 3] == ")":
                            pins[pin] = []
                            at += 4
                        else:
                            bits, at = parse_expression(items, at + 3)
                            pins[pin] = bits
                            at += 1
                    else:
                        at += 1
                module.instances.append((cell, name, pins))
                at += 2
        modules[module.name] = module
        at += 1


class Flat:
    """Leaf cells of a hierarchy, with nets merged across ports and assigns."""

    def __init__(self, modules, top, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.parent = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        if top not in modules:
            raise NetlistError("no module %s" % top)
        self.top = modules[top]
        self.expand(self.top, "")
        for name, (cell, pins) in self.cells.items():
            outputs = self.outputs_of(cell)
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in outputs:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.top_ports = {}
        for port in self.top.ports:
            for bit in self.bits(self.top, [("bus", port)], ""):
                self.top_ports[bit] = self.find(bit)

    def outputs_of(self, cell):
        if cell not in self.cell_outputs:
            raise NetlistError("no model of cell %s" % cell)
        return self.cell_outputs[cell]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            if one.startswith("const"):
                one, other = other, one
            self.parent[one] = other

    def bits(self, module, expression, prefix):
        found = []
        for item in expression:
            if isinstance(item, tuple):
                name = item[1]
                if name in module.width:
                    msb, lsb = module.width[name]
                    step = -1 if msb >= lsb else 1
                    found.extend("%s%s[%d]" % (prefix, name, i) for i in range(msb, lsb + step, step))
                else:
                    found.append(prefix + name)
            elif item.startswith("const"):
                found.append(item)
            else:
                found.append(prefix + item)
        return found

    def expand(self, module, prefix):
        for left, right in module.assigns:
            left_bits = self.bits(module, left, prefix)
            right_bits = self.bits(module, right, prefix)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of %d bits to %d in %s" % (len(right_bits), len(left_bits), module.name))
            for one, other in zip(left_bits, right_bits):
                self.join(one, other)
        for cell, name, pins in module.instances:
            full = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                inner = full + "/"
                for pin, expression in pins.items():
                    outer_bits = self.bits(module, expression, prefix)
                    inner_bits = self.bits(child, [("bus", pin)], inner)
                    if outer_bits and len(outer_bits) != len(inner_bits):
                        raise NetlistError("%s.%s has %d bits, %d connected" % (full, pin, len(inner_bits), len(outer_bits)))
                    for one, other in zip(inner_bits, outer_bits):
                        self.join(one, other)
                self.expand(child, inner)
            else:
                connected = {}
                for pin, expression in pins.items():
                    bits = self.bits(module, expression, prefix)
                    if len(bits) == 1:
                        connected[pin] = bits[0]
                    elif len(bits) > 1:
                        msb_first = bits
                        for index, bit in enumerate(reversed(msb_first)):
                            connected["%s[%d]" % (pin, index)] = bit
                self.cells[full] = (cell, connected)


def cell_outputs(model_paths):
    """Output pins of every cell module in the model files."""
    outputs = {}
    for path in model_paths:
        modules = {}
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+reg)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for word in declaration.group(2).split(","):
                    word = word.strip()
                    if declaration.group(1):
                        names.update("%s[%d]" % (word, i) for i in range(64))
                    elif word:
                        names.add(word)
            modules[match.group(1)] = names
        outputs.update(modules)
    return outputs


def asap7_outputs(flow_home):
    """Cell outputs of every threshold voltage, from the RVT models."""
    stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    paths = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    paths.append(os.path.join(stdcell, "empty.v"))
    if len(paths) != 6:
        raise NetlistError("the ASAP7 cell models are not all in %s" % stdcell)
    rvt = cell_outputs(paths)
    rvt["fakeram7_256x32"] = {"rd_out[%d]" % i for i in range(32)}
    found = {}
    for name, pins in rvt.items():
        found[name] = pins
        if name.endswith("_ASAP7_75t_R"):
            found[name[:-1] + "L"] = pins
            found[name[:-1] + "SL"] = pins
    return found


def read_design(paths, top, flow_home):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("%s does not exist" % path)
        parse_file(path, modules)
    return Flat(modules, top, asap7_outputs(flow_home))
