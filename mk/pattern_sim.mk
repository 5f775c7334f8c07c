PATTERN_STIL := $(BUILD)/patterns/patterns.stil
PATTERN_FAULTS := $(BUILD)/patterns/faults.txt
PATTERN_CHAINS := $(BUILD)/handoff/chains
PATTERN_OUT := $(BUILD)/patterns-sim
INJECT_JOBS ?= 8
PATTERN_ARGS := --stil $(PATTERN_STIL) --netlist $(BUILD)/final.v --chains $(PATTERN_CHAINS)
export SIMULATE_NETLIST SIMULATE_NETLIST_SERIAL

.PHONY: patterns-sim patterns-refuses patterns-inject

patterns-sim: $(BUILD)/final.v $(PATTERN_STIL)
	python3 verify/patterns_sim.py $(PATTERN_ARGS) --out $(PATTERN_OUT)/all $(if $(PATTERN_LAST),--last-pattern $(PATTERN_LAST))

# a flipped expected bit, a broken chain and a malformed file must each be refused
patterns-refuses: $(BUILD)/final.v $(PATTERN_STIL)
	python3 verify/patterns_sim.py $(PATTERN_ARGS) --out $(PATTERN_OUT)/flipped --refuse flip
	python3 verify/patterns_sim.py $(PATTERN_ARGS) --out $(PATTERN_OUT)/broken --refuse chain
	python3 verify/patterns_sim.py $(PATTERN_ARGS) --out $(PATTERN_OUT)/short --refuse length
	python3 verify/patterns_sim.py $(PATTERN_ARGS) --out $(PATTERN_OUT)/undefined --refuse wfc

patterns-inject: $(BUILD)/final.v $(PATTERN_STIL) $(PATTERN_FAULTS)
	python3 verify/inject_faults.py $(PATTERN_ARGS) --faults $(PATTERN_FAULTS) --out $(PATTERN_OUT)/inject --jobs $(INJECT_JOBS)
