import argparse
import os
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", nargs="+", required=True, help="RTL files or a netlist of pinafore_chip")
parser.add_argument("--out", required=True)
args = parser.parse_args()

simulator = shlex.split(os.environ.get("SIMULATE_NETLIST", ""))
if not simulator:
    sys.exit("reset state: SIMULATE_NETLIST names no simulator")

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
    *args.design,
    "verify/reset_state_tb.sv",
]
os.makedirs(args.out, exist_ok=True)
log_path = os.path.join(args.out, "reset_state.log")
with open(log_path, "w") as log:
    result = subprocess.run(simulator + files + ["--top", "reset_state_tb"],
                            stdout=log, stderr=subprocess.STDOUT)
lines = open(log_path).read().splitlines()
for line in lines:
    if line.startswith(("ERROR", "ID", "IDCODE", "RESET STATE")):
        print(line)
if result.returncode != 0 or "RESET STATE PASS" not in lines:
    print(f"reset state: fail, see {log_path}")
    sys.exit(1)
print("reset state: pass")
