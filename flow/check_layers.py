import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
parser.add_argument("--cuts", nargs="+", default=["Cont", "Via1", "Via2", "Via3", "Via4"])
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# layers of every via that a wire can name: the technology's and the DEF's own
via_layers = {}
for path in arguments.lef:
    for name, body in re.findall(r"^via\s+(\S+)[^\n]*\n(.*?)^\s*end\s+\1\b", read(path), re.S | re.M | re.I):
        via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)

text = read(arguments.def_file)
vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
if vias:
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", vias.group(1), re.S | re.M):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers:
            via_layers[name] = list(layers.groups())
        else:
            via_layers[name] = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body)
if not via_layers:
    fail("no via definitions in the LEF files or the DEF")

nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
if not nets:
    fail(f"{arguments.def_file} has no NETS section")

allowed = set(arguments.layers) | set(arguments.cuts)
routing_token = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(\S+)|\bNEW\s+(\S+)")
keywords = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}
orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

checked = 0
wires = 0
via_count = 0
outside = {}
for entry in re.findall(r"^\s*-\s+(.*?);\s*$", nets.group(2), re.S | re.M):
    name = entry.split()[0]
    use = re.search(r"\+\s*USE\s+(\w+)", entry)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    checked += 1
    routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", entry, re.S)
    if not routing:
        continue
    # each segment: a layer, then points, vias and patches until the next NEW
    for segment in re.split(r"\bNEW\b", re.sub(r"^\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)", "", routing.group(0))):
        segment = re.sub(r"\+\s*(SHAPE|MASK)\s+\S+", "", segment)
        segment = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", segment)[0]
        segment = re.sub(r"\([^)]*\)", " ", segment)
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        wires += 1
        used = [layer]
        for token in tokens[1:]:
            if token in keywords or token in orients or re.fullmatch(r"-?\d+", token):
                continue
            if token not in via_layers:
                fail(f"net {name}: via {token} is not defined in the LEF files or the DEF")
            via_count += 1
            used += via_layers[token]
        for layer_name in used:
            if layer_name not in allowed:
                outside.setdefault(layer_name, []).append(name)

if checked == 0:
    fail("no signal or clock nets in the DEF")
if int(nets.group(1)) < checked:
    fail(f"NETS declares {nets.group(1)} nets and holds {checked} signal nets")
print(f"signal and clock nets: {checked}, wire segments {wires}, vias {via_count}, "
      f"allowed {' '.join(arguments.layers)} and {' '.join(arguments.cuts)}")
if outside:
    for layer_name, names in sorted(outside.items()):
        unique = sorted(set(names))
        print(f"FAIL {len(unique)} nets use {layer_name}: {' '.join(unique[:10])}")
    sys.exit(1)
print("core signal layers: pass")
