import re
import sys

# messages of a checks run that fail the flow: constraints that match nothing, untimed endpoints, own checks
patterns = [
    r"\[WARNING STA-0(349|36\d|47\d)\]",
    r"There (are|is) \d+ unconstrained endpoint",
    r"There (are|is) \d+ unclocked register",
    r"^FAIL ",
    r"\[ERROR ",
]
found = 0
for line in open(sys.argv[1]):
    if any(re.search(pattern, line) for pattern in patterns):
        print(line.rstrip())
        found += 1
if found:
    print(f"flow checks: {found} problems in {sys.argv[1]}")
    sys.exit(1)
print("flow checks: pass")
