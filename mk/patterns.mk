# stuck-at patterns of the final netlist, made by the project's own engine in atpg/
PATTERNS := $(BUILD)/patterns
ATPG_DIR := $(BUILD)/atpg
ATPG := $(ATPG_DIR)/bin/atpg
ATPG_SOURCES := $(wildcard atpg/*.cpp atpg/*.h)
ATPG_SETTINGS := atpg/pinafore.cfg
ATPG_CHAINS := $(foreach chain,0 1 2 3 4 5 6 7,$(HANDOFF)/chains/chain_$(chain).txt)
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
# scan_en may change up to 16 ns after the capture edge, as the capture constraints allow
ATPG_FLAGS ?= --scan-enable-window 0 16

.PHONY: patterns-engine patterns-atpg

patterns-engine: $(ATPG)

$(ATPG): $(ATPG_SOURCES)
	mkdir -p $(ATPG_DIR)/bin
	g++ -std=c++17 -O2 -pthread -o $@ $(filter %.cpp,$(ATPG_SOURCES)) -lcadical

# the chain definitions come from make handoff
$(ATPG_CHAINS):
	test -s $@

patterns-atpg: $(ATPG) $(ATPG_SETTINGS) $(FINAL_NETLIST) $(ATPG_CHAINS)
	$(ATPG) --settings $(ATPG_SETTINGS) --netlist $(FINAL_NETLIST) $(addprefix --chains ,$(ATPG_CHAINS)) \
	  --out $(PATTERNS) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) $(ATPG_FLAGS)
	mkdir -p $(HANDOFF)/patterns
	cp $(PATTERNS)/patterns.stil $(HANDOFF)/patterns/

.PHONY: patterns

# the whole pattern set: generation, the event simulation of every pattern, the refusals, the
# fault injection and the known-answer cases
patterns:
	$(MAKE) patterns-atpg
	$(MAKE) -k patterns-sim patterns-refuses patterns-inject patterns-cases
