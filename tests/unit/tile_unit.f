+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/humpback_pkg.sv
rtl/clock_gate.sv
rtl/sram_sp_256x48.sv
rtl/sram_sp_512x64.sv
rtl/sram_tp_256x32.sv
rtl/tile.sv
rtl/tile_seq.sv
rtl/ref_banks.sv
rtl/matrix_store.sv
rtl/inter_store.sv
tests/unit/tile_unit_tb.sv
