import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exhaustive  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "atpg")


def case_files(case):
    folder = os.path.join(CASES, case)
    files = {
        "netlist": os.path.join(folder, "netlist.v"),
        "settings": os.path.join(folder, "settings.cfg"),
        "expect": os.path.join(folder, "undetectable.txt"),
        "stopped": os.path.join(folder, "stopped.txt"),
        "chains": sorted(glob.glob(os.path.join(folder, "chain_*.txt"))),
    }
    if not os.path.isfile(files["stopped"]):
        files["stopped"] = None
    for key in ("netlist", "settings", "expect"):
        if not os.path.isfile(files[key]):
            raise SystemExit(f"cases: {case} has no {os.path.basename(files[key])}")
    return files


def generate(engine, files, out, threads):
    if os.path.isdir(out):
        shutil.rmtree(out)
    command = [engine, "--settings", files["settings"], "--netlist", files["netlist"], "--out", out,
               "--threads", str(threads)]
    for chain in files["chains"]:
        command += ["--chains", chain]
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out + ".log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=300)
    missing = [name for name in ("faults.txt", "patterns.stil") if not os.path.isfile(os.path.join(out, name))]
    if result.returncode != 0 or missing:
        return [f"the generator exited {result.returncode}" + (f" without {', '.join(missing)}" if missing else "")
                + f", see {out}.log"]
    return []


def compare(files, out, netlist=None, faults=None, echo=print, cache=None):
    setup = exhaustive.build_setup(netlist or files["netlist"], exhaustive.read_settings(files["settings"], files["chains"]))
    return exhaustive.check(setup, faults or os.path.join(out, "faults.txt"), os.path.join(out, "patterns.stil"),
                            files["expect"], os.path.join(out, "reference.txt"), echo=echo,
                            chain_test_path=files["stopped"], cache=cache)


def run_cases(engine, root, threads, names):
    failed = []
    for case in names:
        files = case_files(case)
        out = os.path.join(root, case)
        problems = generate(engine, files, out, threads)
        if not problems:
            problems = compare(files, out)
        for problem in problems:
            print(f"{case}: DISAGREE {problem}")
        print(f"{case}: {'FAIL' if problems else 'PASS'} ({len(problems)} disagreements)")
        if problems:
            failed.append(case)
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def relisted(out, name, wanted, fields_after):
    """a copy of the fault list with the first fault that wanted() picks given new class, cause and
    pattern; returns its path and the fault's name, or None"""
    lines = open(os.path.join(out, "faults.txt")).read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 8 and wanted(fields):
            fields[3:6] = fields_after
            lines[number] = " ".join(fields) + "\n"
            path = os.path.join(out, name)
            open(path, "w").writelines(lines)
            return path, f"{fields[0]}/{fields[1]} stuck at {fields[2]}"
    return None, None


def refuse(engine, root, threads, case):
    """Damaged inputs that the comparison must turn down: a detected fault listed as undetected, and a
    netlist with one gate changed after the patterns were made. Where the chain test detects faults, also
    one of them listed as undetected, and an undetected fault listed as detected by the chain test."""
    files = case_files(case)
    out = os.path.join(root, "refuse", case)
    problems = generate(engine, files, out, threads)
    if problems:
        print(f"refuse: {problems[0]}")
        print("0 passed, 2 failed")
        return 1
    outcomes = []
    # the damaged fault lists are of the case's own circuit, so the reference runs once for them
    verdicts = {}

    faults, target = relisted(out, "faults_changed.txt", lambda fields: fields[3] == "detected" and fields[4] == "-",
                              ["undetected", "unknown", "0"])
    if not faults:
        print("refuse: the fault list has no detected fault")
        return 1
    problems = compare(files, out, faults=faults, echo=lambda text: None, cache=verdicts)
    caught = any(target in problem and "listed undetected" in problem for problem in problems)
    outcomes.append((caught, f"{target} listed undetected: {len(problems)} disagreements"))

    faults, target = relisted(out, "faults_chain_undetected.txt", lambda fields: fields[4] == "chain-test",
                              ["undetected", "power-up", "0"])
    if faults:
        problems = compare(files, out, faults=faults, echo=lambda text: None, cache=verdicts)
        caught = any(target in problem and "the chain test shows it" in problem for problem in problems)
        outcomes.append((caught, f"{target} of the chain test listed undetected: {len(problems)} disagreements"))
        faults, target = relisted(out, "faults_chain_credited.txt", lambda fields: fields[3] == "undetected",
                                  ["detected", "chain-test", "1"])
        if not faults:
            print("refuse: the fault list has no undetected fault")
            return 1
        problems = compare(files, out, faults=faults, echo=lambda text: None, cache=verdicts)
        caught = any(target in problem and "listed for the chain test, but" in problem for problem in problems)
        outcomes.append((caught, f"undetected {target} listed for the chain test: {len(problems)} disagreements"))

    # a nand turned into a nor keeps the pins, so only the function changes
    text = open(files["netlist"]).read()
    changed, count = re.subn(r"\bsg13g2_nand2_1(\s+\w+\s*\()", r"sg13g2_nor2_1\1", text, count=1)
    if not count:
        print("refuse: the netlist has no sg13g2_nand2_1 to change")
        return 1
    netlist = os.path.join(out, "netlist_changed.v")
    open(netlist, "w").write(changed)
    problems = compare(files, out, netlist=netlist, echo=lambda text: None)
    caught = any("the reference gives" in problem for problem in problems)
    outcomes.append((caught, f"netlist with one nand2 made a nor2: {len(problems)} disagreements"))

    for caught, text in outcomes:
        print(f"refuse: {case}: {'refused' if caught else 'NOT REFUSED'} {text}")
    passed = sum(1 for caught, _ in outcomes if caught)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


def main():
    parser = argparse.ArgumentParser(description="known-answer cases for the pattern generator")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--refuse", metavar="CASE", action="append",
                        help="check that damaged inputs of this case are turned down; may be given more than once")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if not os.access(args.engine, os.X_OK):
        raise SystemExit(f"cases: no generator at {args.engine}")
    if args.refuse:
        return max(refuse(args.engine, args.out, args.threads, case) for case in args.refuse)
    names = args.cases or sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    if not names:
        raise SystemExit("cases: no case found")
    return run_cases(args.engine, args.out, args.threads, names)


if __name__ == "__main__":
    sys.exit(main())
