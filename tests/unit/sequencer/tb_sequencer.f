tests/unit/sequencer/tb_sequencer.sv
tests/unit/mbist_ctrl/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/sequencer.sv
