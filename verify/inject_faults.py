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
    """round-robin over units, with the polarity alternating, from a seeded shuffle of each unit's faults"""
    by_unit = {}
    for fault in faults:
        if fault["class"] == kind:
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
        self.end = self.text.rfind("endmodule")
        if self.text.count("\nmodule ") + self.text.startswith("module ") != 1 or self.end < 0:
            sys.exit(f"inject: {path} is not one flat module")

    def inject(self, fault):
        """the netlist text with the fault in place, or a reason why it cannot be placed"""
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
        text = self.text[:start] + replacement + self.text[stop:self.end] + extra + self.text[self.end:]
        return text, direction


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
        classes[fault["class"]] = classes.get(fault["class"], 0) + 1
    print(f"inject: {len(faults)} faults in {args.faults}: " + ", ".join(f"{count} {kind}" for kind, count in
                                                                           sorted(classes.items())))
    generator = random.Random(args.seed)
    chosen = pick(faults, "detected", args.detected, generator) + pick(faults, "undetected", args.undetected, generator)
    detected = sum(fault["class"] == "detected" for fault in chosen)
    if detected != args.detected or len(chosen) - detected != args.undetected:
        sys.exit(f"inject: only {detected} detected and {len(chosen) - detected} undetected faults to pick")
    for fault in chosen:
        if fault["class"] == "detected" and not 1 <= fault["pattern"] <= patterns:
            sys.exit(f"inject: {describe(fault)} is detected by pattern {fault['pattern']}, which the STIL lacks")
        if fault["class"] == "undetected" and fault["pattern"] != 0:
            sys.exit(f"inject: undetected {describe(fault)} names pattern {fault['pattern']}")
    units = sorted({fault["unit"] for fault in chosen})
    print(f"inject: seed {args.seed}, {detected} detected and {len(chosen) - detected} undetected faults in "
          f"{len(units)} units, {sum(fault['value'] == '0' for fault in chosen)} stuck-at-0 and "
          f"{sum(fault['value'] == '1' for fault in chosen)} stuck-at-1")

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
    planned = [stil_vectors.kept(expansion, compared, fault["pattern"] or None)[0] for fault in chosen]
    estimate = sum(build + rate * vectors for vectors in planned) / args.jobs
    print(f"inject: fault-free runs of {few} and {every} vectors took {few_seconds:.0f} and {every_seconds:.0f} s, "
          f"so {build:.0f} s to build and {rate * 1e3:.2f} ms a vector")
    print(f"inject: estimate for {len(chosen)} runs, {args.jobs} side by side: {estimate / 60:.1f} minutes at most")
    if args.estimate_only:
        return

    netlist = Netlist(args.netlist)
    for stale in glob.glob(os.path.join(args.out, "fault_*.v")):
        os.remove(stale)

    def run(index):
        fault = chosen[index]
        text, note = netlist.inject(fault)
        if text is None:
            return index, None, note
        path = os.path.join(args.out, f"fault_{index}.v")
        open(path, "w").write(text)
        last = fault["pattern"] or None
        # a detected fault runs to its named pattern whatever it misses before, so that the named pattern is
        # compared; an undetected one stops at its first known wrong value. A miss on X or Z stops neither:
        # only a known wrong value proves that the fault is seen
        outcome = patterns_sim.simulate(command, path, vectors_path, plusargs,
                                        os.path.join(args.out, f"fault_{index}.log"), last=last,
                                        stop_on_known_miss=not last)
        os.remove(path)
        if outcome["result"] is None or outcome["code"] != 0:
            return index, None, f"the simulation did not finish ({outcome['code']})"
        if "split" not in outcome:
            return index, None, "no line splitting the misses into known and unknown values"
        if last or not outcome["first_known"]:
            vectors, kept = stil_vectors.kept(expansion, compared, last)
            trouble = patterns_sim.judge(outcome, kept, vectors)
            if trouble:
                return index, None, "; ".join(trouble)
        return index, outcome, note

    begin = time.time()
    results = [None] * len(chosen)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, outcome, note in pool.map(run, range(len(chosen))):
            results[index] = (outcome, note)
    elapsed = time.time() - begin

    rows = []
    totals = {"agree": 0, "earlier": 0, "missed": 0, "simulation detects": 0, "not run": 0}
    for fault, (outcome, note) in zip(chosen, results):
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
        totals[verdict] += 1
        rows.append((describe(fault), fault["class"], fault["unit"], str(named), str(failing), verdict, note))

    headers = ("fault", "class", "unit", "named pattern", "first known miss", "agreement", "note")
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers, tuple("-" * width for width in widths)] + rows]
    table_path = os.path.join(args.out, "injection.txt")
    by_class = {}
    for fault, row in zip(chosen, rows):
        by_class.setdefault(fault["class"], {}).setdefault(row[5], 0)
        by_class[fault["class"]][row[5]] += 1
    summary = "; ".join(f"{kind} {sum(counts.values())}: " + ", ".join(f"{count} {verdict}" for verdict, count in
                                                                      sorted(counts.items()))
                        for kind, counts in sorted(by_class.items()))
    open(table_path, "w").write("\n".join(lines) + f"\n\n{summary}\n")
    for line in lines:
        print(line)
    print(f"inject: {len(chosen)} runs in {elapsed / 60:.1f} minutes, table in {table_path}")
    print(f"inject: {summary}")
    failing = [row for row in rows if row[5] in ("missed", "simulation detects", "not run")]
    earlier = [row for row in rows if row[5] == "earlier"]
    for row in earlier:
        print(f"inject: {row[0]} fails first in pattern {row[4]}, the fault list names {row[3]}")
    for row in failing:
        print(f"inject: disagreement, {row[0]} ({row[1]}): {row[5]} {row[6]}".rstrip())
    if failing:
        sys.exit(1)
    print("inject: pass, every detected fault gives a known wrong value at its named pattern and no undetected one "
          "gives a known wrong value in any pattern")


if __name__ == "__main__":
    main()
