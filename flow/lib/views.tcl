# Hand-off views: abstract and netlist, or one corner's timing model and parasitics
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

# Read-back of a timing model in sta, against the pins of the abstract
if {$view eq "check"} {
  set liberty $::env(VIEWS_MODEL)
  set lef $::env(VIEWS_LEF)
  read_liberty $liberty
  set cells [get_lib_cells -quiet */$::env(VIEWS_CELL)]
  if {[llength $cells] != 1} { error "no cell $::env(VIEWS_CELL) in $liberty" }
  set cell [lindex $cells 0]

  set model_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    lappend model_pins "[get_name $pin] [get_property $pin direction]"
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set lef_pins {}
  set lef_supplies {}
  set name ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set direction ""
      set use SIGNAL
    } elseif {$name ne ""} {
      regexp {^    DIRECTION (\w+) ;} $line -> direction
      regexp {^    USE (\w+) ;} $line -> use
      if {$line eq "  END $name"} {
        if {$direction eq ""} { error "pin $name has no direction in $lef" }
        if {$use in {POWER GROUND}} {
          lappend lef_supplies $name
        } else {
          lappend lef_pins "$name [string tolower $direction]"
        }
        set name ""
      }
    }
  }

  set missing [lmap pin $lef_pins { expr {$pin in $model_pins ? [continue] : $pin} }]
  # write_timing_model gives the supply pins of the block as plain inputs
  set extra [lmap pin $model_pins { expr {$pin in $lef_pins || [lindex $pin 0] in $lef_supplies ? [continue] : $pin} }]
  set arcs [concat {*}[get_timing_edges -of_objects $cell]]
  set roles [dict create]
  foreach arc $arcs { dict incr roles [$arc role] }
  puts "[get_full_name $cell]: [llength $model_pins] pins, [llength $lef_pins] signal and [llength $lef_supplies] supply pins in the abstract, [llength $arcs] arc sets"
  dict for {role count} $roles { puts [format "  %-20s %6d" $role $count] }

  set failures {}
  if {[llength $lef_pins] == 0} { lappend failures "no signal pins in $lef" }
  if {[llength $missing]} { lappend failures "pins of the abstract missing from the model: [lrange $missing 0 9]" }
  if {[llength $extra]} { lappend failures "model pins that the abstract lacks: [lrange $extra 0 9]" }
  if {[llength $arcs] == 0} { lappend failures "no timing arcs" }
  foreach failure $failures { puts "FAIL: $failure" }
  exit [expr {[llength $failures] > 0}]
}

source $::env(BLOCK_SETUP)

