# Flat timing at the ports of the routed database, one corner, as a table
source $::env(BLOCK_SETUP)
read_liberty $::env(VIEWS_CELL_LIBERTY)
read_liberty $sram_lib
read_db $::env(VIEWS_DB)

# The SDC comes ahead of the parasitics, since a load set after the SPEF
# is timed without the port's wire
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $::env(VIEWS_FLAT_SDC)]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "warnings while reading $::env(VIEWS_FLAT_SDC)"
}
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEWS_SPEF)
}
sta::set_recovery_removal_checks_enabled 1

set table [open $::env(PORT_TIMING_TABLE).new w]
puts $table "figure,port,clock,edge,transition,value,load"

proc source_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

proc edge_name {mark} {
  expr {$mark eq "^" ? "rise" : "fall"}
}

# Clock pins: the whole load of the port's net, wire and pins
foreach clock [all_clocks] {
  set port [source_port $clock]
  tee -variable text -quiet [list report_net -digits 6 $port]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance for $port in\n$text"
  }
  puts $table "capacitance,$port,,,,[expr {$high eq "" ? $low : $high}],"
}

# Clock to output, from every clocked path that reaches the port, at the
# SDC's load. The arrival less the launching edge's time is taken from
# each path's tag, which reads "index scene ^max clk ^ ...".
sta::find_requireds
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::port_ext_pin_cap $port max]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set clock [sta::find_clock $clock]
        if {$clock eq "NULL"} continue
        set edge [edge_name $mark]
        set time [expr {[$path arrival] - [$clock time $edge]}]
        set key [list $side [source_port $clock] $edge $transition]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } else {
          dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  dict for {key time} $found {
    lassign $key side clock edge transition
    puts $table [format "clock_to_output_%s,%s,%s,%s,%s,%.6f,%.6f" $side $name $clock $edge $transition \
      [sta::time_sta_ui $time] [sta::capacitance_sta_ui $load]]
  }
  if {[dict size $found]} { incr outputs }
}

# Setup and hold at each input, as the abstract defines them: the data
# delay from the port less the capture clock's latency, plus the check,
# worst over the endpoints. Each clock launches in turn and only its own
# endpoints count, so the crossing exceptions between the clocks stay out.
# The first clock's pass also finds the clocks that each port reaches, and
# later passes look only at those ports.
set inputs [all_inputs -no_clocks]
set margins {}
set reached {}
set first 1
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set port_name [get_full_name $port]
    if {!$first && ![dict exists $reached $port_name $clock_name]} continue
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set target [$end target_clk]
        if {$target eq "NULL"} continue
        dict set reached $port_name [get_name $target] 1
        if {[get_name $target] ne $clock_name} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        if {[$end min_max] eq "max"} {
          set figure setup
          set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure hold
          set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
        set key [list $figure $port_name [source_port $clock] [edge_name [$edge transition]] $transition]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} { dict set margins $key $margin }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  set first 0
}
dict for {key margin} $margins {
  puts $table [format "%s,%s,%s,%s,%s,%.6f," {*}$key [sta::time_sta_ui $margin]]
}

close $table
file rename -force $::env(PORT_TIMING_TABLE).new $::env(PORT_TIMING_TABLE)
puts "[llength [all_clocks]] clock pins, $outputs clocked outputs and [dict size $margins] input checks in $::env(PORT_TIMING_TABLE)"
