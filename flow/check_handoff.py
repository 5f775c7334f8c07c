import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--router", help="command that runs an OpenROAD script")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--liberty", nargs="+", help="Liberty files in place of the views' own")
parser.add_argument("--checks", nargs="+", default=["views", "netlist", "annotation", "pins"],
                    choices=["views", "netlist", "annotation", "pins"])
arguments = parser.parse_args()

TOP = "pinafore_chip"
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None


def plain(name):
    return name.replace("\\", "")


def run_router(script, log, **variables):
    if not arguments.router:
        fail(f"no --router to run {script}")
        return False
    environment = dict(os.environ, **variables)
    command = shlex.split(arguments.router) + ["-log", log, script]
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{script} stopped with {result.returncode}, see {log}")
        return False
    return True


# structural netlist: ports, wires, assignments and instances, each set compared without regard to order
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
            statement = []
        else:
            statement.append(plain(token) if token.startswith("\\") else token)
    if statement:
        yield statement


def expression(tokens):
    return "".join(tokens)


netlists = {}


def read_netlist(path):
    if path not in netlists:
        netlists[path] = parse_netlist(path)
    return netlists[path]


def parse_netlist(path):
    text = read(path)
    if text is None:
        return None
    netlist = {"ports": {}, "wires": set(), "assigns": set(), "instances": {}, "order": []}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if module is not None:
                fail(f"{path} holds more than one module")
                return None
            module = statement[1]
            netlist["order"] = [token for token in statement[2:] if token not in ("(", ")", ",")]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in [token for token in rest if token != ","]:
                if head == "wire":
                    netlist["wires"].add((name, width))
                else:
                    netlist["ports"][name] = (head, width)
        elif head == "assign":
            equal = statement.index("=")
            netlist["assigns"].add((expression(statement[1:equal]), expression(statement[equal + 1:])))
        else:
            master, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-1] != ")":
                fail(f"{path}: unread statement {' '.join(statement[:6])}")
                continue
            body = statement[3:-1]
            pins = {}
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"{path}: unread connection of {name}")
                    break
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression(body[index + 3:end])
                index = end + 1
            if name in netlist["instances"]:
                fail(f"{path}: instance {name} twice")
            netlist["instances"][name] = (master, tuple(sorted(pins.items())))
    if module != TOP:
        fail(f"{path} holds module {module}, not {TOP}")
        return None
    return netlist


def check_views():
    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    expected += [f"{TOP}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    expected += [f"chains/chain_{chain}.txt" for chain in range(arguments.chains)]
    sources = []
    for mode in arguments.modes:
        expected.append(f"constraints/{mode}.sdc")
        text = read(os.path.join(arguments.views, "constraints", f"{mode}.sdc")) or ""
        sources += re.findall(r"^\s*source\s+(\S+)", text, re.M)
    expected += sorted(set(sources))
    missing = [name for name in expected if not os.path.isfile(os.path.join(arguments.views, name))
               or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    for name in missing:
        fail(f"view {name} is missing or empty")
    print(f"views: {len(expected) - len(missing)} of {len(expected)} files present")


def check_netlist():
    signed = os.path.join(arguments.work, "signoff_netlist.v")
    if not arguments.def_file:
        fail("no --def for the netlist that sign-off reads")
        return
    if not run_router("flow/handoff_netlist.tcl", os.path.join(arguments.work, "signoff_netlist.log"),
                      CHECK_CORNER=arguments.corners[0], CHECK_DEF=arguments.def_file, CHECK_NETLIST=signed):
        return
    handed = read_netlist(os.path.join(arguments.views, f"{TOP}.v"))
    reference = read_netlist(signed)
    if handed is None or reference is None:
        return
    for part in ("ports", "wires", "assigns", "instances"):
        ours, theirs = handed[part], reference[part]
        if ours == theirs:
            continue
        if isinstance(ours, dict):
            extra = sorted(set(ours.items()) - set(theirs.items()))
            lacking = sorted(set(theirs.items()) - set(ours.items()))
        else:
            extra = sorted(ours - theirs)
            lacking = sorted(theirs - ours)
        names = sorted({str(item[0]) for item in extra + lacking})
        fail(f"netlist {part}: {len(extra)} only in the hand-off netlist, {len(lacking)} only in the one "
             f"written from the DEF, among them {', '.join(names[:3])}")
    if sorted(handed["order"]) != sorted(reference["order"]):
        fail("netlist port lists differ")
    print(f"netlist: {len(handed['instances'])} instances, {len(handed['wires'])} wires, "
          f"{len(handed['ports'])} ports against {len(reference['instances'])}, {len(reference['wires'])} "
          f"and {len(reference['ports'])} written from {arguments.def_file}")


def routed_nets(path):
    text = read(path)
    if text is None:
        return None
    routed = set()
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            fail(f"{path} has no {section} section")
            return None
        for net in re.split(r"^\s*-\s+", body.group(1), flags=re.M)[1:]:
            name = net.split(None, 1)[0]
            if re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD)\b", net):
                routed.add(plain(name))
    return routed


def spef_figures(path):
    text = read(path)
    if text is None:
        return None
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS", 1)[0], re.M))
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)", text, re.M)
    if not unit:
        fail(f"{path} has no C_UNIT")
        return None
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3)
    nets = {}
    ports = set()
    for block in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        head = block.split(None, 2)
        name = plain(names.get(head[0], head[0]))
        nets[name] = float(head[1]) * scale
        connections = block.split("*CAP", 1)[0]
        if re.search(r"^\*P\s", connections, re.M):
            ports.add(name)
    return nets, ports


