VERIFY := build/verif
STITCHED := $(VERIFY)/netlist/pinafore_chip.v
STITCHED_PROVE := $(VERIFY)/netlist/pinafore_chip_prove.v

.PHONY: prove check-targets

# netlist of the stitched placement, and its copy without scan outputs for the equivalence check
$(STITCHED) $(STITCHED_PROVE) &: $(RESULTS)/5_stitch.odb verify/write_netlist.tcl
	mkdir -p $(VERIFY)/netlist $(VERIFY)/logs
	NETLIST_DB=$(RESULTS)/5_stitch.odb NETLIST_OUT=$(STITCHED) NETLIST_PROVE_OUT=$(STITCHED_PROVE) \
	  $(ROUTER) -log $(VERIFY)/logs/netlist.log verify/write_netlist.tcl

prove: $(STITCHED_PROVE) $(NETLIST)
	$(PROVE) $(VERIFY)/prove $(STITCHED_PROVE) $(SYNTH_DIR) $(RTL_FILES)

# floorplan and scan targets on the stitched placement
check-targets: $(RESULTS)/5_stitch.odb
	python3 flow/check_floorplan.py --def $(RESULTS)/5_stitch.def --chains $(RESULTS)/scan_chains.txt --global-placement
