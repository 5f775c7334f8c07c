VERIFY ?= build/verif
STITCHED := $(VERIFY)/netlist/pinafore_chip.v
STITCHED_PROVE := $(VERIFY)/netlist/pinafore_chip_prove.v
FINAL_PROVE := $(VERIFY)/netlist/final_prove.v
CHAINS := $(RESULTS)/scan_chains.txt
MBIST_BENCH ?= verify/mbist_tb.sv
MBIST_SCRIPT ?= verify/mbist.py
# macros that get a planted fault, one run each
MBIST_FAULTS ?= u_spec_l
export SIMULATE_NETLIST

.PHONY: ci prove prove-final check-targets checks checks-final check-scan check-scan-refuses check-scan-final check-reset \
  check-reset-final check-mbist check-mbist-fault check-mbist-final check-mbist-test-mode \
  check-mbist-test-mode-final prove-release prove-release-refuses check-observe \
  check-observe-refuses unit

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
	python3 flow/check_observe.py --def $(RESULTS)/5_stitch.def --lef $(LAYOUT_LEFS)
	python3 tests/flow/cut_tap.py $(RESULTS)/5_stitch.def $(BUILD)/cut_tap.def
	! python3 flow/check_observe.py --def $(BUILD)/cut_tap.def --lef $(LAYOUT_LEFS)

# simulations of the stitched netlist, and of the final one at sign-off
checks: check-scan check-scan-refuses check-reset check-mbist check-mbist-fault check-mbist-test-mode
checks-final: prove-final check-scan-final check-reset-final check-mbist-final check-mbist-test-mode-final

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
	python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist

# a planted fault must fail its own bit alone, and a wrong IDCODE or bit order must be refused
check-mbist-fault: $(STITCHED)
	for fault in $(MBIST_FAULTS); do \
	  python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist_fault_$$fault --fault $$fault || exit 1; \
	done
	python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist_wrong_idcode --refuse idcode
	python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist_wrong_order --fault u_spec_l --refuse order

check-mbist-final: $(BUILD)/final.v
	python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(BUILD)/final.v --out $(VERIFY)/mbist_final
	for fault in $(MBIST_FAULTS); do \
	  python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(BUILD)/final.v --out $(VERIFY)/mbist_final_fault_$$fault --fault $$fault || exit 1; \
	done

# a request with test_mode high must end with every fail bit set, from three random chain states,
# and a run that expects the passing report must be refused
check-mbist-test-mode: $(STITCHED)
	for seed in 1 2 3; do \
	  python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist_test_mode_$$seed --test-mode --seed $$seed || exit 1; \
	done
	python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(STITCHED) --out $(VERIFY)/mbist_test_mode_inverted --test-mode --refuse report

check-mbist-test-mode-final: $(BUILD)/final.v
	for seed in 1 2 3; do \
	  python3 $(MBIST_SCRIPT) --bench $(MBIST_BENCH) --netlist $(BUILD)/final.v --out $(VERIFY)/mbist_final_test_mode_$$seed --test-mode --seed $$seed || exit 1; \
	done

# the SRAM wrappers against those of release 1.1, with test_mode low
RELEASE_RTL := 083fa5a
RELEASE_WRAPPERS := sram_1p_1024x32 sram_1p_1024x64 sram_2p_1024x32
RELEASE_PROOFS := $(VERIFY)/release

prove-release:
	status=0; \
	for wrapper in $(RELEASE_WRAPPERS); do \
	  $(PROVE_RELEASE) $(RELEASE_PROOFS)/$$wrapper $(RELEASE_RTL) $$wrapper $(RTL_FILES) || status=1; \
	done; \
	test $$status = 0

# a copy of the two-port wrapper whose read data takes one compaction bit must be refused
LEAKING_WRAPPER := $(RELEASE_PROOFS)/leaking_rtl/sram_2p_1024x32.sv

prove-release-refuses:
	mkdir -p $(dir $(LEAKING_WRAPPER))
	sed 's/rdata <= dout;/rdata <= dout ^ observed[0];/' rtl/sram_2p_1024x32.sv > $(LEAKING_WRAPPER)
	grep -q 'dout ^ observed\[0\]' $(LEAKING_WRAPPER)
	status=0; \
	$(PROVE_RELEASE) $(RELEASE_PROOFS)/leaking $(RELEASE_RTL) sram_2p_1024x32 \
	  $(filter-out rtl/sram_2p_1024x32.sv,$(RTL_FILES)) $(LEAKING_WRAPPER) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the leaking wrapper was not refused (exit $$status)"; exit 1; fi; \
	echo "the leaking wrapper was refused"

# the wrappers in test mode, against a model of the compaction, and in function around it
OBSERVE_RTL := $(addprefix rtl/,sram_1p_1024x32.sv sram_1p_1024x64.sv sram_2p_1024x32.sv mbist_collar.sv \
  macro_observe.sv tie_cell.sv)
OBSERVE_BENCH := $(addprefix tests/observe/,observe_pkg.sv single_port_bench.sv two_port_bench.sv observe_tb.sv)

check-observe:
	SIMULATE_NETLIST_SERIAL="$(SIMULATE_NETLIST_SERIAL)" \
	  bash tests/observe/run.sh $(VERIFY)/observe $(OBSERVE_RTL) $(OBSERVE_BENCH)

