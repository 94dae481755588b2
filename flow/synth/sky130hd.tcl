# sky130hd cells and macros for synthesis

set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set cell_liberty $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_liberty [list \
  $pdk_libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# Enable flops are kept out, so the flops are dfxtp, dfrtp and dfstp,
# each with a scan twin, and no path goes through the slow sedfxtp.
set dont_use {
  *__probe_p_* *__probec_p_* *__lpflow_* *__edfxtp_* *__edfxbp_*
}

set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5
