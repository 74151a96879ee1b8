-DFUNCTIONAL
tests/unit/weights/tb_mud_weights.sv
rtl/mud_weights.v
rtl/mud_weights_entries.v
rtl/mud_weights_sets.v
rtl/mud_weights_stream.v
rtl/mud_weights_pass.v
rtl/mud_weights_pair.v
rtl/mud_weights_recip.v
rtl/mud_sram_est.v
rtl/mud_clock_gate.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
