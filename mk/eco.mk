# revision B: the grid sum register, made as an ECO on release 2.0's routed database
ECO := grid_sum
# a trial of the ECO may take a folder of its own beside the release's (ECO_BUILD=build/trial-NAME)
ECO_BUILD ?= build/eco
ECO_DIR := $(ECO_BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SUM := $(ECO_DIR)/sources.md5
ECO_RTL_SUM := $(ECO_DIR)/rtl.md5
ECO_SDC_SUM := $(ECO_DIR)/constraints.md5
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_VICTIMS := $(ECO_DIR)/victims.txt

.PHONY: eco-src eco-synth FORCE

eco-src: $(ECO_SUM)

# the release's sources with the patches applied, checked again on every call; a file is rewritten
# only where its content changed, and a patch that no longer applies exactly stops here
$(ECO_SUM): FORCE
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new/tests
	cp -r rtl tb model verify constraints design.json $(ECO_DIR)/src.new/
	cp -r tests/cases tests/unit $(ECO_DIR)/src.new/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	cd $(ECO_SRC) && find . -type f | sort | xargs md5sum > ../sources.md5.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	grep ' ./rtl/' $@ > $(ECO_RTL_SUM).new
	cmp -s $(ECO_RTL_SUM).new $(ECO_RTL_SUM) && rm $(ECO_RTL_SUM).new || mv $(ECO_RTL_SUM).new $(ECO_RTL_SUM)
	grep ' ./constraints/' $@ > $(ECO_SDC_SUM).new
	cmp -s $(ECO_SDC_SUM).new $(ECO_SDC_SUM) && rm $(ECO_SDC_SUM).new || mv $(ECO_SDC_SUM).new $(ECO_SDC_SUM)

$(ECO_RTL_SUM) $(ECO_SDC_SUM): $(ECO_SUM)

# Revision B times scan_en in capture mode, by its own copy of that mode's constraints. Every other mode
# keeps release 2.0's.
ECO_CAPTURE_SDC := $(ECO_SRC)/constraints/capture.sdc
eco_sdc = $$(if [ $(1) = capture ]; then echo $(ECO_CAPTURE_SDC); else echo constraints/$(1).sdc; fi)

# the pattern file states the window of scan_en that those constraints time
ECO_ATPG_FLAGS := --scan-enable-window 0 16

# the patched RTL through release 2.0's synthesis script, with the ECO's own budget for the grid sum
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/pinafore_chip.v

eco-synth: $(ECO_NETLIST)

# the ECO's layout stages, each from the database of the one before, starting at release 2.0's routed
# database ahead of fill
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_DERIVE := $(ECO_DIR)/derive
ECO_EDIT := $(ECO_DERIVE)/edit.txt
ECO_START := $(RESULTS)/10_eco.odb
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,1P_1024x32 2P_1024x32 1P_1024x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)

# scan_en's delay chain behind its pad, sized on release 2.2's layout for hold in capture mode at both corners
ECO_SCAN_ENABLE_CELL := sg13g2_dlygate4sd3_1
ECO_SCAN_ENABLE_CELLS := 6

# The edit's read logic is built from the register read strobe and address: GRID_SUM's select and ID's.
# No start cell of the register file may become dead. The derivation writes the bounds on cells added and
# removed from its own edit and the scan_en chain, which the sign-off configuration reads from the committed copy.
ECO_DERIVE_ARGS := --read-select 0x0A --read-select 0x00 --keep-unit u_core/u_regfile \
  --scan-enable-delay $(ECO_SCAN_ENABLE_CELLS)
ECO_BOUNDS := signoff/pinafore_grid_sum.bounds.toml

ECO_ENV = FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) REPORTS=$(ECO_REPORTS) RESULTS=$(ECO_RESULTS) \
  ECO_ISOLATE=$(ECO_ISOLATE) ECO_VICTIMS=$(ECO_VICTIMS) ECO_READ_CONE=$(ECO_RESULTS)/read_cone.txt \
  ECO_EDIT=$(ECO_EDIT) ECO_START_CELLS=$(ECO_RESULTS)/start_cells.txt ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt

.PHONY: eco-derive eco-derive-refuses eco-layout eco-bounds

eco-derive: $(ECO_EDIT)

