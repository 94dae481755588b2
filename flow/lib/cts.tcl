# Clock tree stage: trees for clk and pclk, macro clocks, repair after the tree
source $::env(BLOCK_SETUP)
source $block_dir/clock.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Buffers without loads. Repair during global placement buffers the nets
# from each flop's output to its own scan input, which tie the scan inputs
# until stitching, and stitching then leaves some of those buffers driving
# nothing. They go, and so does any buffer that drove only them.
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {*__buf_*} [$master getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} { lappend dead $inst }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "$removed buffers without loads removed"

# Timing views at the slow and fast corners. The SRAM has a typical view
# only, read at both corners and derated by the SDC. Its run-time copy has
# no 0.04 ns max_transition, which stops repair at the slow corner.
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_timing_lib $build_dir/kit/[file tail $sram_lib]
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $sram_timing_lib
read_liberty -corner fast $sram_timing_lib
set_dont_use $dont_use_cells

tee -variable sdc_messages -quiet [list read_sdc $func_sdc]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  lappend failures "warnings while reading $func_sdc before the tree"
}
source [file join [file dirname [info script]] corners.tcl]
corner_wire_rc {slow fast} {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock pins leave the tree builder's sinks
set macros {}
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
  set name [get_full_name $macro]
  if {![regexp {\[(\d+)\]} $name -> bank]} { error "no bank index in $name" }
  set iterm [[sta::sta_to_db_inst $macro] findITerm $clock_sram_pin]
  $iterm disconnect
  dict set macros $bank $name
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7 of $sram_master, found [lsort -integer [dict keys $macros]]"
}

# Trees. Dummy loads are left out, because with both corners loaded the
# tree builder finds no master for its dummy cell and stops (CTS-0118).
set start [clock seconds]
placement_padding
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter -repair_clock_nets -dont_use_dummy_load
puts "clock_tree_synthesis took [expr {[clock seconds] - $start}] s"

# Clock port buffers. The tree starts at the die centre, and a clkbuf_16
# beside each clock pin takes the long wire from the port, which the port's
# own driver would otherwise drive with a slew of well over 1 ns.
set core [$block getCoreArea]
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $port] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock nets above the slew limit at the slow corner, or whose
# registers spread wider than the split square. The routed leaf nets are
# longer than the placement estimate: on the clean run a leaf net of 20
# registers over 181 um passed here and reached 203 ps at the typical
# corner once routed (runs/clock_leaves.rst).
proc slow_clock_nets {} {
  global clock_max_slew clock_split_square dbu
  set scene [sta::find_scene slow]
  set nets {}
  set boxes {}
  set objects {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    set net_object [get_nets -of_objects $pin]
    set net [get_full_name $net_object]
    dict set objects $net $net_object
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
    if {$slew > $clock_max_slew} { dict set nets $net 1 }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    if {[dict exists $boxes $net]} {
      lassign [dict get $boxes $net] left bottom right top
      dict set boxes $net [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    } else {
      dict set boxes $net [list $x $y $x $y]
    }
  }
  set limit [expr {$clock_split_square * $dbu}]
  dict for {net box} $boxes {
    lassign $box left bottom right top
    if {$right - $left > $limit || $top - $bottom > $limit} { dict set nets $net 1 }
  }
  return [lmap net [dict keys $nets] {dict get $objects $net}]
}

# Slow clock nets, their registers regrouped under new buffers
set register_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] { dict set register_clock_pins [get_full_name $pin] 1 }
set split 0
for {set round 1} {$round <= 3} {incr round} {
  set square [expr {round($clock_split_square * $dbu / (1 << ($round - 1)))}]
  set nets [slow_clock_nets]
  puts "round $round: [llength $nets] clock nets over $clock_max_slew ns"
  if {[llength $nets] == 0} break
  foreach net $nets {
    set groups {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![dict exists $register_clock_pins [get_full_name $pin]]} continue
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      dict lappend groups "[expr {$x / $square}],[expr {$y / $square}]" [list $pin $x $y]
    }
    dict for {key members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]) / $dbu}]
      incr split
      insert_buffer -buffer_cell $clock_split_buffer -load_pins [lmap member $members {lindex $member 0}] \
        -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_$split
    }
  }
  estimate_parasitics -placement
}
# A net left over the limit here is reported and left to the sign-off
# clock check, which holds clock pins to 150 ps at the typical corner.
set nets [slow_clock_nets]
if {[llength $nets]} {
  puts "WARNING: clock nets over $clock_max_slew ns at the slow corner: [lmap net $nets {get_full_name $net}]"
}

