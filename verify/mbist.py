import argparse
import os
import re
import shlex
import subprocess
import sys

# fail bits of the status register, from bit 0 on
MACROS = ["u_cap_u", "u_cap_l", "u_bank0_u", "u_bank1_u", "u_bank0_l", "u_bank1_l", "u_spec_u", "u_spec_l",
          "u_replica", "u_grid0", "u_grid1"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist of pinafore_chip")
parser.add_argument("--out", required=True)
parser.add_argument("--bench", default="verify/mbist_tb.sv", help="the memory test bench, a patched copy for a revision")
parser.add_argument("--fault", choices=MACROS, help="single-port macro that gets a stuck bit, whose fail bit alone must rise")
parser.add_argument("--test-mode", action="store_true",
                    help="hold the test_mode pad high, after random bits through the chains, so that every fail bit must rise")
parser.add_argument("--seed", type=int, default=1, help="seed of the random chain contents in test mode")
parser.add_argument("--refuse", choices=["idcode", "order", "report"],
                    help="give the testbench a wrong IDCODE, a reversed bit order or inverted fail bits, which it must refuse")
args = parser.parse_args()
if args.refuse == "order" and not args.fault:
    sys.exit("mbist: a wrong bit order shows only with a fault")
if args.fault and args.test_mode:
    sys.exit("mbist: a planted fault does not show with test_mode high")

simulator = shlex.split(os.environ.get("SIMULATE_NETLIST", ""))
if not simulator:
    sys.exit("mbist: SIMULATE_NETLIST names no simulator")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = os.path.join(kit, "sg13g2_sram", "verilog")
os.makedirs(args.out, exist_ok=True)
netlist = args.netlist
models = [os.path.join(sram, name) for name in [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]]

# the faulty macro gets copies of the kit's models under new names, with bit 3 of word 5 stuck at 1
if args.fault:
    text = open(netlist).read()
    pattern = r"^(\s*)(RM_IHPSG13_1P_\w+)(\s+\\u_core/(?:[\w.]*\.)?" + args.fault + r"/u_macro\s)"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"mbist: no single-port macro {args.fault} in {netlist}")
    macro = match.group(2)
    text = text[:match.start(2)] + macro + "_stuck" + text[match.end(2):]
    netlist = os.path.join(args.out, "faulty.v")
    open(netlist, "w").write(text)

    wrapper = open(os.path.join(sram, macro + ".v")).read()
    wrapper, renamed = re.subn(r"\bmodule\s+" + macro + r"\b", f"module {macro}_stuck", wrapper)
    wrapper, cores = re.subn(r"\bSRAM_1P_behavioral_bm_bist\b", "SRAM_1P_behavioral_bm_bist_stuck", wrapper)
    core = open(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")).read()
    core, renamed_core = re.subn(r"\bmodule\s+SRAM_1P_behavioral_bm_bist\b", "module SRAM_1P_behavioral_bm_bist_stuck", core)
    written = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
    core, writes = re.subn(re.escape(written), f"({written} | stuck)", core)
    core, anchors = re.subn(r"(\nalways @\(posedge CLK_MUX\))",
                            "\nwire [P_DATA_WIDTH-1:0] stuck = ADDR_MUX == 5 ? 8 : 0;\n\\1", core)
    if (renamed, renamed_core, anchors) != (1, 1, 1) or cores < 1 or writes != 2:
        sys.exit("mbist: the kit's SRAM models are not as expected, so no fault was planted")
    for name, body in [(f"{macro}_stuck.v", wrapper), ("SRAM_1P_behavioral_bm_bist_stuck.v", core)]:
        path = os.path.join(args.out, name)
        open(path, "w").write(body)
        models.append(path)
    print(f"mbist: bit 3 of word 5 stuck at 1 in {args.fault} ({macro})")

files = [
    "tb/tap_host.sv",
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
    *models,
    "verify/bondpad_70x70.v",
    netlist,
    args.bench,
]
plusargs = []
if args.fault:
    plusargs.append(f"+fault={args.fault}")
if args.test_mode:
    plusargs += ["+test_mode", f"+seed={args.seed}"]
if args.refuse:
    plusargs.append(f"+wrong_{args.refuse}")
log_path = os.path.join(args.out, "mbist.log")
with open(log_path, "w") as log:
    result = subprocess.run(simulator + ["+define+FUNCTIONAL"] + files + ["--top", "mbist_tb"] + plusargs,
                            stdout=log, stderr=subprocess.STDOUT)
lines = open(log_path).read().splitlines()
for line in lines:
    if re.match(r"(M\d|ERROR|MBIST)", line):
        print(line)
done = [line for line in lines if line.startswith("MBIST DONE fail ")]
verdict = [line for line in lines if line in ("MBIST PASS", "MBIST FAIL")]
if result.returncode != 0 or not done or not verdict:
    print(f"mbist: the test did not finish, see {log_path}")
    sys.exit(1)

# a refusal run passes when the flipped expectation alone fails
if args.refuse:
    errors = [line for line in lines if line.startswith("ERROR")]
    flipped = r"ERROR M[37] IDCODE" if args.refuse == "idcode" else r"ERROR M6 bit "
    complete = args.refuse != "report" or len(errors) == len(MACROS)
    if verdict[-1] == "MBIST FAIL" and errors and complete and all(re.match(flipped, line) for line in errors):
        wrong = {"idcode": "the wrong IDCODE is", "order": "the wrong bit order is", "report": "the inverted fail bits are"}
        print(f"mbist: {wrong[args.refuse]} refused")
        sys.exit(0)
    print(f"mbist: the wrong {args.refuse} was not refused as expected, see {log_path}")
    sys.exit(1)

fail = done[-1].split()[-1]
expected = "".join("1" if args.test_mode or macro == args.fault else "0" for macro in reversed(MACROS))
if verdict[-1] != "MBIST PASS" or fail != expected:
    print(f"mbist: fail bits {fail}, expected {expected}, see {log_path}")
    sys.exit(1)
if args.test_mode:
    print("mbist: with test_mode high the test ends with every fail bit set")
elif args.fault:
    print(f"mbist: {args.fault} alone fails")
else:
    print("mbist: every macro passes")
