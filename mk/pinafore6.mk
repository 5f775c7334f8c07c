# the six-bin derivative (pinafore6): the sources with the derivative's own patches, built from synthesis to
# GDS by this Makefile's stages in a folder of its own
P6 := pinafore6
# a trial may take a folder of its own (P6_DIR=build/trial-NAME)
P6_DIR ?= build/$(P6)
P6_SRC := $(P6_DIR)/src
P6_SUM := $(P6_DIR)/sources.md5
P6_PATCHES := $(sort $(wildcard derivative/$(P6)/*.patch))
P6_RTL := $(addprefix $(P6_SRC)/,$(RTL_FILES))

.PHONY: $(P6)-src $(P6)-% FORCE

FORCE:

$(P6)-src: $(P6_SUM)

# the sources with the derivative's patches applied, checked again on every call; a file is rewritten only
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

# the sign-off run whose reports the own checks read
P6_SIGNOFF_OUT ?= build/signoff/$(P6)

# the memory test's planted faults: the third grid macro, and one macro of each other kind
P6_MBIST_FAULTS := u_grid2 u_cap_l u_bank0_u u_spec_l

# the derivative's stages and checks: make pinafore6-TARGET runs TARGET of this Makefile on the derivative
# (pinafore6-synth, -floorplan, -place, -gds, -handoff, -signoff-release, -patterns and the rest)
P6_VARS := LEVEL=$(P6) BUILD=$(P6_DIR)/flow VERIFY=$(P6_DIR)/verif POWER=$(P6_DIR)/power \
  RTL_FILES="$(P6_RTL)" MODE_SDC_DIR=$(P6_SRC)/constraints CAPTURE_SDC=$(P6_SRC)/constraints/capture.sdc \
  SIGNOFF_CONFIG=signoff/$(P6).toml SIGNOFF_OUT=$(P6_SIGNOFF_OUT) \
  MBIST_BENCH=$(P6_SRC)/verify/mbist_tb.sv MBIST_SCRIPT=$(P6_SRC)/verify/mbist.py MBIST_FAULTS="$(P6_MBIST_FAULTS)" \
  POWER_BENCH=$(P6_SRC)/tb

$(P6)-%: $(P6_SUM)
	$(MAKE) $(P6_VARS) $*

.PHONY: $(P6)-signoff-test-mode $(P6)-picture

# the final netlist in test mode
$(P6)-signoff-test-mode: $(P6_SUM)
	$(MAKE) $(P6_VARS) $(P6_DIR)/flow/final.gds
	signoff run -j $(TEST_MODE_JOBS) signoff/$(P6)_test.toml --only equiv,rtl --out build/signoff/test-$(P6)

# the derivative's layout picture
$(P6)-picture: doc/layout_pinafore6.png
doc/layout_pinafore6.png: $(P6_DIR)/flow/final.def flow/picture.tcl
	PICTURE_DEF=$(P6_DIR)/flow/final.def PICTURE=$@ $(VIEWER) flow/picture.tcl
