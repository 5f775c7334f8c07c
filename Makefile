include tools/tools.mk

BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc
SDC_FILES := $(SDC) $(wildcard constraints/*.sdc)
NETLIST := $(BUILD)/synth/pinafore_chip.v

export FLOW_DIR := $(CURDIR)/flow
export RESULTS REPORTS THREADS SDC NETLIST
export RTL_FILES
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := $(SDC)

VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan scan power global_place stitch place timing cts route gds picture check-floorplan check-floorplan-refuses ci-flow clean-flow

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
scan: $(RESULTS)/2_scan.odb
power: $(RESULTS)/3_power.odb
global_place: $(RESULTS)/4_global_place.odb
stitch: $(RESULTS)/5_stitch.odb
place: $(RESULTS)/6_place.odb
timing: $(REPORTS)/place_timing.rpt

$(NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1
	python3 flow/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.rpt

# each stage starts from the database of the one before
$(RESULTS)/1_floorplan.odb: $(NETLIST) flow/libraries.tcl flow/scan_rules.tcl flow/floorplan.tcl flow/pad_ring.tcl
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(ROUTER) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_scan.odb: $(RESULTS)/1_floorplan.odb flow/scan_rules.tcl flow/scan_swap.tcl
	$(ROUTER) -log $(LOGS)/2_scan.log flow/scan_swap.tcl

$(RESULTS)/3_power.odb: $(RESULTS)/2_scan.odb flow/power.tcl
	$(ROUTER) -log $(LOGS)/3_power.log flow/power.tcl

$(RESULTS)/4_global_place.odb: $(RESULTS)/3_power.odb flow/global_place.tcl
	$(ROUTER) -log $(LOGS)/4_global_place.log flow/global_place.tcl

$(RESULTS)/5_stitch.odb: $(RESULTS)/4_global_place.odb flow/scan_rules.tcl flow/scan_stitch.tcl
	$(ROUTER) -log $(LOGS)/5_stitch.log flow/scan_stitch.tcl

$(RESULTS)/6_place.odb: $(RESULTS)/5_stitch.odb flow/detail_place.tcl
	$(ROUTER) -log $(LOGS)/6_place.log flow/detail_place.tcl

$(REPORTS)/place_timing.rpt: $(RESULTS)/6_place.odb flow/report_timing.tcl
	$(ROUTER) -log $(LOGS)/place_timing.log flow/report_timing.tcl

# later stages
cts route gds:
	@echo "$@: not built yet"; false

picture: doc/layout.png
doc/layout.png: $(RESULTS)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/6_place.def PICTURE=$@ $(VIEWER) flow/picture.tcl

check-floorplan: $(RESULTS)/6_place.odb
	python3 flow/check_floorplan.py --def $(RESULTS)/6_place.def --chains $(RESULTS)/scan_chains.txt

# the check must refuse a layout with a turned macro
check-floorplan-refuses: $(RESULTS)/6_place.odb
	python3 tests/flow/rotate_macro.py $(RESULTS)/6_place.def $(BUILD)/rotated.def
	! python3 flow/check_floorplan.py --def $(BUILD)/rotated.def

# synthesis through global placement and the scan chains, which leave no scan input open
MODES := func shift capture mbist

ci-flow: $(RESULTS)/5_stitch.odb
	status=0; for mode in $(MODES); do \
	  CHECK_DB=$(RESULTS)/5_stitch.odb CHECK_SDC=constraints/$$mode.sdc \
	    $(ROUTER) -log $(LOGS)/checks_$$mode.log flow/checks.tcl > /dev/null || status=1; \
	  python3 flow/check_log.py $(LOGS)/checks_$$mode.log || status=1; \
	done; \
	python3 flow/check_floorplan.py --def $(RESULTS)/5_stitch.def --chains $(RESULTS)/scan_chains.txt \
	  --global-placement || status=1; \
	test $$status = 0

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs
include mk/verify.mk
