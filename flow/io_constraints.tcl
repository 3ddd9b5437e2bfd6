source $::env(SWS_FLOORPLAN_TCL)

# one edge range for each interface, and every port in exactly one
set placed {}
foreach group $::sws_pins {
  set ports {}
  foreach pattern [dict get $group ports] {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      utl::error FLW 930 "pin pattern $pattern matches no port"
    }
    lappend ports {*}[lmap port $found {get_full_name $port}]
  }
  foreach port $ports {
    if {$port in $placed} {
      utl::error FLW 931 "port $port is in two pin groups"
    }
    lappend placed $port
  }
  puts "pins [dict get $group region]: [llength $ports] ports"
}
set all {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all [$bterm getName]
  }
}
set missing [lmap port $all {expr {$port in $placed ? [continue] : $port}}]
if {[llength $missing]} {
  utl::error FLW 932 "ports in no pin group: $missing"
}

# Every pin stays where release 1.1 put it, so that the LEF's pins do not move when the netlist
# changes. The pin placer then keeps them all, inside the ranges above (scripts/check_floorplan.py).
source flow/pins.tcl
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 933 "pins without a place in flow/pins.tcl: $unplaced"
}
