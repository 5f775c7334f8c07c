import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="path reports of the ECO's layout")
parser.add_argument("--start", required=True, help="path reports of the start layout")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--min-setup", type=float, default=2.0, help="setup slack into and out of the new flops")
parser.add_argument("--tolerance", type=float, default=0.005, help="extraction noise allowed on a lengthened path")
args = parser.parse_args()


def read(folder, mode, corner):
    path = os.path.join(folder, f"new_paths_{mode}_{corner}.tsv")
    if not os.path.exists(path):
        sys.exit(f"new paths: no report {path}")
    rows = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "flops":
            rows["flops"] = int(words[1])
        elif len(words) == 2 and words[1] == "none":
            rows[words[0]] = None
        elif len(words) == 6:
            rows[words[0]] = (float(words[1]), words[2], words[3], float(words[4]), float(words[5]))
        else:
            sys.exit(f"new paths: cannot read {line.strip()!r} in {path}")
    return rows


faults = []
print(f"{'mode':8} {'corner':6} {'into':>8} {'out of':>8} {'to reg_rdata':>12}")
lengthened = []
for mode in args.modes:
    for corner in ("slow", "fast"):
        new = read(args.new, mode, corner)
        if not new.get("flops"):
            faults.append(f"{mode} {corner}: no new flops in the layout")
            continue
        figures = [new.get(kind) for kind in ("into", "from", "read")]
        print(f"{mode:8} {corner:6} " + " ".join(f"{row[0]:+8.3f}" if row else f"{'none':>8}" for row in figures[:2])
              + (f" {figures[2][0]:+12.3f}" if figures[2] else f" {'none':>12}"))
        for kind, row in zip(("into", "out of"), figures[:2]):
            if row is None:
                faults.append(f"{mode} {corner}: no path {kind} the new flops")
            elif corner == "slow" and row[0] < args.min_setup:
                faults.append(f"{mode} slow: setup {kind} the new flops {row[0]:+.3f} ns, below {args.min_setup:+.3f} ({row[1]} to {row[2]})")
            elif corner == "fast" and row[0] < 0:
                faults.append(f"{mode} fast: hold {kind} the new flops {row[0]:+.3f} ns ({row[1]} to {row[2]})")
        if corner != "slow":
            continue
        start = read(args.start, mode, corner)
        for name, row in new.items():
            if not name.startswith("changed "):
                continue
            before = start.get(name)
            if row is None or before is None:
                faults.append(f"{mode}: {name[8:]} has no path in one layout")
                continue
            # The new gate costs its delay from its input to the register and any change of the
            # register's setup time, which follows the gate's edge and slew. The start logic up to the
            # gate's input must be no later than it was up to the register.
            loss = before[0] - row[0]
            gate = (row[3] - row[4]) + ((before[0] + before[3]) - (row[0] + row[3]))
            lengthened.append((gate - loss, mode, name[8:], before[0], row[0], gate))
            if row[3] - row[4] <= 0:
                faults.append(f"{mode}: the start path into {name[8:]} passes no new gate")
            elif loss > gate + args.tolerance:
                faults.append(f"{mode}: {name[8:]} lost {loss:.3f} ns, more than its new gate's {gate:.3f} ns")

lengthened.sort()
print("start paths that the edit lengthens, the closest five (slow corner)")
print(f"{'mode':8} {'release 2.0':>11} {'ECO':>8} {'new gate':>8}  endpoint")
for _, mode, name, before, after, gate in lengthened[:5]:
    print(f"{mode:8} {before:+11.3f} {after:+8.3f} {gate:8.3f}  {name}")
for fault in faults:
    print("FAIL " + fault)
print("new paths: " + ("fail" if faults else "pass") + f", {len(lengthened)} lengthened start paths compared")
sys.exit(1 if faults else 0)