# writes the committed bounds from a new derivation, before its first layout run
eco-bounds: $(ECO_DERIVE)/bounds.toml
	cp $< $(ECO_BOUNDS)
eco-layout: $(ECO_FLOW)/final.gds

ifndef ECO_LAYOUT

$(ECO_NETLIST): $(ECO_RTL_SUM) tools/synth.tcl $(SDC_FILES) eco/$(ECO)/synth.sdc
	mkdir -p $(ECO_SYNTH) $(ECO_DIR)/logs
	SYNTH_DIR=$(ECO_SYNTH) SYNTH_SDC_EXTRA=eco/$(ECO)/synth.sdc RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO_DIR)/logs/synth.log 2>&1
	! grep "SDC-002" $(ECO_DIR)/logs/synth.log
	python3 flow/unit_cells.py $@ > $(ECO_SYNTH)/unit_cells.rpt

$(ECO_RESULTS)/0_start.odb $(ECO_RESULTS)/0_start.v $(ECO_RESULTS)/start_cells.txt &: $(ECO_START) flow/eco/start.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) ECO_START_DB=$(ECO_START) ECO_DB_OUT=$(ECO_RESULTS)/0_start.odb ECO_START_NETLIST=$(ECO_RESULTS)/0_start.v \
	  $(ROUTER) -log $(ECO_LOGS)/0_start.log flow/eco/start.tcl > /dev/null

$(ECO_EDIT) $(ECO_DERIVE)/bounds.toml &: $(ECO_RESULTS)/0_start.v $(ECO_NETLIST) flow/eco/derive.py
	python3 flow/eco/derive.py --start $(ECO_RESULTS)/0_start.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $(ECO_DERIVE) $(ECO_DERIVE_ARGS) --bounds $(ECO_DERIVE)/bounds.toml

# no layout stage runs before the committed bounds are those of the edit
$(ECO_DERIVE)/bounds.checked: $(ECO_DERIVE)/bounds.toml $(ECO_BOUNDS)
	cmp $(ECO_DERIVE)/bounds.toml $(ECO_BOUNDS)
	touch $@

# the derivation must refuse an edit that leaves one changed pin on its start net
eco-derive-refuses: $(ECO_RESULTS)/0_start.v $(ECO_NETLIST) flow/eco/derive.py
	! python3 flow/eco/derive.py --start $(ECO_RESULTS)/0_start.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --out $(ECO_DIR)/derive-refused $(ECO_DERIVE_ARGS) --refuse drop
	grep -q "^mismatch" $(ECO_DIR)/derive-refused/derivation.rpt

$(ECO_RESULTS)/1_functional.odb: $(ECO_RESULTS)/0_start.odb $(ECO_EDIT) $(ECO_DERIVE)/bounds.checked flow/eco/functional.tcl flow/eco/common.tcl $(ECO_DIR)/coupling.txt $(ECO_VICTIMS)
	$(ECO_ENV) ECO_GATES_AT_FLOPS=$(ECO_GATES_AT_FLOPS) ECO_DB_IN=$< ECO_DB_OUT=$@ $(ROUTER) -log $(ECO_LOGS)/1_functional.log flow/eco/functional.tcl > /dev/null
	grep "^eco " $(ECO_LOGS)/1_functional.log

# setup of the new flops at placement, before repair; the ECO stops here where the structure misses
ECO_PLACED_MIN := 2.0

$(ECO_REPORTS)/eco_placed.rpt: $(ECO_RESULTS)/1_functional.odb flow/eco/placed.tcl $(SDC_FILES)
	THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/flow ECO_DB_IN=$< ECO_SDC=constraints/func.sdc ECO_REPORT=$@.new \
	  ECO_PLACED_MIN=$(ECO_PLACED_MIN) $(ROUTER) -log $(ECO_LOGS)/1_placed.log flow/eco/placed.tcl > /dev/null || \
	  { grep "^eco placed" $(ECO_LOGS)/1_placed.log; exit 1; }
	grep "^eco placed" $(ECO_LOGS)/1_placed.log
	mv $@.new $@

