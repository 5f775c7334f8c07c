import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--max-skew", type=float, default=0.6)
parser.add_argument("--slew-margin", type=float, default=0.0)
arguments = parser.parse_args()

SINKS = ("register", "macro")
# Every pin of the clock path that the chip drives is held to the constraints' clock-path slew. The tree's
# pins keep the margin that the tree is built to; a clock pad's core-side output keeps the limit itself,
# since its slew is the pad's and only its load is the layout's. A pad's board-facing pin is driven by
# the board's model in the constraints, and its slew is not judged.
TREE = ("buffer", "gate", "mux", "register", "macro")
PAD_OUTPUT = "pad/output"


def in_tree(row):
    return row["kind"].split("/")[0] in TREE or row["kind"] == PAD_OUTPUT


failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def clock_path_limits(path, limits):
    # set_max_transition -clock_path of the mode, through the files that it sources
    for line in open(path):
        line = line.split("#")[0]
        source = re.match(r"\s*source\s+(\S+)", line)
        if source:
            clock_path_limits(source.group(1), limits)
            continue
        if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
            value = float(re.search(r"\s(\d+(?:\.\d+)?)\s", line).group(1))
            for clock in re.findall(r"get_clocks\s+\{?([\w\s*]+)\}?\]", line):
                for name in clock.split():
                    limits[name] = min(value, limits.get(name, value))
    return limits


for mode in arguments.modes:
    sdc = os.path.join("constraints", f"{mode}.sdc")
    limits = clock_path_limits(sdc, {})
    for corner in arguments.corners:
        path = os.path.join(arguments.reports, f"clocks_{mode}_{corner}.tsv")
        try:
            rows = list(csv.DictReader(open(path), delimiter="\t"))
        except OSError as error:
            fail(f"{mode} {corner}: cannot read {path}: {error}")
            continue
        if not rows or "late_ns" not in rows[0]:
            fail(f"{mode} {corner}: no clock pins in {path}")
            continue
        clocks = sorted({row["clock"] for row in rows})
        for clock in clocks:
            pins = [row for row in rows if row["clock"] == clock]
            sinks = [row for row in pins if row["kind"].split("/")[0] in SINKS]
            if not sinks:
                fail(f"{mode} {corner} {clock}: no register or macro clock pin")
                continue
            late = sorted(sinks, key=lambda row: float(row["late_ns"]))
            skew = float(late[-1]["late_ns"]) - float(late[0]["late_ns"])
            tree = [row for row in pins if in_tree(row)]
            worst = max(tree, key=lambda row: float(row["slew_ns"]))
            limit = limits.get(clock)
            print(f"{mode:8s} {corner:5s} {clock:9s} sinks {len(sinks):5d}  latency {float(late[0]['late_ns']):.3f} "
                  f"to {float(late[-1]['late_ns']):.3f} ns  skew {skew:.3f} ns  worst slew {float(worst['slew_ns']):.3f} ns "
                  f"at {worst['pin']}" + (f" (limit {limit})" if limit else ""))
            for row in pins:
                if row["kind"] == PAD_OUTPUT:
                    print(f"{mode:8s} {corner:5s} {clock:9s} pad output {row['pin']} slew {float(row['slew_ns']):.4f} ns")
            if skew > arguments.max_skew:
                fail(f"{mode} {corner} {clock}: skew {skew:.3f} ns, from {late[0]['pin']} to {late[-1]['pin']}, "
                     f"over {arguments.max_skew} ns")
            if limit is None:
                continue
            def bound(row):
                return limit if row["kind"] == PAD_OUTPUT else limit - arguments.slew_margin

            over = [row for row in tree if float(row["slew_ns"]) > bound(row)]
            for row in sorted(over, key=lambda row: -float(row["slew_ns"]))[:20]:
                fail(f"{mode} {corner} {clock}: slew {float(row['slew_ns']):.4f} ns at {row['pin']} ({row['kind']}) "
                     f"over {bound(row):.3f} ns ({limit} ns less {limit - bound(row):.3f} ns)")
            if len(over) > 20:
                fail(f"{mode} {corner} {clock}: {len(over) - 20} more pins over the slew limit")

if failures:
    print(f"clock checks: {len(failures)} failures")
    sys.exit(1)
print("clock checks: pass")
