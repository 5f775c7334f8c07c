import sys

# twenty cells of chain 0 moved to the head of chain 1, which leaves the chains 8% apart
source, target = sys.argv[1:3]
chains = []
for line in open(source):
    if line.startswith("chain "):
        chains.append([line, []])
    elif line.strip() and not line.startswith("#"):
        chains[-1][1].append(line)
if len(chains) < 2 or len(chains[0][1]) < 40:
    sys.exit(f"unbalance_chains: {source} has too few chains or cells")
moved = [line for line in chains[0][1] if line.split()[0] == "cell"][-20:]
chains[0][1] = [line for line in chains[0][1] if line not in moved]
chains[1][1] = moved + chains[1][1]
with open(target, "w") as handle:
    for header, lines in chains:
        handle.write(header)
        handle.writelines(lines)