# a copy of the bench that takes the tie net for low must fail every run
WRONG_BENCH := $(VERIFY)/observe_wrong_bench/single_port_bench.sv

check-observe-refuses:
	mkdir -p $(dir $(WRONG_BENCH))
	sed "s/at(base + 28, WIDTH, 1'b1)/at(base + 28, WIDTH, 1'b0)/" tests/observe/single_port_bench.sv > $(WRONG_BENCH)
	grep -q "at(base + 28, WIDTH, 1'b0)" $(WRONG_BENCH)
	status=0; \
	SIMULATE_NETLIST_SERIAL="$(SIMULATE_NETLIST_SERIAL)" \
	  bash tests/observe/run.sh $(VERIFY)/observe_wrong $(OBSERVE_RTL) \
	  $(filter-out tests/observe/single_port_bench.sv,$(OBSERVE_BENCH)) $(WRONG_BENCH) \
	  > $(VERIFY)/observe_wrong.log || status=$$?; \
	cat $(VERIFY)/observe_wrong.log; \
	if [ $$status -ne 1 ] || ! grep -q "^0 passed" $(VERIFY)/observe_wrong.log; then \
	  echo "the wrong model was not refused in every run (exit $$status)"; exit 1; \
	fi; \
	echo "the wrong model was refused"

# unit benches of the register file and the memory-test controller, on the sources below $(1), logs in $(2);
# the memory-test bench list predates the wrappers' tie cells and compaction, which are added here
UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

define unit-benches
	mkdir -p $(2)
	$(call UNIT_BENCH,$(1)/tests/unit/regfile/files.f,tb_regfile) > $(2)/regfile.log 2>&1 || { tail -20 $(2)/regfile.log; exit 1; }
	grep "^regfile: 1 passed, 0 failed" $(2)/regfile.log
	$(call UNIT_BENCH,$(1)/tests/unit/mbist_ctrl/files.f,tb_mbist,$(1)/rtl/tie_cell.sv $(1)/rtl/macro_observe.sv,$(UNIT_CELLS)) \
	  > $(2)/mbist_ctrl.log 2>&1 || { tail -20 $(2)/mbist_ctrl.log; exit 1; }
	grep "^mbist_ctrl: 1 passed, 0 failed" $(2)/mbist_ctrl.log
endef

# the front end's FIFO bench, six seeds, with drops during an acknowledge
FIFO_SOURCES := tests/unit/front/sg13g2_mux2_1.sv tests/unit/mbist_ctrl/sg13g2_slgcp_1.sv \
  $(addprefix rtl/,clock_gate.sv sync_2ff.sv reset_sync.sv cdc_fifo.sv) tests/unit/front/tb_fifo.sv

unit:
	$(call unit-benches,$(CURDIR),$(VERIFY)/unit)
	for seed in 1 2 3 4 5 6; do \
	  $(call UNIT_BENCH,,tb_fifo,$(FIFO_SOURCES) +seed=$$seed) > $(VERIFY)/unit/fifo-$$seed.log 2>&1 || \
	    { tail -20 $(VERIFY)/unit/fifo-$$seed.log; exit 1; }; \
	  grep "^PASS" $(VERIFY)/unit/fifo-$$seed.log > /dev/null || exit 1; \
	done
	grep -h "^written" $(VERIFY)/unit/fifo-*.log
	OUT=$(CURDIR)/$(VERIFY)/front sh tests/unit/front/run.sh > $(VERIFY)/unit/front.log 2>&1 || { tail -20 $(VERIFY)/unit/front.log; exit 1; }
	tail -1 $(VERIFY)/unit/front.log
	for bins in 2 4 6; do \
	  $(call UNIT_BENCH,,tb_sequencer,$(shell cat tests/unit/sequencer/tb_sequencer.f),,DOPPLER_BINS=$$bins) \
	    > $(VERIFY)/unit/sequencer-$$bins.log 2>&1 || { tail -20 $(VERIFY)/unit/sequencer-$$bins.log; exit 1; }; \
	  grep "^PASS tb_sequencer bins $$bins" $(VERIFY)/unit/sequencer-$$bins.log || exit 1; \
	done

# the combine bench at four and six bins, each with a case of the model in which most cells saturate, so
# that GRID_SUM bit 29 is set at six bins
COMBINE_SOURCES := tests/unit/combine/tb_combine.sv \
  $(addprefix rtl/,combine.sv sram_1p_1024x64.sv mbist_collar.sv macro_observe.sv tie_cell.sv) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: combine

combine:
	mkdir -p $(VERIFY)/unit
	for bins in 4 6; do \
	  python3 tests/unit/combine/grid_sum_case.py $(VERIFY)/unit/case-$$bins --bins $$bins || exit 1; \
	  $(call UNIT_BENCH,,tb_combine,$(COMBINE_SOURCES) +grid_case=$(VERIFY)/unit/case-$$bins,$(UNIT_CELLS),DOPPLER_BINS=$$bins) \
	    > $(VERIFY)/unit/combine-$$bins.log 2>&1 || { tail -20 $(VERIFY)/unit/combine-$$bins.log; exit 1; }; \
	  grep "^model case\|^grid sum" $(VERIFY)/unit/combine-$$bins.log; \
	  grep "^PASS tb_combine bins $$bins" $(VERIFY)/unit/combine-$$bins.log || exit 1; \
	done
