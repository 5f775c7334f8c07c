# threads for every tool run; the machine is shared
THREADS ?= 8

# synthesis: tools/synth.tcl reads SYNTH_DIR, SYNTH_SDC, RTL_FILES and THREADS from the environment
SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl

# placement and routing: runs one OpenROAD script of flow/
ROUTER = laypnr -threads $(THREADS) -no_splash -exit

# the router's own per-net layer range, for the ECO's layer separation (flow/eco/route.tcl sources it)
ECO_LAYERS_HOOK = tools/eco_net_layers.tcl

# simulation, and of netlists with the kit's cell models and no timing
SIMULATE = poppy sim
SIMULATE_NETLIST = poppy sim -nospecify --threads 4
SIMULATE_NETLIST_SERIAL = poppy sim -nospecify --threads 1

# equivalence: reference, libraries and job in OUT, then the proof (tools/prove.sh OUT NETLIST SYNTH_DIR RTL..)
PROVE = bash tools/prove.sh

# equivalence of a wrapper with a release's RTL, test_mode low (tools/prove_release.sh OUT COMMIT WRAPPER RTL..)
PROVE_RELEASE = bash tools/prove_release.sh

# clock tree: the builder's own bound on skew, which it otherwise trades for slack
export CTS_EXTRA_ARGS = -max_skew 0.25

# synthesis of the logic top at another bin count (tools/synth_bins.tcl reads DOPPLER_BINS too)
SYNTHESIZE_BINS = TMPDIR=/tmp gatesyn tools/synth_bins.tcl

# unit benches: $(call UNIT_BENCH,LIST,TOP,SOURCES,LIBRARIES,PARAMETERS) builds and runs one bench, with the
# paths of the file list, if one is given, relative to the list; LIBRARIES hold cell models that are only
# searched, and PARAMETERS are NAME=VALUE of the top
UNIT_BENCH = poppy sim --threads 4 $(if $(1),-F $(1)) --top $(2) $(3) $(addprefix -v ,$(4)) $(addprefix -G ,$(5))