# Balancing. The tree builder leaves the register clock pins of clk spread
# over about 0.8 ns at the slow corner, mostly between the small trees
# behind the clock gates and the far corners of the register tree. Every
# tree cell whose whole fan-out reaches only registers earlier than the
# latest one by more than the allowed spread gets a buffer on its clock
# input, at the highest such cell, and the check is repeated. Delay put in
# above a clock gate rather than below it moves the gate's own clock pin
# later with its registers, which the gate's enable check needs: with one
# buffer on each early leaf net, run route_buffered's tree built 1,156
# buffers, 773 of them in the first round, and clocked the alignment's
# descriptor gates 1.8 ns before their registers (runs/cts_balance.rst).
proc clock_register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e9 || $arrival > 1e9} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}
# Names of the clock input and output pins of a tree cell (buffer, inverter
# or clock gate), or nothing for any other cell
proc clock_tree_cell_pins {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {__(clk)?(buf|inv)_} $master]} {
    set output [expr {[regexp {inv} $master] ? "Y" : "X"}]
    return [list $name/A $name/$output]
  }
  if {[regexp {__s?dlclkp_} $master]} { return [list $name/CLK $name/GCLK] }
  return {}
}
# Whether every load below a net (by name) is a register clock pin earlier
# than the threshold; memoized in the array early_memo
proc clock_net_early {net threshold arrivals} {
  global early_memo
  if {[info exists early_memo($net)]} { return $early_memo($net) }
  set early 1
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {[dict exists $arrivals $load_name]} {
      if {[dict get $arrivals $load_name] >= $threshold} { set early 0; break }
      continue
    }
    set pins [clock_tree_cell_pins [get_cells -of_objects $load]]
    if {[llength $pins] == 0 || [lindex $pins 0] ne $load_name} { set early 0; break }
    set output [get_nets -quiet -of_objects [get_pins [lindex $pins 1]]]
    if {$output eq "" || ![clock_net_early [get_full_name $output] $threshold $arrivals]} { set early 0; break }
  }
  set early_memo($net) $early
  return $early
}
# Clock input pins of the tree cells below a net whose fan-out is wholly
# early while the net's is not: the highest points at which a buffer
# delays only early registers
proc clock_early_inputs {net threshold arrivals} {
  set inputs {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set pins [clock_tree_cell_pins [get_cells -of_objects $load]]
    if {[llength $pins] == 0 || [lindex $pins 0] ne [get_full_name $load]} continue
    set output [get_nets -quiet -of_objects [get_pins [lindex $pins 1]]]
    if {$output eq ""} continue
    set output [get_full_name $output]
    if {[clock_net_early $output $threshold $arrivals]} {
      lappend inputs [lindex $pins 0]
    } else {
      lappend inputs {*}[clock_early_inputs $output $threshold $arrivals]
    }
  }
  return $inputs
}
set balanced 0
# The clock's source: the port that carries the clock's name
set clock_balance_root [[[$block findBTerm $clock_balance_clock] getNet] getName]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set arrivals [clock_register_arrivals $clock_balance_clock]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set threshold [expr {$latest - $clock_leaf_spread}]
  array unset early_memo
  set inputs [clock_early_inputs $clock_balance_root $threshold $arrivals]
  set early [llength [lmap arrival [dict values $arrivals] {expr {$arrival < $threshold ? 1 : [continue]}}]]
  puts [format "balance round %d: latest register %.3f ns, %d of %d registers earlier than %.3f ns, under %d tree cells" \
    $round $latest $early [dict size $arrivals] $threshold [llength $inputs]]
  if {[llength $inputs] == 0} break
  foreach input $inputs {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $input]]] getLocation] x y
    incr balanced
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $input] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_$balanced -net_name clock_balance_$balanced
  }
  estimate_parasitics -placement
}
puts "$balanced balancing buffers"

# Macro clocks, each from the leaf net of its bank's latest read-data
# register through a buffer beside that register
dict for {bank name} $macros {
  set wrapper [file dirname $name]
  set clock_pins [get_pins -of_objects [get_cells $wrapper/$clock_read_data_registers] -filter "direction == input && is_clock"]
  if {[llength $clock_pins] == 0} { error "no read-data registers in $wrapper" }
  set latest {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq {} || $arrival > [lindex $latest 0]} { set latest [list $arrival $pin] }
  }
  set register [lindex $latest 1]
  set leaf [[sta::sta_to_db_pin $register] getNet]
  [[sta::sta_to_db_inst [get_cells $name]] findITerm $clock_sram_pin] connect $leaf
  dict set macro_registers $bank $register
  puts "$name/$clock_sram_pin joins [$leaf getName] after [get_full_name $register]"
}
estimate_parasitics -placement

# A second buffer beside clk0 drives the pin itself, since the wire from
# the registers' edge to the control edge is long enough to break the
# clock-pin slew limit at the typical corner.
set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
dict for {bank name} $macros {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [dict get $macro_registers $bank]]] getLocation] x y
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $name/$clock_sram_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_$bank -net_name macro_clock_$bank
  set macro [sta::sta_to_db_inst [get_cells $name]]
  set pin [[$macro findITerm $clock_sram_pin] getBBox]
  set box [$macro getBBox]
  set x [expr {[$pin xMin] == [$box xMin] ? [$box xMin] - $halo : [$box xMax] + $halo}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $name/$clock_sram_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_pin_$bank -net_name macro_clock_pin_$bank
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $func_sdc]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  lappend failures "warnings while reading $func_sdc after the tree"
}

# Setup repair in functional mode, then hold repair with the test controls
# free, so that the shift paths get their hold buffers too. Legalizing the
# hold buffers can push dense logic apart, so setup is repaired once more
# on the legal placement.
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $test_controls]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $test_controls]
placement_padding
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "repair_timing took [expr {[clock seconds] - $start}] s"

# Legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }
global_connect

write_db $build_dir/4_cts.odb

# Timing after the tree at both corners, functional mode
estimate_parasitics -placement
set report $report_dir/4_cts_timing.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "%-4s setup wns %8.3f tns %9.3f   hold wns %8.3f tns %9.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $file
tee -file $report -append -quiet {report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [exec head -n 2 $report]

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
