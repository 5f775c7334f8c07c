import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="output folder of a passing idle-power run")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# an idle window that ends where it starts: the header and the first time alone
with open(os.path.join(args.run, "idle.vcd"), "rb") as source, open(os.path.join(args.out, "empty.vcd"), "wb") as empty:
    times = 0
    for line in source:
        if line.startswith(b"#"):
            times += 1
            if times > 1:
                break
        empty.write(line)

# the same netlist with every root clock gate held open by its enable
text = open(os.path.join(args.run, "pinafore_chip.netlist.v")).read()
pattern = r"(sg13g2_slgcp_1\s+\\\S+\s*\(\s*\.GATE\()[^)]*\)"
text, gates = re.subn(pattern, r"\g<1>1'b1)", text)
if gates == 0:
    sys.exit("bad_inputs: no clock gate in the netlist")
open(os.path.join(args.out, "open_gates.netlist.v"), "w").write(text)
print(f"bad_inputs: {gates} clock gates held open, idle window cut to one instant")
