import argparse
import concurrent.futures
import glob
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patterns_sim  # noqa: E402
import stil_vectors  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
CONNECTION_NET = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
CALIBRATION_PATTERNS = 20


def cell_pins():
    """pin directions of every cell and macro model of the kit"""
    directions = {}
    for path in patterns_sim.kit_files():
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                           match.group(2)):
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
                for name in declaration.group(4).split(","):
                    pins[name.strip()] = (declaration.group(1), width)
            directions[match.group(1)] = pins
    return directions


def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8 or words[2] not in ("0", "1") or not words[5].isdigit():
            sys.exit(f"inject: {path} line {number} not understood: {line.strip()}")
        faults.append({"instance": words[0], "pin": words[1], "value": words[2], "class": words[3],
                       "cause": words[4], "pattern": int(words[5]), "unit": words[6], "representative": words[7],
                       "line": number})
    return faults


def pick(faults, kind, count, generator):
    """round-robin over units, with the polarity alternating, from a seeded shuffle of each unit's faults;
    kind is a class, or chain-test for the detections that the chain test gives from a known power-up state"""
    by_unit = {}
    for fault in faults:
        chain_test = fault["cause"] == "chain-test"
        if (fault["class"] == kind and not chain_test) or (kind == "chain-test" and chain_test):
            by_unit.setdefault(fault["unit"], {"0": [], "1": []})[fault["value"]].append(fault)
    for unit in sorted(by_unit):
        for value in "01":
            generator.shuffle(by_unit[unit][value])
    chosen = []
    polarity = 0
    while len(chosen) < count and any(by_unit[unit]["0"] or by_unit[unit]["1"] for unit in by_unit):
        for unit in sorted(by_unit):
            if len(chosen) == count:
                break
            wanted = "01"[polarity]
            other = "10"[polarity]
            pool = by_unit[unit][wanted] or by_unit[unit][other]
            if pool:
                chosen.append(pool.pop())
                polarity ^= 1
    return chosen


def split_concatenation(expression):
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return None
    parts = []
    depth = 0
    current = ""
    for character in expression[1:-1]:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += character in "{(["
        depth -= character in "})]"
        current += character
    parts.append(current)
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = match
        self.directions = cell_pins()
        self.loads = None
        self.end = self.text.rfind("endmodule")
        if self.text.count("\nmodule ") + self.text.startswith("module ") != 1 or self.end < 0:
            sys.exit(f"inject: {path} is not one flat module")

    def inject(self, fault, starts=None):
        """the netlist text with the fault in place, or a reason why it cannot be placed; starts maps flops to
        the value that each is loaded with before the test begins"""
        match = self.instances.get(fault["instance"])
        if match is None:
            return None, "instance not in the netlist"
        cell = match.group(1)
        pin_match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fault["pin"])
        pins = self.directions.get(cell)
        if pins is None or not pin_match or pin_match.group(1) not in pins:
            return None, f"pin {fault['pin']} of {cell} not known"
        pin = pin_match.group(1)
        direction, width = pins[pin]
        bit = int(pin_match.group(2)) if pin_match.group(2) is not None else None
        if (bit is None) != (width == 1) or bit is not None and bit >= width:
            return None, f"pin {fault['pin']} does not match the width {width} of {cell}.{pin}"
        if direction == "inout":
            return None, f"pin {fault['pin']} of {cell} is an inout"
        body = match.group(3)
        constant = f"1'b{fault['value']}"
        connection = re.search(r"\." + pin + r"\s*\(", body)
        if connection:
            depth = 1
            position = connection.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            expression = body[connection.end():position - 1]
        else:
            expression = ""
        start = match.start(3) + (connection.end() if connection else 0)
        stop = match.start(3) + (position - 1 if connection else 0)
        if width > 1:
            elements = split_concatenation(expression)
            if elements is None or len(elements) != width:
                return None, f"bus {pin} of {fault['instance']} is not connected bit by bit"
            index = width - 1 - bit
            original = elements[index]
        else:
            elements = None
            original = expression.strip()
        if direction == "input":
            replacement = constant
            extra = ""
        else:
            replacement = "injected_open"
            extra = "wire injected_open;\n" + (f"assign {original} = {constant};\n" if original else "")
        if elements is not None:
            elements[index] = replacement
            replacement = "{" + ", ".join(elements) + "}"
        if not connection:
            if width > 1:
                return None, f"bus {pin} of {fault['instance']} is unconnected"
            stop = start = match.end(3)
            replacement = ("," if body.strip() else "") + f" .{pin}({replacement})"
        edits = [(start, stop, replacement)]
        cells = set()
        for flop, value in sorted((starts or {}).items()):
            flop_match = self.instances[flop]
            flop_cell = flop_match.group(1)
            if set(self.directions[flop_cell]) != {"Q", "CLK", "D", "RESET_B", "SCD", "SCE"}:
                return None, f"{flop} is a {flop_cell}, for which no start is written"
            cells.add(flop_cell)
            edits.append((flop_match.start(1), flop_match.end(1), f"start_{flop_cell} #(.START(1'b{value}))"))
        text = self.text[:self.end]
        for first, last, new in sorted(edits, reverse=True):
            text = text[:first] + new + text[last:]
        text += extra + self.text[self.end:]
        text += "".join(start_cell(flop_cell) for flop_cell in sorted(cells))
        return text, direction


    def connections(self, name):
        """pin to net of one instance, for pins that a single net drives"""
        pins = {}
        for pin, net in CONNECTION_NET.findall(self.instances[name].group(3)):
            net = net.strip()
            pins[pin] = net[1:] if net.startswith("\\") else net
        return pins

    def clocked_flops(self, fault):
        """the flops whose clock pin the fault's net reaches through gates, buffers and clock gates"""
        if self.loads is None:
            self.loads = {}
            for name, match in self.instances.items():
                for pin, net in self.connections(name).items():
                    if self.directions.get(match.group(1), {}).get(pin, ("",))[0] == "input":
                        self.loads.setdefault(net, []).append((name, pin))
        name = fault["instance"]
        cell = self.instances[name].group(1)
        pins = self.directions[cell]
        if pins[fault["pin"]][0] == "output":
            nets = [self.connections(name)[fault["pin"]]]
        elif kind_of(pins) == "flop":
            return {name} if fault["pin"] == "CLK" else set()
        else:
            nets = [net for pin, net in self.connections(name).items() if pins[pin][0] == "output"]
        flops = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                load_pins = self.directions[self.instances[load].group(1)]
                kind = kind_of(load_pins)
                if kind == "flop" and pin == "CLK":
                    flops.add(load)
                elif kind == "logic":
                    nets += [net for output, net in self.connections(load).items() if load_pins[output][0] == "output"]
        return flops


