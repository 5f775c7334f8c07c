import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--break-chain", type=int, help="rewire one scan input of this chain in a copy, which must then fail alone")
args = parser.parse_args()

simulator = shlex.split(os.environ.get("SIMULATE_NETLIST", ""))
if not simulator:
    sys.exit("scan shift: SIMULATE_NETLIST names no simulator")

chains = {}
current = None
for line in open(args.chains):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
        chains[current] = []
    elif words and words[0] == "cell" and current is not None:
        chains[current].append(words[1])
if sorted(chains) != list(range(8)) or not all(chains.values()):
    sys.exit(f"scan shift: {args.chains} does not define eight chains")

os.makedirs(args.out, exist_ok=True)
netlist = args.netlist

# the broken copy takes the middle flop's scan input from the flop before its neighbour, so one flop drops out
if args.break_chain is not None:
    text = open(netlist).read()
    cells = chains[args.break_chain]
    middle = len(cells) // 2

    def scan_input(name):
        match = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"scan shift: {name} is not in {netlist}")
        return match, re.search(r"\.SCD\(([^()]*)\)", match.group(1))

    before, before_pin = scan_input(cells[middle - 1])
    target, target_pin = scan_input(cells[middle])
    start = target.start(1) + target_pin.start(1)
    text = text[:start] + before_pin.group(1) + text[target.start(1) + target_pin.end(1):]
    netlist = os.path.join(args.out, "broken.v")
    open(netlist, "w").write(text)
    print(f"scan shift: {cells[middle]} now takes {before_pin.group(1).strip()}")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = os.path.join(kit, "sg13g2_sram", "verilog")
files = [
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    "verify/bondpad_70x70.v",
    netlist,
    "verify/scan_shift_tb.sv",
]
lengths = [f"+length{chain}={len(chains[chain])}" for chain in range(8)]
command = simulator + files + ["--top", "scan_shift_tb"] + lengths
log_path = os.path.join(args.out, "scan_shift.log")
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
lines = open(log_path).read().splitlines()
wrong = {}
for line in lines:
    if line.startswith(("S1 ", "S2 ", "chain ", "ERROR", "SCAN ")):
        print(line)
    match = re.match(r"chain (\d+): \d+ flops, (\d+) bits checked, (\d+) wrong", line)
    if match and int(match.group(2)) > 0:
        wrong[int(match.group(1))] = int(match.group(3))
if result.returncode != 0 or len(wrong) != 8:
    print(f"scan shift: the simulation did not finish, see {log_path}")
    sys.exit(1)
failing = sorted(chain for chain in wrong if wrong[chain])
expected = [] if args.break_chain is None else [args.break_chain]
if failing != expected:
    print(f"scan shift: fail, chains {failing or 'none'} wrong where {expected or 'none'} should be, see {log_path}")
    sys.exit(1)
print("scan shift: pass" if args.break_chain is None else f"scan shift: the broken chain {args.break_chain} is found")
