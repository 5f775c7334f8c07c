import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="tdo")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# a Liberty view without one pin's group
text = open(arguments.liberty).read()
start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*\{{', text, re.M)
if not start:
    sys.exit(f"no pin {arguments.pin} in {arguments.liberty}")
depth = 0
for end in range(start.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
with open(os.path.join(arguments.out, os.path.basename(arguments.liberty)), "w") as view:
    view.write(text[:start.start()] + text[end + 1:])

# a chain list with the first two flops of a chain in the wrong order
lines = open(arguments.chains).read().splitlines()
first = next(index for index, line in enumerate(lines) if line.split()[:1] == ["cell"])
lines[first], lines[first + 1] = lines[first + 1], lines[first]
with open(os.path.join(arguments.out, "scan_chains.txt"), "w") as chains:
    chains.write("\n".join(lines) + "\n")
print(f"bad views in {arguments.out}: no pin {arguments.pin} in the Liberty, two flops swapped in the chain list")