$(ECO_RESULTS)/2_clock.odb: $(ECO_RESULTS)/1_functional.odb $(ECO_REPORTS)/eco_placed.rpt flow/eco/clock.tcl flow/eco/common.tcl $(SDC_FILES)
	$(ECO_ENV) ECO_SDC=constraints/func.sdc ECO_DB_IN=$< ECO_DB_OUT=$@ $(ROUTER) -log $(ECO_LOGS)/2_clock.log flow/eco/clock.tcl > /dev/null
	grep "^eco clock: [0-9]\|^eco clock: new" $(ECO_LOGS)/2_clock.log

$(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/2_clock.odb $(RESULTS)/scan_chains.txt flow/eco/restitch.py
	python3 flow/eco/restitch.py --chains $(RESULTS)/scan_chains.txt --def $(ECO_RESULTS)/2_clock.def --edit $(ECO_EDIT) --out $@

$(ECO_RESULTS)/3_scan.odb: $(ECO_RESULTS)/2_clock.odb $(ECO_RESULTS)/scan_chains.txt flow/eco/scan.tcl flow/eco/common.tcl
	$(ECO_ENV) ECO_DB_IN=$< ECO_DB_OUT=$@ $(ROUTER) -log $(ECO_LOGS)/3_scan.log flow/eco/scan.tcl > /dev/null
	grep "^eco " $(ECO_LOGS)/3_scan.log

# The coupling fix of the lengthened start paths, one of none, reserve, layers or both. reserve: the free
# neighbour tracks of their wires are held by obstructions through the incremental route, and repair
# buffers are kept out of the read logic's area. layers: the new nets in that area keep to the two layers
# that the paths' wires use least there, and the read gates sit at their registers. The paths' nets are
# taken from release 2.0's own layout, before the edit. ECO_ISOLATE=1 also gives each net of the changed
# registers' start cones that gains two or more loads one buffer at its driver for them, and keeps repair
# off every net of those cones. ECO_GATES_AT_FLOPS=1 puts the read gates at their registers, as layer
# separation does.
ECO_COUPLING ?= reserve
ECO_ISOLATE ?= 1
ECO_GATES_AT_FLOPS ?= $(if $(ECO_SEPARATING),1,0)
ECO_RESERVE_LAYERS ?= Metal3 Metal4 Metal5
ECO_RESERVING = $(filter reserve both,$(ECO_COUPLING))
ECO_SEPARATING = $(filter layers both,$(ECO_COUPLING))
ECO_COUPLING_ENV = $(if $(ECO_RESERVING),ECO_READ_AREA=$(ECO_VICTIMS))

# the choice, rewritten only when it changes, so that the layout is redone from the first stage it acts on
$(ECO_DIR)/coupling.txt: FORCE
	mkdir -p $(ECO_DIR)
	echo "$(ECO_COUPLING) $(ECO_RESERVE_LAYERS) isolate=$(ECO_ISOLATE) gates=$(ECO_GATES_AT_FLOPS)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_VICTIMS): $(ECO_START) $(ECO_EDIT) flow/eco/path_nets.tcl $(SDC_FILES)
	python3 -c "import json, sys; [print(c['instance'], c['pin'], c['was'], sep='\t') for c in json.load(open(sys.argv[1]))['connect']]" \
	  $(ECO_DERIVE)/edit.json > $(ECO_DIR)/victims_changed.tsv
	THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$(ECO_START) CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$(RESULTS)/10_eco_slow.spef CHECK_CHANGED=$(ECO_DIR)/victims_changed.tsv CHECK_OUT=$(ECO_DIR)/victims_paths.tsv \
	  $(ROUTER) -log $(ECO_LOGS)/victims.log flow/eco/path_nets.tcl > /dev/null
	! grep -q "	none$$" $(ECO_DIR)/victims_paths.tsv
	cut -f2 $(ECO_DIR)/victims_paths.tsv | sort -u > $@
	echo "eco victims: $$(wc -l < $@) nets on $$(cut -f1 $(ECO_DIR)/victims_paths.tsv | sort -u | wc -l) lengthened paths"

$(ECO_RESULTS)/3_scan_enable.odb: $(ECO_RESULTS)/3_scan.odb flow/eco/scan_enable.tcl flow/eco/common.tcl
	$(ECO_ENV) ECO_SCAN_ENABLE_CELL=$(ECO_SCAN_ENABLE_CELL) ECO_SCAN_ENABLE_CELLS=$(ECO_SCAN_ENABLE_CELLS) \
	  ECO_DB_IN=$< ECO_DB_OUT=$@ $(ROUTER) -log $(ECO_LOGS)/3_scan_enable.log flow/eco/scan_enable.tcl > /dev/null
	grep "^eco " $(ECO_LOGS)/3_scan_enable.log

$(ECO_RESULTS)/4_repair.odb: $(ECO_RESULTS)/3_scan_enable.odb flow/eco/repair.tcl flow/eco/common.tcl $(SDC_FILES) $(ECO_SDC_SUM) $(ECO_VICTIMS)
	cp $< $@
	for mode in func shift capture mbist; do \
	  $(ECO_ENV) $(ECO_COUPLING_ENV) ECO_MODE=$$mode ECO_SDC=$(call eco_sdc,$$mode) ECO_DB_IN=$@ ECO_DB_OUT=$@ \
	    $(ROUTER) -log $(ECO_LOGS)/4_repair_$$mode.log flow/eco/repair.tcl > /dev/null || exit 1; \
	  grep "^eco repair $$mode: [0-9]" $(ECO_LOGS)/4_repair_$$mode.log; \
	done

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/4_repair.odb flow/eco/route.tcl flow/eco/common.tcl flow/eco/reserve_tracks.py $(ECO_VICTIMS)
	rm -f $(ECO_RESULTS)/reserve.tsv
	$(if $(ECO_RESERVING),python3 flow/eco/reserve_tracks.py --def $(ECO_RESULTS)/4_repair.def \
	  --victims $(ECO_VICTIMS) --layers $(ECO_RESERVE_LAYERS) --out $(ECO_RESULTS)/reserve.tsv)
	$(ECO_ENV) $(if $(ECO_RESERVING),ECO_RESERVE=$(ECO_RESULTS)/reserve.tsv) \
	  $(if $(ECO_SEPARATING),ECO_LAYERS=$(ECO_VICTIMS) ECO_LAYERS_HOOK=$(ECO_LAYERS_HOOK)) ECO_SDC=constraints/func.sdc ECO_DB_IN=$< ECO_DB_OUT=$@ $(ROUTER) -log $(ECO_LOGS)/5_route.log flow/eco/route.tcl > /dev/null
	grep "^eco " $(ECO_LOGS)/5_route.log

# every mode on extracted parasitics, twice round, repairing only a mode that misses; the result takes
# the name of the flow's last routed stage, so that fill, views and checks run as for release 2.0
$(ECO_RESULTS)/10_eco.odb: $(ECO_RESULTS)/5_route.odb flow/eco/timing.tcl flow/extract.tcl flow/eco/common.tcl $(SDC_FILES) $(ECO_SDC_SUM)
	cp $< $(ECO_RESULTS)/6_timing.odb
	round=0; for mode in $(ECO_MODES); do \
	  round=$$((round + 1)); \
	  for corner in slow fast; do \
	    EXTRACT_CORNER=$$corner EXTRACT_DB=$(ECO_RESULTS)/6_timing.odb EXTRACT_SPEF=$(ECO_RESULTS)/6_timing_$$corner.spef \
	      EXTRACT_WORK=$(ECO_RESULTS) $(ROUTER) -log $(ECO_LOGS)/6_timing_$${round}_extract_$$corner.log flow/extract.tcl > /dev/null || exit 1; \
	  done; \
	  $(ECO_ENV) ECO_MODE=$$mode ECO_SDC=$(call eco_sdc,$$mode) ECO_DB_IN=$(ECO_RESULTS)/6_timing.odb ECO_DB_OUT=$(ECO_RESULTS)/6_timing.odb \
	    ECO_SPEF_SLOW=$(ECO_RESULTS)/6_timing_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_timing_fast.spef \
	    $(ROUTER) -log $(ECO_LOGS)/6_timing_$${round}_$$mode.log flow/eco/timing.tcl > /dev/null || exit 1; \
	  grep "^eco timing $$mode:" $(ECO_LOGS)/6_timing_$${round}_$$mode.log; \
	done
	cp $(ECO_RESULTS)/6_timing.odb $@
	cp $(ECO_RESULTS)/6_timing.def $(ECO_RESULTS)/10_eco.def

# fill, the final views and the GDS by release 2.0's own rules, in the ECO's folder
$(ECO_FLOW)/final.gds: $(ECO_RESULTS)/10_eco.odb flow/fill.tcl flow/gds.py
	$(MAKE) $(ECO_MAKE) gds

endif

# sign-off of the ECO: its own configuration, release 2.0's own checks on its layout, the chains on the
# final layout, the derivation's refusal and the frozen table against the edit; the pattern set beside it
.PHONY: eco-signoff eco-signoff-checks eco-signoff-test-mode eco-patterns eco-chains eco-chains-refuses

eco-signoff: eco-layout
	$(MAKE) $(ECO_MAKE) handoff
	$(MAKE) -k -j2 eco-signoff-checks eco-patterns

eco-signoff-checks: eco-layout
	status=0; \
	$(MAKE) $(ECO_MAKE) SIGNOFF_CONFIG=signoff/pinafore_grid_sum.toml signoff-checks || status=1; \
	$(MAKE) -k eco-chains eco-chains-refuses eco-derive-refuses eco-frozen-table-check || status=1; \
	test $$status = 0

eco-patterns: eco-layout
	$(MAKE) $(ECO_MAKE) patterns ATPG_THREADS=$(SIGNOFF_ATPG_THREADS) INJECT_JOBS=$(SIGNOFF_INJECT_JOBS)

# chains within 2% and a lockup latch at every change of branch, on the final layout
eco-chains: eco-layout
	python3 flow/check_floorplan.py --def $(ECO_FLOW)/final.def --chains $(ECO_RESULTS)/scan_chains.txt --routed

# the same check must refuse the listing with twenty flops moved from one chain to the next
eco-chains-refuses: eco-layout
	python3 tests/flow/unbalance_chains.py $(ECO_RESULTS)/scan_chains.txt $(ECO_DIR)/unbalanced_chains.txt
	! python3 flow/check_floorplan.py --def $(ECO_FLOW)/final.def --chains $(ECO_DIR)/unbalanced_chains.txt --routed

# revision B's final netlist and patched RTL in test mode, as signoff-test-mode-release does for release 2.0
eco-signoff-test-mode: eco-layout eco-src
	signoff run -j $(TEST_MODE_JOBS) signoff/pinafore_grid_sum_test.toml --only equiv,rtl --out build/signoff/test-revb

# the release's make rules on the ECO's folder and sources: what the ECO built is taken as it is
ECO_MAKE = ECO_LAYOUT=1 BUILD=$(ECO_FLOW) VERIFY=$(ECO_DIR)/verif NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH) \
  RTL_FILES="$(ECO_RTL)" MBIST_BENCH=$(ECO_SRC)/verify/mbist_tb.sv SIGNOFF_OUT=build/signoff/eco-full \
  SIGNOFF_CONFIG=signoff/pinafore_grid_sum.toml CAPTURE_SDC=$(ECO_CAPTURE_SDC) \
  POWER=$(ECO_DIR)/power POWER_BENCH=$(ECO_SRC)/tb ATPG_FLAGS="$(ECO_ATPG_FLAGS)" -o $(ECO_NETLIST) \
  -o $(ECO_RESULTS)/scan_chains.txt

