# the six-bin derivative (pinafore6): revision B's sources with the derivative's own patches, built from
# synthesis to GDS by this Makefile's stages in a folder of its own
P6 := pinafore6
P6_DIR := build/$(P6)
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

# the derivative's stages and checks: make pinafore6-TARGET runs TARGET of this Makefile on the derivative
# (pinafore6-synth, -floorplan, -place, -gds, -handoff, -signoff-checks, -patterns and the rest)
P6_VARS := LEVEL=$(P6) BUILD=$(P6_DIR)/flow VERIFY=$(P6_DIR)/verif POWER=$(P6_DIR)/power \
  RTL_FILES="$(P6_RTL)" MODE_SDC_DIR=$(P6_SRC)/constraints CAPTURE_SDC=$(P6_SRC)/constraints/capture.sdc \
  SIGNOFF_CONFIG=signoff/$(P6).toml SIGNOFF_OUT=build/signoff/$(P6)

$(P6)-%: $(P6_SUM)
	$(MAKE) $(P6_VARS) $*
