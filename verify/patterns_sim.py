import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_vectors  # noqa: E402

SIMULATION_TIMEOUT = 4 * 3600


def kit_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    here = os.path.dirname(os.path.abspath(__file__))
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(here, "bondpad_70x70.v"),
    ]


def simulator(variable):
    command = shlex.split(os.environ.get(variable, ""))
    if not command:
        sys.exit(f"patterns: {variable} names no simulator")
    return command


def read_chains(folder):
    chains = {}
    for chain in range(8):
        path = os.path.join(folder, f"chain_{chain}.txt")
        cells = []
        length = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["cell"]:
                if int(words[1]) != len(cells) + 1:
                    sys.exit(f"patterns: {path} lists cell {words[1]} out of order")
                cells.append(words[2])
            elif words[:1] == ["length"]:
                length = int(words[1])
        if not cells or length != len(cells):
            sys.exit(f"patterns: {path} gives length {length} for {len(cells)} cells")
        chains[chain] = cells
    return chains


def check_structures(stil, chains):
    """the STIL's chains must be the hand-off chains, cell for cell"""
    problems = []
    found = set()
    for name, fields in stil.chains.items():
        match = re.fullmatch(r"scan_in\[(\d)\]", fields["ScanIn"])
        if not match or fields["ScanOut"] != f"scan_out[{match.group(1)}]":
            problems.append(f"chain {name} runs from {fields['ScanIn']} to {fields['ScanOut']}")
            continue
        chain = int(match.group(1))
        found.add(chain)
        cells = [cell.replace("\\", "") for cell in fields["cells"]]
        if fields["length"] != len(chains[chain]):
            problems.append(f"chain {name}: ScanLength {fields['length']}, the hand-off chain has {len(chains[chain])}")
        elif cells != chains[chain]:
            first = next((index for index in range(len(cells)) if cells[index] != chains[chain][index]), None)
            problems.append(f"chain {name}: ScanCells differ from the hand-off chain"
                            + (f" from cell {first + 1} on" if first is not None else ""))
    if found != set(range(8)):
        problems.append(f"ScanStructures define chains {sorted(found)}, not 0 to 7")
    return problems


def break_chain(netlist, cells, out):
    """a copy whose middle flop takes the scan input of the flop before it, so one flop drops out of the chain"""
    text = open(netlist).read()
    middle = len(cells) // 2

    def scan_input(name):
        match = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"patterns: {name} is not in {netlist}")
        return match, re.search(r"\.SCD\(([^()]*)\)", match.group(1))

    before, before_pin = scan_input(cells[middle - 1])
    target, target_pin = scan_input(cells[middle])
    start = target.start(1) + target_pin.start(1)
    text = text[:start] + before_pin.group(1) + text[target.start(1) + target_pin.end(1):]
    path = os.path.join(out, "broken.v")
    open(path, "w").write(text)
    print(f"patterns: {cells[middle]} now takes {before_pin.group(1).strip()}")
    return path


def expand(stil_path, chains_folder):
    try:
        stil, expansion = stil_vectors.expand(stil_path)
        compared, problems = stil_vectors.recount(stil, expansion)
    except stil_vectors.Refused as error:
        return None, None, None, [str(error)]
    if chains_folder:
        problems += check_structures(stil, read_chains(chains_folder))
    return stil, expansion, compared, problems


