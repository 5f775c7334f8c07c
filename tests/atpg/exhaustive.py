import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from circuit import Circuit, Simulation, SimulationError, constant  # noqa: E402
import procedure  # noqa: E402
import stil  # noqa: E402


def lane_masks(count):
    """Masks of 2**count lanes in which lane i holds bit j of i for variable j."""
    lanes = 1 << count
    full = (1 << lanes) - 1
    masks = []
    for variable in range(count):
        width = 1 << variable
        period = (1 << (2 * width)) - 1
        pattern = (((1 << width) - 1) << width) * (full // period)
        masks.append((full & ~pattern, pattern))
    return lanes, full, masks


class Reference:
    def __init__(self, setup, depth_limit=None):
        self.setup = setup
        self.circuit = setup.circuit
        self.depth_limit = depth_limit
        self.load_bits = setup.shift_length * len(setup.chains)
        self.variables = len(setup.primary_inputs) + self.load_bits
        if self.variables > 16:
            raise SystemExit(f"reference: {self.variables} free bits a pattern are too many to enumerate")

    def step_vectors(self, masks, with_capture=True):
        setup = self.setup
        vectors = []
        if with_capture:
            values = dict(zip(setup.primary_inputs, masks))
            vectors += procedure.capture(setup, values)
        position = len(setup.primary_inputs)
        if setup.chains:
            data = []
            for chain in setup.chains:
                data.append(masks[position:position + setup.shift_length])
                position += setup.shift_length
            vectors += procedure.load_unload(setup, data)
        return vectors

    def analyse(self, fault, explain=False):
        """Search the pattern sequences from test set-up for one that shows the fault at a strobe.

        A state is the pair of good and faulty values of every flop and latch after a load. Returns the
        number of captures that the shortest detecting sequence needs, or None if no sequence detects it.
        With explain, returns the sequence too, as the lanes taken at each step."""
        setup = self.setup
        name, pin, value = fault
        lanes, full, masks = lane_masks(self.variables)
        good = Simulation(self.circuit, lanes)
        faulty = Simulation(self.circuit, lanes, {(name, pin): (full, 0) if value == 0 else (0, full)})
        for vector in procedure.test_setup(setup):
            procedure.apply_vector(good, setup, vector)
            procedure.apply_vector(faulty, setup, vector)
        parents = {}
        if setup.chains:
            # the first load: its unload strobes see the state left by set-up
            vectors = self.step_vectors(masks, with_capture=False)
            detected = procedure.run_pair(good, faulty, setup, vectors)
            if detected:
                return (0, [lowest(detected)]) if explain else 0
            frontier = set()
            for lane in range(lanes):
                pair = (good.key(lane), faulty.key(lane))
                if pair not in parents:
                    parents[pair] = (None, lane)
                    frontier.add(pair)
        else:
            frontier = {(good.key(0), faulty.key(0))}
            parents[next(iter(frontier))] = (None, None)
        depth = 0
        while frontier:
            depth += 1
            if self.depth_limit and depth > self.depth_limit:
                raise SystemExit(f"reference: {name}/{pin} stuck at {value} is still open after {self.depth_limit} captures")
            following = set()
            for pair in sorted(frontier):
                good.load_key(pair[0])
                faulty.load_key(pair[1])
                detected = procedure.run_pair(good, faulty, setup, self.step_vectors(masks))
                if detected:
                    if not explain:
                        return depth
                    steps = [lowest(detected)]
                    while pair is not None:
                        pair, lane = parents[pair]
                        if lane is not None:
                            steps.insert(0, lane)
                    return depth, steps
                if not setup.chains:
                    continue
                for lane in range(lanes):
                    following_pair = (good.key(lane), faulty.key(lane))
                    if following_pair not in parents:
                        parents[following_pair] = (pair, lane)
                        following.add(following_pair)
            frontier = following
        return (None, []) if explain else None

    def chain_verdict(self, fault):
        """The chain test's view of a fault, with the faulty circuit started from every power-up state of
        its flops in its own lane and the latches unknown.

        The fault stops a shift where, in every one of those states, the clock of every chained flop either
        rises at every shift pulse or holds one value through the whole chain test, and some flop's holds.
        It is detected from every state where each lane gives a known wrong strobe, and from the unknown
        state where one lane started unknown does."""
        setup = self.setup
        name, pin, value = fault
        flops = self.power_up_flops()
        lanes, full, masks = lane_masks(len(flops))
        stuck = (full, 0) if value == 0 else (0, full)
        good = Simulation(self.circuit, lanes)
        faulty = Simulation(self.circuit, lanes, {(name, pin): stuck})
        power_up(faulty, setup, flops, masks)
        unknown = Simulation(self.circuit, 1, {(name, pin): (1, 0) if value == 0 else (0, 1)})
        chained = [cell for chain in setup.chains for cell in chain["cells"]]
        good_watch = ClockWatch(good, chained)
        watch = ClockWatch(faulty, chained)
        vectors = procedure.test_setup(setup) + procedure.chain_test(setup)
        detected = 0
        from_unknown = 0
        for vector in vectors:
            good_values = watched(good, setup, vector, good_watch)
            bad_values = watched(faulty, setup, vector, watch)
            unknown_values = procedure.apply_vector(unknown, setup, vector)
            detected |= procedure.differences(good_values, bad_values, full)
            from_unknown |= procedure.differences([(zero & 1, one & 1) for zero, one in good_values], unknown_values, 1)
        if good_watch.pulsing() != full:
            raise SystemExit("reference: the good circuit does not clock every chained flop at every shift pulse")
        return {"stop": watch.stopped() == full, "every_state": detected == full, "unknown": bool(from_unknown)}

    def power_up_flops(self):
        flops = [(instance.name, position) for instance in self.circuit.instances
                 for position in range(len(instance.model.flops))]
        if len(flops) > 12:
            raise SystemExit(f"reference: {len(flops)} flops give too many power-up states to enumerate")
        return flops

    def describe(self, steps):
        """Text of a detecting sequence: each step's capture inputs and the load that follows it."""
        setup = self.setup
        lines = []
        count = len(setup.primary_inputs)
        for number, lane in enumerate(steps):
            bits = [(lane >> variable) & 1 for variable in range(self.variables)]
            parts = []
            if number > 0 or not setup.chains:
                parts.append("capture " + " ".join(f"{port}={bit}" for port, bit in zip(setup.primary_inputs, bits)))
            position = count
            for chain in setup.chains:
                data = "".join(str(bit) for bit in bits[position:position + setup.shift_length])
                position += setup.shift_length
                parts.append(f"load {chain['scan_in']}={data}")
            lines.append(", ".join(parts))
        return lines


def lowest(mask):
    return (mask & -mask).bit_length() - 1


class ClockWatch:
    """Lanes in which a flop's clock was low at every look, high at every look, and low before and high
    after every rise of the clock input."""

    def __init__(self, simulation, names):
        self.simulation = simulation
        self.names = names
        full = simulation.full
        self.low = {name: full for name in names}
        self.high = {name: full for name in names}
        self.rising = {name: full for name in names}

    def look(self, clocks):
        for name in self.names:
            zero, one = clocks[name][0][0]
            self.low[name] &= zero & ~one
            self.high[name] &= one & ~zero

    def rise(self, before, after):
        for name in self.names:
            was_zero, was_one = before[name][0][0]
            zero, one = after[name][0][0]
            self.rising[name] &= was_zero & ~was_one & one & ~zero

    def pulsing(self):
        lanes = self.simulation.full
        for name in self.names:
            lanes &= self.rising[name]
        return lanes

    def stopped(self):
        lanes = self.simulation.full
        some = 0
        for name in self.names:
            held = self.low[name] | self.high[name]
            lanes &= held | self.rising[name]
            some |= held
        return lanes & some


def power_up(simulation, setup, flops, values):
    """Gives the flops their power-up values as the test begins, with the inputs of set-up applied, so that
    no clear is unknown at that moment."""
    for (instance, position), value in zip(flops, values):
        simulation.state[instance][position] = value
    for name, value in procedure.test_setup(setup)[0].drives.items():
        simulation.set_input(name, constant(value, simulation.full))
    simulation.settle(hold_state=True)


def watched(simulation, setup, vector, watch):
    """procedure.apply_vector, with the clocks looked at after every event"""
    full = simulation.full
    if vector.pulse:
        before = simulation.clocks()
        watch.look(before)
        simulation.set_input(setup.clock, constant(1, full))
        simulation.step(before)
        after = simulation.clocks()
        watch.look(after)
        watch.rise(before, after)
    for name, value in vector.drives.items():
        simulation.set_input(name, value if isinstance(value, tuple) else constant(value, full))
    simulation.step()
    watch.look(simulation.clocks())
    if vector.pulse:
        simulation.set_input(setup.clock, constant(0, full))
        simulation.step()
        watch.look(simulation.clocks())
    return [simulation.read(name) for name in vector.strobes]


class LaneTester:
    """Applies STIL vectors to one simulation whose lane 0 is the good circuit and lane i fault i."""

    def __init__(self, simulation, setup, program):
        self.simulation = simulation
        self.setup = setup
        circuit = setup.circuit
        for signal, direction in program.signals.items():
            expected = "input" if direction == "In" else "output"
            if (signal, expected) not in circuit.ports:
                raise SystemExit(f"replay: STIL signal {signal} is not an {expected} of {circuit.module}")
        named = set(program.signals)
        missing = [name for name, _ in circuit.ports if name not in named]
        if missing:
            raise SystemExit(f"replay: the STIL has no signal for {', '.join(missing)}")
        self.program = program
        self.first = {}
        self.strobes_compared = 0
        self.expected_errors = []
        self.good_unknown = 0

    def apply(self, events, strobes):
        simulation = self.simulation
        full = simulation.full
        times = sorted({event[0] for event in events} | {strobe[0] for strobe in strobes})
        for time in times:
            drives = [(signal, value) for moment, signal, value in events if moment == time]
            if drives:
                before = None
                for signal, value in drives:
                    if signal == self.setup.clock and value == 1 and simulation.read(signal) == (full, 0):
                        before = simulation.clocks()
                for signal, value in drives:
                    simulation.set_input(signal, (full, full) if value is None else ((0, full) if value else (full, 0)))
                simulation.step(before)
            for moment, strobe in strobes:
                if moment != time:
                    continue
                zero, one = simulation.read(strobe.signal)
                self.strobes_compared += 1
                want_one = strobe.expected == "H"
                good_zero, good_one = zero & 1, one & 1
                if good_zero and good_one:
                    self.good_unknown += 1
                    self.expected_errors.append(f"pattern {strobe.pattern} vector {strobe.vector} {strobe.signal}: "
                                                f"expects {strobe.expected}, the reference gives X")
                elif bool(good_one) != want_one:
                    self.expected_errors.append(f"pattern {strobe.pattern} vector {strobe.vector} {strobe.signal}: "
                                                f"expects {strobe.expected}, the reference gives {'H' if good_one else 'L'}")
                # lanes that are known and differ from the expected value
                wrong = (zero & ~one) if want_one else (one & ~zero)
                wrong &= full & ~1
                while wrong:
                    lane = wrong & -wrong
                    index = lane.bit_length() - 1
                    if index not in self.first:
                        self.first[index] = strobe.pattern
                    wrong ^= lane


CLASSES = {"detected", "untestable", "undetected"}
CAUSES = {"tied", "unused", "redundant", "macro", "unknown", "power-up", "aborted", "chain-test", "-"}


def read_faults(path):
    faults = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            problems.append(f"{path}:{number}: {len(fields)} fields, not 8")
            continue
        instance, pin, polarity, kind, cause, pattern, unit, representative = fields
        if polarity not in ("0", "1") or kind not in CLASSES or cause not in CAUSES or not pattern.isdigit():
            problems.append(f"{path}:{number}: cannot read {line!r}")
            continue
        pattern = int(pattern)
        if (kind == "detected") != (pattern > 0) or (kind == "detected") != (cause in ("-", "chain-test")):
            problems.append(f"{path}:{number}: class {kind} with cause {cause} and pattern {pattern}")
        key = (instance, pin, int(polarity))
        if key in faults:
            problems.append(f"{path}:{number}: {instance}/{pin} stuck at {polarity} is listed twice")
        faults[key] = {"class": kind, "cause": cause, "pattern": pattern, "unit": unit,
                       "representative": representative}
    return faults, problems


def replay(setup, program, faults):
    simulation = Simulation(setup.circuit, len(faults) + 1, stuck_lanes(faults))
    tester = LaneTester(simulation, setup, program)
    stil.Runner(program, tester, shift_length=setup.shift_length if setup.chains else None).run()
    first = {fault: tester.first.get(index + 1) for index, fault in enumerate(faults)}
    return first, tester


def replay_power_up(setup, program, reference, fault):
    """The STIL file on the good circuit in lane 0, from the unknown state, and on the faulty one started
    from every power-up state of its flops in the other lanes. Returns the lanes that show no known wrong
    strobe in pattern 1."""
    flops = reference.power_up_flops()
    states, full, masks = lane_masks(len(flops))
    simulation = Simulation(setup.circuit, states + 1, {fault[:2]: (full << 1, 0) if fault[2] == 0 else (0, full << 1)})
    power_up(simulation, setup, flops, [((zero << 1) | 1, (one << 1) | 1) for zero, one in masks])
    tester = LaneTester(simulation, setup, program)
    stil.Runner(program, tester, shift_length=setup.shift_length if setup.chains else None).run()
    return [lane - 1 for lane in range(1, states + 1) if tester.first.get(lane) != 1]


def stuck_lanes(faults):
    overrides = {}
    for index, (instance, pin, value) in enumerate(faults):
        stuck0, stuck1 = overrides.get((instance, pin), (0, 0))
        if value:
            stuck1 |= 1 << (index + 1)
        else:
            stuck0 |= 1 << (index + 1)
        overrides[(instance, pin)] = (stuck0, stuck1)
    return overrides


def name(fault):
    return f"{fault[0]}/{fault[1]} stuck at {fault[2]}"


def chain_test_reason(chain):
    if not chain["stop"]:
        return "it stops no shift"
    if not chain["every_state"]:
        return "some power-up state shows no known wrong strobe in the chain test"
    return "the chain test shows it from the unknown state"


def compare(setup, reference, listed, first, tester, chain_tests, power_up):
    problems = []
    expected = set(reference)
    for fault in sorted(expected - set(listed)):
        problems.append(f"{name(fault)} is missing from the fault list")
    for fault in sorted(set(listed) - expected):
        problems.append(f"{name(fault)} is listed but is not a fault of the circuit")
    chains = {(chain["scan_in"], chain["scan_out"]): chain["cells"] for chain in setup.chains}
    declared = {}
    for chain_name, items in tester.program.scan_chains.items():
        key = (items.get("ScanIn", [""])[0], items.get("ScanOut", [""])[0])
        declared[key] = items.get("ScanCells", [])
        if items.get("ScanLength") != [str(len(declared[key]))]:
            problems.append(f"scan chain {chain_name} has ScanLength {items.get('ScanLength')} and {len(declared[key])} cells")
    if declared != chains:
        problems.append("the STIL's ScanStructures do not match the chain definitions")
    problems += tester.expected_errors[:20]
    if len(tester.expected_errors) > 20:
        problems.append(f"... {len(tester.expected_errors) - 20} more expected values differ")
    for fault in sorted(expected & set(listed)):
        entry = listed[fault]
        captures = reference[fault]
        kind = entry["class"]
        credited = chain_test_credit(chain_tests[fault])
        if credited:
            if kind != "detected" or entry["cause"] != "chain-test" or entry["pattern"] != 1:
                problems.append(f"{name(fault)} stops a shift and the chain test shows it from every power-up state, "
                                f"but it is listed {kind} ({entry['cause']}) at pattern {entry['pattern']}")
            elif first[fault] == 1:
                problems.append(f"{name(fault)} is listed for the chain test, but pattern 1 shows it from the unknown state "
                                f"in the replay")
            elif power_up.get(fault):
                problems.append(f"{name(fault)} is listed for the chain test, but pattern 1 of the replay shows no known "
                                f"wrong strobe from {len(power_up[fault])} power-up states, the first "
                                f"{power_up[fault][0]:b}")
            continue
        if entry["cause"] == "chain-test":
            problems.append(f"{name(fault)} is listed for the chain test, but {chain_test_reason(chain_tests[fault])}")
            continue
        if captures is not None and kind != "detected":
            how = {0: "in the first load", 1: "by a single pattern"}.get(captures, f"by a sequence of {captures} captures")
            problems.append(f"{name(fault)} is detectable {how} but listed {kind} ({entry['cause']})")
        if captures is None and kind == "detected":
            problems.append(f"{name(fault)} is listed detected by pattern {entry['pattern']}, but no pattern sequence detects it")
        seen = first[fault]
        if kind == "detected" and seen != entry["pattern"]:
            if seen is None:
                problems.append(f"{name(fault)}: its pattern {entry['pattern']} does not detect it in the replay")
            elif seen < entry["pattern"]:
                problems.append(f"{name(fault)}: pattern {seen} detects it before its pattern {entry['pattern']}")
            else:
                problems.append(f"{name(fault)}: the replay detects it first at pattern {seen}, not at {entry['pattern']}")
        if kind != "detected" and seen is not None:
            problems.append(f"{name(fault)} is listed {kind} ({entry['cause']}), but pattern {seen} detects it in the replay")
    # faults that share a representative have the same faulty circuit
    classes = {}
    for fault, entry in listed.items():
        classes.setdefault(entry["representative"], []).append(fault)
    for representative, members in sorted(classes.items()):
        parts = representative.rsplit("/", 2)
        if len(parts) != 3 or (parts[0], parts[1], int(parts[2]) if parts[2] in ("0", "1") else -1) not in listed:
            problems.append(f"representative {representative} is not a listed fault")
            continue
        outcomes = {(reference.get(fault) is not None, first.get(fault), chain_test_credit(chain_tests[fault]))
                    for fault in members if fault in reference}
        if len(outcomes) > 1:
            problems.append(f"the faults collapsed into {representative} behave differently: "
                            + ", ".join(f"{name(fault)} {'detectable' if reference.get(fault) is not None else 'undetectable'}"
                                        f" first at {first.get(fault)}" for fault in sorted(members)))
    return problems


def chain_test_credit(chain):
    return chain["stop"] and chain["every_state"] and not chain["unknown"]


def read_chains(paths):
    chains = []
    for path in paths:
        chain = {"cells": [], "path": path}
        length = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("scan_in", "scan_out") and len(words) == 2:
                chain[words[0]] = words[1]
            elif words[0] == "length" and len(words) == 2:
                length = int(words[1])
            elif words[0] == "cell" and len(words) >= 3:
                if int(words[1]) != len(chain["cells"]) + 1:
                    raise SystemExit(f"chains: {path} lists cell {words[1]} out of order")
                chain["cells"].append(words[2])
            elif words[0] in ("chain", "lockup", "lockup_latches"):
                continue
            else:
                raise SystemExit(f"chains: cannot read {line.strip()!r} in {path}")
        if length != len(chain["cells"]) or "scan_in" not in chain or "scan_out" not in chain:
            raise SystemExit(f"chains: {path} needs scan_in, scan_out and a length equal to its cell count")
        chains.append(chain)
    return chains


def read_settings(path, chain_paths):
    """The generator's settings file: the netlist's ports that are held, clocked, shifted and observed."""
    settings = {"constant": {}, "shift": {}, "pi": None, "po": None, "liberty": [], "no_faults": [], "fault_pins": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword, arguments = words[0], words[1:]
        if keyword in ("constant", "shift") and len(arguments) == 2 and arguments[1] in ("0", "1"):
            settings[keyword][arguments[0]] = int(arguments[1])
        elif keyword in ("top", "clock", "scan_enable", "period") and len(arguments) == 1:
            settings[keyword] = arguments[0]
        elif keyword in ("pi", "po"):
            settings[keyword] = (settings[keyword] or []) + arguments
        elif keyword == "liberty" and len(arguments) == 1:
            settings["liberty"].append(os.path.expandvars(arguments[0]))
        elif keyword == "no_faults":
            settings["no_faults"] += arguments
        elif keyword == "fault_pins" and len(arguments) >= 2:
            settings["fault_pins"][arguments[0]] = arguments[1:]
        elif keyword == "reset" and len(arguments) == 2:
            continue
        else:
            raise SystemExit(f"settings: cannot read line {number} of {path}: {line.strip()!r}")
    settings["chains"] = read_chains(chain_paths)
    return settings


def build_setup(netlist, settings):
    liberty = settings["liberty"]
    if len(liberty) > 1:
        raise SystemExit("settings: the reference reads one Liberty file")
    circuit = Circuit(netlist, liberty[0] if liberty else None)
    if settings.get("top") and settings["top"] != circuit.module:
        raise SystemExit(f"settings: top {settings['top']} is not the netlist's module {circuit.module}")
    if settings["fault_pins"]:
        raise SystemExit("settings: fault_pins is not modelled by the reference")
    scan_enable = (settings["scan_enable"], 1) if settings.get("scan_enable") else None
    setup = procedure.Setup(circuit, settings.get("clock"), scan_enable, settings["constant"], settings["shift"],
                            settings["chains"], settings["no_faults"])
    if settings["pi"] is not None and settings["pi"] != setup.primary_inputs:
        if sorted(settings["pi"]) != sorted(setup.primary_inputs):
            raise SystemExit(f"settings: pi lists {settings['pi']}, the free inputs are {setup.primary_inputs}")
        setup.primary_inputs = settings["pi"]
    if settings["po"] is not None and sorted(settings["po"]) != sorted(circuit.outputs):
        raise SystemExit(f"settings: po lists {settings['po']}, the outputs are {circuit.outputs}")
    return setup


def read_expected(path):
    expected = set()
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            if len(words) != 3 or words[2] not in ("0", "1"):
                raise SystemExit(f"reference: cannot read {line.strip()!r} in {path}")
            expected.add((words[0], words[1], int(words[2])))
    return expected


def check(setup, faults_path=None, stil_path=None, expect_path=None, report_path=None, depth_limit=64, echo=print,
          chain_test_path=None, cache=None):
    """Runs the reference on every fault and compares it with the hand lists and the generator's output.
    A cache (a dict) keeps the reference's verdicts for further lists of the same circuit.

    Returns the list of disagreements."""
    started = time.time()
    reference = Reference(setup, depth_limit)
    faults = setup.faults()
    no_chain = {"stop": False, "every_state": False, "unknown": False}
    if cache:
        verdicts, chains = cache["verdicts"], cache["chains"]
    else:
        try:
            verdicts = {fault: reference.analyse(fault) for fault in faults}
            chains = {fault: reference.chain_verdict(fault) if setup.chains else no_chain for fault in faults}
        except SimulationError as error:
            return [f"reference: {error}"]
        if cache is not None:
            cache.update(verdicts=verdicts, chains=chains)
    module = setup.circuit.module
    detectable = [fault for fault in faults if verdicts[fault] is not None]
    sequences = [fault for fault in detectable if verdicts[fault] > 1]
    credited = [fault for fault in faults if chain_test_credit(chains[fault])]
    echo(f"{module}: {len(setup.circuit.instances)} cells, {len(faults)} faults, {len(detectable)} detectable "
         f"({len(sequences)} only by a sequence of captures), {len(faults) - len(detectable)} undetectable, "
         f"{len(credited)} stop a shift and are detected by the chain test from every power-up state "
         f"({sum(1 for fault in credited if verdicts[fault] is None)} of them by nothing else), {time.time() - started:.1f} s")
    if report_path:
        with open(report_path, "w") as report:
            report.write("# instance pin polarity verdict captures chain-test\n")
            for fault in faults:
                captures = verdicts[fault]
                verdict = "undetectable" if captures is None else f"detectable {captures}"
                chain = chains[fault]
                marks = [mark for mark, key in (("stop", "stop"), ("every-state", "every_state"), ("from-unknown", "unknown"))
                         if chain[key]]
                report.write(f"{fault[0]} {fault[1]} {fault[2]} {verdict} {','.join(marks) or '-'}\n")

    problems = []
    if expect_path:
        expected = read_expected(expect_path)
        found = set(faults) - set(detectable)
        for fault in sorted(expected - found):
            problems.append(f"reference: {name(fault)} should be undetectable")
        for fault in sorted(found - expected):
            problems.append(f"reference: {name(fault)} is undetectable, which was not expected")
    if chain_test_path:
        expected = read_expected(chain_test_path)
        for fault in sorted(expected - set(credited)):
            problems.append(f"reference: {name(fault)} should be detected by the chain test alone, but "
                            f"{chain_test_reason(chains[fault])}")
        for fault in sorted(set(credited) - expected):
            problems.append(f"reference: {name(fault)} is detected by the chain test alone, which was not expected")

    if faults_path:
        listed, read_problems = read_faults(faults_path)
        problems += read_problems
        try:
            program = stil.Program(stil_path)
            first, tester = replay(setup, program, faults)
            power_up = {fault: replay_power_up(setup, program, reference, fault) for fault in faults
                        if fault in credited or listed.get(fault, {}).get("cause") == "chain-test"}
        except stil.StilError as error:
            return problems + [f"replay: {stil_path}: {error}"]
        except SimulationError as error:
            return problems + [f"replay: {error}"]
        problems += compare(setup, verdicts, listed, first, tester, chains, power_up)
        counts = {kind: sum(1 for entry in listed.values() if entry["class"] == kind) for kind in sorted(CLASSES)}
        by_chain = sum(1 for entry in listed.values() if entry["cause"] == "chain-test")
        echo(f"{module}: fault list " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
             + f" ({by_chain} by the chain test); replay: {tester.strobes_compared} strobes compared, "
             f"{sum(1 for seen in first.values() if seen)} faults detected from the unknown state, "
             f"{sum(1 for lanes in power_up.values() if not lanes)} by pattern 1 from every power-up state")
    return problems


def main():
    parser = argparse.ArgumentParser(description="exhaustive stuck-at reference for small circuits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--faults", help="fault list to compare")
    parser.add_argument("--stil", help="patterns to replay")
    parser.add_argument("--expect", help="faults that must come out undetectable, found by hand")
    parser.add_argument("--chain-test", help="faults that must come out detected by the chain test alone, found by hand")
    parser.add_argument("--depth-limit", type=int, default=64)
    parser.add_argument("--report", help="write the reference's verdict on every fault here")
    parser.add_argument("--explain", action="append", default=[], metavar="INSTANCE/PIN/POLARITY",
                        help="print the shortest pattern sequence that detects this fault")
    args = parser.parse_args()
    if bool(args.faults) != bool(args.stil):
        parser.error("--faults and --stil go together")

    setup = build_setup(args.netlist, read_settings(args.settings, args.chains))
    if args.explain:
        reference = Reference(setup, args.depth_limit)
        for text in args.explain:
            parts = text.rsplit("/", 2)
            if len(parts) != 3 or parts[2] not in ("0", "1"):
                parser.error(f"--explain takes INSTANCE/PIN/POLARITY, not {text}")
            captures, steps = reference.analyse((parts[0], parts[1], int(parts[2])), explain=True)
            if captures is None:
                print(f"{text}: no pattern sequence detects it")
                continue
            print(f"{text}: detected after {captures} capture{'' if captures == 1 else 's'}, from set-up:")
            for line in reference.describe(steps):
                print(f"  {line}")
        return 0

    problems = check(setup, args.faults, args.stil, args.expect, args.report, args.depth_limit,
                     chain_test_path=args.chain_test)
    module = setup.circuit.module
    for problem in problems:
        print(f"{module}: DISAGREE {problem}")
    print(f"{module}: {'FAIL' if problems else 'PASS'} ({len(problems)} disagreements)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
