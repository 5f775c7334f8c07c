source constraints/func.sdc

# memory test: every macro takes its inputs from its BIST port. The macros' Liberty has no arc
# or condition on BIST_EN, so this records the mode and changes no check of the func mode.
set_case_analysis 1 [get_pins *u_macro/*_BIST_EN]
