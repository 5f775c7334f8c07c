import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

# enable pins that the wrappers gate with test_mode, so that scan never reaches the array
GATED_PINS = re.compile(r"^[AB]_(MEN|BIST_EN|BIST_MEN)$")
CLOCK_PINS = re.compile(r"^[AB]_(BIST_)?CLK$")
PASSING_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d)_")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|filltap)|^sg13g2_IOPad|^bondpad|^sg13g2_Corner|^sg13g2_Filler")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = {"pins": pins, "class": kind.group(1) if kind else ""}
    return masters


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
        return {}, {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(0), re.M):
        components[name.replace("\\", "")] = master
    nets = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
        return components, {}
    for body in section.group(0).split(";")[:-1]:
        match = re.match(r"\s*(?:NETS\s+\d+\s*;)?\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        connections = body.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if not re.match(r"^-?\d", inst)]
        nets[match.group(1).replace("\\", "")] = pins
    return components, nets


masters = read_lef(arguments.lef)
components, nets = read_def(arguments.def_path)
if not nets:
    fail("no nets read")


def direction(inst, pin):
    if inst == "PIN":
        return "PORT"
    master = masters.get(components.get(inst, ""))
    if master is None:
        fail(f"{inst}: master {components.get(inst)} not in the LEF files")
        return "UNKNOWN"
    return master["pins"].get(pin, "UNKNOWN")


# net of every instance pin, and the loads and driver of every net
net_of = {}
for net, pins in nets.items():
    for inst, pin in pins:
        net_of[(inst, pin)] = net


def driver(net):
    for inst, pin in nets.get(net, []):
        if direction(inst, pin) == "OUTPUT":
            return inst, pin
    return None


def loads(net):
    return [(inst, pin) for inst, pin in nets.get(net, []) if direction(inst, pin) == "INPUT"]


def observed(net, wrapper, seen=None):
    # a net is observed by a compaction input on it, or by the chain buffer on it whose output is observed
    seen = seen or set()
    if net in seen:
        return False
    seen.add(net)
    for inst, pin in loads(net):
        if inst.startswith(wrapper + "/u_observe/"):
            return True
    for inst, pin in loads(net):
        if inst.startswith(wrapper + "/observe_chain_"):
            output = net_of.get((inst, "X"))
            if output and observed(output, wrapper, seen):
                return True
    return False


macros = sorted(name for name, master in components.items()
                if master in masters and masters[master]["class"] == "BLOCK")
if not macros:
    fail("no macros in the layout")

counts = {"observed": 0, "gated": 0}
for macro in macros:
    wrapper = re.sub(r"/u_macro$", "", macro)
    master = masters[components[macro]]
    for pin, pin_direction in sorted(master["pins"].items()):
        if pin_direction != "INPUT" or CLOCK_PINS.match(pin):
            continue
        net = net_of.get((macro, pin))
        if net is None:
            fail(f"{macro}/{pin}: not connected")
            continue
        if observed(net, wrapper):
            counts["observed"] += 1
            continue
        source = driver(net)
        gate = components.get(source[0], "") if source else ""
        if GATED_PINS.match(pin) and source and source[0].startswith(wrapper + "/") and not PASSING_CELLS.match(gate):
            inputs = [net_of.get((source[0], gate_pin)) for gate_pin, kind in masters[gate]["pins"].items()
                      if kind == "INPUT"]
            if any(input_net and observed(input_net, wrapper) for input_net in inputs):
                counts["gated"] += 1
                continue
        fail(f"{macro}/{pin}: net {net}, driven by {source[0] if source else 'nothing'} ({gate or '-'}), "
             f"lies behind every compaction input")

# every cell serves the function: no logic cell whose outputs drive nothing
idle = []
for inst, master_name in components.items():
    master = masters.get(master_name)
    if master is None or master["class"] == "BLOCK" or PHYSICAL_CELLS.match(master_name):
        continue
    outputs = [pin for pin, kind in master["pins"].items() if kind == "OUTPUT"]
    if outputs and not any(loads(net_of[(inst, pin)]) or any(other == "PIN" for other, _ in nets[net_of[(inst, pin)]])
                           for pin in outputs if (inst, pin) in net_of):
        idle.append(inst)
for inst in sorted(idle)[:20]:
    fail(f"{inst} ({components[inst]}): no output drives a load")
if len(idle) > 20:
    fail(f"{len(idle) - 20} more cells whose outputs drive nothing")

print(f"macro inputs: {counts['observed']} pins observed in scan, {counts['gated']} enable pins behind a "
      f"test_mode gate, {len(macros)} macros")
if failures:
    print(f"observation check: {len(failures)} failures")
    sys.exit(1)
print("observation check: pass")
