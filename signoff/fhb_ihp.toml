# Secchia-FHB reference on IHP SG13G2, synthesized only: sign-off settings
include = "signoff/fhb_ihp.limits.toml"
design = "designs/fhb_ihp.json"

[files]
synth = "build/fhb_ihp/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fhb_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhb_ihp_shift.sdc"]

# Buffer memory
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
to = ["u_regs.u_request_sync.stage_1"]
reason = "the four-phase APB request enters clk through fhb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_apb.u_acknowledge_sync.stage_1"]
reason = "the acknowledge returns to pclk through fhb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_2"]
to = ["u_apb.u_core_state_sync.stage_1"]
reason = "the core reset state reaches pclk through fhb_sync, so the APB slave can end accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write_data", "u_apb.request_strobe", "u_apb.request_write"]
reason = "held APB fields, stable from before the request rises until the acknowledge returns, and taken in clk only once the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data", "u_regs.response_error"]
reason = "response loaded at the start of an access and held, taken in pclk only once the synchronized acknowledge completes the transfer"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "the core reset asserts at once and is released through fhb_reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage_1", "u_apb_reset.stage_2"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through fhb_reset_sync in pclk"
