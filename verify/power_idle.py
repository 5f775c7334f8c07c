import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# the specification's idle target, as a share of the full-load figure
LIMIT_PCT = 15.0

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SCOPE = "dump_top/bench/dut"
WINDOWS = ["load", "idle"]
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]
GATED_CLOCKS = ["u_core/u_cg_path_u", "u_core/u_cg_path_l", "u_core/u_cg_grid"]
CAPTURE = ["u_core/u_cap_u", "u_core/u_cap_l"]
SEQUENTIAL = ("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dl")
FLOW_CELLS = "(buffers of the flow)"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of pinafore_chip")
parser.add_argument("--spef", help="parasitics at the typical corner; else extracted from the routing, or estimated")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--out", required=True)
parser.add_argument("--netlist", help="netlist to simulate instead of the one written from the DEF")
parser.add_argument("--load-vcd", help="activity of the full-load window, instead of a simulation")
parser.add_argument("--idle-vcd", help="activity of the idle window, instead of a simulation")
parser.add_argument("--bench", default="tb", help="folder of the testbench, a patched copy for a revision")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"power-idle: FAIL {message}")


def stop():
    print(f"power-idle: FAIL, {len(failures)} problem(s)")
    sys.exit(1)


def run(command, log, **extra):
    environment = dict(os.environ, **extra)
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode


def openroad(script, log, threads, **extra):
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", script]
    return run(command, log, THREADS=str(threads), FLOW_DIR=os.path.join(ROOT, "flow"), **extra)


out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

# inputs
inputs = [args.layout, args.sdc] + [path for path in [args.spef, args.netlist, args.load_vcd, args.idle_vcd] if path]
for path in inputs:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
if bool(args.load_vcd) != bool(args.idle_vcd):
    fail("--load-vcd and --idle-vcd go together")
if failures:
    stop()

# copies of the layout and its parasitics, since the flow may write them again during the run
copies = os.path.join(out, "inputs")
os.makedirs(copies, exist_ok=True)
layout = os.path.join(copies, "layout.def")
shutil.copyfile(args.layout, layout)
digest = hashlib.md5(open(layout, "rb").read()).hexdigest()
spef = ""
if args.spef:
    spef = os.path.join(copies, "parasitics.spef")
    shutil.copyfile(args.spef, spef)


def routed(path):
    # signal nets with wires, after the supply nets
    with open(path) as design:
        in_nets = False
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and "+ ROUTED" in line:
                return True
    return False


parasitics = "spef" if spef else "routing" if routed(layout) else "placement"
source = {"spef": args.spef, "routing": "extracted from the routing", "placement": "estimated from the placement"}


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def passed(log):
    return any(line.startswith("BENCH PASS") for line in open(log))


# an unchanged file keeps its time, so the simulator is not built again
def settle(written, path):
    if os.path.exists(path) and open(path).read() == open(written).read():
        os.remove(written)
    else:
        os.replace(written, path)


# netlist of the layout, and the parasitics of its routing
netlist = os.path.join(out, "pinafore_chip.netlist.v")
written = netlist + ".new"
extracted = os.path.join(out, "layout.spef") if parasitics == "routing" else ""
if openroad("verify/power_netlist.tcl", os.path.join(out, "netlist.log"), args.threads, POWER_DEF=layout,
            POWER_NETLIST=written, POWER_EXTRACT=extracted) != 0 or not os.path.exists(written):
    fail(f"no netlist from {args.layout}, see {out}/netlist.log")
    stop()
settle(written, netlist)
if extracted:
    spef = extracted

# workload on the netlist, once to learn the windows and once for each window's activity
vcds = {}
windows = {}
if args.load_vcd:
    vcds = {"load": os.path.abspath(args.load_vcd), "idle": os.path.abspath(args.idle_vcd)}
