import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
parser.add_argument("--corner", default="slow_1p08V_125C")
parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
parser.add_argument("--db", required=True, help="the flow's routed database")
parser.add_argument("--spef", required=True, help="the flow's own extraction at the slow corner")
parser.add_argument("--final-db", required=True, help="the filled database that sign-off extracted")
parser.add_argument("--router", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# sign-off's setup slack at each endpoint, every mode at the slow corner
paths = []
for mode in args.modes:
    facts = os.path.join(args.signoff, "timing", mode, args.corner, "sta.tsv")
    if not os.path.exists(facts):
        sys.exit(f"correlate: no sign-off timing for {mode} in {facts}")
    for line in open(facts):
        words = line.rstrip("\n").split("\t")
        if words[:3] == ["slack", "max", "setup"]:
            paths.append((float(words[4]), mode, words[5], words[6]))
if not paths:
    sys.exit("correlate: no setup slack in sign-off's timing")
paths.sort()
worst = []
seen = set()
for slack, mode, endpoint, startpoint in paths:
    if endpoint in seen:
        continue
    seen.add(endpoint)
    worst.append((slack, mode, endpoint, startpoint))
    if len(worst) == args.count:
        break

# the flow's timer on the same endpoints, with its own extraction and with sign-off's, a session each
os.makedirs(args.work, exist_ok=True)
signoff_spef = os.path.join(args.signoff, "parasitics", args.corner + ".spef")
flow = {}
for source, database, spef in (("flow", args.db, args.spef), ("signoff", args.final_db, signoff_spef)):
    for mode in sorted({mode for _, mode, _, _ in worst}):
        endpoints = os.path.join(args.work, f"endpoints_{mode}.txt")
        result = os.path.join(args.work, f"{source}_{mode}.tsv")
        open(endpoints, "w").write("".join(endpoint + "\n" for _, other, endpoint, _ in worst if other == mode))
        environment = dict(os.environ, CHECK_DB=database, CHECK_SDC=f"constraints/{mode}.sdc", CHECK_CORNER="slow",
                           CHECK_SPEF=spef, CHECK_ENDPOINTS=endpoints, CHECK_OUT=result)
        command = args.router.split() + ["-log", os.path.join(args.work, f"{source}_{mode}.log"), "flow/eco/endpoint_slack.tcl"]
        if subprocess.run(command, env=environment, stdout=subprocess.DEVNULL).returncode != 0:
            sys.exit(f"correlate: the flow's timing of {mode} on {source} parasitics failed")
        for line in open(result):
            words = line.rstrip("\n").split("\t")
            if len(words) < 3:
                sys.exit(f"correlate: the flow finds no path to {words[0]} in {mode}")
            flow[(source, mode, words[0])] = (float(words[1]), words[2])

# the difference splits into the extraction's share (the flow's timer on both parasitics) and the
# timers' share (both on sign-off's parasitics)
lines = [f"{'mode':8} {'sign-off':>9} {'flow':>9} {'difference':>10} {'extraction':>10} {'timer':>7}  endpoint (start point)"]
over = 0
for slack, mode, endpoint, startpoint in worst:
    flow_slack, flow_start = flow[("flow", mode, endpoint)]
    same_slack, _ = flow[("signoff", mode, endpoint)]
    difference = flow_slack - slack
    mark = " *" if abs(difference) > 0.050 else ""
    over += bool(mark)
    start = startpoint if flow_start == startpoint else f"{startpoint}; flow: {flow_start}"
    lines.append(f"{mode:8} {slack:+9.3f} {flow_slack:+9.3f} {difference:+10.3f} {flow_slack - same_slack:+10.3f} "
                 f"{same_slack - slack:+7.3f}  {endpoint} ({start}){mark}")
lines.append(f"{over} of {len(worst)} differ by more than 50 ps (marked *)")
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
