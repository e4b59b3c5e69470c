#!/usr/bin/env python3
"""Write the logic ECO of the page revision as a Tcl script of database commands.

usage: cone.py LIBERTY_DIR BASE_SYNTH PAGE_SYNTH BASE_FINAL_NETLIST UNIT OUTPUT_TCL

Both synthesized netlists are flat and ABC maps them differently throughout, so only registers, macros
and ports keep their names and no gate can be matched by name or by structure. Nets are matched by
function instead: both netlists are simulated on the same vectors of register, macro and port values,
and a net of the changed netlist whose signature a base net has takes that base net. Registers whose D
signatures differ are the changed endpoints, and the cells of the changed netlist in their fan-in that
no base net matches are the new cone.

A match found by simulation can be wrong where the functions differ only on rare values, so every
register of the changed unit (UNIT, a register name prefix) is then proved: a miter of the changed
netlist's D inputs against the patched ones goes to Yosys's SAT solver, and each counterexample joins
the vectors until the miter is proved. Only the unit's RTL changed, so no register outside it can
differ; sign-off's equivalence check of the finished database proves the whole block.
"""
import subprocess
import tempfile
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

RANDOM_VECTORS = 8192
ATTEMPTS = 200
SEED = 20261222

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out"}
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
FLOP_SUFFIX = re.compile(r"\$_\w+_$")


def unescape(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def footprint(cell_type):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell_type)


