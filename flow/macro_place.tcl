source $::env(SWS_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs by master, then each slot by instance name, matched without the escapes of the flat names
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::sws_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != [dict size $::sws_slots]} {
  utl::error FLW 901 "[llength $srams] instances of $::sws_master, expected [dict size $::sws_slots]"
}
dict for {slot spec} $::sws_slots {
  set matches {}
  foreach inst $srams {
    if {[string match [dict get $spec instance] [string map {\\ {}} [$inst getName]]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 902 "slot $slot ([dict get $spec instance]) matches [llength $matches] SRAMs: $matches"
  }
  set name [lindex $matches 0]
  place_macro -macro_name $name -location [list [dict get $spec x] [dict get $spec y]] \
    -orientation [dict get $spec orient] -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "placed $slot: $name at [dict get $spec x] [dict get $spec y] [dict get $spec orient]"
}

# input-bank region, fenced to its members
set region [odb::dbRegion_create $block $::sws_region_name]
$region setRegionType EXCLUSIVE
foreach box $::sws_region_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
}
set group [odb::dbGroup_create $region $::sws_region_name]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pattern $::sws_region_members {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  utl::error FLW 903 "no instance matches the region members $::sws_region_members"
}
puts "region $::sws_region_name holds $members instances"

# every SRAM inside the core, on the grid, apart from the others
set core [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    utl::error FLW 905 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::error FLW 906 "[$inst getName] overlaps [$other getName]"
    }
  }
}
