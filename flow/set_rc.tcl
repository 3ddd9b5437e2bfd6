# Wire and via parasitics for estimates, one set for each corner. Sign-off extracts with the kit's
# rules and scales the capacitance by 1.12 at its slow corner and 0.88 at its fast one, so repair
# here scales the platform's per-layer figures the same way. Cut resistances are the technology
# LEF's, ten times the platform's estimate for Via1 to Via4.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $platform_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }

  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -corner $corner -via $via -resistance [expr {[[[ord::get_db_tech] findLayer $via] getResistance] / 1000.0}]
  }
}
