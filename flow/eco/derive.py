import argparse
import json
import os
import re
import subprocess
import sys
import zlib

import numpy

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z_0-9$]*)"
FLOP_SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# liberty: pin directions and output functions of every cell

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            inner = 1
            end = pin.end()
            while inner:
                inner += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus.group(2))
            pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body))
        sequential = sequential or any(direction == "output" and function is None
                                       for direction, function in pins.values())
        cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    """a liberty function as a python expression over numpy words"""
    if text.strip() in ("0", "1"):
        return None, int(text.strip())
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, text, "eval"), names


# netlists: flat (the start database) and hierarchical (synthesis)

def parse_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + NAME + r")\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        name, _, body = match.groups()
        widths = {}
        ports = []
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for base in names.split(","):
                    base = clean(base)
                    widths[base] = (int(high), int(low)) if high is not None else None
                    if kind != "wire":
                        ports.append((base, kind))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                assigns.append(assign.groups())
                continue
            instance = re.match(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"eco_derive: cannot read {statement[:80]!r} in {path}")
            cell, instance_name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.\s*(" + NAME + r")\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[clean(pin)] = expression.strip()
            instances.append((clean(cell), clean(instance_name), pins))
        modules[clean(name)] = {"widths": widths, "ports": ports, "instances": instances, "assigns": assigns}
    return modules


def split_top(expression):
    parts = []
    depth = 0
    current = ""
    for character in expression:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += character in "{"
        depth -= character in "}"
        current += character
    parts.append(current.strip())
    return parts


def bits_of(expression, widths):
    """the bits of a connection, most significant first; constants as '1'b0' and '1'b1'"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += bits_of(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    select = re.fullmatch(r"(" + NAME + r")\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
    if select:
        base = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    base = clean(expression)
    width = widths.get(base)
    if width is None:
        return [base]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


class Flat:
    """cells with their pins on bit nets, after flattening and merging aliased nets"""

    def __init__(self, path, top, cells):
        self.modules = parse_modules(path)
        self.parent = {}
        self.instances = {}
        self.ports = []
        top_module = self.modules[top]
        for port, kind in top_module["ports"]:
            for bit in bits_of(port, top_module["widths"]):
                self.ports.append((bit, kind))
        self.expand(top, "", {})
        for name, (cell, pins) in self.instances.items():
            self.instances[name] = (cell, {pin: self.find(net) for pin, net in pins.items()})
        self.ports = [(self.find(bit), kind) for bit, kind in self.ports]
        self.cells = cells

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and the outer name win
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first

    def expand(self, module_name, prefix, bindings):
        module = self.modules[module_name]
        local = lambda bit: bit if bit.startswith("1'b") else bindings.get(bit, prefix + bit)
        for target, source in module["assigns"]:
            targets = bits_of(target, module["widths"])
            sources = bits_of(source, module["widths"])
            for left, right in zip(targets, sources[-len(targets):]):
                self.union(local(right), local(left))
        for cell, name, pins in module["instances"]:
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for port, kind in child["ports"]:
                    if port not in pins:
                        continue
                    inner = bits_of(port, child["widths"])
                    outer = [local(bit) for bit in bits_of(pins[port], module["widths"])]
                    for inner_bit, outer_bit in zip(inner, outer[-len(inner):] if outer else []):
                        child_bindings[inner_bit] = outer_bit
                self.expand(cell, prefix + name + "/", child_bindings)
            else:
                flat_pins = {}
                for pin, expression in pins.items():
                    bits = [local(bit) for bit in bits_of(expression, module["widths"])]
                    if len(bits) == 1:
                        flat_pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            flat_pins[f"{pin}[{width - 1 - index}]"] = bit
                self.instances[prefix + name] = (cell, flat_pins)


def pin_info(cells, cell, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    info = cells.get(cell)
    if info is None:
        return None
    return info["pins"].get(pin) or info["pins"].get(base)


class Signatures:
    """random simulation of a flat netlist's combinational logic, cut at every sequential cell and port"""

    def __init__(self, flat, seed, words, held):
        self.flat = flat
        self.seed = seed
        self.words = words
        self.held = held
        self.drivers = {}
        self.loads = {}
        self.order = []
        self.values = {}
        cells = flat.cells
        for name, (cell, pins) in flat.instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                details = pin_info(cells, cell, pin)
                direction = details[0] if details else ("output" if info is None and pin in ("Q", "Y", "X") else "input")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    def free(self, key):
        generator = numpy.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
        raw = generator.integers(0, 1 << 63, size=(3, self.words), dtype=numpy.uint64) * numpy.uint64(2) \
            + generator.integers(0, 2, size=(3, self.words), dtype=numpy.uint64)
        # a third each of even, sparse and dense vectors
        third = self.words // 3
        value = raw[0].copy()
        value[third:2 * third] = raw[0][third:2 * third] & raw[1][third:2 * third] & raw[2][third:2 * third]
        value[2 * third:] = raw[0][2 * third:] | raw[1][2 * third:] | raw[2][2 * third:]
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.constant(int(current[-1]))
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = self.constant(self.held[current])
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.free(("net", current))
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.flat.instances[name]
            info = self.flat.cells.get(cell)
            details = pin_info(self.flat.cells, cell, pin)
            if info is None or info["sequential"] or details is None or details[1] is None:
                self.values[current] = self.free(("cell", name, pin))
                stack.pop()
                continue
            program = self.compiled.get((cell, pin))
            if program is None:
                program = compile_function(details[1])
                self.compiled[(cell, pin)] = program
            code, names = program
            if code is None:
                self.values[current] = self.constant(names)
                stack.pop()
                continue
            missing = [pins.get(input_name, "1'b0") for input_name in names if pins.get(input_name, "1'b0") not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_name: self.values[pins.get(input_name, "1'b0")] for input_name in names}
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]

    def constant(self, bit):
        return numpy.full(self.words, numpy.uint64(0xFFFFFFFFFFFFFFFF) if bit else numpy.uint64(0), dtype=numpy.uint64)


