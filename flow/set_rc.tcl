# Wire and via parasitics for estimates, one set for each corner. Sign-off extracts with the kit's
# rules and scales the capacitance by 1.12 at its slow corner and 0.88 at its fast one, so repair
# here scales the platform's per-layer figures the same way. Cut resistances are the technology
# LEF's, ten times the platform's figure for Via1 to Via4.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc

# The platform's setRC.tcl, which the flow's detailed placement sources, writes 2 ohm into the
# database's cut layers, and the final extraction would read that. The LEF's figures go back in.
set technology [open $::env(TECH_LEF)]
set cut_resistance [dict create]
foreach section [lrange [split [regsub -all {\nLAYER } \n[read $technology] \u0001] \u0001] 1 end] {
  if {[regexp {^(Via[1-4]|TopVia[12])\s.*?\sRESISTANCE ([0-9.]+) ;} $section match via resistance]} {
    dict set cut_resistance $via $resistance
    [[ord::get_db_tech] findLayer $via] setResistance $resistance
  }
}
close $technology
if {[dict size $cut_resistance] != 6} {
  utl::error FLW 930 "cut resistances of [dict keys $cut_resistance] found in $::env(TECH_LEF), six expected"
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $platform_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  # clock nets are routed from Metal4 up (flow/fastroute.tcl)
  set_wire_rc -corner $corner -clock -layer Metal4

  dict for {via resistance} $cut_resistance {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance / 1000.0}]
  }
}
