+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/humpback_pkg.sv
rtl/sram_sp_256x48.sv
rtl/quant_tables.sv
rtl/dequant.sv
rtl/requant.sv
tests/unit/quant_chain_tb.sv
