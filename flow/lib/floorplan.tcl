# Floorplan stage: netlist, scan flops, core, macros, taps and pins
source $::env(BLOCK_SETUP)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
source flow/lib/libraries.tcl
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Scan flops
# scan_replace takes the Liberty's first scan twin, which for dfrtp is
# sdfrbp with an unused Q_N. We rebuild those as the smaller sdfrtp, by
# odb, because replace_cell refuses cells with different pins. Each scan
# enable is tied to scan_en and each scan input to its own output until the
# chains are stitched after placement.
scan_replace
foreach {from to} $scan_swaps {
  set master [[ord::get_db] findMaster $to]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $from} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$to has no pin $pin for $name" }
      $iterm connect $net
    }
  }
}
set scan_enable [$block findNet $scan_enable_port]
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm $scan_enable_pin]
  if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
  set scan_input [$inst findITerm $scan_input_pin]
  if {[$scan_input getNet] eq "NULL"} { $scan_input connect [[$inst findITerm Q] getNet] }
}

source $block_dir/floorplan.tcl
source $block_dir/pins.tcl

# One tie cell for each constant pin, beside it
repair_tie_fanout -separation $tie_separation $tie_high_port
repair_tie_fanout -separation $tie_separation $tie_low_port
if {[info procs place_macro_ties] ne ""} { place_macro_ties }

write_db $build_dir/2_1_floorplan.odb
