# The grid sum's adder is given 4.0 ns in synthesis alone. With the period's budget, synthesis folds the
# carry-save row and prefix adder back into a 36-gate chain, which its ideal clocks pass but the ECO's
# placement, with the new flops spread among locked start cells, misses by 0.84 ns.
set_max_delay 4.0 -to [get_pins -hierarchical grid_sum*/D]
