# IHP SG13G2 cells and macros for synthesis

set pdk_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $pdk_libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_liberty [list \
  $pdk_libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# The clock gates come only from the wrapper. dfrbp_2 is left out as in
# the kit's own flow.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6
