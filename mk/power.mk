POWER ?= build/power
POWER_BENCH ?= tb
POWER_CHECK = python3 verify/power_idle.py --bench $(POWER_BENCH)
PLACED_DEF := $(RESULTS)/6_place.def

.PHONY: power-idle power-idle-placed power-idle-refuses

# idle against full-load standard-cell power on the final layout, at the typical corner
power-idle: $(FINAL_DEF)
	$(POWER_CHECK) --def $(FINAL_DEF) --out $(POWER)/final

# the placed layout as it stands, between layouts
power-idle-placed:
	$(POWER_CHECK) --def $(PLACED_DEF) --out $(POWER)/placed

# the check must refuse swapped windows, an empty window, gates held open and a missing layout;
# the placed run only gives the inputs to spoil here, so its own verdict is not taken
power-idle-refuses:
	-$(POWER_CHECK) --def $(PLACED_DEF) --out $(POWER)/placed
	python3 tests/power/bad_inputs.py --run $(POWER)/placed --out $(POWER)/bad
	! $(POWER_CHECK) --def $(POWER)/placed/inputs/layout.def --out $(POWER)/bad/swapped \
	  --load-vcd $(POWER)/placed/idle.vcd --idle-vcd $(POWER)/placed/load.vcd
	! $(POWER_CHECK) --def $(POWER)/placed/inputs/layout.def --out $(POWER)/bad/empty \
	  --load-vcd $(POWER)/placed/load.vcd --idle-vcd $(POWER)/bad/empty.vcd
	! $(POWER_CHECK) --def $(POWER)/bad/missing.def --out $(POWER)/bad/missing
	! $(POWER_CHECK) --def $(POWER)/placed/inputs/layout.def --netlist $(POWER)/bad/open_gates.netlist.v \
	  --out $(POWER)/bad/open_gates

# part of the project's own checks at sign-off
signoff-scripts: power-idle