def check_annotation():
    if not arguments.def_file:
        fail("no --def for the layout's wires")
        return
    routed = routed_nets(arguments.def_file)
    if routed is None:
        return
    for corner in arguments.corners:
        spef = os.path.join(arguments.views, f"{TOP}_{corner}.spef")
        report = os.path.join(arguments.work, f"annotation_{corner}.rpt")
        if not run_router("flow/handoff_annotation.tcl", os.path.join(arguments.work, f"annotation_{corner}.log"),
                          CHECK_CORNER=corner, CHECK_NETLIST=os.path.join(arguments.views, f"{TOP}.v"),
                          CHECK_SPEF=spef, CHECK_REPORT=report):
            continue
        text = read(report)
        figures = spef_figures(spef)
        if text is None or figures is None:
            continue
        counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
        total = re.search(r"^nets (\d+)$", text, re.M)
        if len(counts) != 2 or not total:
            fail(f"{report} lacks the driver counts")
            continue
        listed = re.findall(r"^net (\S+) (\S+)$", text, re.M)
        if len(listed) != sum(int(count) for count, _ in counts):
            fail(f"{report}: {len(listed)} drivers listed against the counts {counts}")
        wired = [(pin, net) for pin, net in listed if plain(net) in routed]
        for pin, net in wired:
            fail(f"{corner}: driver {pin} on net {net} has wires but no parasitics")
        nets, ports = figures
        pads = [nets[name] for name in ports]
        print(f"annotation {corner}: {len(nets)} nets in the SPEF, {total.group(1)} in the netlist, "
              f"{len(routed)} with wires in the DEF; "
              f"{counts[0][0]} drivers unannotated and {counts[1][0]} in part, {len(wired)} of them on wired nets; "
              f"total {sum(nets.values()):.2f} pF, {len(pads)} pad nets "
              f"{min(pads, default=0) * 1e3:.1f} to {max(pads, default=0) * 1e3:.1f} fF")


# pins of the views: names, directions, buses and supplies
def netlist_pins(path):
    netlist = read_netlist(path)
    if netlist is None:
        return None
    ports = netlist["ports"]
    return {"signals": bits(ports), "buses": {name: width for name, (_, width) in ports.items() if width},
            "supplies": {}}


def bits(ports):
    result = {}
    for name, (direction, width) in ports.items():
        if width is None:
            result[name] = direction
        else:
            low, high = sorted(width)
            for index in range(low, high + 1):
                result[f"{name}[{index}]"] = direction
    return result