def key(value):
    return value.tobytes()


def observed_pins(flat):
    """input pins of sequential cells, macros, pads and unknown cells, and the output ports"""
    points = {}
    for name, (cell, pins) in flat.instances.items():
        info = flat.cells.get(cell)
        if info is not None and not info["sequential"]:
            continue
        for pin, net in pins.items():
            details = pin_info(flat.cells, cell, pin)
            if details is not None and details[0] == "output":
                continue
            if info is None and pin in ("Q", "Y", "X"):
                continue
            points[(name, pin)] = net
    return points


def cone_lines(flat, nets, held, inputs):
    """assignments of the logic that drives the nets, cut at sequential cells, macros, pads and ports"""
    simulation = Signatures(flat, 0, 1, held)
    lines = []
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        if net.startswith("1'b"):
            continue
        if net in held:
            lines.append(f"assign {identifier(net)} = 1'b{held[net]};")
            continue
        driver = simulation.drivers.get(net)
        if driver is None:
            inputs.add(("net", net))
            lines.append(f"assign {identifier(net)} = {input_name(('net', net))};")
            continue
        name, pin = driver
        cell, pins = flat.instances[name]
        details = pin_info(flat.cells, cell, pin)
        info = flat.cells.get(cell)
        if info is None or info["sequential"] or details is None or details[1] is None:
            inputs.add(("cell", name, pin))
            lines.append(f"assign {identifier(net)} = {input_name(('cell', name, pin))};")
            continue
        function = details[1].strip()
        if function in ("0", "1"):
            lines.append(f"assign {identifier(net)} = 1'b{function};")
            continue
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")

        def operand(match):
            other = pins.get(match.group(0), "1'b0")
            stack.append(other)
            return other if other.startswith("1'b") else identifier(other)
        lines.append(f"assign {identifier(net)} = {re.sub(r'[A-Za-z_][A-Za-z_0-9]*', operand, expression)};")
    return lines