# Abstract and netlist
if {$view eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  # met5 belongs to the chip outside the supply straps, and the straps are
  # the supply pins, so the full-block cover that -bloat_occupied_layers puts
  # on met5 is taken out. Every met5 shape must then lie on a supply pin.
  set tech [ord::get_db_tech]
  set met5 [$tech findLayer met5]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $met5} {
          dict lappend pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # Cuts are counted by layer on the way, for the check of the GDS
  set cuts [dict create mcon 0 via 0 via2 0 via3 0 via4 0]
  set via_cuts [dict create]
  proc count_cuts {via} {
    upvar cuts cuts via_cuts via_cuts
    if {![dict exists $via_cuts $via]} {
      set found {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict incr found [$layer getName] }
      }
      dict set via_cuts $via $found
    }
    dict for {layer count} [dict get $via_cuts $via] { dict incr cuts $layer $count }
  }
  set loose 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          count_cuts [$decoder getVia]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          count_cuts [$decoder getTechVia]
        }
        if {[$decoder getLayer] eq $met5} { incr loose }
      }
    }
    set pins [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          count_cuts $via
          if {[$via getTopLayer] ne $met5} continue
        } elseif {[$sbox getTechLayer] ne $met5} continue
        set covered 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} { set covered 1; break }
        }
        if {!$covered} { incr loose }
      }
    }
  }
  if {$loose} { error "$loose met5 shapes lie outside the supply pins, so met5 can't be opened to the chip" }

  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set file [open $lef.full]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    if {$line eq "  OBS"} { set section obs }
    if {$section in {obs drop} && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} { set section [expr {$layer eq "met5" ? "drop" : "obs"}] }
    if {$section eq "drop" && [regexp {^\s+LAYER met5 ;} $line]} { incr dropped }
    if {$line eq "  END"} { set section "" }
    if {$section ne "drop"} { lappend kept $line }
  }
  if {$dropped != 1} { error "expected one met5 cover in the obstructions of $lef.full, found $dropped" }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  file delete $lef.full

  # The placed pins and the die, in microns, for the check of the abstract
  file mkdir $views_dir/check
  set microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set file [open $views_dir/check/${design}_pins.txt w]
  set die [$block getDieArea]
  puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value * $microns} }]]
  set layers {}
  foreach bterm [$block getBTerms] {
    set use [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $microns} }]
        puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] $use $layer {*}$corners]
        if {$use ni {POWER GROUND}} { dict incr layers $layer }
      }
    }
  }
  close $file
  puts "signal pin shapes by layer: $layers"

  # Cells without signal pins (taps, fill, decaps) stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
      if {[llength $signals] == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_power.v
  puts "abstract $lef, netlist $views_dir/$design.v without [llength $physical] physical-only masters, $views_dir/${design}_power.v with every cell and its supplies"

  # What the GDS must hold: the cuts of the wiring by layer, the macros,
  # and the other masters, whose own cuts the check leaves out
  set macros [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr [expr {[$master isBlock] ? "macros" : "masters"}] [$master getName]
  }
  set file [open $views_dir/check/${design}_layout.txt w]
  dict for {layer count} $cuts { puts $file "cut $layer $count" }
  dict for {master count} $macros { puts $file "macro $master $count" }
  dict for {master count} $masters { puts $file "master $master $count" }
  close $file
  puts "cuts of the wiring by layer: $cuts; macros: $macros; [dict size $masters] other masters"
  exit
}

# One corner: its own cell Liberty and the SRAM's typical view, nothing
# else, since with several corners loaded the fast model takes the slow
# clock-to-output
read_liberty $::env(VIEWS_CELL_LIBERTY)
read_liberty $sram_lib
read_db $::env(VIEWS_DB)

# Parasitics
set spef $views_dir/${design}_$view.spef
set start [clock seconds]
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  # The estimate's SPEF names a net's inner nodes NET:N, which reads back
  # as a pin of the instance of that name, so the estimate itself is timed
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  # The technology LEF gives the cuts no resistance, so each takes the
  # kit's own value in ohms, from its Magic extraction rules
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $spef
  read_spef $spef
}
puts "parasitics ($::env(VIEWS_PARASITICS)) took [expr {[clock seconds] - $start}] s"

# Functional constraints after the tree, from a copy without the drivers
# and loads of the ports, which write_timing_model would build into its arcs
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $::env(VIEWS_SDC)]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "warnings while reading $::env(VIEWS_SDC)"
}

# Recovery and removal on the resets, as sign-off times them
sta::set_recovery_removal_checks_enabled 1

# Every driver with a load must have parasitics. Unused outputs, such as
# the read port's data of a macro, have none.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set bare {}
foreach name [lmap line [split $annotation \n] { expr {[string match " *" $line] ? [string trim $line] : [continue]} }] {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [[sta::sta_to_db_pin $pin] getNet] : [[$block findBTerm $name] getNet]}]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
  lappend loads {*}[lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]
  if {[llength $loads]} { lappend bare $name }
}
puts "[regexp -inline {Found \d+ unannotated drivers} $annotation], [llength $bare] of them with loads"
if {[llength $bare]} { error "drivers with loads but no parasitics: [lrange $bare 0 9]" }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Port paths through a macro, which rest on the SRAM's typical view
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]]
set through [find_timing_paths -from [all_inputs] -to $macro_pins -group_path_count 100000 -endpoint_path_count 1]
lappend through {*}[find_timing_paths -from $macro_pins -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
puts "port paths through a macro: [llength $through]"

# Timing model. write_timing_model sets the SDC's derates, port delays and
# loads aside while it works, so the model holds neither the 5% variation
# nor the SRAM's 10%, and the chip applies its own.
set start [clock seconds]
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "write_timing_model took [expr {[clock seconds] - $start}] s"