# the frozen table of the ECO's sign-off, with the derivation's dead cells and new flops as exceptions;
# eco-frozen-table-check fails where the committed table differs from the one that the edit gives
ECO_FROZEN := signoff/pinafore_grid_sum.frozen.toml
ECO_FROZEN_ARGS = --edit $(ECO_EDIT) --start build/flow/results/10_eco.def --layout $(ECO_FLOW)/final.def \
  --scan-removed $(ECO_REPORTS)/eco_scan_removed.txt

.PHONY: eco-frozen-table eco-frozen-table-check

eco-frozen-table: $(ECO_EDIT) eco-layout
	python3 flow/eco/frozen_table.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

eco-frozen-table-check: $(ECO_EDIT) eco-layout
	python3 flow/eco/frozen_table.py $(ECO_FROZEN_ARGS) --out $(ECO_DIR)/frozen.toml
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN)

# the patched logic top elaborated and synthesized at 2 and 6 bins, with each netlist's units and macros
.PHONY: eco-bins

eco-bins: $(ECO_RTL_SUM)
	for bins in 2 6; do \
	  mkdir -p $(ECO_DIR)/bins-$$bins; \
	  SYNTH_DIR=$(ECO_DIR)/bins-$$bins DOPPLER_BINS=$$bins RTL_FILES="$(filter-out %/pinafore_chip.sv,$(ECO_RTL))" \
	    $(SYNTHESIZE_BINS) > $(ECO_DIR)/bins-$$bins/synth.log 2>&1 || { tail -20 $(ECO_DIR)/bins-$$bins/synth.log; exit 1; }; \
	  python3 flow/unit_cells.py $(ECO_DIR)/bins-$$bins/acq_core.v acq_core > $(ECO_DIR)/bins-$$bins/unit_cells.rpt || exit 1; \
	  grep -c "grid_sum" $(ECO_DIR)/bins-$$bins/acq_core.v > /dev/null || { echo "no grid sum at $$bins bins"; exit 1; }; \
	  echo "bins $$bins: $$(tail -1 $(ECO_DIR)/bins-$$bins/unit_cells.rpt)"; \
	done

