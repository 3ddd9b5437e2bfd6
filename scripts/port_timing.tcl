# the block's own timing at its ports in one mode at one corner, as sign-off times it with the
# constraints' derates, at each of a list of input transitions and output loads
# usage: openroad -no_init -exit scripts/port_timing.tcl, with FACTS_DB, FACTS_SDC, FACTS_SPEF,
# FACTS_LIBRARY_FILES, FACTS_POINTS and FACTS_OUT set, from the project's root; FACTS_POINTS holds
# "clock data load" triples (ns, ns, pF) separated by commas; FACTS_LEAKAGE=0 leaves out the leakage,
# and FACTS_LIMITS names a Liberty view whose transition and capacitance limits are timed as well

foreach name {FACTS_DB FACTS_SDC FACTS_SPEF FACTS_LIBRARY_FILES FACTS_POINTS FACTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(FACTS_LIBRARY_FILES) $::env(FACTS_DB) $::env(FACTS_SDC) $::env(FACTS_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
set points {}
foreach point [split $::env(FACTS_POINTS) ,] {
  if {[string trim $point] eq ""} continue
  if {[llength $point] != 3 || ![string is double -strict [lindex $point 0]]
      || ![string is double -strict [lindex $point 1]] || ![string is double -strict [lindex $point 2]]} {
    puts "FAIL unreadable point '$point' in FACTS_POINTS"
    exit 1
  }
  lappend points $point
}

foreach library $::env(FACTS_LIBRARY_FILES) {
  read_liberty $library
}
read_db $::env(FACTS_DB)
read_sdc $::env(FACTS_SDC)
set_propagated_clock [all_clocks]

# The views leave clock uncertainty to the chip's constraints. Each port is driven by a stated
# transition, and an input carries no load of the chip's, so that its capacitance is the block's.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_inputs]
read_spef $::env(FACTS_SPEF)

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}
proc source_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}
proc record {args} {
  puts $::output [join $args \t]
}

set output [open $::env(FACTS_OUT).part w]

# ports and supplies
set block [ord::get_db_block]
set supplies {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    record supply - [$term getName] - - 0 [$term getSigType]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_ports [source_port $clock]]
}
set data_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $supplies} {
    lappend data_ports $port
  }
}
foreach port [concat $clock_ports $data_ports] {
  record port - [get_full_name $port] - - 0 input
}
set output_ports {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $supplies} {
    lappend output_ports $port
    record port - [get_full_name $port] - - 0 output
  }
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
record area - - - - [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]] um2

# Setup and hold at an input count from the clock's edge at the pin to the data at the pin: the
# data path's delay less the capture clock's latency, plus the register's own setup or hold time.
# Only paths captured by the clock that launches the input are used, so no crossing bound counts.
proc input_timing {conditions} {
  foreach port $::data_ports {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        set worst [dict create]
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000 \
                       -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
          if {[get_name [$end target_clk]] ne [get_name $clock]} continue
          if {[$end min_max] eq "max"} {
            set kind setup
            set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          } else {
            set kind hold
            set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          }
          if {![dict exists $worst $kind] || $margin > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $margin [get_full_name [$end pin]]]
          }
        }
        dict for {kind entry} $worst {
          lassign $entry margin pin
          record $kind $conditions [get_full_name $port] [source_port $clock] $edge [ns $margin] $pin
        }
      }
    }
  }
}

# clock to output from the register that launches the latest and the earliest path at each edge,
# and the output's transition
proc output_timing {conditions} {
  foreach port $::output_ports {
    foreach edge {rise fall} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 100 \
                     -endpoint_path_count 100] {
        if {[$end is_unconstrained]} continue
        set start [[[$end path] start_path] pin]
        if {[$start is_top_level_port]} {
          record through $conditions [get_full_name $port] - $edge 0 [get_full_name $start]
          continue
        }
        set clock [source_port [get_property $end startpoint_clock]]
        set kind [expr {[$end min_max] eq "max" ? "output_max" : "output_min"}]
        set arrival [$end data_arrival_time]
        set key [list $kind $clock]
        if {![dict exists $worst $key]
            || ($kind eq "output_max" && $arrival > [lindex [dict get $worst $key] 0])
            || ($kind eq "output_min" && $arrival < [lindex [dict get $worst $key] 0])} {
          dict set worst $key [list $arrival [get_full_name $start]]
        }
      }
      dict for {key entry} $worst {
        lassign $key kind clock
        lassign $entry arrival pin
        record $kind $conditions [get_full_name $port] $clock $edge [ns $arrival] $pin
      }
      foreach extreme {max min} {
        record transition_$extreme $conditions [get_full_name $port] - $edge \
          [format %.5f [get_property $port slew_${extreme}_$edge]] -
      }
    }
  }
}

