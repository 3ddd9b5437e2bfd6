# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  utl::error FLW 920 "[llength $open] supply pins on no net, first [lrange $open 0 4]"
}

# every supply net in one piece with block pins (instances are checked once placed)
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    utl::error FLW 921 "$net has no block pins"
  }
}
