VERIFY := build/verif
STITCHED := $(VERIFY)/netlist/pinafore_chip.v
STITCHED_PROVE := $(VERIFY)/netlist/pinafore_chip_prove.v
FINAL_PROVE := $(VERIFY)/netlist/final_prove.v
CHAINS := $(RESULTS)/scan_chains.txt
export SIMULATE_NETLIST

.PHONY: ci prove prove-final check-targets checks checks-final check-scan check-scan-refuses check-scan-final check-reset \
  check-reset-final check-mbist check-mbist-fault check-mbist-final

ci:
	bash verify/ci.sh

# netlist of the stitched placement, and its copy without scan outputs for the equivalence check
$(STITCHED) $(STITCHED_PROVE) &: $(RESULTS)/5_stitch.odb verify/write_netlist.tcl
	mkdir -p $(VERIFY)/netlist $(VERIFY)/logs
	NETLIST_DB=$(RESULTS)/5_stitch.odb NETLIST_OUT=$(STITCHED) NETLIST_PROVE_OUT=$(STITCHED_PROVE) \
	  $(ROUTER) -log $(VERIFY)/logs/netlist.log verify/write_netlist.tcl

prove: $(STITCHED_PROVE) $(NETLIST)
	$(PROVE) $(VERIFY)/prove $(STITCHED_PROVE) $(SYNTH_DIR) $(RTL_FILES)

# the routed and filled layout, proved the same way at sign-off
$(FINAL_PROVE): $(RESULTS)/11_fill.odb verify/write_netlist.tcl
	mkdir -p $(VERIFY)/netlist $(VERIFY)/logs
	NETLIST_DB=$(RESULTS)/11_fill.odb NETLIST_OUT=$(VERIFY)/netlist/final.v NETLIST_PROVE_OUT=$@ \
	  $(ROUTER) -log $(VERIFY)/logs/final_netlist.log verify/write_netlist.tcl

prove-final: $(FINAL_PROVE) $(NETLIST)
	$(PROVE) $(VERIFY)/prove_final $(FINAL_PROVE) $(SYNTH_DIR) $(RTL_FILES)

# floorplan and scan targets on the stitched placement
check-targets: $(RESULTS)/5_stitch.odb
	python3 flow/check_floorplan.py --def $(RESULTS)/5_stitch.def --chains $(CHAINS) --global-placement

# simulations of the stitched netlist, and of the final one at sign-off
checks: check-scan check-scan-refuses check-reset check-mbist check-mbist-fault
checks-final: prove-final check-scan-final check-reset-final check-mbist-final

check-scan: $(STITCHED)
	python3 verify/scan_shift.py --netlist $(STITCHED) --chains $(CHAINS) --out $(VERIFY)/scan

# a copy with one scan input rewired must fail in that chain alone
check-scan-refuses: $(STITCHED)
	python3 verify/scan_shift.py --netlist $(STITCHED) --chains $(CHAINS) --out $(VERIFY)/scan_broken --break-chain 3

check-scan-final: $(BUILD)/final.v
	python3 verify/scan_shift.py --netlist $(BUILD)/final.v --chains $(CHAINS) --out $(VERIFY)/scan_final

check-reset: $(NETLIST)
	python3 verify/reset_state.py --design $(RTL_FILES) --out $(VERIFY)/reset_rtl
	python3 verify/reset_state.py --design $(NETLIST) --out $(VERIFY)/reset_synth

check-reset-final: $(BUILD)/final.v
	python3 verify/reset_state.py --design $(BUILD)/final.v --out $(VERIFY)/reset_final

check-mbist: $(STITCHED)
	python3 verify/mbist.py --netlist $(STITCHED) --out $(VERIFY)/mbist

# a planted fault must fail its own bit alone, and a wrong IDCODE or bit order must be refused
check-mbist-fault: $(STITCHED)
	python3 verify/mbist.py --netlist $(STITCHED) --out $(VERIFY)/mbist_fault --fault u_spec_l
	python3 verify/mbist.py --netlist $(STITCHED) --out $(VERIFY)/mbist_wrong_idcode --refuse idcode
	python3 verify/mbist.py --netlist $(STITCHED) --out $(VERIFY)/mbist_wrong_order --fault u_spec_l --refuse order

check-mbist-final: $(BUILD)/final.v
	python3 verify/mbist.py --netlist $(BUILD)/final.v --out $(VERIFY)/mbist_final
	python3 verify/mbist.py --netlist $(BUILD)/final.v --out $(VERIFY)/mbist_final_fault --fault u_spec_l