def read_functions(liberty_dir):
    """Output function of every combinational cell, as a Python expression on its input pins."""
    functions = {}
    for path in sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_RVT_TT_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = None
            pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = footprint(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
                    LIBERTY_TEXT[(cell, pin)] = expression
    return functions


def database_name(text):
    """The name that the database gives an escaped identifier: brackets keep a backslash."""
    return text.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        for direction, high, low, name in PORT.findall(body):
            if direction == "input":
                name = unescape(name)
                self.inputs.update([name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)])
        self.cells = {}
        self.driver = {}
        self.escaped = set()
        for cell_type, name, pins in CELL.findall(body):
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: unescape(net) for pin, net in PIN.findall(pins)}
            self.escaped.update(unescape(net) for _, net in PIN.findall(pins) if net.startswith("\\"))
            self.cells[unescape(name)] = (cell_type, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (unescape(name), pin)

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def is_buffer(self, name):
        return self.cells[name][0].startswith("BUF")

    def registers(self):
        """Register names without the flop type that Yosys appends, which the change may alter."""
        return {FLOP_SUFFIX.sub("", name): name for name in self.cells if self.is_register(name)}


class Stimulus:
    """The same value for a register, macro output or port in both netlists, one bit per vector.

    Registers of one bus that holds a line (42 bits) or a line's upper part (38 bits) are drawn near a
    common line of each vector, so that the unit's compares, gaps and page ends are exercised. The
    counterexamples of the proof follow the random vectors.
    """

    def __init__(self, registers):
        self.random = random.Random(SEED)
        anchors = [self.anchor() for _ in range(RANDOM_VECTORS)]
        widths = defaultdict(int)
        for name in registers:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            if match:
                widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
        self.widths = widths
        self.anchors = anchors
        self.buses = {}
        self.values = {}
        self.counterexamples = []
        self.size = RANDOM_VECTORS
        self.mask = (1 << self.size) - 1

    def anchor(self):
        line = self.random.getrandbits(42)
        choice = self.random.random()
        if choice < 0.3:
            line = (line & ~63) | self.random.choice([0, 1, 2, 61, 62, 63])
        elif choice < 0.4:
            line = (1 << 42) - 1 - self.random.randrange(70)
        return line

    def delta(self):
        choice = self.random.random()
        if choice < 0.5:
            return self.random.randint(-2, 2)
        if choice < 0.8:
            return self.random.randint(-20, 20)
        return self.random.randint(-70, 70)

    def add(self, counterexample):
        self.counterexamples.append(counterexample)
        self.size += 1
        self.mask = (1 << self.size) - 1

    def register(self, name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and self.widths.get(match.group(1)) in (42, 38):
            bus = match.group(1)
            if bus not in self.buses:
                width = self.widths[bus]
                shift = 0 if width == 42 else 4
                self.buses[bus] = [((anchor >> shift) + self.delta()) % (1 << width) for anchor in self.anchors]
            bit = int(match.group(2))
            value = 0
            for index, word in enumerate(self.buses[bus]):
                value |= ((word >> bit) & 1) << index
            return value
        return self.leaf(("register", name))

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(RANDOM_VECTORS)
        return self.values[key]


def leaf_key(netlist, registers, net):
    """The shared name of a net that no cell computes, or None for a cell's output."""
    if net in netlist.inputs:
        return ("port", net)
    if re.match(r"^\d+'[bh]", net):
        return ("constant", 1 if net.endswith("1") else 0)
    if net not in netlist.driver:
        return ("constant", 0)
    name, pin = netlist.driver[net]
    cell_type = netlist.cells[name][0]
    if name in registers:
        return ("register", registers[name])
    if cell_type.startswith("TIEHI"):
        return ("constant", 1)
    if cell_type.startswith("TIELO"):
        return ("constant", 0)
    return None


def simulate(netlist, functions, stimulus, counterexample=None):
    """Signature of every net, as an integer with one bit per vector, or the net's value in one
    counterexample."""
    registers = {name: plain for plain, name in netlist.registers().items()}
    mask = stimulus.mask if counterexample is None else 1
    values = {}

    def value(key):
        if counterexample is not None:
            return counterexample.get(key, 0)
        if key[0] == "register":
            return stimulus.register(key[1])
        return stimulus.leaf(key)

    def leaf(net):
        key = leaf_key(netlist, registers, net)
        if key is None:
            name, pin = netlist.driver[net]
            if (footprint(netlist.cells[name][0]), pin) in functions:
                return None
            key = ("instance", name, pin)
        if key[0] == "constant":
            return mask if key[1] else 0
        if key[0] == "register":
            return ~value(key) & mask
        return value(key)

    nets = {net for _, connections in netlist.cells.values() for net in connections.values()}
    for start in sorted(nets):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            fixed = leaf(net)
            if fixed is not None:
                values[net] = fixed
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell_type, connections = netlist.cells[name]
            inputs = {other_pin: other for other_pin, other in connections.items() if other_pin not in OUTPUT_PINS}
            waiting = [other for other in inputs.values() if other not in values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {other_pin: values[other] for other_pin, other in inputs.items()}
            values[net] = eval(functions[(footprint(cell_type), pin)], {}, scope) & mask
            stack.pop()
    return values


def logic_depth(netlist):
    """Cells between each net and the registers, ports and macros, buffers included."""
    depth = {}
    for start in netlist.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            name, _ = netlist.driver.get(net, (None, None))
            if name is None or netlist.is_register(name) or netlist.cells[name][0].startswith(("fake", "TIE", "ICG")):
                depth[net] = 0
                stack.pop()
                continue
            inputs = [other for pin, other in netlist.cells[name][1].items() if pin not in OUTPUT_PINS]
            waiting = [other for other in inputs if other not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[net] = 1 + max((depth[other] for other in inputs), default=0)
            stack.pop()
    return depth


def informative(signature, size):
    ones = bin(signature).count("1")
    return 16 <= ones <= size - 16


class Patch:
    """The new cone for the current vectors: changed endpoints, new cells and the source of each net."""

    def __init__(self, base, page, final, functions, stimulus, unit, base_values, page_values):
        base_registers = base.registers()
        page_registers = page.registers()
        self.base_d = {}
        self.page_d = {}
        self.endpoints = []
        for register in sorted(page_registers):
            page_d = page.cells[page_registers[register]][1]["D"]
            base_d = base.cells[base_registers[register]][1]["D"]
            if register.startswith(unit):
                self.base_d[register] = base_d
                self.page_d[register] = page_d
            if page_values[page_d] != base_values[base_d]:
                if not register.startswith(unit):
                    sys.exit(f"cone: register {register} outside {unit} differs")
                self.endpoints.append(register)

        # A base net is used through the instance that drives it in the routed database, whose name
        # survives sizing. A net whose driver is gone (a buffer that the floorplan removed) is not offered.
        # Of several base nets with one function, the one with the fewest cells behind it is offered, since
        # the match knows no timing and a late copy of a function would lengthen the cone's paths.
        depth = logic_depth(base)
        offered = {}
        for net, signature in base_values.items():
            if net in base.driver and informative(signature, stimulus.size):
                name, pin = base.driver[net]
                if name not in final.cells or pin not in final.cells[name][1]:
                    continue
                if signature not in offered or depth[net] < depth[offered[signature]]:
                    offered[signature] = net
        inverted = {}
        for signature, net in offered.items():
            complement = ~signature & stimulus.mask
            if complement not in inverted or depth[net] < depth[inverted[complement]]:
                inverted[complement] = net
        self.inverters = []
        self.new_cells = []
        self.source = {}
        stack = [self.page_d[register] for register in self.endpoints]
        while stack:
            net = stack.pop()
            if net in self.source:
                continue
            signature = page_values[net]
            if signature in offered:
                self.source[net] = ("base", offered[signature])
                continue
            if signature in inverted:
                self.source[net] = ("inverted", inverted[signature])
                if inverted[signature] not in self.inverters:
                    self.inverters.append(inverted[signature])
                continue
            if net not in page.driver:
                sys.exit(f"cone: {net} is a port or a constant that no base net matches")
            name, _ = page.driver[net]
            cell_type, connections = page.cells[name]
            if page.is_register(name) or (footprint(cell_type), "Y") not in functions:
                sys.exit(f"cone: {net} comes from {name} ({cell_type}), which no base net matches")
            if page.is_buffer(name):
                self.source[net] = ("through", connections["A"])
                stack.append(connections["A"])
                continue
            self.source[net] = ("new", name)
            self.new_cells.append(name)
            stack.extend(other for pin, other in connections.items() if pin not in OUTPUT_PINS)

    def resolve(self, net):
        while self.source[net][0] == "through":
            net = self.source[net][1]
        return self.source[net]


def verilog_name(kind, name):
    return "\\" + f"{kind}:{name} "


def substitute(expression, operands):
    return re.sub(r"\b[A-Z]\d?\b", lambda match: operands[match.group(0)], expression)


def write_miter(path, base, page, functions, patch):
    """One module whose output is high where a D input of the unit differs from the changed netlist's."""
    lines = []
    inputs = set()
    written = set()
    base_registers = {name: plain for plain, name in base.registers().items()}
    page_registers = {name: plain for plain, name in page.registers().items()}

    def emit(netlist, registers, prefix, net):
        stack = [net]
        while stack:
            net = stack.pop()
            if (prefix, net) in written:
                continue
            written.add((prefix, net))
            target = verilog_name(prefix, net)
            key = leaf_key(netlist, registers, net)
            if key is None and (footprint(netlist.cells[netlist.driver[net][0]][0]), netlist.driver[net][1]) not in functions:
                key = ("instance", netlist.driver[net][0], netlist.driver[net][1])
            if key is not None:
                if key[0] == "constant":
                    lines.append(f"  assign {target} = 1'b{key[1]};")
                    continue
                source = verilog_name(key[0], ":".join(str(part) for part in key[1:]))
                inputs.add(source)
                invert = "~" if key[0] == "register" else ""
                lines.append(f"  assign {target} = {invert}{source};")
                continue
            name, pin = netlist.driver[net]
            cell_type, connections = netlist.cells[name]
            operands = {}
            for other_pin, other in connections.items():
                if other_pin not in OUTPUT_PINS:
                    operands[other_pin] = verilog_name(prefix, other)
                    stack.append(other)
            lines.append(f"  assign {target} = {substitute(LIBERTY_TEXT[(footprint(cell_type), pin)], operands)};")

    def operand(source):
        kind, found = source
        if kind == "new":
            return verilog_name("new", found)
        emit(base, base_registers, "base", found)
        if kind == "inverted":
            return "~" + verilog_name("base", found)
        return verilog_name("base", found)

    outputs = []
    for register in sorted(patch.page_d):
        emit(page, page_registers, "page", patch.page_d[register])
        reference = verilog_name("page", patch.page_d[register])
        if register in patch.endpoints:
            patched = operand(patch.resolve(patch.page_d[register]))
        else:
            emit(base, base_registers, "base", patch.base_d[register])
            patched = verilog_name("base", patch.base_d[register])
        difference = verilog_name("differs", register)
        outputs.append(difference)
        lines.append(f"  assign {difference} = {reference} ^ {patched};")

    # new cells: inputs from base nets or other new cells
    for name in patch.new_cells:
        cell_type, connections = page.cells[name]
        operands = {}
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                operands[pin] = operand(patch.resolve(net))
        text = substitute(LIBERTY_TEXT[(footprint(cell_type), "Y")], operands)
        lines.append(f"  assign {verilog_name('new', name)} = {text};")

    wires = sorted({line.split()[1] + " " for line in lines} - set(outputs) - inputs)
    with open(path, "w") as channel:
        channel.write("module miter(\n")
        channel.write(",\n".join(f"  input {name}" for name in sorted(inputs)))
        channel.write(",\n  output differs\n);\n")
        for name in wires:
            channel.write(f"  wire {name};\n")
        for name in outputs:
            channel.write(f"  wire {name};\n")
        channel.write("\n".join(lines) + "\n")
        channel.write("  assign differs = " + " | ".join(outputs) + ";\nendmodule\n")


def prove(path):
    """None when the miter is proved, else the counterexample's leaf values."""
    script = f"read_verilog {path}; proc; opt_clean; sat -prove differs 0 -show-inputs -timeout 900"
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    text = run.stdout + run.stderr
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return None
    if "SAT proof finished - model found: FAIL!" not in text:
        sys.exit("cone: the SAT proof did not finish:\n" + text[-2000:])
    counterexample = {}
    for match in re.finditer(r"\\(port|register|instance):(\S+)\s+\S+\s+(\d+)\s", text):
        kind, name, value = match.groups()
        if kind == "instance":
            instance, pin = name.rsplit(":", 1)
            counterexample[("instance", instance, pin)] = int(value)
        else:
            counterexample[(kind, name)] = int(value)
    if not counterexample:
        sys.exit("cone: the SAT proof neither passed nor gave a counterexample:\n" + text[-2000:])
    return counterexample


LIBERTY_TEXT = {}


def main(liberty_dir, base_path, page_path, final_path, unit, output_path):
    functions = read_functions(liberty_dir)
    base = Netlist(base_path)
    page = Netlist(page_path)
    final = Netlist(final_path)
    base_registers = base.registers()
    page_registers = page.registers()
    if set(base_registers) != set(page_registers):
        missing = sorted(set(base_registers) - set(page_registers))[:10]
        extra = sorted(set(page_registers) - set(base_registers))[:10]
        sys.exit(f"cone: the registers differ, base only {missing}, page only {extra}")
    stimulus = Stimulus(base_registers)

    # MATCH AND PROVE
    # A counterexample joins the vectors as one more bit of every signature.
    base_values = simulate(base, functions, stimulus)
    page_values = simulate(page, functions, stimulus)
    with tempfile.TemporaryDirectory() as folder:
        for attempt in range(1, ATTEMPTS + 1):
            patch = Patch(base, page, final, functions, stimulus, unit, base_values, page_values)
            print(f"cone: attempt {attempt}, {len(patch.endpoints)} register inputs change, "
                  f"{len(patch.new_cells) + len(patch.inverters)} cells added", flush=True)
            write_miter(f"{folder}/miter.v", base, page, functions, patch)
            counterexample = prove(f"{folder}/miter.v")
            if counterexample is None:
                break
            position = stimulus.size
            stimulus.add(counterexample)
            for values, netlist in ((base_values, base), (page_values, page)):
                for net, bit in simulate(netlist, functions, stimulus, counterexample).items():
                    values[net] |= bit << position
        else:
            sys.exit(f"cone: no proof after {ATTEMPTS} counterexamples")
    print(f"cone: proved by SAT after {len(stimulus.counterexamples)} counterexamples")

    # SCRIPT
    def routed_net(found):
        name, pin = base.driver[found]
        net = final.cells[name][1][pin]
        return database_name(net) if net in final.escaped else net

    def database_net(net):
        kind, found = patch.resolve(net)
        if kind == "new":
            return "page_eco_" + found.strip("_")
        if kind == "inverted":
            return f"page_eco_inverter_{patch.inverters.index(found)}"
        return routed_net(found)

    lines = [
        "# Generated by eco/page/cone.py from the base's and the changed RTL's synthesized netlists and the",
        "# base's routed netlist. make eco-page writes it again and the round stops if it differs.",
        f"# {len(patch.endpoints)} register inputs change; {len(patch.new_cells) + len(patch.inverters)} cells are added.",
        "",
        "# NEW CELLS",
        "# A new cell's output net takes the cell's name.",
    ]
    for name in sorted(patch.new_cells):
        lines.append(f"add_cell page_eco_{name.strip('_')} {page.cells[name][0]}")
    for index, _ in enumerate(patch.inverters):
        lines.append(f"add_cell page_eco_inverter_{index} INVx1_ASAP7_75t_R")
    lines += ["", "# CONNECTIONS"]
    for index, found in enumerate(patch.inverters):
        lines.append(f"connect page_eco_inverter_{index} A {{{routed_net(found)}}}")
    for name in sorted(patch.new_cells):
        cell_type, connections = page.cells[name]
        for pin, net in sorted(connections.items()):
            if pin not in OUTPUT_PINS:
                lines.append(f"connect page_eco_{name.strip('_')} {pin} {{{database_net(net)}}}")
    lines += ["", "# CHANGED REGISTER INPUTS"]
    for register in patch.endpoints:
        lines.append(f"move_input {{{database_name(base_registers[register])}}} D {{{database_net(patch.page_d[register])}}}")
    with open(output_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    by_register = defaultdict(int)
    for register in patch.endpoints:
        by_register[re.sub(r"\[\d+\].*", "", register)] += 1
    for register, count in sorted(by_register.items()):
        print(f"cone: {count:3d} x {register}")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__.split("\n\n")[1])
    main(*sys.argv[1:])
