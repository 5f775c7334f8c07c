# the six-bin derivative (pinafore6): revision B's sources with the derivative's own patches, built from
# synthesis to GDS by this Makefile's stages in a folder of its own
P6 := pinafore6
# a trial may take a folder of its own (P6_DIR=build/trial-NAME)
P6_DIR ?= build/$(P6)
P6_SRC := $(P6_DIR)/src
P6_SUM := $(P6_DIR)/sources.md5
# revision B's patches, without a fault that its sign-off plants beside them, then the derivative's
P6_PATCHES := $(filter-out eco/grid_sum/zz_%,$(sort $(wildcard eco/grid_sum/*.patch))) $(sort $(wildcard derivative/$(P6)/*.patch))
P6_RTL := $(addprefix $(P6_SRC)/,$(RTL_FILES))

.PHONY: $(P6)-src $(P6)-%

$(P6)-src: $(P6_SUM)

# the release's sources with both patch sets applied, checked again on every call; a file is rewritten only
# where its content changed, and a patch that no longer applies exactly stops here
$(P6_SUM): FORCE
	rm -rf $(P6_DIR)/src.new
	mkdir -p $(P6_DIR)/src.new/tests
	cp -r rtl tb model verify constraints design.json $(P6_DIR)/src.new/
	cp -r tests/cases tests/unit $(P6_DIR)/src.new/tests/
	for patch in $(P6_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(P6_DIR)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(P6_SRC)
	rsync -rc --delete $(P6_DIR)/src.new/ $(P6_SRC)/
	rm -rf $(P6_DIR)/src.new
	cd $(P6_SRC) && find . -type f | sort | xargs md5sum > ../sources.md5.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# scan_en is timed in capture mode from the first layout: on the built tree its six delay cells take the hold
# at the slow corner from -2.281 to +1.427 ns and at the fast one from -1.143 to +0.421 ns
P6_SCAN_ENABLE_CELLS := 6

# the sign-off run whose reports the own checks read
P6_SIGNOFF_OUT ?= build/signoff/$(P6)

# the memory test's planted faults: the third grid macro, and one macro of each other kind
P6_MBIST_FAULTS := u_grid2 u_cap_l u_bank0_u u_spec_l

# the derivative's stages and checks: make pinafore6-TARGET runs TARGET of this Makefile on the derivative
# (pinafore6-synth, -floorplan, -place, -gds, -handoff, -signoff-checks, -patterns and the rest)
P6_VARS := LEVEL=$(P6) BUILD=$(P6_DIR)/flow VERIFY=$(P6_DIR)/verif POWER=$(P6_DIR)/power \
  RTL_FILES="$(P6_RTL)" MODE_SDC_DIR=$(P6_SRC)/constraints CAPTURE_SDC=$(P6_SRC)/constraints/capture.sdc \
  SIGNOFF_CONFIG=signoff/$(P6).toml SIGNOFF_OUT=$(P6_SIGNOFF_OUT) SCAN_ENABLE_CELLS=$(P6_SCAN_ENABLE_CELLS) \
  MBIST_BENCH=$(P6_SRC)/verify/mbist_tb.sv MBIST_SCRIPT=$(P6_SRC)/verify/mbist.py MBIST_FAULTS="$(P6_MBIST_FAULTS)" \
  POWER_BENCH=$(P6_SRC)/tb ATPG_FLAGS="--scan-enable-window 0 16"

$(P6)-%: $(P6_SUM)
	$(MAKE) $(P6_VARS) $*

# chains within 2% and a lockup latch at every change of branch, and the band, on the final layout
.PHONY: $(P6)-chains $(P6)-scan-enable $(P6)-signoff $(P6)-signoff-test-mode $(P6)-picture

$(P6)-chains: $(P6_SUM)
	$(MAKE) $(P6_VARS) $(P6_DIR)/flow/final.def
	python3 flow/check_floorplan.py --level $(P6) --def $(P6_DIR)/flow/final.def \
	  --chains $(P6_DIR)/flow/results/scan_chains.txt --routed

# scan_en in capture mode at both corners, on the final layout with the sign-off run's parasitics
$(P6)-scan-enable: $(P6_SUM)
	$(MAKE) $(P6_VARS) $(P6_DIR)/flow/final.def
	for corner in slow fast; do \
	  spef=$$(ls $(P6_SIGNOFF_OUT)/parasitics/$${corner}_*.spef | head -1); \
	  test -s "$$spef" || { echo "no $$corner parasitics in $(P6_SIGNOFF_OUT)"; exit 1; }; \
	  FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$$spef SCAN_ENABLE_HOLD_MIN=0 \
	    SCAN_ENABLE_DB=$(P6_DIR)/flow/results/11_fill.odb SCAN_ENABLE_SDC=$(P6_SRC)/constraints/capture.sdc \
	    $(ROUTER) -log $(P6_DIR)/flow/logs/scan_enable_final_$$corner.log flow/scan_enable_hold.tcl > /dev/null || \
	    { grep "scan enable" $(P6_DIR)/flow/logs/scan_enable_final_$$corner.log; exit 1; }; \
	  grep "^scan enable $$corner" $(P6_DIR)/flow/logs/scan_enable_final_$$corner.log; \
	done

# the derivative's whole sign-off: every stage to the GDS and its views, the command with the release bars,
# the project's own checks and the pattern set
$(P6)-signoff: $(P6_SUM)
	status=0; \
	$(MAKE) $(P6_VARS) signoff-release || status=1; \
	$(MAKE) -k $(P6)-chains $(P6)-scan-enable || status=1; \
	test $$status = 0

# the final netlist in test mode
$(P6)-signoff-test-mode: $(P6_SUM)
	$(MAKE) $(P6_VARS) $(P6_DIR)/flow/final.gds
	signoff run -j $(TEST_MODE_JOBS) signoff/$(P6)_test.toml --only equiv,rtl --out build/signoff/test-$(P6)

# the derivative's layout picture
$(P6)-picture: doc/layout_pinafore6.png
doc/layout_pinafore6.png: $(P6_DIR)/flow/final.def flow/picture.tcl
	PICTURE_DEF=$(P6_DIR)/flow/final.def PICTURE=$@ $(VIEWER) flow/picture.tcl