def identifier(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + f"_{zlib.crc32(net.encode()):08x}"


def input_name(item):
    return "i_" + re.sub(r"[^A-Za-z0-9_]", "_", "/".join(item)) + f"_{zlib.crc32(repr(item).encode()):08x}"


def prove(first, first_nets, second, second_nets, first_held, second_held, folder, negate=None):
    """indexes of the net pairs that differ in the solver's counterexample, [] when all are equal, None
    when the solver did not finish"""
    if not first_nets:
        return []
    os.makedirs(folder, exist_ok=True)
    inputs = set()
    first_lines = cone_lines(first, first_nets, first_held, inputs)
    second_lines = cone_lines(second, second_nets, second_held, inputs)
    order = sorted(inputs, key=repr)
    count = len(first_nets)
    for module, lines, nets in (("first", first_lines, first_nets), ("second", second_lines, second_nets)):
        with open(os.path.join(folder, f"{module}.v"), "w") as handle:
            handle.write(f"module {module}(input [{max(len(order), 1) - 1}:0] I, output [{count - 1}:0] O);\n")
            for index, item in enumerate(order):
                handle.write(f"wire {input_name(item)} = I[{index}];\n")
            for name in sorted(set(re.findall(r"assign (n_\w+)", "\n".join(lines)))):
                handle.write(f"wire {name};\n")
            handle.write("\n".join(lines) + "\n")
            for index, net in enumerate(nets):
                value = net if net.startswith("1'b") else identifier(net)
                if module == "first" and negate and negate[index]:
                    value = f"~{value}"
                handle.write(f"assign O[{index}] = {value};\n")
            handle.write("endmodule\n")
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog first.v second.v\n")
        handle.write("miter -equiv -flatten -make_outputs first second miter\n")
        handle.write("hierarchy -top miter\n")
        handle.write("sat -prove trigger 0 -show-ports -dump_vcd counterexample.vcd -timeout 600 miter\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = open(os.path.join(folder, "miter.log")).read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return []
    if "model found: FAIL!" not in log or result.returncode != 0:
        return None
    text = open(os.path.join(folder, "counterexample.vcd")).read()
    names = dict(re.findall(r"\$var \w+ \d+ (\S+) \\?(\S+)", text))
    values = {names[code]: bits for bits, code in re.findall(r"^b([01xz]+) (\S+)", text, re.M) if code in names}
    gate = values["gate_O"].zfill(count)
    gold = values["gold_O"].zfill(count)
    return [index for index in range(count) if gate[count - 1 - index] != gold[count - 1 - index]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="flat netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--top", default="pinafore_chip")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-added", type=int, required=True, help="bound on cells added, stated before the run")
    parser.add_argument("--max-removed", type=int, required=True, help="bound on cells removed, stated before the run")
    parser.add_argument("--refuse", choices=["drop"], help="leave one changed pin on its start net, which the comparison must refuse")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    start = Flat(args.start, args.top, cells)
    new = Flat(args.new, args.top, cells)
    held = {"scan_en": 0, "test_mode": 0}
    for index in range(8):
        held[f"scan_in[{index}]"] = 0

    # scan pins of the start's flops are held in functional mode
    start_points = observed_pins(start)
    new_points = observed_pins(new)
    start_held = dict(held)
    for name, (cell, pins) in start.instances.items():
        if cell.startswith("sg13g2_sdf"):
            start_held[pins["SCE"]] = 0
    start_sim = Signatures(start, args.seed, args.words, dict(start_held))
    new_sim = Signatures(new, args.seed, args.words, dict(held))

    # free values are keyed by the driving cell: flops, macros and pads keep their names in both netlists
    changed = []
    missing = []
    for (name, pin), net in sorted(new_points.items()):
        cell = new.instances[name][0]
        if (name, pin) in start_points:
            if key(new_sim.value(net)) != key(start_sim.value(start_points[(name, pin)])):
                changed.append((name, pin))
        elif name in start.instances:
            missing.append((name, pin))
    new_flops = sorted(name for name in new.instances if name not in start.instances
                       and cells.get(new.instances[name][0], {}).get("sequential"))
    other_new = sorted(name for name in new.instances if name not in start.instances and name not in new_flops
                       and (cells.get(new.instances[name][0]) is None))
    if missing or other_new:
        sys.exit(f"eco_derive: pins or cells without a counterpart: {missing[:5]} {other_new[:5]}")
    gone = sorted(name for name, (cell, _) in start.instances.items()
                  if cells.get(cell, {}).get("sequential") and not cell.startswith("sg13g2_dl")
                  and not cell.startswith("sg13g2_slgcp") and not cell.startswith("sg13g2_lgcp")
                  and name not in new.instances)

    # every start net by its signature, and by its complement
    # a register's own output is preferred to logic of equal value, a net straight from its source to a
    # buffered copy, and either to a macro input's net
    def rank(net):
        driver = start_sim.drivers.get(net)
        if driver is None:
            return 0
        cell = start.instances[driver[0]][0]
        details = pin_info(cells, cell, driver[1])
        if "observe" in net or "observe" in driver[0]:
            return 3
        if cells.get(cell) is None or cells[cell]["sequential"]:
            return 0
        return 2 if details is not None and details[1] == "A" else 1

    index = {}
    for net in list(start_sim.drivers) + [bit for bit, kind in start.ports if kind == "input"]:
        index.setdefault(key(start_sim.value(net)), []).append(net)
    for signature in index:
        index[signature].sort(key=rank)
    inverted = {}
    ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    for signature, nets in index.items():
        inverted.setdefault(key(numpy.frombuffer(signature, dtype=numpy.uint64) ^ ones), nets)

    # The edit is built, checked on random vectors and then proved: every start net that stands for a net of
    # the new synthesis, and every changed pin against the new synthesis. A match that the proof refuses is
    # copied in the next round, and a pin whose term the proof refuses takes its whole cone.
    forbidden = set()
    plain = set()
    rounds = 0
    while True:
        rounds += 1
        edits = {"instances": [], "nets": [], "connect": [], "flops": []}
        mapped = {}
        inverted_pairs = []
        counter = [0]

        # a new cell keeps the unit of the cell that it copies, so that it is placed among that unit's cells
        def fresh(kind, origin=""):
            counter[0] += 1
            unit = origin.rsplit("/", 1)[0] + "/" if "/" in origin else ""
            return f"{unit}eco_grid_sum_{kind}_{counter[0]}"

        # new flops first, so that cones may end on them
        for name in new_flops:
            cell, pins = new.instances[name]
            twin = FLOP_SCAN_TWIN.get(cell)
            if twin is None:
                sys.exit(f"eco_derive: no scan twin for the new flop {name} ({cell})")
            net = pins["Q"]
            mapped[net] = "eco_" + re.sub(r"[^\w]", "_", name.split("/")[-1]).strip("_")
            edits["nets"].append(mapped[net])
            edits["flops"].append({"name": name, "master": twin, "q": mapped[net]})

        def map_net(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapped:
                    stack.pop()
                    continue
                signature = key(new_sim.value(current))
                candidates = [net for net in index.get(signature, []) if (current, net) not in forbidden]
                if candidates:
                    mapped[current] = candidates[0]
                    stack.pop()
                    continue
                driver = new_sim.drivers.get(current)
                if driver is None:
                    sys.exit(f"eco_derive: net {current} has no driver and no counterpart")
                name, pin = driver
                cell, pins = new.instances[name]
                complements = [net for net in inverted.get(signature, []) if (current, net) not in forbidden]
                if complements and not cells[cell]["sequential"] and len(pins) > 2:
                    source = complements[0]
                    inverted_pairs.append((current, source))
                    instance = fresh("inv", name)
                    output = fresh("net")
                    edits["instances"].append({"name": instance, "master": "sg13g2_inv_1", "from": name,
                                               "pins": {"A": source, "Y": output}})
                    edits["nets"].append(output)
                    mapped[current] = output
                    stack.pop()
                    continue
                if cells[cell]["sequential"]:
                    sys.exit(f"eco_derive: net {current} is driven by {name}, a flop of the start with another function")
                inputs = [other for other_pin, other in pins.items() if pin_info(cells, cell, other_pin)[0] != "output"]
                pending = [other for other in inputs if other not in mapped]
                if pending:
                    stack.extend(pending)
                    continue
                instance = fresh("cell", name)
                output = fresh("net")
                connections = {}
                for other_pin, other in pins.items():
                    connections[other_pin] = output if other == current else mapped[other]
                edits["instances"].append({"name": instance, "master": cell, "from": name, "pins": connections})
                edits["nets"].append(output)
                mapped[current] = output
                stack.pop()
            return mapped[net]

        for flop in edits["flops"]:
            cell, pins = new.instances[flop["name"]]
            flop["pins"] = {}
            # clock, reset and scan enable as on a flop of the start that shares clock and reset
            sibling = next(other for other, (other_cell, other_pins) in new.instances.items()
                           if other in start.instances and other_pins.get("CLK") == pins["CLK"]
                           and other_pins.get("RESET_B") == pins["RESET_B"]
                           and start.instances[other][0].startswith("sg13g2_sdf"))
            flop["sibling"] = sibling
            for pin in ("CLK", "RESET_B", "SCE"):
                flop["pins"][pin] = start.instances[sibling][1][pin]
            flop["pins"]["D"] = map_net(pins["D"])
        # A changed pin keeps its start logic where the change is one term that the new synthesis has as a
        # net of its own: the pin then takes the start net ORed or XORed with that term. Only where no such
        # net exists is the pin's whole new cone copied.
        new_index = {}
        for net in new_sim.drivers:
            new_index.setdefault(key(new_sim.value(net)), net)

        def patch_term(start_net, new_net):
            old_value = start_sim.value(start_net)
            new_value = new_sim.value(new_net)
            difference = old_value ^ new_value
            if not (difference & old_value).any():
                for signature, master in ((key(difference), "sg13g2_or2_1"), (key(difference ^ ones), "sg13g2_nand2b_1")):
                    if signature in new_index:
                        term = map_net(new_index[signature])
                        instance = fresh("cell", name)
                        output = fresh("net")
                        pins = {"A": start_net, "B": term, "X": output} if master == "sg13g2_or2_1" \
                            else {"A_N": start_net, "B": term, "Y": output}
                        edits["instances"].append({"name": instance, "master": master, "from": "", "pins": pins})
                        edits["nets"].append(output)
                        return output, "or"
            for signature, master in ((key(difference), "sg13g2_xor2_1"), (key(difference ^ ones), "sg13g2_xnor2_1")):
                if signature in new_index:
                    term = map_net(new_index[signature])
                    instance = fresh("cell", name)
                    output = fresh("net")
                    output_pin = "X" if master == "sg13g2_xor2_1" else "Y"
                    edits["instances"].append({"name": instance, "master": master, "from": "",
                                               "pins": {"A": start_net, "B": term, output_pin: output}})
                    edits["nets"].append(output)
                    return output, "xor"
            # else a new register ANDed with a net that the start's registers alone decide, such as a read select
            free_nets = [net for net in new_sim.drivers if not depends(net)]
            for flop in edits["flops"]:
                q = new.instances[flop["name"]][1]["Q"]
                q_value = new_sim.value(q)
                if (difference & ~q_value).any():
                    continue
                if flop["name"] not in and_index:
                    table = {}
                    for net in free_nets:
                        table.setdefault(hash(key(new_sim.value(net) & q_value)), net)
                    and_index[flop["name"]] = table
                select = and_index[flop["name"]].get(hash(key(difference)))
                if select is None or key(new_sim.value(select) & q_value) != key(difference):
                    continue
                term_instance = fresh("cell", name)
                term = fresh("net")
                edits["instances"].append({"name": term_instance, "master": "sg13g2_and2_1", "from": "",
                                           "pins": {"A": map_net(select), "B": map_net(q), "X": term}})
                edits["nets"].append(term)
                instance = fresh("cell", name)
                output = fresh("net")
                if not (difference & old_value).any():
                    edits["instances"].append({"name": instance, "master": "sg13g2_or2_1", "from": "",
                                               "pins": {"A": start_net, "B": term, "X": output}})
                else:
                    edits["instances"].append({"name": instance, "master": "sg13g2_xor2_1", "from": "",
                                               "pins": {"A": start_net, "B": term, "X": output}})
                edits["nets"].append(output)
                return output, "select"
            return map_net(new_net), "cone"

        # nets of the new synthesis that a new register reaches
        reached = {}

        def depends(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in reached:
                    stack.pop()
                    continue
                driver = new_sim.drivers.get(current)
                if driver is None:
                    reached[current] = False
                    stack.pop()
                    continue
                name, pin = driver
                cell, pins = new.instances[name]
                if name in new_flop_names:
                    reached[current] = True
                    stack.pop()
                    continue
                if cells.get(cell) is None or cells[cell]["sequential"]:
                    reached[current] = False
                    stack.pop()
                    continue
                inputs = [other for other_pin, other in pins.items() if pin_info(cells, cell, other_pin)[0] != "output"]
                pending = [other for other in inputs if other not in reached]
                if pending:
                    stack.extend(pending)
                    continue
                reached[current] = any(reached[other] for other in inputs)
                stack.pop()
            return reached[net]

        new_flop_names = set(new_flops)
        and_index = {}

        kinds = {}
        for name, pin in changed:
            if (name, pin) in plain:
                target, kind = map_net(new_points[(name, pin)]), "cone"
            else:
                target, kind = patch_term(start_points[(name, pin)], new_points[(name, pin)])
            kinds[kind] = kinds.get(kind, 0) + 1
            edits["connect"].append({"instance": name, "pin": pin, "net": target,
                                     "was": start_points[(name, pin)]})

        # cells of the start whose every load was moved away
        load_count = {}
        for net, loads in start_sim.loads.items():
            load_count[net] = len(loads)
        output_ports = {bit for bit, kind in start.ports if kind != "input"}
        for edit in edits["connect"]:
            load_count[edit["was"]] -= 1
            load_count[edit["net"]] = load_count.get(edit["net"], 0) + 1
        for instance in edits["instances"]:
            for pin, net in instance["pins"].items():
                if pin_info(cells, instance["master"], pin)[0] != "output":
                    load_count[net] = load_count.get(net, 0) + 1
        for flop in edits["flops"]:
            for net in flop["pins"].values():
                load_count[net] = load_count.get(net, 0) + 1
        dead = []
        queue = [edit["was"] for edit in edits["connect"]]
        removed = set()
        while queue:
            net = queue.pop()
            if load_count.get(net, 0) > 0 or net in output_ports or net not in start_sim.drivers:
                continue
            name, _ = start_sim.drivers[net]
            cell, pins = start.instances[name]
            if name in removed or cells.get(cell) is None or cells[cell]["sequential"]:
                continue
            outputs = [other for other_pin, other in pins.items() if pin_info(cells, cell, other_pin)[0] == "output"]
            if any(load_count.get(other, 0) > 0 or other in output_ports for other in outputs):
                continue
            removed.add(name)
            dead.append({"name": name, "master": cell})
            for other_pin, other in pins.items():
                if pin_info(cells, cell, other_pin)[0] != "output":
                    load_count[other] = load_count.get(other, 0) - 1
                    queue.append(other)

        # the patched start must match the new synthesis at every observed pin, on vectors not used above
        patched = Flat.__new__(Flat)
        patched.cells = cells
        patched.ports = start.ports
        patched.instances = dict(start.instances)
        for cell in dead:
            del patched.instances[cell["name"]]
        applied = edits["connect"][1:] if args.refuse == "drop" else edits["connect"]
        for edit in applied:
            cell, pins = patched.instances[edit["instance"]]
            patched.instances[edit["instance"]] = (cell, dict(pins, **{edit["pin"]: edit["net"]}))
        for instance in edits["instances"]:
            patched.instances[instance["name"]] = (instance["master"], instance["pins"])
        for flop in edits["flops"]:
            patched.instances[flop["name"]] = (flop["master"], dict(flop["pins"], Q=flop["q"], SCD="1'b0"))
        check_seed = args.seed + int(os.environ.get("ECO_CHECK_OFFSET", "1"))
        check_start = Signatures(patched, check_seed, args.words, dict(start_held))
        check_new = Signatures(new, check_seed, args.words, dict(held))
        patched_points = observed_pins(patched)
        mismatches = [point for point, net in new_points.items()
                      if key(check_new.value(net)) != key(check_start.value(patched_points[point]))]

        created = set(edits["nets"])
        leaf_pairs = [(net, target, False) for net, target in sorted(mapped.items()) if target not in created]
        leaf_pairs += [(net, source, True) for net, source in inverted_pairs]
        refused = prove(start, [target for _, target, _ in leaf_pairs], new, [net for net, _, _ in leaf_pairs],
                        start_held, held, os.path.join(args.out, "proof", f"matches_{rounds}"),
                        [negate for _, _, negate in leaf_pairs])
        if refused is None:
            sys.exit("eco_derive: the proof of the matches did not finish")
        if refused:
            forbidden.update(leaf_pairs[index][:2] for index in refused)
            print(f"round {rounds}: the proof refuses {len(refused)} matches, such as {leaf_pairs[refused[0]]}")
            for index in refused:
                print(f"  refused {leaf_pairs[index]}")
            continue
        changed_set = set(changed)
        proved_points = sorted(point for point in new_points if point in changed_set or point[0] in new_flop_names)
        patched_held = dict(start_held)
        refused = prove(patched, [patched_points[point] for point in proved_points], new,
                        [new_points[point] for point in proved_points], patched_held, held,
                        os.path.join(args.out, "proof", f"pins_{rounds}"))
        if refused is None:
            sys.exit("eco_derive: the proof of the changed pins did not finish")
        if refused and all(proved_points[index] in plain for index in refused):
            mismatches += [proved_points[index] for index in refused]
            break
        if refused:
            plain.update(proved_points[index] for index in refused)
            print(f"round {rounds}: the proof refuses {len(refused)} changed pins, such as {proved_points[refused[0]]}")
            continue
        break

    added = len(edits["instances"]) + len(edits["flops"])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edit.json"), "w") as handle:
        json.dump({"flops": edits["flops"], "instances": edits["instances"], "nets": edits["nets"],
                   "connect": edits["connect"], "remove": dead, "gone": gone}, handle, indent=1)
    # the start nets that stand for nets of the new synthesis, which the edit takes as equal
    created = set(edits["nets"])
    with open(os.path.join(args.out, "matches.txt"), "w") as handle:
        for net, target in sorted(mapped.items()):
            if target not in created:
                handle.write(f"{net} {target}\n")

    # the same edit, a line a step, for the database script
    with open(os.path.join(args.out, "edit.txt"), "w") as handle:
        for cell in dead:
            handle.write(f"remove {cell['name']}\n")
        for net in edits["nets"]:
            handle.write(f"net {net}\n")
        for instance in edits["instances"]:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(instance["pins"].items()))
            handle.write(f"cell {instance['name']} {instance['master']} {pins}\n")
        for flop in edits["flops"]:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(dict(flop["pins"], Q=flop["q"]).items()))
            handle.write(f"cell {flop['name']} {flop['master']} {pins}\n")
        for edit in edits["connect"]:
            handle.write(f"connect {edit['instance']} {edit['pin']} {edit['net']}\n")
    registers = sorted({name for name, _ in changed})
    lines = [
        f"vectors {args.words * 64} a comparison, seeds {args.seed} and {args.seed + 1}",
        f"new flops {len(edits['flops'])}",
        f"changed registers {len(registers)}",
        f"changed pins {len(changed)}: " + ", ".join(f"{count} by {kind}" for kind, count in sorted(kinds.items())),
        f"cells added {added} (bound {args.max_added})",
        f"cells removed {len(dead)} (bound {args.max_removed})",
        f"start registers without a counterpart {len(gone)}",
        f"observed pins that differ after the edit {len(mismatches)} of {len(new_points)}",
        f"proved by the solver in round {rounds}: {len(leaf_pairs)} matched nets and {len(proved_points)} changed or new pins"
        + (f", after {len(forbidden)} matches and {len(plain)} terms were refused" if forbidden or plain else ""),
    ]
    lines.append("")
    lines.append("changed registers")
    lines += [f"  {name}" for name in registers]
    lines.append("new flops")
    lines += [f"  {flop['name']} {flop['master']}" for flop in edits["flops"]]
    lines.append("cells added by master")
    masters = {}
    for instance in edits["instances"]:
        masters[instance["master"]] = masters.get(instance["master"], 0) + 1
    lines += [f"  {master} {count}" for master, count in sorted(masters.items())]
    lines.append("cells removed")
    lines += [f"  {cell['name']} {cell['master']}" for cell in dead]
    lines += [f"mismatch {name} {pin}" for name, pin in sorted(mismatches)[:50]]
    report = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "derivation.rpt"), "w").write(report)
    print(report, end="")

    faults = []
    if mismatches:
        faults.append(f"{len(mismatches)} observed pins differ after the edit")
    if gone:
        faults.append(f"{len(gone)} start registers have no counterpart")
    if added > args.max_added:
        faults.append(f"{added} cells added, over the bound of {args.max_added}")
    if len(dead) > args.max_removed:
        faults.append(f"{len(dead)} cells removed, over the bound of {args.max_removed}")
    for fault in faults:
        print("FAIL " + fault)
    print("result " + ("fail" if faults else "pass"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
