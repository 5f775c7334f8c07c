OUTPUT_PADS_HOME := $(BUILD)/outpads
OUTPUT_PADS_DIR ?= $(OUTPUT_PADS_HOME)
OUTPUT_PADS_SPEF := $(OUTPUT_PADS_HOME)/pinafore_chip
OUTPUT_PAD_MODES := func shift capture mbist
OUTPUT_PAD_TABLES := $(foreach mode,$(OUTPUT_PAD_MODES),$(mode)_slow $(mode)_fast)

# outputs that each mode must time, setup at the slow corner and hold at the fast one. In func and
# mbist test_mode holds scan_out low, and spi_miso, irq and busy have a setup bound and no hold check.
HOST_PADS := spi_miso irq busy
SCAN_PADS := $(foreach bit,0 1 2 3 4 5 6 7,scan_out[$(bit)])
OUTPUT_PADS_func_slow := $(HOST_PADS) tdo
OUTPUT_PADS_func_fast := tdo
OUTPUT_PADS_mbist_slow := $(HOST_PADS) tdo
OUTPUT_PADS_mbist_fast := tdo
OUTPUT_PADS_shift_slow := $(HOST_PADS) tdo $(SCAN_PADS)
OUTPUT_PADS_shift_fast := $(HOST_PADS) tdo $(SCAN_PADS)
OUTPUT_PADS_capture_slow := $(HOST_PADS) tdo $(SCAN_PADS)
OUTPUT_PADS_capture_fast := $(HOST_PADS) tdo $(SCAN_PADS)

# one column a table, and a row a pad
define OUTPUT_PADS_SUMMARY
FNR == 1 { table = FILENAME; sub(/.*\//, "", table); sub(/\.txt$$/, "", table) }
FNR > 2 && $$2 ~ /^(setup|hold)$$/ {
  if (!($$1 in known)) { known[$$1] = 1; pads[++count] = $$1 }
  slack[$$1, table] = $$3
  if ($$3 != "-" && $$3 !~ /^-?[0-9]+\.[0-9]+$$/) faults[++faulty] = "unparsed slack in " table ": " $$0
  else if ($$3 != "-" && $$3 + 0 < 0) faults[++faulty] = "negative slack in " table ": " $$1 " " $$3
  if ($$9 == "MISSING") faults[++faulty] = "no path in " table ": " $$1
}
/^result pass$$/ { passed[table] = 1 }
END {
  split(tables, order, " ")
  print "worst slack into each output pad in ns, setup at the slow corner and hold at the fast one, with the board load of the constraints"
  line = sprintf("%-12s", "pad")
  for (t = 1; t in order; t++) line = line sprintf(" %13s", order[t])
  print line
  for (p = 1; p <= count; p++) {
    line = sprintf("%-12s", pads[p])
    for (t = 1; t in order; t++) line = line sprintf(" %13s", ((pads[p], order[t]) in slack) ? slack[pads[p], order[t]] : "?")
    print line
  }
  for (t = 1; t in order; t++) if (!(order[t] in passed)) faults[++faulty] = "no verdict from " order[t]
  for (f = 1; f <= faulty; f++) print faults[f]
  failed = faulty > 0 || count == 0
  print failed ? "result fail" : "result pass"
  exit failed
}
endef
export OUTPUT_PADS_SUMMARY

# each mode and corner in a session of its own, then the summary, in one shell command
# $(call time_output_pads,SDC_DIR,OUT_DIR)
define time_output_pads
( rm -f $(foreach table,$(OUTPUT_PAD_TABLES),$(2)/$(table).txt) $(2)/summary.txt; mkdir -p $(2)/logs; status=0; \
  $(foreach mode,$(OUTPUT_PAD_MODES),$(foreach corner,slow fast, \
  OUTPUT_PADS_MODE=$(mode) OUTPUT_PADS_CORNER=$(corner) OUTPUT_PADS_DB=$(RESULTS)/11_fill.odb \
    OUTPUT_PADS_SDC=$(1)/$(mode).sdc OUTPUT_PADS_SPEF=$(OUTPUT_PADS_SPEF)_$(corner).spef \
    OUTPUT_PADS_TIMED='$(OUTPUT_PADS_$(mode)_$(corner))' OUTPUT_PADS_TABLE=$(2)/$(mode)_$(corner).txt \
    $(ROUTER) -log $(2)/logs/$(mode)_$(corner).log flow/output_pads.tcl > /dev/null || status=1;)) \
  awk -v tables="$(OUTPUT_PAD_TABLES)" "$$OUTPUT_PADS_SUMMARY" $$(ls $(foreach table,$(OUTPUT_PAD_TABLES),$(2)/$(table).txt) 2> /dev/null) \
    < /dev/null > $(2)/summary.txt || status=1; \
  cat $(2)/summary.txt; \
  test $$status = 0 )
endef

.PHONY: output-pads output-pads-refuses

output-pads output-pads-refuses: THREADS = 4

$(OUTPUT_PADS_SPEF)_%.spef: $(RESULTS)/11_fill.odb flow/extract.tcl
	mkdir -p $(@D)/logs
	EXTRACT_CORNER=$* EXTRACT_DB=$< EXTRACT_SPEF=$@ EXTRACT_WORK=$(@D) \
	  $(ROUTER) -log $(@D)/logs/extract_$*.log flow/extract.tcl > /dev/null

# slack into every output pad at the board load, which the pad tables need not reach
output-pads: $(RESULTS)/11_fill.odb $(OUTPUT_PADS_SPEF)_slow.spef $(OUTPUT_PADS_SPEF)_fast.spef flow/output_pads.tcl $(SDC_FILES)
	$(call time_output_pads,constraints,$(OUTPUT_PADS_DIR))

# the check must refuse a scan_out strobe that leaves no time, a tdo without its output delay and a
# mode whose constraints cannot be read
OUTPUT_PADS_BAD := $(OUTPUT_PADS_HOME)/bad

output-pads-refuses: $(RESULTS)/11_fill.odb $(OUTPUT_PADS_SPEF)_slow.spef $(OUTPUT_PADS_SPEF)_fast.spef flow/output_pads.tcl $(SDC_FILES)
	rm -rf $(OUTPUT_PADS_BAD)
	for case in late open gone; do mkdir -p $(OUTPUT_PADS_BAD)/$$case/sdc; cp constraints/*.sdc $(OUTPUT_PADS_BAD)/$$case/sdc/; done
	echo 'set_output_delay 39.0 -max -clock clk_core [get_ports {scan_out[*]}]' >> $(OUTPUT_PADS_BAD)/late/sdc/shift.sdc
	echo 'set_false_path -to [get_ports tdo]' >> $(OUTPUT_PADS_BAD)/open/sdc/func.sdc
	rm $(OUTPUT_PADS_BAD)/gone/sdc/capture.sdc
	! $(call time_output_pads,$(OUTPUT_PADS_BAD)/late/sdc,$(OUTPUT_PADS_BAD)/late/report)
	grep -q "^negative slack in shift_slow: scan_out" $(OUTPUT_PADS_BAD)/late/report/summary.txt
	! $(call time_output_pads,$(OUTPUT_PADS_BAD)/open/sdc,$(OUTPUT_PADS_BAD)/open/report)
	grep -q "^no path in func_slow: tdo" $(OUTPUT_PADS_BAD)/open/report/summary.txt
	! $(call time_output_pads,$(OUTPUT_PADS_BAD)/gone/sdc,$(OUTPUT_PADS_BAD)/gone/report)
	grep -q "^no verdict from capture_slow" $(OUTPUT_PADS_BAD)/gone/report/summary.txt
