# eight chains on clk and one on ring_clk, stitched by location
set block [ord::get_db_block]
set core_flops [llength [all_registers -edge_triggered -clock clk]]
set ring_flops [llength [all_registers -edge_triggered -clock ring_clk]]
set length [expr {($core_flops + 7) / 8}]
if {$ring_flops > $length} {
  utl::error FLW 950 "$ring_flops ring_clk flops need more than one chain of $length"
}
set_dft_config -max_length $length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}

# the RTL ties scan_out low until now
set ties {}
foreach bit {0 1 2 3 4 5 6 7 8} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach term [$net getITerms] {
    lappend ties [$term getInst]
  }
}
execute_dft_plan
foreach inst $ties {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# the ring_clk chain goes to scan_in[8] and scan_out[8]
# The database keeps the escapes of bracketed names and the timer does not, so both are compared
# without them.
set ring_registers [lmap register [all_registers -edge_triggered -clock ring_clk] {string map {\\ {}} [get_full_name $register]}]
proc chain_clock {block ring_registers bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach term [$net getITerms] {
    if {[string map {\\ {}} [[$term getInst] getName]] in $ring_registers} {
      return ring_clk
    }
  }
  return clk
}
set ring_chain [lsearch -exact [lmap bit {0 1 2 3 4 5 6 7 8} {chain_clock $block $ring_registers $bit}] ring_clk]
if {$ring_chain < 0} {
  utl::error FLW 951 "no chain starts on a ring_clk flop"
}
if {$ring_chain != 8} {
  foreach side {scan_in scan_out} {
    set first [$block findBTerm "$side\[$ring_chain\]"]
    set last [$block findBTerm "$side\[8\]"]
    set first_net [$first getNet]
    set last_net [$last getNet]
    $first disconnect
    $last disconnect
    $first connect $last_net
    $last connect $first_net

    # Each port's net must carry the port's name, or the netlist writer joins the port to the
    # other net and the port buffers added later are left undriven.
    set first_name [$first_net getName]
    set last_name [$last_net getName]
    $first_net rename "${first_name}_swap"
    $last_net rename $first_name
    $first_net rename $last_name
  }
}
set clocks [lmap bit {0 1 2 3 4 5 6 7 8} {chain_clock $block $ring_registers $bit}]
if {$clocks ne {clk clk clk clk clk clk clk clk ring_clk}} {
  utl::error FLW 952 "chains by scan_in bit are on $clocks"
}

# A chain that ends on a synchronizer's first stage would shift out a metastable value, so such a
# tail changes places with the flop before it.
foreach bit {0 1 2 3 4 5 6 7 8} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tail_net [$port getNet]
  set tail ""
  foreach term [$tail_net getITerms] {
    if {[$term isOutputSignal]} {
      set tail [$term getInst]
    }
  }
  if {$tail eq "" || ![string match *first_stage* [$tail getName]]} continue
  set tail_scan [$tail findITerm SCD]
  set before_net [$tail_scan getNet]
  set before ""
  foreach term [$before_net getITerms] {
    if {[$term isOutputSignal]} {
      set before [$term getInst]
    }
  }
  if {$before eq "" || [string match *first_stage* [$before getName]]} {
    utl::error FLW 953 "chain $bit ends on [$tail getName] and can't be reordered"
  }
  set before_scan [$before findITerm SCD]
  set head_net [$before_scan getNet]
  $tail_scan disconnect
  $tail_scan connect $head_net
  $before_scan disconnect
  $before_scan connect $tail_net
  $port disconnect
  $port connect $before_net
  set tail_name [$tail_net getName]
  set before_name [$before_net getName]
  $tail_net rename "${tail_name}_swap"
  $before_net rename $tail_name
  $tail_net rename $before_name
  puts "chain $bit now ends on [$before getName], after [$tail getName]"
}

# now every endpoint is constrained
tee -variable setup_log -quiet {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  utl::error FLW 913 "check_setup is not clean after scan stitching"
}