# any of release 2.0's targets on the ECO's folder, as in make eco-run TARGETS=check-scan-final
.PHONY: eco-run

eco-run:
	$(MAKE) $(ECO_MAKE) $(TARGETS)

# setup and hold into and out of the new flops, and every start path that the edit lengthens against
# release 2.0's, on the parasitics of each layout's sign-off run
ECO_SIGNOFF_OUT ?= build/signoff/eco-full
RELEASE_SIGNOFF_OUT ?= build/signoff/full
ECO_PATHS := $(ECO_DIR)/paths

.PHONY: eco-new-paths eco-correlation

# sixteen short sessions, four side by side
eco-new-paths: THREADS = 1

eco-new-paths: $(ECO_EDIT)
	rm -rf $(ECO_PATHS)
	mkdir -p $(ECO_PATHS)/new $(ECO_PATHS)/start
	python3 -c "import json, sys; [print(c['instance'], c['pin'], c['was'], sep='\t') for c in json.load(open(sys.argv[1]))['connect']]" \
	  $(ECO_DERIVE)/edit.json > $(ECO_PATHS)/changed.tsv
	for layout in new start; do \
	  if [ $$layout = new ]; then db=$(ECO_RESULTS)/11_fill.odb; run=$(ECO_SIGNOFF_OUT); else db=$(RESULTS)/11_fill.odb; run=$(RELEASE_SIGNOFF_OUT); fi; \
	  for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    echo "$$layout $$mode $$corner $$db $$(ls $$run/parasitics/$${corner}_*.spef | head -1)"; \
	  done; done; \
	done | xargs -P 4 -L 1 sh -c 'THREADS=1 FLOW_DIR=$(CURDIR)/flow CHECK_DB=$$3 CHECK_SDC=constraints/$$1.sdc CHECK_CORNER=$$2 \
	  CHECK_SPEF=$$4 CHECK_CHANGED=$(ECO_PATHS)/changed.tsv CHECK_OUT=$(ECO_PATHS)/$$0/new_paths_$$1_$$2.tsv \
	  $(ROUTER) -log $(ECO_PATHS)/$$0/new_paths_$$1_$$2.log flow/eco/new_paths.tcl > /dev/null'
	python3 flow/eco/check_new_paths.py --new $(ECO_PATHS)/new --start $(ECO_PATHS)/start --modes $(CHECK_MODES) \
	  > $(ECO_REPORTS)/new_paths.txt; status=$$?; cat $(ECO_REPORTS)/new_paths.txt; exit $$status
	! python3 flow/eco/check_new_paths.py --new $(ECO_PATHS)/start --start $(ECO_PATHS)/start --modes func > /dev/null

