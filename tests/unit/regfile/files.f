tb_regfile.sv
../../../rtl/sync_2ff.sv
../../../rtl/spi_slave.sv
../../../rtl/regfile.sv