def simulate(command, netlist, vectors, plusargs, log_path, last=None, stop_on_miss=False, seen=None,
             stop_on_known_miss=False):
    files = kit_files() + [netlist, os.path.join(os.path.dirname(os.path.abspath(__file__)), "patterns_tb.sv")]
    arguments = command + files + ["--top", "patterns_tb", f"+vectors={vectors}"] + plusargs
    if last is not None:
        arguments.append(f"+last_pattern={last}")
    if stop_on_miss:
        arguments.append("+stop_on_miss")
    if stop_on_known_miss:
        arguments.append("+stop_on_known_miss")
    if seen:
        arguments.append(f"+seen={seen}")
    begin = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    outcome = {"code": code, "seconds": time.time() - begin, "per_pattern": {}, "misses": [], "signals": {},
               "result": None, "log": log_path}
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        match = re.fullmatch(r"pattern (\d+): (\d+) compared, (\d+) missed, (\d+) with a known value", line)
        if match:
            outcome["per_pattern"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)),
                                                           int(match.group(4)))
        match = re.fullmatch(r"signal (\S+): (\d+) missed", line)
        if match:
            outcome["signals"][match.group(1)] = int(match.group(2))
        if line.startswith("MISS "):
            outcome["misses"].append(line)
        match = re.fullmatch(r"MISSES: (\d+) with a known value, the first in pattern (-?\d+); (\d+) with X or Z, "
                             r"the first in pattern (-?\d+)", line)
        if match:
            outcome["split"] = line
            outcome["known_missed"] = int(match.group(1))
            outcome["first_known"] = max(int(match.group(2)), 0)
            outcome["unknown_missed"] = int(match.group(3))
            outcome["first_unknown"] = max(int(match.group(4)), 0)
        match = re.fullmatch(r"PATTERNS (PASS|FAIL): (\d+) vectors, (\d+) strobes compared, (\d+) missed"
                             r"(?:, the first in pattern (\d+))?", line)
        if match:
            outcome["result"] = line
            outcome["passed"] = match.group(1) == "PASS"
            outcome["vectors"] = int(match.group(2))
            outcome["compared"] = int(match.group(3))
            outcome["missed"] = int(match.group(4))
            outcome["first_failing"] = int(match.group(5)) if match.group(5) else None
    return outcome


def judge(outcome, compared, vectors):
    """problems that keep a run from passing; a miss is not one of them"""
    problems = []
    if outcome["code"] != 0:
        problems.append(f"the simulator exited with {outcome['code']}")
    if outcome["result"] is None:
        problems.append("no result line")
        return problems
    if "split" not in outcome:
        problems.append("no line splitting the misses into known and unknown values")
        return problems
    if outcome["known_missed"] + outcome["unknown_missed"] != outcome["missed"]:
        problems.append("known and unknown misses do not add up to the misses")
    if outcome["vectors"] != vectors:
        problems.append(f"{outcome['vectors']} vectors applied, the reader gave {vectors}")
    if outcome["compared"] != sum(compared.values()):
        problems.append(f"{outcome['compared']} strobes compared, the reader counted {sum(compared.values())}")
    seen = {tag: counts[0] for tag, counts in outcome["per_pattern"].items()}
    expected = {tag: count for tag, count in compared.items()}
    if seen != expected:
        wrong = sorted(tag for tag in set(seen) | set(expected) if seen.get(tag) != expected.get(tag))
        problems.append(f"strobes per pattern differ from the reader's in {len(wrong)} patterns, from {wrong[0]}")
    return problems