# earliest and latest clock arrival over the registers and SRAMs of each clock, the insertion delay
proc tree_timing {conditions} {
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      puts "FAIL no register on [get_name $clock]"
      exit 1
    }
    foreach edge {rise fall} {
      set edge_time [expr {[$clock time $edge] * 1e9}]
      set earliest 1e9
      set latest -1e9
      foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_min_$edge] - $edge_time)}]
        set latest [expr {max($latest, [get_property $pin arrival_max_$edge] - $edge_time)}]
      }
      record tree_min $conditions [source_port $clock] - $edge [format %.5f $earliest] [llength $pins]
      record tree_max $conditions [source_port $clock] - $edge [format %.5f $latest] [llength $pins]
    }
  }
}

# pins of the block over their limits, as sign-off counts them
proc limit_violations {conditions} {
  foreach check {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$check -violators }
    record violations $conditions $check - - [regexp -all {\(VIOLATED\)} $text] -
  }
}

foreach port [concat $clock_ports $data_ports] {
  set net [get_nets [get_full_name $port]]
  set capacitance [expr {[$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]}]
  record capacitance - [get_full_name $port] - - [format %.6f [expr {$capacitance * 1e12}]] pF
}

# The timer keeps each net's reduced parasitics from its first search, which a new load does not
# reach: the parasitics are read again whenever the load changes.
set last_load {}
foreach point $points {
  lassign $point clock_transition data_transition load
  set conditions [join $point /]
  set_input_transition $clock_transition $clock_ports
  set_input_transition $data_transition $data_ports
  if {$load != $last_load} {
    set_load $load $output_ports
    if {$last_load ne {}} {
      read_spef $::env(FACTS_SPEF)
    }
    set last_load $load
  }
  puts "point $conditions at [clock seconds]"
  input_timing $conditions
  output_timing $conditions
  tree_timing $conditions
  limit_violations $conditions
}

# each input at its max_transition and each output at its max_capacitance in the view
if {[info exists ::env(FACTS_LIMITS)]} {
  set limits [dict create]
  set pin ""
  set view [open $::env(FACTS_LIMITS)]
  foreach line [split [read $view] \n] {
    if {[regexp {^\s*pin \(([^)]+)\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(max_transition|max_capacitance) : ([-0-9.eE+]+);} $line -> kind value]} {
      dict set limits $pin $kind $value
    }
  }
  close $view
  foreach port [concat $clock_ports $data_ports $output_ports] {
    set name [get_full_name $port]
    set kind [expr {$port in $output_ports ? "max_capacitance" : "max_transition"}]
    if {![dict exists $limits $name $kind]} {
      puts "FAIL no $kind of $name in $::env(FACTS_LIMITS)"
      exit 1
    }
    set value [dict get $limits $name $kind]
    if {$kind eq "max_capacitance"} {
      set_load $value $port
    } else {
      set_input_transition $value $port
    }
    record limit limits $name - - $value $kind
  }
  read_spef $::env(FACTS_SPEF)
  input_timing limits
  output_timing limits
  tree_timing limits
  limit_violations limits
}

# leakage of the whole block at this corner, at the default state probabilities
if {![info exists ::env(FACTS_LEAKAGE)] || $::env(FACTS_LEAKAGE)} {
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
  record leakage - - - - [format %.6e $leakage] W
}

close $output
file rename -force $::env(FACTS_OUT).part $::env(FACTS_OUT)
puts "wrote $::env(FACTS_OUT)"
