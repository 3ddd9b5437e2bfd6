# sign-off's parasitics, one corner a session
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(SWS_CORNER)
set signoff_dir $::env(SWS_SIGNOFF_DIR)
set lib_dir $signoff_dir/liberty$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_names [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $names $corner].lib
read_liberty $lib_dir/${sram}_[dict get $sram_names $corner].lib
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/[dict get $names $corner].spef
read_sdc flow/sws_$::env(SWS_MODE).sdc
set_propagated_clock [all_clocks]

# hold at every SRAM input
foreach inst [get_cells -filter "ref_name == $sram"] {
  set worst 1e9
  set worst_pin ""
  set missed 0
  set checked 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} continue
    incr checked
    if {$slack < 0} {
      incr missed
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts "$corner hold [get_full_name $inst]: $checked pins, $missed below 0, worst [format %.3f $worst] ns at $worst_pin"
}

# load on the input-bank read data
foreach bank {u_bank_i0 u_bank_i1} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins $bank.u_sram.memory/A_DOUT*] {
    set net [get_full_name [get_nets -of_objects $pin]]
    tee -variable report -quiet [list report_net -digits 5 $net]
    regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} $report line low high
    set load [expr {1000.0 * ($high eq "" ? $low : $high)}]
    if {$load > 64.0} {
      incr over
    }
    if {$load > $worst} {
      set worst $load
      set worst_pin [get_full_name $pin]
    }
  }
  puts "$corner load $bank A_DOUT: $over of 64 pins over 64 fF, worst [format %.2f $worst] fF at $worst_pin"
}
