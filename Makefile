include tools/tools.mk

# the level that the flow builds: the four-bin chip (pinafore) unless a level's own make file calls this one
# with LEVEL, BUILD, RTL_FILES and MODE_SDC_DIR of its own (mk/pinafore6.mk)
LEVEL ?= pinafore
BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc
# each mode's constraints: MODE_SDC_DIR/MODE.sdc
MODE_SDC_DIR ?= constraints
SDC_FILES := $(SDC) $(wildcard constraints/*.sdc) $(wildcard $(MODE_SDC_DIR)/*.sdc)
NETLIST := $(BUILD)/synth/pinafore_chip.v

export FLOW_DIR := $(CURDIR)/flow
export RESULTS REPORTS THREADS SDC NETLIST LEVEL
export RTL_FILES
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := $(SDC)

VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan scan observe power global_place stitch place timing cts macro_hold modes global_route detail_route clock_pad route eco fill gds handoff \
  clock-reports signoff signoff-release signoff-checks signoff-slack signoff-scripts check-scripts-refuse picture check-floorplan check-floorplan-refuses ci-flow \
  clean-flow

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
scan: $(RESULTS)/2_scan.odb
observe: $(RESULTS)/2_observe.odb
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
$(RESULTS)/1_floorplan.odb: $(NETLIST) flow/libraries.tcl flow/scan_rules.tcl flow/floorplan.tcl flow/pad_ring.tcl flow/levels/$(LEVEL).tcl
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(ROUTER) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_scan.odb: $(RESULTS)/1_floorplan.odb flow/scan_rules.tcl flow/scan_swap.tcl
	$(ROUTER) -log $(LOGS)/2_scan.log flow/scan_swap.tcl

# the macro inputs and the compaction taps that observe them, on nets of their own
$(RESULTS)/2_observe.odb: $(RESULTS)/2_scan.odb flow/macro_inputs.tcl
	$(ROUTER) -log $(LOGS)/2_observe.log flow/macro_inputs.tcl

$(RESULTS)/3_power.odb: $(RESULTS)/2_observe.odb flow/power.tcl
	$(ROUTER) -log $(LOGS)/3_power.log flow/power.tcl

$(RESULTS)/4_global_place.odb: $(RESULTS)/3_power.odb flow/global_place.tcl
	$(ROUTER) -log $(LOGS)/4_global_place.log flow/global_place.tcl

$(RESULTS)/5_stitch.odb: $(RESULTS)/4_global_place.odb flow/scan_rules.tcl flow/scan_stitch.tcl
	$(ROUTER) -log $(LOGS)/5_stitch.log flow/scan_stitch.tcl

$(RESULTS)/6_place.odb: $(RESULTS)/5_stitch.odb flow/detail_place.tcl
	$(ROUTER) -log $(LOGS)/6_place.log flow/detail_place.tcl

$(REPORTS)/place_timing.rpt: $(RESULTS)/6_place.odb flow/report_timing.tcl
	$(ROUTER) -log $(LOGS)/place_timing.log flow/report_timing.tcl

FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
FINAL_NETLIST := $(BUILD)/final.v
export FINAL_DEF FINAL_NETLIST

cts: $(RESULTS)/7_cts.odb
macro_hold: $(RESULTS)/7_macro_hold.odb
modes: $(RESULTS)/7_modes.odb
global_route: $(RESULTS)/8_global_route.odb
detail_route: $(RESULTS)/9_route.odb
eco: $(RESULTS)/10_eco.odb
route: $(RESULTS)/10_eco.odb
clock_pad: $(RESULTS)/10_clock_pad.odb
fill: $(RESULTS)/11_fill.odb
gds: $(FINAL_GDS)

$(RESULTS)/7_cts.odb: $(RESULTS)/6_place.odb flow/cts.tcl
	$(ROUTER) -log $(LOGS)/7_cts.log flow/cts.tcl

# scan_en is timed in capture mode, and its hold is met by a chain of delay cells behind the pad, checked at
# both corners on the built tree before any other hold repair; SCAN_ENABLE_CELLS=0 leaves the chain out
SCAN_ENABLE_CELLS ?= 6
SCAN_ENABLE_CELL := sg13g2_dlygate4sd3_1
SCAN_ENABLE_HOLD_MIN := 0.1
ifeq ($(SCAN_ENABLE_CELLS),0)
CLOCKED_DB := $(RESULTS)/7_cts.odb
else
CLOCKED_DB := $(RESULTS)/7_scan_enable.odb
endif

$(RESULTS)/7_scan_enable.odb: $(RESULTS)/7_cts.odb flow/scan_enable.tcl flow/scan_enable_hold.tcl flow/eco/common.tcl $(SDC_FILES)
	SCAN_ENABLE_CELL=$(SCAN_ENABLE_CELL) SCAN_ENABLE_CELLS=$(SCAN_ENABLE_CELLS) SCAN_ENABLE_DB_IN=$< SCAN_ENABLE_DB_OUT=$@.new.odb \
	  $(ROUTER) -log $(LOGS)/7_scan_enable.log flow/scan_enable.tcl > /dev/null
	grep "^scan enable" $(LOGS)/7_scan_enable.log
	for corner in fast slow; do \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DB=$@.new.odb SCAN_ENABLE_SDC=$(MODE_SDC_DIR)/capture.sdc \
	    SCAN_ENABLE_HOLD_MIN=$(SCAN_ENABLE_HOLD_MIN) $(ROUTER) -log $(LOGS)/7_scan_enable_$$corner.log \
	    flow/scan_enable_hold.tcl > /dev/null || { grep "scan enable" $(LOGS)/7_scan_enable_$$corner.log; exit 1; }; \
	  grep "^scan enable $$corner" $(LOGS)/7_scan_enable_$$corner.log; \
	done
	mv $@.new.def $(basename $@).def
	mv $@.new.odb $@

# each mode in turn, function last
REPAIR_MODES := shift capture mbist func

# hold into the macros, padded ahead of the taps in every mode before any other hold repair
$(RESULTS)/7_macro_hold.odb: $(CLOCKED_DB) flow/macro_hold.tcl $(SDC_FILES)
	cp $< $@
	for mode in $(REPAIR_MODES); do \
	  MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE_DB_IN=$@ MODE_DB_OUT=$@ \
	    $(ROUTER) -log $(LOGS)/7_macro_hold_$$mode.log flow/macro_hold.tcl > /dev/null || exit 1; \
	  grep "^macro hold $$mode:.*added" $(LOGS)/7_macro_hold_$$mode.log; \
	done

$(RESULTS)/7_modes.odb: $(RESULTS)/7_macro_hold.odb flow/repair_mode.tcl $(SDC_FILES)
	cp $< $@
	for mode in $(REPAIR_MODES); do \
	  MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE_DB_IN=$@ MODE_DB_OUT=$@ \
	    $(ROUTER) -log $(LOGS)/7_mode_$$mode.log flow/repair_mode.tcl > /dev/null || exit 1; \
	done

$(RESULTS)/8_global_route.odb: $(RESULTS)/7_modes.odb flow/global_route.tcl flow/levels/$(LEVEL).tcl
	$(ROUTER) -log $(LOGS)/8_global_route.log flow/global_route.tcl

$(RESULTS)/9_route.odb: $(RESULTS)/8_global_route.odb flow/detail_route.tcl
	$(ROUTER) -log $(LOGS)/9_route.log flow/detail_route.tcl

# a buffer as the clock pad's one load, on the routed database
$(RESULTS)/10_clock_pad.odb: $(RESULTS)/9_route.odb flow/clock_pad.tcl
	$(ROUTER) -log $(LOGS)/10_clock_pad.log flow/clock_pad.tcl
	grep "^clock pad:" $(LOGS)/10_clock_pad.log

# the last violations of every mode on the routed database, twice round
ECO_MODES := func shift capture mbist func shift capture mbist

$(RESULTS)/10_eco.odb: $(RESULTS)/10_clock_pad.odb flow/extract.tcl flow/eco.tcl $(SDC_FILES)
	cp $< $@
	round=0; for mode in $(ECO_MODES); do \
	  round=$$((round + 1)); \
	  for corner in slow fast; do \
	    EXTRACT_CORNER=$$corner EXTRACT_DB=$@ EXTRACT_SPEF=$(RESULTS)/10_eco_$$corner.spef EXTRACT_WORK=$(RESULTS) \
	      $(ROUTER) -log $(LOGS)/10_eco_$${round}_extract_$$corner.log flow/extract.tcl > /dev/null || exit 1; \
	  done; \
	  ECO_SPEF_SLOW=$(RESULTS)/10_eco_slow.spef ECO_SPEF_FAST=$(RESULTS)/10_eco_fast.spef \
	  ECO_MODE=$$mode ECO_SDC=$(MODE_SDC_DIR)/$$mode.sdc ECO_DB_IN=$@ ECO_DB_OUT=$@ \
	    $(ROUTER) -log $(LOGS)/10_eco_$${round}_$$mode.log flow/eco.tcl > /dev/null || exit 1; \
	  grep "^eco $$mode:" $(LOGS)/10_eco_$${round}_$$mode.log; \
	done

$(RESULTS)/11_fill.odb: $(RESULTS)/10_eco.odb flow/fill.tcl
	$(ROUTER) -log $(LOGS)/11_fill.log flow/fill.tcl

$(FINAL_DEF) $(FINAL_NETLIST): $(RESULTS)/11_fill.odb
	test -s $@

# the GDS: the kit's cell layouts, the seal ring and metal fill merged onto the routed DEF
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIZE = $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(FINAL_DEF))

$(BUILD)/sealring.gds: $(FINAL_DEF)
	set -- $(DIE_SIZE); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 -rd output=$(CURDIR)/$@ \
	  > $(LOGS)/sealring.log 2>&1
	test -s $@

$(FINAL_GDS): $(FINAL_DEF) $(BUILD)/sealring.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --seal $(BUILD)/sealring.gds --out $@ > $(LOGS)/gds.log 2>&1

include mk/handoff.mk

# clock pins of every mode and corner, on the parasitics that sign-off extracted
CHECK_MODES := func shift capture mbist
CHECK_CORNERS := slow fast
SIGNOFF_OUT ?= build/signoff/full

clock-reports: $(RESULTS)/11_fill.odb flow/clock_report.tcl $(SDC_FILES)
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef | head -1); \
	  CHECK_DB=$(RESULTS)/11_fill.odb CHECK_SDC=$(MODE_SDC_DIR)/$$mode.sdc CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    CHECK_OUT=$(REPORTS)/clocks_$${mode}_$$corner.tsv \
	    $(ROUTER) -log $(LOGS)/clocks_$${mode}_$$corner.log flow/clock_report.tcl > /dev/null || exit 1; \
	done; done

# the project's own layout checks, which sign-off does not make
LAYOUT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach macro,1P_1024x32 2P_1024x32 1P_1024x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

signoff-scripts:
	status=0; \
	python3 flow/check_clocks.py --reports $(REPORTS) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	  --slew-margin 0.02 || status=1; \
	python3 flow/check_layout.py hold-area --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) || status=1; \
	python3 flow/check_layout.py utilization --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) || status=1; \
	python3 flow/check_ir.py --report $(SIGNOFF_OUT)/report.json || status=1; \
	python3 flow/check_layers.py --def $(FINAL_DEF) --lef $(TECH_LEF) || status=1; \
	python3 flow/check_observe.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) || status=1; \
	test $$status = 0

# each script must refuse a damaged input
check-scripts-refuse:
	python3 tests/flow/bad_layout_inputs.py $(BUILD)/bad
	! python3 flow/check_clocks.py --reports $(BUILD)/bad/skew --modes func --corners slow
	! python3 flow/check_clocks.py --reports $(BUILD)/bad/slew --modes func --corners slow
	! python3 flow/check_clocks.py --reports $(BUILD)/bad/pad_slew --modes func --corners slow
	! python3 flow/check_clocks.py --reports $(BUILD)/bad/missing --modes func --corners slow
	! python3 flow/check_layout.py hold-area --def $(BUILD)/bad/hold.def --lef $(LAYOUT_LEFS)
	! python3 flow/check_layout.py utilization --def $(BUILD)/bad/crowded.def --lef $(LAYOUT_LEFS)
	! python3 flow/check_layout.py utilization --def $(BUILD)/bad/missing.def --lef $(LAYOUT_LEFS)
	! python3 flow/check_ir.py --report $(BUILD)/bad/ir.json
	! python3 flow/check_ir.py --report $(BUILD)/bad/missing.json
	! python3 flow/check_layers.py --def $(BUILD)/bad/top_metal.def --lef $(TECH_LEF)

# the sign-off configuration of the layout in BUILD
SIGNOFF_CONFIG ?= signoff/pinafore.toml

# timing and limits alone, between layouts
signoff-slack: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)-slack

# every stage from the checkout to the GDS of the four-bin chip and of the six-bin derivative, the whole
# sign-off and the own checks of each, the two levels side by side; the pattern set needs only the final
# netlist and the chain definitions, so it runs beside sign-off, and a failure in one stops none of the
# others; both final netlists are then proved in test mode
signoff: $(FINAL_GDS) handoff
	status=0; \
	$(MAKE) -k -j2 signoff-release $(P6)-signoff-release || status=1; \
	$(MAKE) -k signoff-test-mode || status=1; \
	test $$status = 0

signoff-release: $(FINAL_GDS) handoff
	status=0; \
	$(MAKE) -k -j2 signoff-checks patterns SIGNOFF_OUT=$(SIGNOFF_OUT) ATPG_THREADS=$(SIGNOFF_ATPG_THREADS) \
	  INJECT_JOBS=$(SIGNOFF_INJECT_JOBS) || status=1; \
	$(MAKE) -k chains scan-enable SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	test $$status = 0

# chains within 2% and a lockup latch at every change of branch, and the floorplan, on the final layout
.PHONY: chains scan-enable

chains: $(FINAL_DEF)
	python3 flow/check_floorplan.py --level $(LEVEL) --def $(FINAL_DEF) --chains $(RESULTS)/scan_chains.txt --routed

# scan_en in capture mode at both corners, on the final layout with the sign-off run's parasitics
scan-enable: $(FINAL_DEF)
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef | head -1); \
	  test -s "$$spef" || { echo "no $$corner parasitics in $(SIGNOFF_OUT)"; exit 1; }; \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$$spef SCAN_ENABLE_HOLD_MIN=0 \
	    SCAN_ENABLE_DB=$(RESULTS)/11_fill.odb SCAN_ENABLE_SDC=$(MODE_SDC_DIR)/capture.sdc \
	    $(ROUTER) -log $(LOGS)/scan_enable_final_$$corner.log flow/scan_enable_hold.tcl > /dev/null || \
	    { grep "scan enable" $(LOGS)/scan_enable_final_$$corner.log; exit 1; }; \
	  grep "^scan enable $$corner" $(LOGS)/scan_enable_final_$$corner.log; \
	done

# the own checks read the parasitics and reports of the sign-off run, so they follow it, one at a time;
# sign-off takes SIGNOFF_JOBS cores, and the pattern set beside it SIGNOFF_ATPG_THREADS, then
# SIGNOFF_INJECT_JOBS. With two levels side by side the fault injection, the longest step, keeps four cores a
# level. The
# generator's thread count stays that of the released pattern sets.
SIGNOFF_JOBS ?= 3
SIGNOFF_ATPG_THREADS ?= 4
SIGNOFF_INJECT_JOBS ?= 4

# the release bars on top of every check; SIGNOFF_FLAGS= runs without them while work is open
SIGNOFF_FLAGS ?= --release

signoff-checks: $(FINAL_GDS) handoff
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -j1 -k clock-reports signoff-scripts checks-final handoff-refuses output-pads output-pads-refuses \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	test $$status = 0

# equivalence in test mode: each level's final netlist with test_mode high and scan_en low, against its
# synthesis and its RTL
TEST_MODE_JOBS ?= 2

.PHONY: signoff-test-mode signoff-test-mode-release

signoff-test-mode:
	$(MAKE) -k -j2 signoff-test-mode-release $(P6)-signoff-test-mode

signoff-test-mode-release: $(FINAL_GDS)
	signoff run -j $(TEST_MODE_JOBS) signoff/pinafore_test.toml --only equiv,rtl --out build/signoff/test-pinafore

picture: doc/layout.png
doc/layout.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ $(VIEWER) flow/picture.tcl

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
	  CHECK_DB=$(RESULTS)/5_stitch.odb CHECK_SDC=$(MODE_SDC_DIR)/$$mode.sdc \
	    $(ROUTER) -log $(LOGS)/checks_$$mode.log flow/checks.tcl > /dev/null || status=1; \
	  python3 flow/check_log.py $(LOGS)/checks_$$mode.log || status=1; \
	done; \
	python3 flow/check_floorplan.py --def $(RESULTS)/5_stitch.def --chains $(RESULTS)/scan_chains.txt \
	  --global-placement || status=1; \
	test $$status = 0

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs
include mk/verify.mk
include mk/power.mk
include mk/output_pads.mk
include mk/patterns.mk
include mk/pattern_sim.mk
include mk/atpg_cases.mk
include mk/pinafore6.mk
include mk/pinafore6_bench.mk
