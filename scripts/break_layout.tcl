# Broken copies of a database for the own checks' failure tests
read_db $::env(BREAK_IN)
set block [ord::get_db_block]
set bank [$block findInst {g_bank\[0\].u_bank/u_macro}]
if {$bank eq "NULL"} { error "no bank 0 in $::env(BREAK_IN)" }

switch $::env(BREAK_WHAT) {
  orientation {
    # Bank 0 turned to face its data pins away from the upper channel
    $bank setPlacementStatus PLACED
    $bank setOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
    $bank setPlacementStatus FIRM
  }
  macro_clock {
    # Bank 0's clk0 hung on the clock port buffer's net, ahead of its registers
    set port_net {}
    foreach inst [$block getInsts] {
      if {[string match {clk_port_buffer*} [$inst getName]]} { set port_net [[$inst findITerm X] getNet] }
    }
    if {$port_net eq {}} { error "no clk_port_buffer in $::env(BREAK_IN)" }
    set clock [$bank findITerm clk0]
    $clock disconnect
    $clock connect $port_net
  }
  default { error "unknown break $::env(BREAK_WHAT)" }
}
write_db $::env(BREAK_OUT)
