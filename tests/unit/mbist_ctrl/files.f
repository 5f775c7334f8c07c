tb_mbist.sv
RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
sg13g2_slgcp_1.sv
../front/sg13g2_mux2_1.sv
../../../rtl/clock_gate.sv
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/mbist_collar.sv
../../../rtl/sram_1p_1024x32.sv
../../../rtl/sram_1p_1024x64.sv
../../../rtl/sram_2p_1024x32.sv
../../../rtl/mbist_ctrl.sv
../../../rtl/tap_ctrl.sv