# for each lengthened path, the start nets whose coupling rose on the ECO's layout, the new nets beside
# them, their layer and parallel length, from both sign-off runs' parasitics and both DEFs
.PHONY: eco-coupling

eco-coupling: THREADS = 4

eco-coupling: $(ECO_EDIT)
	mkdir -p $(ECO_PATHS)
	python3 -c "import json, sys; [print(c['instance'], c['pin'], c['was'], sep='\t') for c in json.load(open(sys.argv[1]))['connect']]" \
	  $(ECO_DERIVE)/edit.json > $(ECO_PATHS)/changed.tsv
	THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/flow CHECK_DB=$(ECO_RESULTS)/11_fill.odb CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/slow_*.spef) CHECK_CHANGED=$(ECO_PATHS)/changed.tsv \
	  CHECK_OUT=$(ECO_PATHS)/coupling_paths.tsv $(ROUTER) -log $(ECO_PATHS)/coupling_paths.log flow/eco/path_nets.tcl > /dev/null
	python3 flow/eco/coupling_report.py --paths $(ECO_PATHS)/coupling_paths.tsv \
	  --spef $$(ls $(ECO_SIGNOFF_OUT)/parasitics/slow_*.spef) --start-spef $$(ls $(RELEASE_SIGNOFF_OUT)/parasitics/slow_*.spef) \
	  --def $(ECO_FLOW)/final.def --start-def $(BUILD)/final.def > $(ECO_REPORTS)/coupling.txt
	sed -n '/^summary/,$$p' $(ECO_REPORTS)/coupling.txt