def flip_bit(stil_path, expansion, target, signal, out):
    """a copy with one checked scan-out bit of the unload of pattern target inverted"""
    calls = [call for call in expansion.calls if call["procedure"] == "load_unload" and call["tag"] == target]
    if not calls or signal not in calls[0]["data"]:
        sys.exit(f"patterns: no unload of pattern {target} passes data for {signal}")
    tokens = calls[0]["data"][signal]
    data = "".join(token.text for token in tokens)
    checked = [index for index, character in enumerate(data) if character in "LH"]
    if not checked:
        sys.exit(f"patterns: the unload of pattern {target} checks no bit of {signal}")
    position = checked[len(checked) // 2]
    offset = stil_vectors.data_offset(tokens, position)
    text = open(stil_path).read()
    flipped = "H" if text[offset] == "L" else "L"
    path = os.path.join(out, "flipped.stil")
    open(path, "w").write(text[:offset] + flipped + text[offset + 1:])
    print(f"patterns: bit {position + 1} of {signal} in the unload of pattern {target} now expects {flipped}")
    return path, position + 1


def corrupt(stil_path, expansion, kind, out):
    """a copy with one scan-in string a character short, or one character that no waveform defines"""
    call = next(call for call in expansion.calls if call["procedure"] == "load_unload" and call["tag"] == 1)
    key = next(iter(call["data"]))
    tokens = call["data"][key]
    offset = stil_vectors.data_offset(tokens, 10)
    text = open(stil_path).read()
    replacement = "" if kind == "length" else "Q"
    path = os.path.join(out, f"{kind}.stil")
    open(path, "w").write(text[:offset] + replacement + text[offset + 1:])
    return path, f"{key} of the load_unload on line {call['line']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="folder of the hand-off chain files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--last-pattern", type=int, help="stop after the unload of this pattern")
    parser.add_argument("--refuse", choices=["flip", "chain", "length", "wfc"],
                        help="a copy with a flipped expected bit, a broken chain, or a malformed STIL, which must fail")
    parser.add_argument("--seen", help="write the seen outputs of every vector to this file")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stil, expansion, compared, problems = expand(args.stil, args.chains)
    if problems:
        for problem in problems:
            print(f"patterns: {args.stil} refused: {problem}")
        sys.exit(1)
    patterns = len(expansion.labels)
    print(f"patterns: {patterns} patterns, {len(expansion.vectors)} vectors, {sum(compared.values())} strobes, "
          f"{expansion.timing.describe()}")

    if args.refuse in ("length", "wfc"):
        path, where = corrupt(args.stil, expansion, args.refuse, args.out)
        result = subprocess.run([sys.executable, stil_vectors.__file__, path], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode == 1 and "refused" in result.stdout:
            print(f"patterns: the reader refuses the copy with "
                  f"{'a character fewer' if args.refuse == 'length' else 'an undefined character'} in {where}")
            return
        print(f"patterns: fail, the reader took the malformed copy {path}")
        sys.exit(1)

    stil_path = args.stil
    netlist = args.netlist
    last = args.last_pattern
    flipped = None
    if args.refuse == "flip":
        last = min(2, patterns)
        stil_path, position = flip_bit(args.stil, expansion, last, "scan_out[3]", args.out)
        flipped = (last, "scan_out[3]")
        stil, expansion, compared, problems = expand(stil_path, args.chains)
        if problems:
            sys.exit(f"patterns: the copy with a flipped bit is refused by the reader: {problems[0]}")
    if args.refuse == "chain":
        last = min(2, patterns)
        netlist = break_chain(args.netlist, read_chains(args.chains)[3], args.out)
    if last is not None and not 1 <= last <= patterns:
        sys.exit(f"patterns: pattern {last} is not among the {patterns}")

    vectors_path = os.path.join(args.out, "patterns.vec")
    stil_vectors.write_vectors(expansion, vectors_path)
    vectors, kept = stil_vectors.kept(expansion, compared, last)
    run = f"patterns 1 to {last}" if last else f"all {patterns} patterns"
    print(f"patterns: {run}, {vectors} vectors, {sum(kept.values())} strobes to compare")

    outcome = simulate(simulator("SIMULATE_NETLIST"), netlist, vectors_path, expansion.timing.plusargs(),
                       os.path.join(args.out, "patterns.log"), last=last, seen=args.seen)
    for line in open(outcome["log"], errors="replace"):
        if line.startswith(("S1 ", "S2 ", "S3 ", "S4 ", "MISS ", "signal ", "PATTERNS ", "timing")):
            print(line.rstrip())
    problems = judge(outcome, kept, vectors)
    print(f"patterns: simulation took {outcome['seconds']:.0f} s")
    if problems:
        for problem in problems:
            print(f"patterns: fail, {problem}, see {outcome['log']}")
        sys.exit(1)

    if args.refuse == "flip":
        expected = (outcome["missed"] == 1 and outcome["first_failing"] == flipped[0]
                    and outcome["signals"] == {flipped[1]: 1})
        if not expected:
            print(f"patterns: fail, the flipped bit of {flipped[1]} in pattern {flipped[0]} should be the one miss")
            sys.exit(1)
        print(f"patterns: the flipped bit is refused, one miss in pattern {flipped[0]} on {flipped[1]}")
    elif args.refuse == "chain":
        if outcome["passed"] or not outcome["signals"].get("scan_out[3]"):
            print("patterns: fail, the broken chain 3 was not seen at scan_out[3]")
            sys.exit(1)
        print(f"patterns: the broken chain 3 fails the load, {outcome['signals']['scan_out[3]']} misses at "
              f"scan_out[3], the first in pattern {outcome['first_failing']}")
    elif not outcome["passed"]:
        print(f"patterns: fail, {outcome['missed']} misses, see {outcome['log']}")
        sys.exit(1)
    else:
        print(f"patterns: pass, {run}, {outcome['compared']} strobes compared")


if __name__ == "__main__":
    main()
