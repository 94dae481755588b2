# Secchia-FHB on sky130hd: the implementation's sign-off settings
include = "signoff/fhb.limits.toml"
design = "designs/fhb.json"
# A 2.35 x 1.48 mm die with eight macros and about 45,000 placed cells:
# every tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/fhb/synth.v"
odb = "build/fhb/final.odb"
gds = "build/fhb/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fhb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhb_shift.sdc"]

# Buffer memory
# The flow's run-time copy of the LEF gives the inputs an antenna gate area,
# which the kit's LEF lacks, so nets into the macros are held to the rule.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/fhb/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Ports
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the specification ignores the APB protection bits"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer on psel and raises pready only after the crossing to clk and back, several pclk cycles after the access phase has begun, so penable carries no information for it"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "no register of the register file has a bit above 18, so the slave holds write data 18 to 0 and strobes 2 to 0 only, and writes to the upper bits have no effect (rtl/fhb_apb.sv, held request fields)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the nine chains after global placement"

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