# the ten worst setup paths of the ECO's layout as sign-off read them and as the flow's own extraction does
eco-correlation:
	python3 flow/eco/correlate.py --signoff $(ECO_SIGNOFF_OUT) --db $(ECO_RESULTS)/10_eco.odb --final-db $(ECO_RESULTS)/11_fill.odb \
	  --spef $(ECO_RESULTS)/6_timing_slow.spef --router "$(ROUTER)" --work $(ECO_DIR)/correlation \
	  --out $(ECO_REPORTS)/correlation.txt

# the unit benches of the register file, the memory-test controller and the FIFO on the patched copy
ECO_UNIT := $(ECO_DIR)/unit

.PHONY: eco-unit eco-combine

eco-unit: $(ECO_SUM)
	$(call unit-benches,$(ECO_SRC),$(ECO_UNIT))
	for seed in 1 2 3 4 5 6; do \
	  $(call UNIT_BENCH,,tb_fifo,$(ECO_FIFO_SOURCES) +seed=$$seed) > $(ECO_UNIT)/fifo-$$seed.log 2>&1 || \
	    { tail -20 $(ECO_UNIT)/fifo-$$seed.log; exit 1; }; \
	  grep "^PASS" $(ECO_UNIT)/fifo-$$seed.log > /dev/null || exit 1; \
	done
	grep -h "^written" $(ECO_UNIT)/fifo-*.log

# the front end's FIFO bench, six seeds; its patched copy adds drops during an acknowledge
ECO_FIFO_SOURCES = $(addprefix $(ECO_SRC)/,tests/unit/front/sg13g2_mux2_1.sv tests/unit/mbist_ctrl/sg13g2_slgcp_1.sv \
  rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cdc_fifo.sv tests/unit/front/tb_fifo.sv)

# the combine bench on the patched copy at four and six bins, each with a case of the patched model in
# which most cells saturate, so that GRID_SUM bit 29 is set at six bins
ECO_COMBINE_SOURCES = $(ECO_SRC)/tests/unit/combine/tb_combine.sv \
  $(addprefix $(ECO_SRC)/rtl/,combine.sv sram_1p_1024x64.sv mbist_collar.sv macro_observe.sv tie_cell.sv) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

eco-combine: $(ECO_SUM)
	mkdir -p $(ECO_UNIT)
	for bins in 4 6; do \
	  python3 $(ECO_SRC)/tests/unit/combine/grid_sum_case.py $(ECO_UNIT)/case-$$bins --bins $$bins || exit 1; \
	  $(call UNIT_BENCH,,tb_combine,$(ECO_COMBINE_SOURCES) +grid_case=$(ECO_UNIT)/case-$$bins,$(UNIT_CELLS),DOPPLER_BINS=$$bins) \
	    > $(ECO_UNIT)/combine-$$bins.log 2>&1 || { tail -20 $(ECO_UNIT)/combine-$$bins.log; exit 1; }; \
	  grep "^model case\|^grid sum" $(ECO_UNIT)/combine-$$bins.log; \
	  grep "^PASS tb_combine bins $$bins" $(ECO_UNIT)/combine-$$bins.log || exit 1; \
	done