def kind_of(pins):
    if "GCLK" in pins:
        return "logic"
    if "CLK" in pins and "Q" in pins:
        return "flop"
    if "GATE" in pins or "GATE_N" in pins or "A_CLK" in pins:
        return "latch or macro"
    return "logic"


def start_cell(cell):
    """a wrapper of a scan flop that loads START through its own scan input before the test begins and then
    hands every pin back; the clock goes back while the wrapper's own clock is high, so that no rising edge
    follows"""
    return f"""`timescale 1ns/1ps
module start_{cell} (Q, CLK, D, RESET_B, SCD, SCE);
  parameter START = 1'b0;
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg loading = 1'b1;
  reg own_clock = 1'b1;
  reg loading_clock = 1'b0;
  {cell} flop (.Q(Q), .CLK(own_clock ? loading_clock : CLK), .D(D), .RESET_B(loading ? 1'b1 : RESET_B),
    .SCD(loading ? START : SCD), .SCE(loading ? 1'b1 : SCE));
  initial begin
    #0.2 loading_clock = 1'b1;
    #0.2 own_clock = 1'b0;
    #9.6 loading = 1'b0;
  end
endmodule
"""


def describe(fault):
    return f"{fault['instance']}/{fault['pin']} stuck-at-{fault['value']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--detected", type=int, default=100)
    parser.add_argument("--undetected", type=int, default=30)
    parser.add_argument("--chain-test", type=int, default=30,
                        help="faults that the chain test detects from every start of the flops that they stop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side, one thread each")
    parser.add_argument("--estimate-only", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = patterns_sim.simulator("SIMULATE_NETLIST_SERIAL")

    stil, expansion, compared, problems = patterns_sim.expand(args.stil, args.chains)
    if problems:
        for problem in problems:
            print(f"inject: {args.stil} refused: {problem}")
        sys.exit(1)
    patterns = len(expansion.labels)
    vectors_path = os.path.join(args.out, "patterns.vec")
    stil_vectors.write_vectors(expansion, vectors_path)
    plusargs = expansion.timing.plusargs()

    faults = read_faults(args.faults)
    classes = {}
    for fault in faults:
        kind = "detected by the chain test" if fault["cause"] == "chain-test" else fault["class"]
        classes[kind] = classes.get(kind, 0) + 1
    print(f"inject: {len(faults)} faults in {args.faults}: " + ", ".join(f"{count} {kind}" for kind, count in
                                                                           sorted(classes.items())))
    generator = random.Random(args.seed)
    chosen = pick(faults, "detected", args.detected, generator) + pick(faults, "undetected", args.undetected, generator)
    detected = sum(fault["class"] == "detected" for fault in chosen)
    if detected != args.detected or len(chosen) - detected != args.undetected:
        sys.exit(f"inject: only {detected} detected and {len(chosen) - detected} undetected faults to pick")
    # the chain-test draw has a generator of its own, so that the other two stay as they were
    stopping = pick(faults, "chain-test", args.chain_test, random.Random(f"chain test {args.seed}"))
    if len(stopping) != args.chain_test:
        sys.exit(f"inject: only {len(stopping)} faults of the chain test to pick")
    for fault in chosen + stopping:
        if fault["class"] == "detected" and not 1 <= fault["pattern"] <= patterns:
            sys.exit(f"inject: {describe(fault)} is detected by pattern {fault['pattern']}, which the STIL lacks")
        if fault["class"] == "undetected" and fault["pattern"] != 0:
            sys.exit(f"inject: undetected {describe(fault)} names pattern {fault['pattern']}")
        if fault["cause"] == "chain-test" and fault["pattern"] != 1:
            sys.exit(f"inject: {describe(fault)} of the chain test names pattern {fault['pattern']}")
    units = sorted({fault["unit"] for fault in chosen + stopping})
    print(f"inject: seed {args.seed}, {detected} detected, {len(chosen) - detected} undetected and {len(stopping)} "
          f"chain-test faults in {len(units)} units, {sum(fault['value'] == '0' for fault in chosen + stopping)} "
          f"stuck-at-0 and {sum(fault['value'] == '1' for fault in chosen + stopping)} stuck-at-1")

    # the chained flops whose clock a chain-test fault reaches start at all zeros, all ones and one seeded
    # random state; a run from the unknown state is only reported
    netlist = Netlist(args.netlist)
    chained = {cell for cells in patterns_sim.read_chains(args.chains).values() for cell in cells}
    runs = [(index, None) for index in range(len(chosen))]
    started = []
    for number, fault in enumerate(stopping):
        flops = sorted(netlist.clocked_flops(fault) & chained)
        if not flops:
            sys.exit(f"inject: {describe(fault)} reaches the clock of no chained flop")
        bits = random.Random(f"start {args.seed} {describe(fault)}")
        random_start = {flop: bits.getrandbits(1) for flop in flops}
        started.append(len(flops))
        for label, start in (("zeros", dict.fromkeys(flops, 0)), ("ones", dict.fromkeys(flops, 1)),
                             ("random", random_start), ("unknown", None)):
            runs.append((len(chosen) + number, (label, start)))
    everything = chosen + stopping
    print(f"inject: the chain-test faults reach {min(started)} to {max(started)} chained flops, "
          f"{sum(started)} in all, each run from zeros, ones, a random start and an unknown one")

    # the fault-free netlist to one pattern and to a few more sets the cost of building and of each vector;
    # make patterns-sim runs it to the last pattern
    calibration = []
    for last in sorted({1, min(patterns, CALIBRATION_PATTERNS)}):
        outcome = patterns_sim.simulate(command, args.netlist, vectors_path, plusargs,
                                        os.path.join(args.out, f"calibrate_{last}.log"), last=last, stop_on_miss=True)
        vectors, kept = stil_vectors.kept(expansion, compared, last)
        trouble = patterns_sim.judge(outcome, kept, vectors)
        if trouble or not outcome["passed"]:
            sys.exit(f"inject: the fault-free netlist does not pass to pattern {last}: "
                     f"{'; '.join(trouble) or outcome['result']}")
        calibration.append((vectors, outcome["seconds"]))
    (few, few_seconds), (every, every_seconds) = calibration[0], calibration[-1]
    rate = (every_seconds - few_seconds) / max(every - few, 1)
    build = max(few_seconds - rate * few, 0.0)
    planned = [stil_vectors.kept(expansion, compared, everything[index]["pattern"] or None)[0] for index, _ in runs]
    estimate = sum(build + rate * vectors for vectors in planned) / args.jobs
    print(f"inject: fault-free runs of {few} and {every} vectors took {few_seconds:.0f} and {every_seconds:.0f} s, "
          f"so {build:.0f} s to build and {rate * 1e3:.2f} ms a vector")
    print(f"inject: estimate for {len(runs)} runs, {args.jobs} side by side: {estimate / 60:.1f} minutes at most")
    if args.estimate_only:
        return

    for stale in glob.glob(os.path.join(args.out, "fault_*.v")):
        os.remove(stale)

    def run(number):
        index, start = runs[number]
        fault = everything[index]
        text, note = netlist.inject(fault, start[1] if start else None)
        if text is None:
            return number, None, note
        name = f"fault_{index}" + (f"_{start[0]}" if start else "")
        path = os.path.join(args.out, name + ".v")
        open(path, "w").write(text)
        last = fault["pattern"] or None
        # a detected fault runs to its named pattern whatever it misses before, so that the named pattern is
        # compared, and so does a chain-test fault that starts unknown; the others stop at their first known
        # wrong value. A miss on X or Z stops none: only a known wrong value proves that the fault is seen
        stop = not last or (start is not None and start[1] is not None)
        outcome = patterns_sim.simulate(command, path, vectors_path, plusargs, os.path.join(args.out, name + ".log"),
                                        last=last, stop_on_known_miss=stop)
        os.remove(path)
        if outcome["result"] is None or outcome["code"] != 0:
            return number, None, f"the simulation did not finish ({outcome['code']})"
        if "split" not in outcome:
            return number, None, "no line splitting the misses into known and unknown values"
        if not stop or not outcome["first_known"]:
            vectors, kept = stil_vectors.kept(expansion, compared, last)
            trouble = patterns_sim.judge(outcome, kept, vectors)
            if trouble:
                return number, None, "; ".join(trouble)
        return number, outcome, note

    begin = time.time()
    results = [None] * len(runs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, outcome, note in pool.map(run, range(len(runs))):
            results[number] = (outcome, note)
    elapsed = time.time() - begin

    rows = []
    for index, fault in enumerate(chosen):
        outcome, note = results[index]
        named = fault["pattern"]
        if outcome is None:
            failing = "-"
            verdict = "not run"
        else:
            failing = outcome["first_known"]
            if fault["class"] == "detected":
                at_named = outcome["per_pattern"].get(named, (0, 0, 0))[2]
                verdict = ("missed" if not at_named else "agree" if failing == named else "earlier")
            else:
                verdict = "agree" if failing == 0 else "simulation detects"
            unknown = outcome["first_unknown"]
            note = f"X or Z strobed from pattern {unknown}" if unknown and (not failing or unknown < failing) else ""
        rows.append((describe(fault), fault["class"], fault["unit"], str(named), str(failing), verdict, note))
    for number, fault in enumerate(stopping):
        outcomes = {}
        problems = []
        for (index, start), (outcome, note) in zip(runs, results):
            if index != len(chosen) + number:
                continue
            label = start[0]
            outcomes[label] = "-" if outcome is None else str(outcome["first_known"])
            if outcome is None:
                problems.append(f"{label} not run: {note}")
        shown = all(outcomes[label] == "1" for label in ("zeros", "ones", "random"))
        verdict = "not run" if problems else "agree" if shown else "missed"
        note = "; ".join(problems) or f"{started[number]} flops started; unknown start: {outcomes['unknown']}"
        rows.append((describe(fault), "chain-test", fault["unit"], "1",
                     "/".join(outcomes[label] for label in ("zeros", "ones", "random")), verdict, note))

    headers = ("fault", "class", "unit", "named pattern", "first known miss", "agreement", "note")
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers, tuple("-" * width for width in widths)] + rows]
    table_path = os.path.join(args.out, "injection.txt")
    by_class = {}
    for row in rows:
        by_class.setdefault(row[1], {}).setdefault(row[5], 0)
        by_class[row[1]][row[5]] += 1
    summary = "; ".join(f"{kind} {sum(counts.values())}: " + ", ".join(f"{count} {verdict}" for verdict, count in
                                                                      sorted(counts.items()))
                        for kind, counts in sorted(by_class.items()))
    legend = ("first known miss: the pattern of the first known wrong value, 0 for none; for the chain test, from "
              "zeros, ones and a random start of the flops whose clock the fault reaches")
    open(table_path, "w").write("\n".join(lines) + f"\n\n{legend}\n{summary}\n")
    for line in lines:
        print(line)
    print(f"inject: {len(runs)} runs in {elapsed / 60:.1f} minutes, table in {table_path}")
    print(f"inject: {summary}")
    failing = [row for row in rows if row[5] in ("missed", "simulation detects", "not run")]
    earlier = [row for row in rows if row[5] == "earlier"]
    for row in earlier:
        print(f"inject: {row[0]} fails first in pattern {row[4]}, the fault list names {row[3]}")
    for row in failing:
        print(f"inject: disagreement, {row[0]} ({row[1]}): {row[5]} {row[6]}".rstrip())
    if failing:
        sys.exit(1)
    print("inject: pass, every detected fault gives a known wrong value at its named pattern, no undetected one "
          "gives a known wrong value in any pattern, and every chain-test fault gives one in the chain test from "
          "each start of its flops")


if __name__ == "__main__":
    main()