else:
    simulated = os.path.abspath(args.netlist) if args.netlist else netlist

    # cell models from the Liberty, whose functions are the same at every corner
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    for name, lib in [("cells", "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
                      ("pads", "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]:
        written = f"{models}/{name}.v.new"
        script = f"read_liberty -ignore_miss_func -ignore_miss_dir {os.path.join(KIT, lib)}; " \
                 f"write_verilog -noattr {written}"
        if run(["yosys", "-q", "-p", script], os.path.join(models, f"{name}.log"), TMPDIR="/tmp") != 0:
            fail(f"no {name} models, see {models}/{name}.log")
            stop()
        settle(written, f"{models}/{name}.v")

    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    files = [
        f"{models}/cells.v",
        f"{models}/pads.v",
        os.path.join(ROOT, "tests/power/slgcp_model.v"),
        os.path.join(ROOT, "verify/bondpad_70x70.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
        simulated,
        os.path.join(ROOT, args.bench, "spi_host.sv"),
        os.path.join(ROOT, args.bench, "tap_host.sv"),
        os.path.join(ROOT, args.bench, "pinafore_tb.sv"),
        os.path.join(ROOT, "tests/power/dump_top.sv"),
    ]

    # the simulator is built again only when an input is newer than it
    build = os.path.join(out, "sim")
    simulator = os.path.join(build, "sim")
    stamp = os.path.join(build, "built")
    if not os.path.exists(stamp) or max(os.path.getmtime(path) for path in files) > os.path.getmtime(stamp):
        print(f"power-idle: building the workload on {simulated}")
        command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "dump_top",
                   "--Mdir", build, "-o", "sim", "-j", str(min(args.threads, 4))] + files
        if run(command, os.path.join(out, "build.log")) != 0:
            fail(f"the workload did not build, see {out}/build.log")
            stop()
        open(stamp, "w").close()

    plain = os.path.join(out, "workload.log")
    run([simulator, "+test=workload", "+verilator+rand+reset+2"], plain)
    windows = figures(plain)
    if not passed(plain):
        fail(f"the workload fails on the netlist, see {plain}")
    for window in WINDOWS:
        start = windows.get(f"{window}_from_ns")
        end = windows.get(f"{window}_to_ns")
        if start is None or end is None:
            fail(f"the workload printed no {window} window")
        elif end <= start:
            fail(f"the {window} window is empty ({start} to {end} ns)")
    if failures:
        stop()

    def dump(window):
        vcd = os.path.join(out, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        command = [simulator, "+test=workload", "+verilator+rand+reset+2", f"+dump_file={vcd}",
                   f"+dump_from_ns={windows[window + '_from_ns']}"]
        # the idle window closes with the run, which the bench then judges
        if window == "load":
            command.append(f"+dump_to_ns={windows['load_to_ns']}")
        log = os.path.join(out, f"workload_{window}.log")
        run(command, log)
        return vcd, log

    with ThreadPoolExecutor(len(WINDOWS)) as pool:
        dumped = dict(zip(WINDOWS, pool.map(dump, WINDOWS)))
    for window, (vcd, log) in dumped.items():
        vcds[window] = vcd
        if not any(line.startswith("DUMP from") for line in open(log)):
            fail(f"the {window} run wrote no activity, see {log}")
    idle_log = dumped["idle"][1]
    if not passed(idle_log) or figures(idle_log) != windows:
        fail(f"the idle run differs from the first run, see {idle_log}")


def span(vcd):
    # time of the first and the last change, in ns
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = None
    first = None
    changes = 0
    with open(vcd, "rb") as handle:
        for line in handle:
            match = re.search(rb"(\d+)\s*([munpf]?s)\b", line) if b"$timescale" in line else None
            if match:
                unit = int(match.group(1)) * scale[match.group(2).decode()]
            if b"$enddefinitions" in line:
                break
        for line in handle:
            stamp = re.match(rb"#(\d+)\s*$", line)
            if stamp:
                if first is None:
                    first = int(stamp.group(1))
            elif line.strip():
                changes += 1
                if changes > 1000:
                    break

        # the tail, from the first whole line on
        handle.seek(max(0, os.path.getsize(vcd) - (1 << 20)))
        handle.readline()
        last = None
        for line in handle:
            stamp = re.match(rb"#(\d+)\s*$", line)
            if stamp:
                last = int(stamp.group(1))
    if unit is None or first is None or last is None:
        return None
    return first * unit, last * unit, changes


for window in WINDOWS:
    found = span(vcds[window])
    if found is None:
        fail(f"the {window} activity {vcds[window]} is no VCD with times")
        continue
    start, end, changes = found
    length = end - start
    print(f"power-idle: {window} activity {vcds[window]}: {start:.0f} to {end:.0f} ns")
    if length <= 0 or changes == 0:
        fail(f"the {window} window is empty ({length:.0f} ns, {changes} changes)")
    elif windows:
        expected = windows[f"{window}_to_ns"] - windows[f"{window}_from_ns"]
        if abs(length - expected) > 0.01 * expected:
            fail(f"the {window} activity covers {length:.0f} ns of the {expected} ns window")
if failures:
    stop()


# a netlist read from Verilog takes brackets in an instance name for a bus, unless they are escaped; the
# bench's real variables are left out too, since the timing tool's VCD reader stops on some of their values
# (stoll) and no cell pin carries one
def escape_scopes(vcd, copy, escape):
    with open(vcd, "rb") as source, open(copy, "wb") as target:
        for line in source:
            if escape and line.lstrip().startswith(b"$scope"):
                line = line.replace(b"[", b"\\[").replace(b"]", b"\\]")
            target.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        for line in source:
            if not line.startswith(b"r"):
                target.write(line)


# standard-cell power of each window at the typical corner
def report(window):
    prefix = os.path.join(out, window)
    log = prefix + ".log"
    vcd = prefix + ".escaped.vcd"
    escape_scopes(vcds[window], vcd, bool(spef))
    code = openroad("verify/power_report.tcl", log, max(1, args.threads // 2), POWER_DEF=layout,
                    POWER_NETLIST=netlist, POWER_SDC=args.sdc, POWER_SPEF=spef,
                    POWER_SCOPE=SCOPE, POWER_VCD=vcd, POWER_OUT=prefix)
    os.remove(vcd)
    return window, code, prefix


results = {}
with ThreadPoolExecutor(len(WINDOWS)) as pool:
    for window, code, prefix in pool.map(report, WINDOWS):
        if code != 0 or not os.path.exists(prefix + ".instances.tsv"):
            fail(f"no {window} power report, see {prefix}.log")
            continue
        results[window] = prefix
if failures:
    stop()


def module_of(name):
    parts = name.split("/")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0] if len(parts) > 1 else FLOW_CELLS
    return parts[1].split(".")[-1]


power = {}
modules = {}
annotation = {}
for window, prefix in results.items():
    design = json.load(open(prefix + ".design.json"))
    text = open(prefix + ".log").read()
    match = re.search(r"^vcd\s+(\d+)\s*\nunannotated\s+(\d+)", text, re.M)
    if match:
        annotated, missing = int(match.group(1)), int(match.group(2))
        annotation[window] = annotated / max(1, annotated + missing)
    else:
        annotation[window] = 0.0
    if annotation[window] < 0.95:
        fail(f"the {window} activity reaches only {100 * annotation[window]:.1f}% of the pins")
    rows = [line.rstrip("\n").split("\t") for line in open(prefix + ".instances.tsv")]
    match = re.search(r"Found (\d+) unannotated drivers", text)
    if parasitics != "placement" and (not match or int(match.group(1)) > 0.01 * len(rows)):
        fail(f"the parasitics miss drivers of the layout: {match.group(0) if match else 'no annotation report'}")

    total = sum(design[group]["total"] for group in STANDARD_GROUPS)
    by_module = {}
    pad_nets = 0.0
    for name, master, internal, switching, leakage, clock in rows:
        internal, switching, leakage = float(internal), float(switching), float(leakage)
        if master.startswith("sg13g2_IOPadIn"):
            # an input pad drives its core net, which has no clock tree before the tree is built
            pad_nets += switching
            module, kind, value = "(input pad nets)", "clock", switching
        elif master.startswith(("sg13g2_IOPad", "RM_IHPSG13", "bondpad", "sg13g2_Corner")):
            continue
        else:
            module = module_of(name)
            value = internal + switching + leakage
            kind = "seq" if master.startswith(SEQUENTIAL) else "clock" if clock == "1" else "other"
            if kind == "clock" and module == FLOW_CELLS:
                module = "(clock tree)"
        entry = by_module.setdefault(module, dict.fromkeys(["seq", "clock", "other"], 0.0))
        entry[kind] += value
    power[window] = total + pad_nets
    modules[window] = by_module

    # the idle window has the gated branches still and capture writing
    if window == "idle":
        densities = {}
        for line in open(prefix + ".pins.tsv"):
            pin, density = line.split("\t")
            densities[pin] = float(density)
        for gate in GATED_CLOCKS:
            pin = f"{gate}/u_cell/GCLK"
            if pin not in densities:
                fail(f"no pin {pin} in the layout")
            elif densities[pin] > 0:
                fail(f"{pin} toggles in the idle window ({densities[pin]:.4g} per second)")
        for macro in CAPTURE:
            pin = f"{macro}/u_macro/A_ADDR[0]"
            if densities.get(pin, 0.0) == 0:
                fail(f"{pin} is still in the idle window, so capture is not running")

if set(power) != set(WINDOWS):
    stop()

# results
load_mw = 1e3 * power["load"]
idle_mw = 1e3 * power["idle"]
ratio = 100 * power["idle"] / power["load"] if power["load"] > 0 else float("inf")
if power["load"] <= 0:
    fail("no power in the full-load window")

lines = []
lines.append(f"layout {args.layout} (md5 {digest})")
lines.append(f"parasitics {source[parasitics]}")
lines.append("corner typ_1p20V_25C (standard cells, pads, macros)")
lines.append("standard cells: sequential, combinational and clock groups, with the core nets of the input pads")
for window in WINDOWS:
    lines.append(f"activity {window} {vcds[window]} ({100 * annotation[window]:.1f}% of pins)")
lines.append("")
lines.append(f"{'module':<28}{'load mW':>10}{'idle mW':>10}{'idle share':>12}{'idle regs':>11}{'idle clock':>12}")
names = sorted(set(modules["load"]) | set(modules["idle"]),
               key=lambda module: -sum(modules["idle"].get(module, {}).values()))
for module in names:
    load = sum(modules["load"].get(module, {}).values())
    idle_entry = modules["idle"].get(module, dict.fromkeys(["seq", "clock", "other"], 0.0))
    idle = sum(idle_entry.values())
    share = 100 * idle / power["idle"] if power["idle"] > 0 else 0.0
    lines.append(f"{module:<28}{1e3 * load:>10.3f}{1e3 * idle:>10.3f}{share:>11.1f}%"
                 f"{1e3 * idle_entry['seq']:>11.3f}{1e3 * idle_entry['clock']:>12.3f}")
lines.append("")
lines.append(f"full load  {load_mw:.3f} mW")
lines.append(f"idle       {idle_mw:.3f} mW")
lines.append(f"ratio      {ratio:.1f}% (limit {LIMIT_PCT:.0f}%)")
if ratio > LIMIT_PCT:
    fail(f"idle power is {ratio:.1f}% of full load, over {LIMIT_PCT:.0f}%")
summary = "\n".join(lines) + "\n"
open(os.path.join(out, "power_idle.rpt"), "w").write(summary)
print(summary, end="")

if failures:
    stop()
print("power-idle: PASS")
