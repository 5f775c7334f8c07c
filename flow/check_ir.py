import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=2.0)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


try:
    figures = json.load(open(arguments.report))["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the figures of {arguments.report}: {error}")

# static drop follows the current, so the sign-off figure at the workload's power scales linearly
drops = {name: value for name, value in figures.items()
         if name.startswith("ir_drop_pct") and isinstance(value, (int, float))}
if not drops:
    fail(f"{arguments.report} has no IR-drop figure")
power = figures.get("power_mw")
if isinstance(power, (int, float)):
    print(f"workload power {power:.1f} mW, {arguments.scale} times that {arguments.scale * power:.1f} mW")
failed = False
for name, value in sorted(drops.items()):
    scaled = arguments.scale * value
    print(f"{name}: {value:.3f}% at the workload's power, {scaled:.3f}% at {arguments.scale} times it "
          f"(limit {arguments.limit_pct}%)")
    if scaled > arguments.limit_pct:
        print(f"FAIL {name}: {scaled:.3f}% over {arguments.limit_pct}%")
        failed = True
if failed:
    sys.exit(1)
print("ir drop: pass")
