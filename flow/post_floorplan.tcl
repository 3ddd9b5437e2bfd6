# constraints as written
# The flow keeps OpenSTA's rewrite of the SDC, which drops names that matched nothing, so the
# committed file is read once more here and any STA warning stops the flow.
tee -variable sdc_log -quiet [list read_sdc $::env(SWS_SDC_FILE)]
if {[regexp {STA-[0-9]+} $sdc_log]} {
  puts $sdc_log
  utl::error FLW 910 "$::env(SWS_SDC_FILE) gives STA warnings"
}

# scan flops, before the power grid
set_dft_config -clock_mixing no_mix
scan_replace

# every register clocked, every port timed
tee -variable setup_log -quiet {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  utl::error FLW 911 "check_setup is not clean"
}

# every endpoint constrained, but for scan inputs that the chains will drive
tee -variable endpoint_log -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $endpoint_log \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin] || [regexp {/(SCD|SCE)$} $pin]} continue
  lappend unconstrained $pin
}
if {[llength $unconstrained]} {
  puts [join $unconstrained \n]
  utl::error FLW 912 "[llength $unconstrained] unconstrained endpoints"
}
