# the six-bin derivative: revision B's sources with the derivative's patches, its synthesis and its layout
design = "derivative/pinafore6/design.json"

# a layout copied aside can be judged with -D layout=FOLDER
[vars]
layout = "build/pinafore6/flow"

[files]
synth = "$layout/synth/pinafore_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
