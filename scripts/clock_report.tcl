# Clock arrivals per clock and per bank at the slow and fast corners
source $::env(BLOCK_SETUP)
source $block_dir/clock.tcl
set database $::env(CLOCK_DB)
set failures {}

if {[catch {read_db $database} message]} {
  puts "FAIL: cannot read $database: $message"
  exit 1
}
if {[[ord::get_db] getChip] eq "NULL"} {
  puts "FAIL: $database holds no design"
  exit 1
}

# Timing views and constraints as in the flow, clocks propagated
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_timing_lib $build_dir/kit/[file tail $sram_lib]
set corners {slow fast}
define_corners {*}$corners
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $sram_timing_lib
read_liberty -corner fast $sram_timing_lib
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Parasitics: the final stage's SPEF where given, else placement estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner $corners { read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)] }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Early and late arrival of the rising clock edge at a pin, in ns. The
# report gives "(CLOCK ^) r EARLY:LATE" for each clock edge that reaches it.
proc rising_arrival {pin corner} {
  tee -variable text -quiet [list sta::report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at the $corner corner: [string trim $text]"
  }
  return [list $early $late]
}

proc worst_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}
}

# Names of the driver pins on the clock path into a pin, from the pin up
# to the clock port, which ends the list
proc clock_drivers {pin} {
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[llength $drivers] < 100} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return $drivers }
    if {[llength [$net getBTerms]]} { return [lappend drivers [[lindex [$net getBTerms] 0] getName]] }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq {}} { return $drivers }
    set inst [$driver getInst]
    lappend drivers [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { error "no clock input on [$inst getName] in the clock path of [get_full_name $pin]" }
  }
  error "clock path of [get_full_name $pin] deeper than 100 cells"
}

puts "Clock arrivals in $database"
puts "parasitics: $parasitics"
puts "arrivals in ns; insertion and skew use the midpoint of the early and late arrival"

# Skew and insertion delay per clock
puts "\nsection clocks"
puts [format "%-6s %-5s %6s %9s %9s %9s %9s %10s  %s" clock corner sinks min mean max skew slew_max pin]
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clock_names] == 0} { lappend failures "the constraints define no clock" }
foreach clock $clock_names {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} { lappend sinks $pin }
  }
  if {[llength $sinks] == 0} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  foreach corner $corners {
    set midpoints {}
    set slew {0.0 {}}
    foreach pin $sinks {
      if {[catch {rising_arrival $pin $corner} arrival]} {
        lappend failures $arrival
        break
      }
      lappend midpoints [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      set pin_slew [worst_slew $pin $corner]
      if {$pin_slew > [lindex $slew 0]} { set slew [list $pin_slew [get_full_name $pin]] }
    }
    if {[llength $midpoints] != [llength $sinks]} continue
    set low [tcl::mathfunc::min {*}$midpoints]
    set high [tcl::mathfunc::max {*}$midpoints]
    set mean [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
    puts [format "%-6s %-5s %6d %9.4f %9.4f %9.4f %9.4f %10.4f  %s" $clock $corner [llength $sinks] $low $mean $high [expr {$high - $low}] {*}$slew]
  }
}

# Macro clock against its read-data registers. The register must capture
# the word before the macro drops it after the next rising edge at clk0, so
# each register's late arrival must not pass the macro's early one. As in a
# timing check, the two paths share their early and late delays up to the
# last common driver, so that pin's spread is credited back.
puts "\nsection banks"
puts [format "%-4s %-5s %17s %17s %8s %8s  %s" bank corner clk0_early:late register_late common_credit margin register]
set banks {}
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
  set name [get_full_name $macro]
  if {![regexp {\[(\d+)\]} $name -> bank]} {
    lappend failures "no bank index in $name"
    continue
  }
  dict set banks $bank $name
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  lappend failures "expected banks 0 to 7 of $sram_master, found [lsort -integer [dict keys $banks]]"
}
foreach bank [lsort -integer [dict keys $banks]] {
  set name [dict get $banks $bank]
  set wrapper [file dirname $name]
  set macro_pin [get_pins $name/$clock_sram_pin]
  set register_pins [get_pins -quiet -of_objects [get_cells -quiet $wrapper/$clock_read_data_registers] -filter "direction == input && is_clock"]
  if {[llength $register_pins] != 32} {
    lappend failures "bank $bank has [llength $register_pins] read-data registers, expected 32"
    continue
  }
  set macro_drivers [clock_drivers $macro_pin]
  foreach corner $corners {
    if {[catch {rising_arrival $macro_pin $corner} macro_arrival]} {
      lappend failures $macro_arrival
      continue
    }
    set worst {}
    foreach pin $register_pins {
      set common {}
      foreach driver [clock_drivers $pin] {
        if {$driver in $macro_drivers} { set common $driver; break }
      }
      if {$common eq {}} {
        lappend failures "[get_full_name $pin] shares no clock driver with $name/$clock_sram_pin"
        set worst {}
        break
      }
      set common_pin [get_pins -quiet $common]
      if {[llength $common_pin] == 0} { set common_pin [get_ports $common] }
      if {[catch {rising_arrival $pin $corner} arrival] || [catch {rising_arrival $common_pin $corner} common_arrival]} {
        lappend failures "no clock arrival at [get_full_name $pin] or its common driver at the $corner corner"
        set worst {}
        break
      }
      set credit [expr {[lindex $common_arrival 1] - [lindex $common_arrival 0]}]
      set margin [expr {[lindex $macro_arrival 0] - [lindex $arrival 1] + $credit}]
      if {$worst eq {} || $margin < [lindex $worst 0]} { set worst [list $margin [lindex $arrival 1] $credit $pin] }
    }
    if {$worst eq {}} continue
    lassign $worst margin late credit pin
    puts [format "%-4s %-5s %8.4f:%-8.4f %17.4f %8.4f %8.4f  %s" $bank $corner {*}$macro_arrival $late $credit $margin [get_full_name $pin]]
    if {$margin < 0} {
      lappend failures [format "bank %s at the %s corner: read-data register %s clocked %.4f ns after clk0" \
        $bank $corner [get_full_name $pin] [expr {-$margin}]]
    }
  }
}

if {[llength $failures]} {
  puts ""
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "\nclock report passed"
