# kit simulation models of the memories, and a stand-in for the gate cell
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
KIT_FILES="-DFUNCTIONAL \
  $here/models/sg13g2_slgcp_1.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
