# failing endpoints grouped by launching and capturing register group, at one corner in one mode
# usage: openroad -no_init -exit scripts/path_groups.tcl, with TIMING_DB, TIMING_CORNER (slow or
# fast), TIMING_CHECK (setup or hold), TIMING_SDC, TIMING_SPEF (scripts/read_timing.tcl),
# SWS_PERIOD and GROUPS_OUT set; GROUPS_SLACK (the slack below which an endpoint is listed,
# 0 by default) optional. A group is an instance name with its bit indexes taken out; a
# port is its own group. Run from the project's root.

source scripts/read_timing.tcl
if {![info exists ::env(GROUPS_OUT)] || $::env(GROUPS_OUT) eq ""} {
  fail "GROUPS_OUT is not set"
}
set limit 0.0
if {[info exists ::env(GROUPS_SLACK)] && $::env(GROUPS_SLACK) ne ""} {
  set limit $::env(GROUPS_SLACK)
}
set check $::env(TIMING_CHECK)
set database $::env(TIMING_DB)
set constraints $::env(TIMING_SDC)

proc group_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[[0-9]+\]} [get_full_name $pin] {[*]}]"
  }
  set name [get_full_name [$pin instance]]
  return [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
}
proc pin_group_of {pin} {
  if {[$pin is_top_level_port]} {
    return [group_of $pin]
  }
  set port [lindex [split [get_full_name $pin] /] end]
  return "[group_of $pin]/[regsub {\[[0-9]+\]$} $port {[*]}]"
}

set delay [dict get {setup max hold min} $check]
# worst slack first: a later search frees the path ends that find_timing_paths returned
set worst_total [expr {[sta::worst_slack_cmd $delay] * 1e9}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set groups [dict create]
foreach end $ends {
  set slack [expr {[$end slack] * 1e9}]
  set start [get_property $end startpoint]
  set stop [$end pin]
  set key "[group_of $start] -> [pin_group_of $stop]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name $stop]]
  }
  lassign [dict get $groups $key] count worst worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_end [get_full_name $stop]
  }
  dict set groups $key [list $count $worst $worst_end]
}
set rows [lsort -real -index 2 [lmap {key value} $groups { list $key [lindex $value 0] [lindex $value 1] [lindex $value 2] }]]

set out [open $::env(GROUPS_OUT) w]
puts $out "# $check at $corner, SWS_PERIOD $::env(SWS_PERIOD) ns, $database, $constraints, $parasitics"
puts $out "# worst slack [format %.3f $worst_total] ns; [llength $ends] endpoints below [format %.3f $limit] ns in [llength $rows] groups"
puts $out "# endpoints\tworst_ns\tlaunch -> capture"
foreach row $rows {
  lassign $row key count worst
  puts $out "$count\t[format %.3f $worst]\t$key"
}
close $out
# the worst path of each group, in full, after the table; report_checks frees the path ends, so
# the groups keep the endpoints' names
set details $::env(GROUPS_OUT).paths
close [open $details w]
foreach row $rows {
  lassign $row key count worst end
  sta::redirect_file_append_begin $details
  puts "=== $key: $count endpoints, worst [format %.3f $worst] ns"
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports $end]
  }
  report_checks -path_delay $delay -to $pin -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3
  sta::redirect_file_end
}
puts "wrote $::env(GROUPS_OUT) and $details: [llength $rows] groups"
