# the block's own timing at its ports, in one mode at one corner, for check_views.py
# usage: openroad -no_init -exit scripts/port_timing.tcl, with FACTS_DB, FACTS_SDC, FACTS_SPEF,
# FACTS_LIBRARY_FILES and FACTS_OUT set, from the project's root

foreach name {FACTS_DB FACTS_SDC FACTS_SPEF FACTS_LIBRARY_FILES FACTS_OUT} {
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

foreach library $::env(FACTS_LIBRARY_FILES) {
  read_liberty $library
}
read_db $::env(FACTS_DB)
read_sdc $::env(FACTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FACTS_SPEF)
set output [open $::env(FACTS_OUT).part w]

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}
proc source_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

# Setup and hold at an input count from the clock's edge at the pin to the data at the pin: the
# data path's delay less the capture clock's latency, plus the register's own setup or hold time.
# Only paths captured by the clock that launches the input are used, so no crossing bound counts.
proc input_timing {output conditions} {
  foreach port [all_inputs -no_clocks] {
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
          puts $output [join [list $kind $conditions [get_full_name $port] [source_port $clock] $edge [ns $margin] $pin] \t]
        }
      }
    }
  }
}

# clock to output, from the register that launches the latest and the earliest path at each edge
proc output_timing {output conditions} {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 100 \
                     -endpoint_path_count 100] {
        if {[$end is_unconstrained]} continue
        set start [[[$end path] start_path] pin]
        if {[$start is_top_level_port]} {
          puts $output [join [list through $conditions [get_full_name $port] - $edge 0 [get_full_name $start]] \t]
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
        puts $output [join [list $kind $conditions [get_full_name $port] $clock $edge [ns $arrival] $pin] \t]
      }
    }
  }
}

foreach port [all_outputs] {
  puts $output [join [list load - [get_full_name $port] - - [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]] pF] \t]
}

# as the constraints stand, with their derates and loads
input_timing $output derated
output_timing $output derated

# as write_timing_model times the block: without the constraints' derates, and without a load on an input port
unset_timing_derate
set_load 0 [all_inputs]
# the timer keeps each net's reduced model from the first search, which the new load does not reach
read_spef $::env(FACTS_SPEF)
input_timing $output model
output_timing $output model

# earliest and latest clock arrival over the registers and SRAMs of each clock, the insertion delay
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
    puts $output [join [list tree_min model [source_port $clock] - $edge [format %.5f $earliest] [llength $pins]] \t]
    puts $output [join [list tree_max model [source_port $clock] - $edge [format %.5f $latest] [llength $pins]] \t]
  }
}

close $output
file rename -force $::env(FACTS_OUT).part $::env(FACTS_OUT)
puts "wrote $::env(FACTS_OUT)"
