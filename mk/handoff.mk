HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture mbist

# the flow's own layout, or with LAYOUT=FOLDER a copy of one (final.def, final.gds, final.v,
# scan_chains.txt and results/11_fill.odb), which make then takes as it is
ifdef LAYOUT
HANDOFF_DB := $(LAYOUT)/results/11_fill.odb
HANDOFF_DEF := $(LAYOUT)/final.def
HANDOFF_GDS := $(LAYOUT)/final.gds
HANDOFF_NETLIST := $(LAYOUT)/final.v
HANDOFF_CHAINS := $(LAYOUT)/scan_chains.txt
else
HANDOFF_DB := $(RESULTS)/11_fill.odb
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_NETLIST := $(FINAL_NETLIST)
HANDOFF_CHAINS := $(RESULTS)/scan_chains.txt

ifndef ECO_LAYOUT
$(HANDOFF_CHAINS): $(RESULTS)/5_stitch.odb
	test -s $@
endif
endif

# revision B hands off its own capture-mode constraints
CAPTURE_SDC ?= constraints/capture.sdc

HANDOFF_SCRIPTS := flow/extract.tcl flow/handoff.tcl flow/chain_definitions.tcl flow/handoff_netlist.tcl flow/handoff_annotation.tcl \
  flow/check_handoff.py

.PHONY: handoff-refuses

# SPEF and Liberty of each corner in sessions of their own, the LEF with the slow one, then the copies,
# the chain definitions and last the cross-checks of all views
# written once for a layout, so that checks and the pattern set that read the views while others run
# never see them rewritten
handoff: $(HANDOFF_WORK)/views.done

$(HANDOFF_WORK)/views.done: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) $(SDC_FILES) $(CAPTURE_SDC) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK) $(LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(HANDOFF_DB) EXTRACT_SPEF=$(HANDOFF)/pinafore_chip_$$corner.spef \
	    EXTRACT_WORK=$(HANDOFF_WORK) $(ROUTER) -log $(LOGS)/handoff_extract_$$corner.log flow/extract.tcl > /dev/null || exit 1; \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
	    $(ROUTER) -log $(LOGS)/handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF)/pinafore_chip.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF)/pinafore_chip.v
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp $(CAPTURE_SDC) $(HANDOFF)/constraints/capture.sdc
	CHAIN_DB=$(HANDOFF_DB) CHAIN_LIST=$(HANDOFF_CHAINS) CHAIN_SDC=constraints/func.sdc CHAIN_DIR=$(HANDOFF)/chains \
	  $(ROUTER) -log $(LOGS)/handoff_chains.log flow/chain_definitions.tcl > /dev/null
	grep "^chain " $(LOGS)/handoff_chains.log
	python3 flow/check_handoff.py --views $(HANDOFF) --work $(HANDOFF_WORK) --def $(HANDOFF_DEF) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --router "$(ROUTER)"
	touch $@

# the cross-check must refuse a Liberty view that lacks one pin, and the chain definitions a list out of order
handoff-refuses: handoff
	python3 tests/flow/bad_handoff_views.py --liberty $(HANDOFF)/pinafore_chip_slow.lib --chains $(HANDOFF_CHAINS) \
	  --out $(HANDOFF_WORK)/bad
	! python3 flow/check_handoff.py --views $(HANDOFF) --work $(HANDOFF_WORK)/bad --checks pins \
	  --liberty $(HANDOFF_WORK)/bad/pinafore_chip_slow.lib
	! CHAIN_DB=$(HANDOFF_DB) CHAIN_LIST=$(HANDOFF_WORK)/bad/scan_chains.txt CHAIN_SDC=constraints/func.sdc \
	  CHAIN_DIR=$(HANDOFF_WORK)/bad/chains $(ROUTER) -log $(LOGS)/handoff_bad_chains.log flow/chain_definitions.tcl > /dev/null
	grep "^FAIL" $(LOGS)/handoff_bad_chains.log
