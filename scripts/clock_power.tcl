# clock network power by component, at the typical corner, with a workload's activity
# expects POWER_DB, POWER_ACTIVITY (a sign-off run's activity/activity.tcl) and optionally POWER_SPEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY)] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
read_sdc flow/sws_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# workload activity where the names match
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Buffers below a clock gate toggle with the gate's output, which the activity of another netlist
# does not name, so every clock buffer takes the activity of the gate or port above it.
set block [ord::get_db_block]
set clock_period [get_property [get_clocks clk] period]
proc mark_below {net density duty} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      foreach pin [list $term $output] {
        sta::set_power_pin_activity [get_pins [$pin getName]] $density $duty
      }
      dict set ::clock_cells [$inst getName] 1
      mark_below [$output getNet] $density $duty
    }
  }
}
set ::clock_cells [dict create]
set gate_cells {}
mark_below [[$block findBTerm clk] getNet] [expr {2.0 / ($clock_period * 1e-9)}] 0.5
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend gate_cells [$inst getName]
  lassign [get_property [get_pins [$output getName]] activity] density duty origin
  if {$origin ne "user"} {
    puts "FAIL no workload activity for [$output getName]"
    exit 1
  }
  mark_below [$output getNet] $density $duty
}

# components
proc component {name} {
  foreach {pattern label} {
    clk_trunk* trunk clk_centre trunk clk_west* trunk clk_east* trunk clk_quadrant* trunk
    clk_tap* taps clk_gates* taps clk_row* taps clk_registers* taps
    clk_root* roots clk_mid* mid clk_leaf* leaves clk_balance* balance
    clkbuf* builder clkload* builder delaybuf* builder eco_* eco
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}
set voltage 1.2
set ::pin_capacitance [dict create]
set totals [dict create]
foreach name [concat [dict keys $::clock_cells] $gate_cells] {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set label [expr {[lsearch -exact $gate_cells $name] >= 0 ? "gates" : [component $name]}]
  # switching into sink pins: flop and SRAM clock pins on this cell's output net
  set odb_inst [$block findInst $name]
  set output [$odb_inst findITerm X]
  if {$output eq "NULL"} {
    set output [$odb_inst findITerm GCLK]
  }
  set pin_power 0.0
  lassign [get_property [get_pins [$output getName]] activity] density
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal] || [dict exists $::clock_cells [[$term getInst] getName]]} continue
    if {[[[$term getInst] getMaster] findMTerm GCLK] ne "NULL"} continue
    set key [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
    if {![dict exists $::pin_capacitance $key]} {
      dict set ::pin_capacitance $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    set capacitance [dict get $::pin_capacitance $key]
    set pin_power [expr {$pin_power + 0.5 * $capacitance * 1e-12 * $voltage * $voltage * $density}]
  }
  foreach {key value} [list count 1 internal $internal switching $switching sinks $pin_power leakage $leakage total $total] {
    dict set totals $label $key [expr {[dict exists $totals $label $key] ? [dict get $totals $label $key] + $value : $value}]
  }
}

puts [format "%-10s %6s %10s %10s %10s %10s %10s" component cells internal nets "sink pins" leakage total]
set sum [dict create count 0 internal 0.0 switching 0.0 sinks 0.0 leakage 0.0 total 0.0]
foreach label {trunk taps gates roots mid leaves balance builder eco other} {
  if {![dict exists $totals $label]} continue
  set row [dict get $totals $label]
  set nets [expr {[dict get $row switching] - [dict get $row sinks]}]
  puts [format "%-10s %6d %10.3f %10.3f %10.3f %10.4f %10.3f" $label [dict get $row count] \
    [expr {[dict get $row internal] * 1e3}] [expr {$nets * 1e3}] [expr {[dict get $row sinks] * 1e3}] \
    [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}]]
  foreach key {count internal switching sinks leakage total} {
    dict set sum $key [expr {[dict get $sum $key] + [dict get $row $key]}]
  }
}
puts [format "%-10s %6d %10.3f %10.3f %10.3f %10.4f %10.3f (mW)" all [dict get $sum count] \
  [expr {[dict get $sum internal] * 1e3}] [expr {([dict get $sum switching] - [dict get $sum sinks]) * 1e3}] \
  [expr {[dict get $sum sinks] * 1e3}] [expr {[dict get $sum leakage] * 1e3}] [expr {[dict get $sum total] * 1e3}]]
