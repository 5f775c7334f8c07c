import fnmatch
import re

from circuit import constant

# cells that carry no faults
FAULT_FREE = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner)")


class Setup:
    """How the circuit is tested: constants, clock, scan enable, chains and the values held while shifting."""

    def __init__(self, circuit, clock=None, scan_enable=None, constants=None, shift_values=None, chains=None,
                 fault_free=None):
        self.circuit = circuit
        self.fault_free = [re.compile(fnmatch.translate(pattern)) for pattern in fault_free or []]
        self.clock = clock
        self.scan_enable = scan_enable
        self.constants = dict(constants or {})
        self.shift_values = dict(shift_values or {})
        self.chains = list(chains or [])
        for name in [clock] + [scan_enable and scan_enable[0]] + list(self.constants) + list(self.shift_values):
            if name and name not in circuit.inputs:
                raise SystemExit(f"setup: {name} is not an input of {circuit.module}")
        for chain in self.chains:
            if chain["scan_in"] not in circuit.inputs or chain["scan_out"] not in circuit.outputs:
                raise SystemExit(f"setup: chain ports {chain['scan_in']}, {chain['scan_out']} are not ports")
        if self.chains and not (clock and scan_enable):
            raise SystemExit("setup: chains need a clock and a scan enable")
        fixed = {clock, scan_enable and scan_enable[0]} | set(self.constants) | {chain["scan_in"] for chain in self.chains}
        self.primary_inputs = [name for name in circuit.inputs if name not in fixed]
        if self.chains:
            unheld = [name for name in self.primary_inputs if name not in self.shift_values]
            if unheld:
                raise SystemExit(f"setup: no value while shifting for {', '.join(unheld)}")
        self.shift_length = max((len(chain["cells"]) for chain in self.chains), default=0)

    def faults(self):
        faults = []
        for instance in self.circuit.instances:
            if FAULT_FREE.match(instance.model.name) or any(p.match(instance.model.name) for p in self.fault_free):
                continue
            for pin in instance.model.inputs + instance.model.outputs:
                faults.append((instance.name, pin, 0))
                faults.append((instance.name, pin, 1))
        return faults


class Vector:
    def __init__(self, pulse, drives, strobes):
        self.pulse = pulse
        self.drives = drives
        self.strobes = strobes


def apply_vector(simulation, setup, vector):
    full = simulation.full
    if vector.pulse:
        before = simulation.clocks()
        simulation.set_input(setup.clock, constant(1, full))
        simulation.step(before)
    for name, value in vector.drives.items():
        simulation.set_input(name, value if isinstance(value, tuple) else constant(value, full))
    simulation.step()
    if vector.pulse:
        simulation.set_input(setup.clock, constant(0, full))
        simulation.step()
    return [simulation.read(name) for name in vector.strobes]


def shift_drives(setup):
    drives = dict(setup.constants)
    drives.update(setup.shift_values)
    if setup.scan_enable:
        drives[setup.scan_enable[0]] = setup.scan_enable[1]
    if setup.clock:
        drives[setup.clock] = 0
    return drives


def test_setup(setup):
    drives = shift_drives(setup)
    for chain in setup.chains:
        drives[chain["scan_in"]] = 0
    return [Vector(False, drives, []), Vector(False, dict(drives), [])]


def load_unload(setup, data):
    """data[c][k] is the lane value of bit k+1 shifted into chain c, as the first bit goes in first."""
    vectors = []
    outs = [chain["scan_out"] for chain in setup.chains]
    for bit in range(setup.shift_length):
        drives = shift_drives(setup) if bit == 0 else {}
        for chain, bits in zip(setup.chains, data):
            drives[chain["scan_in"]] = bits[bit]
        vectors.append(Vector(bit > 0, drives, outs))
    vectors.append(Vector(True, {chain["scan_in"]: 0 for chain in setup.chains}, []))
    return vectors


def chain_test(setup):
    """The chain test: 0011 repeated into every chain, first bit first, then the unload up to its last
    strobe, with no capture in between."""
    flush = [[(bit >> 1) & 1 for bit in range(setup.shift_length)] for _ in setup.chains]
    zeros = [[0] * setup.shift_length for _ in setup.chains]
    return load_unload(setup, flush) + load_unload(setup, zeros)[:-1]


def capture(setup, values):
    drives = dict(setup.constants)
    if setup.scan_enable:
        drives[setup.scan_enable[0]] = 1 - setup.scan_enable[1]
    drives.update(values)
    vectors = [Vector(False, drives, list(setup.circuit.outputs))]
    if setup.clock:
        vectors.append(Vector(True, {}, []))
    return vectors


def differences(good, faulty, full):
    """Lanes in which both values are known and differ."""
    mask = 0
    for (good_zero, good_one), (bad_zero, bad_one) in zip(good, faulty):
        mask |= (good_one & ~good_zero & bad_zero & ~bad_one) | (good_zero & ~good_one & bad_one & ~bad_zero)
    return mask & full


def run_pair(good, faulty, setup, vectors):
    detected = 0
    for vector in vectors:
        good_values = apply_vector(good, setup, vector)
        bad_values = apply_vector(faulty, setup, vector)
        detected |= differences(good_values, bad_values, good.full)
    return detected
