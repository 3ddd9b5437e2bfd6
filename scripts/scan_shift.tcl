# writes the scan-inserted netlist and each chain's flops in shift order
# usage: openroad -no_init -exit scripts/scan_shift.tcl, with SCAN_DB, SCAN_NETLIST and SCAN_CHAINS set
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# buffers, inverters and delay cells may sit between links
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $name]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# every scan input or scan output reached from a net, with the number of inversions on the way
proc next_links {net inverted} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
      lappend found [list port [$port getName] $inverted]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_flop $inst] && [[$term getMTerm] getName] eq "SCD"} {
      lappend found [list flop [$inst getName] $inverted]
    } elseif {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
      lappend found {*}[next_links $next [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

# flop outputs that lead on: Q, else Q_N
proc flop_links {inst inverted} {
  set found {}
  foreach pin {Q Q_N} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend found {*}[next_links [$term getNet] [expr {$inverted ^ ($pin eq "Q_N")}]]
  }
  return $found
}

set out [open $::env(SCAN_CHAINS) w]
set failed 0
foreach bit {0 1 2 3 4 5 6 7 8} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL chain $bit: no scan_in\[$bit\] net"
    set failed 1
    continue
  }
  set links [next_links [$port getNet] 0]
  set seen {}
  set end ""
  set end_inverted 0
  while {1} {
    if {[llength $links] != 1} {
      puts "FAIL chain $bit: [llength $links] links after [dict size $seen] flops ($links)"
      set failed 1
      break
    }
    lassign [lindex $links 0] kind name inverted
    if {$kind eq "port"} {
      set end $name
      set end_inverted $inverted
      break
    }
    if {[dict exists $seen $name]} {
      puts "FAIL chain $bit: loop at $name"
      set failed 1
      break
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    puts $out "$bit $inverted $name"
    set links [flop_links $inst $inverted]
  }
  puts $out "$bit end $end_inverted $end"
  puts "chain $bit: [dict size $seen] flops, scan_in\[$bit\] to $end"
}
close $out
if {$failed} {
  exit 1
}
