tests/unit/sequencer/tb_sequencer.sv
rtl/sequencer.sv
