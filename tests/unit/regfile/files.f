tb_regfile.sv
../mbist_ctrl/sg13g2_slgcp_1.sv
../../../rtl/clock_gate.sv
../../../rtl/sync_2ff.sv
../../../rtl/spi_slave.sv
../../../rtl/regfile.sv
