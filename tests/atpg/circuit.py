import re

import cells as cell_models


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z_0-9$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def parse_netlist(path):
    text = strip_comments(open(path).read())
    modules = re.findall(r"\bmodule\s+(" + NAME + r")\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise SystemExit(f"netlist: {path} must hold exactly one module, it holds {len(modules)}")
    name, _, body = modules[0]
    ports = []
    wires = set()
    instances = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for base in names.split(","):
                base = clean(base)
                if not re.fullmatch(NAME.replace(r"\\\S+|", ""), base):
                    raise SystemExit(f"netlist: cannot read declaration {statement!r}")
                if high is None:
                    bits = [base]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{base}[{index}]" for index in range(int(high), int(low) + step, step)]
                if kind == "wire":
                    wires.update(bits)
                else:
                    ports.extend((bit, kind) for bit in bits)
            continue
        instance = re.match(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"netlist: cannot read statement {statement[:60]!r} in {path}")
        cell, instance_name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.\s*(" + NAME + r")\s*\(([^()]*)\)", connections):
            net = clean(net)
            if pin in pins:
                raise SystemExit(f"netlist: {instance_name} connects {pin} twice")
            pins[pin] = net if net else None
        if re.sub(r"\.\s*" + NAME + r"\s*\([^()]*\)|[\s,]", "", connections):
            raise SystemExit(f"netlist: {instance_name} has connections that are not by name")
        instances.append((clean(cell), clean(instance_name), pins))
    return name, ports, wires, instances


class Instance:
    def __init__(self, name, model, pins):
        self.name = name
        self.model = model
        self.pins = pins
        self.inputs = []
        self.outputs = []


class Circuit:
    def __init__(self, path, liberty=None):
        self.module, self.ports, declared, instance_list = parse_netlist(path)
        self.inputs = [name for name, kind in self.ports if kind == "input"]
        self.outputs = [name for name, kind in self.ports if kind == "output"]
        self.models = cell_models.read_cells([cell for cell, _, _ in instance_list], liberty)
        self.nets = {}
        self.net_names = []
        for name in ["1'b0", "1'b1"] + [name for name, _ in self.ports]:
            self.net(name)
        self.instances = []
        self.by_name = {}
        drivers = {}
        for cell, name, pins in instance_list:
            model = self.models[cell]
            unknown = set(pins) - set(model.inputs) - set(model.outputs)
            if unknown:
                raise SystemExit(f"netlist: {name} ({cell}) has no pins {sorted(unknown)}")
            missing = (set(model.inputs) | set(model.outputs)) - set(pins)
            if missing:
                raise SystemExit(f"netlist: {name} ({cell}) leaves {sorted(missing)} out")
            if name in self.by_name:
                raise SystemExit(f"netlist: instance {name} appears twice")
            instance = Instance(name, model, pins)
            for pin in model.inputs:
                net = pins[pin]
                if net is None:
                    raise SystemExit(f"netlist: input {name}/{pin} is not connected")
                instance.inputs.append(self.net(net, declared))
            for pin in model.outputs:
                net = pins[pin]
                if net is None:
                    raise SystemExit(f"netlist: output {name}/{pin} is not connected")
                index = self.net(net, declared)
                if index in drivers or index < 2 or net in self.inputs:
                    raise SystemExit(f"netlist: net {net} has a second driver {name}/{pin}")
                drivers[index] = (instance, pin)
                instance.outputs.append(index)
            self.instances.append(instance)
            self.by_name[name] = instance
        self.drivers = drivers
        for name in self.outputs:
            if self.nets[name] not in drivers:
                raise SystemExit(f"netlist: output {name} has no driver")
        self.loads = {index: [] for index in range(len(self.net_names))}
        for instance in self.instances:
            for pin, index in zip(instance.model.inputs, instance.inputs):
                self.loads[index].append((instance, pin))
        for index, name in enumerate(self.net_names):
            if index >= 2 and index not in drivers and name not in self.inputs:
                raise SystemExit(f"netlist: net {name} has no driver")
        self.order = self.levelize()

    def net(self, name, declared=None):
        if name in ("1'b0", "1'h0", "'b0"):
            name = "1'b0"
        if name in ("1'b1", "1'h1", "'b1"):
            name = "1'b1"
        if name not in self.nets:
            if declared is not None and name not in declared:
                raise SystemExit(f"netlist: net {name} is not declared")
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def levelize(self):
        # sequential cells are sources, so the order is a good start for the settling loop
        ready = set(self.nets[name] for name in self.inputs) | {0, 1}
        for instance in self.instances:
            if instance.model.sequential:
                ready.update(instance.outputs)
        order = [instance for instance in self.instances if instance.model.sequential]
        pending = [instance for instance in self.instances if not instance.model.sequential]
        while pending:
            progress = [instance for instance in pending if all(index in ready for index in instance.inputs)]
            if not progress:
                raise SystemExit("netlist: combinational loop through " + ", ".join(i.name for i in pending[:5]))
            for instance in progress:
                ready.update(instance.outputs)
                order.append(instance)
            pending = [instance for instance in pending if instance not in progress]
        return order


def both(full):
    return (full, full)


def merge(first, second):
    return (first[0] | second[0], first[1] | second[1])


def select(mask, chosen, other, full):
    keep = full & ~mask
    return ((chosen[0] & mask) | (other[0] & keep), (chosen[1] & mask) | (other[1] & keep))


def constant(bit, full):
    return (0, full) if bit else (full, 0)


class Simulation:
    """Values of every net and state element of one circuit on a number of lanes.

    overrides maps (instance, pin) to masks (stuck0, stuck1) of the lanes in which that pin is stuck."""

    SETTLE_LIMIT = 200

    def __init__(self, circuit, lanes, overrides=None):
        self.circuit = circuit
        self.lanes = lanes
        self.full = (1 << lanes) - 1
        self.overrides = overrides or {}
        unknown = both(self.full)
        self.values = [unknown] * len(circuit.net_names)
        self.values[0] = constant(0, self.full)
        self.values[1] = constant(1, self.full)
        self.state = {instance.name: [unknown] * len(instance.model.state)
                      for instance in circuit.instances if instance.model.sequential}
        self.input_overrides = {}
        self.output_overrides = {}
        for (name, pin), masks in self.overrides.items():
            instance = circuit.by_name[name]
            if pin in instance.model.inputs:
                self.input_overrides.setdefault(name, {})[instance.model.inputs.index(pin)] = masks
            elif pin in instance.model.outputs:
                self.output_overrides.setdefault(name, {})[instance.model.outputs.index(pin)] = masks
            else:
                raise SystemExit(f"fault: {name} has no pin {pin}")

    def forced(self, value, masks):
        stuck0, stuck1 = masks
        return ((value[0] & ~stuck1) | stuck0, (value[1] & ~stuck0) | stuck1)

    def pin_values(self, instance):
        values = [self.values[index] for index in instance.inputs]
        for position, masks in self.input_overrides.get(instance.name, {}).items():
            values[position] = self.forced(values[position], masks)
        return values

    def set_input(self, name, value):
        self.values[self.circuit.nets[name]] = value

    def read(self, name):
        return self.values[self.circuit.nets[name]]

    def level_state(self, instance, inputs, state):
        full = self.full
        model = instance.model
        new = list(state)
        position = 0
        for flop in model.flops:
            value = state[position]
            value = self.apply_clear_preset(flop, inputs, value)
            new[position] = value
            position += 1
        for latch in model.latches:
            value = state[position]
            enable = latch["enable"].lanes(inputs, full)
            data = latch["data"].lanes(inputs, full)
            on = enable[1] & ~enable[0]
            unknown = enable[1] & enable[0]
            value = select(on, data, value, full)
            value = select(unknown, merge(data, value), value, full)
            value = self.apply_clear_preset(latch, inputs, value)
            new[position] = value
            position += 1
        for table in model.tables:
            if "function" not in table:
                table["function"] = self.table_function(model, table)
            function = table["function"]
            new[position] = function.lanes(inputs + [state[position]], full)
            position += 1
        return new

    @staticmethod
    def table_function(model, table):
        names = table["inputs"] + [table["node"]]
        rows = []
        count = len(table["inputs"])
        for code in range(1 << (count + 1)):
            bits = [(code >> (count - index)) & 1 for index in range(count + 1)]
            result = None
            for pattern, output in table["rows"]:
                if all(symbol == "-" or (symbol == "H") == bool(bit) for symbol, bit in zip(pattern, bits)):
                    result = bits[count] if output == "N" else int(output == "H")
                    break
            if result is None:
                raise SystemExit(f"cells: {model.name} statetable has no row for {bits}")
            rows.append(result)
        function = cell_models.Function(names, rows)
        order = [model.inputs.index(name) for name in table["inputs"]]
        return TableFunction(function, order)

    def apply_clear_preset(self, element, inputs, value):
        full = self.full
        for key, bit in (("clear", 0), ("preset", 1)):
            function = element[key]
            if function is None:
                continue
            active = function.lanes(inputs, full)
            on = active[1] & ~active[0]
            unknown = active[1] & active[0]
            value = select(on, constant(bit, full), value, full)
            value = select(unknown, merge(constant(bit, full), value), value, full)
        return value

    def settle(self, hold_state=False):
        circuit = self.circuit
        full = self.full
        for _ in range(self.SETTLE_LIMIT):
            changed = False
            for instance in circuit.order:
                inputs = self.pin_values(instance)
                model = instance.model
                if model.sequential and hold_state:
                    arguments = inputs + self.state[instance.name]
                elif model.sequential:
                    state = self.state[instance.name]
                    new = self.level_state(instance, inputs, state)
                    if new != state:
                        self.state[instance.name] = new
                        changed = True
                    arguments = inputs + new
                else:
                    arguments = inputs
                overrides = self.output_overrides.get(instance.name)
                for position, (pin, index) in enumerate(zip(model.outputs, instance.outputs)):
                    value = model.output_functions[pin].lanes(arguments, full)
                    if overrides and position in overrides:
                        value = self.forced(value, overrides[position])
                    if self.values[index] != value:
                        self.values[index] = value
                        changed = True
            if not changed:
                return
        raise SimulationError("the circuit does not settle")

    def clocks(self):
        snapshot = {}
        for instance in self.circuit.instances:
            if instance.model.flops:
                inputs = self.pin_values(instance)
                snapshot[instance.name] = [(flop["clock"].lanes(inputs, self.full), flop["next"].lanes(inputs, self.full))
                                           for flop in instance.model.flops]
        return snapshot

    def step(self, before=None):
        """Settle after a change of inputs. At a rise of the clock port, before holds the flops' clocks
        and next states from just ahead of it, and every flop whose clock rose is clocked.

        Edges are looked for at that event alone, as the capture model does, so a clock that is X before
        and after the rise is taken as a possible edge and one that is X between events is not."""
        full = self.full
        self.settle()
        if before is None:
            return
        after = self.clocks()
        for name, flops in after.items():
            state = self.state[name]
            for position, ((clock, _), (old_clock, old_next)) in enumerate(zip(flops, before[name])):
                rise = old_clock[0] & ~old_clock[1] & clock[1] & ~clock[0]
                still = (old_clock[1] & ~old_clock[0]) | (clock[0] & ~clock[1])
                maybe = full & ~rise & ~still
                if not (rise | maybe):
                    continue
                value = select(rise, old_next, state[position], full)
                state[position] = select(maybe, merge(old_next, state[position]), value, full)
        self.settle()

    def key(self, lane):
        bits = []
        for values in self.state.values():
            for zero, one in values:
                bits.append(((zero >> lane) & 1) | (((one >> lane) & 1) << 1))
        return tuple(bits)

    def load_key(self, key):
        position = 0
        for name in self.state:
            values = self.state[name]
            for index in range(len(values)):
                code = key[position]
                values[index] = (self.full if code & 1 else 0, self.full if code & 2 else 0)
                position += 1
        unknown = both(self.full)
        inputs = {self.circuit.nets[name] for name in self.circuit.inputs}
        for index in range(2, len(self.values)):
            if index not in inputs:
                self.values[index] = unknown
        # nets first, since a state element would take an X on its clear pin for real
        self.settle(hold_state=True)


class TableFunction:
    def __init__(self, function, order):
        self.function = function
        self.order = order

    def lanes(self, values, full):
        picked = [values[index] for index in self.order] + [values[-1]]
        return self.function.lanes(picked, full)


class SimulationError(Exception):
    pass
