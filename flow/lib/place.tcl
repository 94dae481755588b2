# Placement stage: global placement, scan chains, repair and placed timing
source $::env(BLOCK_SETUP)
read_db $build_dir/2_floorplan.odb
source flow/lib/libraries.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Constraints. Any warning while reading them, such as a name that matches
# nothing, fails the stage.
tee -variable sdc_messages -quiet [list read_sdc $func_sdc]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  lappend failures "warnings while reading $func_sdc"
}

# Wire resistance and capacitance of the slow corner, whose cells are the
# only ones read here (flow/lib/corners.tcl)
source flow/lib/corners.tcl
corner_wire_rc {{}} {slow}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The test controls are held by case analysis in the functional SDC. The
# flow frees them so that repair buffers the scan enable and the shift
# paths, and holds them again for the functional report.
unset_case_analysis [get_ports $test_controls]

# Cells that the floorplan fixed get no buffers on their outputs, and those
# that drive a macro pin keep their size. Their input nets stay free for
# repair.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set_dont_touch [get_cells [$inst getName]] }
    }
  }
}

# Splits the loads of a net into groups of at most fanout by halving the
# longer side of their spread, and drives each group from its own buffer at
# the group's centre, level by level up to the driver.
proc buffer_fanout {net master fanout} {
  global block fanout_buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  while {[llength $loads] > $fanout} {
    set groups [list $loads]
    while {[llength [lindex $groups 0]] > $fanout} {
      set halves {}
      foreach group $groups {
        set points [lmap iterm $group {
          set box [[$iterm getInst] getBBox]
          list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
        set half [expr {[llength $sorted] / 2}]
        lappend halves [lrange $sorted 0 $half-1] [lrange $sorted $half end]
      }
      set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $halves]
    }
    set loads {}
    foreach group $groups {
      set name fanout_buffer_[incr fanout_buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $group]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $group]}]
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend loads [$buffer findITerm A]
    }
  }
}

# Global placement. Repair inside timing-driven placement is slow on the
# scan enable and the core reset, so after the initial placement every net
# of high fanout other than a clock gets a buffer tree by location first.
set start [clock seconds]
set fanout_buffers 0

# Blockages that the block sets for global placement alone. They are
# removed before repair and legalization, which would treat a partial
# blockage as a full one.
set placement_blockages {}
if {[file exists $block_dir/pre_place.tcl]} { source $block_dir/pre_place.tcl }

global_placement -skip_nesterov_place
if {[info procs seed_placement] ne ""} { seed_placement }
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] <= $high_fanout} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$clock} {
    puts "buffering [$net getName], [llength [$net getITerms]] pins"
    buffer_fanout $net [[ord::get_db] findMaster $fanout_buffer_master] $buffer_fanout
  }
}

# No routability mode. With the global router's calibrated model the
# placer inflated the cells of congested bins and packed the rest, and
# global routing overflowed by 12,786 against 9,863 without it
# (runs/placement_attempts.rst). The block's blockages place by data flow
# instead. Two timing-driven rounds, at 64% and 35% overflow.
global_placement -skip_initial_place -density $place_density -timing_driven \
  -timing_driven_net_reweight_overflow {64 35} \
  -pad_left $place_padding -pad_right $place_padding
puts "global_placement took [expr {[clock seconds] - $start}] s"
foreach blockage $placement_blockages { odb::dbBlockage_destroy $blockage }

# Scan chains, one clock each, stitched by location
set_dft_config -clock_mixing no_mix -max_chains $scan_chains_per_clock \
  -scan_enable_name_pattern $scan_enable_port \
  -scan_in_name_pattern $scan_in_pattern -scan_out_name_pattern $scan_out_pattern
execute_dft_plan

source $block_dir/place.tcl

# A buffer at every port that switches, beside its pin. The clock ports
# get theirs in the clock tree stage.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

# Electrical repair
estimate_parasitics -placement
set start [clock seconds]
repair_design -max_wire_length $max_wire_length
puts "repair_design took [expr {[clock seconds] - $start}] s"

# Legal placement
placement_padding
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }
global_connect

write_db $build_dir/3_place.odb

# Placed timing at the slow corner
set_case_analysis 0 [get_ports $test_controls]
estimate_parasitics -placement
set report $report_dir/3_place_timing.rpt
file delete $report
tee -file $report -append {report_tns}
tee -file $report -append {report_wns}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Every endpoint is constrained and every register clocked. A register
# pin tied to a constant, such as the clock of an unused macro port, needs
# no clock. Input delays are left to sign-off, since the resets are bounded
# by set_max_delay alone.
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks}
set problems {}
set section {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*unclocked*" $section]} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne {} && [[[$driver getInst] getMaster] getName] eq [lindex [split $tie_low_port /] 0]} continue
  }
  lappend problems "$section $name"
}
set report [open $report_dir/3_place_checks.rpt w]
puts $report $setup_messages
close $report
foreach problem $problems { lappend failures "check_setup: $problem" }

# Macros fixed, every supply pin on its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend failures "[$inst getName] is not fixed" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "power grid $net: $message" }
}

# Utilization: standard cells and taps over the core less the macros and
# their halos
set core [$block getCoreArea]
set cell_area 0
set blocked_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo {0 0 0 0}
    if {[$inst getHalo] ne "NULL"} {
      set halo [lmap side {xMin yMin xMax yMax} {[$inst getHalo] $side}]
    }
    lassign $halo halo_left halo_bottom halo_right halo_top
    set left [expr {max([$core xMin], [$box xMin] - $halo_left)}]
    set bottom [expr {max([$core yMin], [$box yMin] - $halo_bottom)}]
    set right [expr {min([$core xMax], [$box xMax] + $halo_right)}]
    set top [expr {min([$core yMax], [$box yMax] + $halo_top)}]
    set blocked_area [expr {$blocked_area + double($right - $left) * ($top - $bottom)}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]
set report [open $report_dir/3_place_utilization.rpt w]
puts $report [format "standard cells and taps %.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "core %.0f um2, macros with halos %.0f um2" [expr {$core_area / $dbu / $dbu}] [expr {$blocked_area / $dbu / $dbu}]]
puts $report [format "utilization %.1f%%" $utilization]
close $report

source $block_dir/report.tcl

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