def lef_pins(path):
    text = read(path)
    if text is None:
        return None
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no macro {TOP}")
        return None
    signals, supplies, indices = {}, {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
            continue
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
            continue
        signals[name] = direction.group(1).lower()
        bit = re.match(r"^(.*)\[(\d+)\]$", name)
        if bit:
            indices.setdefault(bit.group(1), []).append(int(bit.group(2)))
    buses = {name: (max(found), min(found)) for name, found in indices.items()}
    for name, found in indices.items():
        if len(found) != max(found) - min(found) + 1:
            fail(f"{path}: bus {name} has gaps")
    return {"signals": signals, "buses": buses, "supplies": supplies}


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.$\[\]:!+\-*/]+|[(){};:,]')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1]["attributes"][token] = " ".join(value)
            continue
        if following == "(":
            end = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            index += 1
            continue
        raise ValueError(f"unread token {token!r}")
    return root


def liberty_pins(path):
    text = read(path)
    if text is None:
        return None
    try:
        root = liberty_groups(text)
    except (ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
        return None
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
        return None
    library = libraries[0]
    types = {group["args"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [TOP]]
    if len(cells) != 1:
        fail(f"{path} has no single cell {TOP}")
        return None
    signals, supplies, buses = {}, {}, {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            kind = group["attributes"].get("pg_type", "")
            supplies[group["args"][0]] = "power" if "power" in kind else "ground" if "ground" in kind else kind
        elif group["kind"] == "pin":
            signals[group["args"][0]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            name = group["args"][0]
            kind = types.get(group["attributes"].get("bus_type"))
            if not kind:
                fail(f"{path}: bus {name} has no type")
                continue
            buses[name] = (int(kind["bit_from"]), int(kind["bit_to"]))
            for member in group["groups"]:
                if member["kind"] == "pin":
                    signals[member["args"][0]] = member["attributes"].get("direction", group["attributes"].get("direction"))
    return {"signals": signals, "buses": buses, "supplies": supplies}


def compare(label, ours, theirs, what):
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours:
            fail(f"{label}: {what} {name} is missing")
        elif name not in theirs:
            fail(f"{label}: {what} {name} is extra")
        elif ours[name] != theirs[name]:
            fail(f"{label}: {what} {name} is {ours[name]}, against {theirs[name]}")


def check_pins():
    netlist = netlist_pins(os.path.join(arguments.views, f"{TOP}.v"))
    lef = lef_pins(os.path.join(arguments.views, f"{TOP}.lef"))
    libraries = arguments.liberty or [os.path.join(arguments.views, f"{TOP}_{corner}.lib") for corner in arguments.corners]
    if netlist is None or lef is None:
        return
    if not netlist["signals"]:
        fail("the netlist has no ports")
        return
    compare("LEF against the netlist", lef["signals"], netlist["signals"], "pin")
    compare("LEF against the netlist", lef["buses"], netlist["buses"], "bus")
    for path in libraries:
        liberty = liberty_pins(path)
        if liberty is None:
            continue
        label = f"{os.path.basename(path)} against the netlist"
        compare(label, liberty["signals"], netlist["signals"], "pin")
        compare(label, liberty["buses"], netlist["buses"], "bus")
        compare(f"{os.path.basename(path)} against the LEF", liberty["supplies"], lef["supplies"], "supply")
    print(f"pins: {len(netlist['signals'])} signal pins in {len(netlist['buses'])} buses and "
          f"{len(netlist['signals']) - sum(abs(a - b) + 1 for a, b in netlist['buses'].values())} single ports, "
          f"{len(lef['supplies'])} supplies, in the LEF and {len(libraries)} Liberty files")


os.makedirs(arguments.work, exist_ok=True)
for check in arguments.checks:
    {"views": check_views, "netlist": check_netlist, "annotation": check_annotation, "pins": check_pins}[check]()
if failures:
    print(f"hand-off views: {len(failures)} mismatches")
    sys.exit(1)
print("hand-off views: pass")
