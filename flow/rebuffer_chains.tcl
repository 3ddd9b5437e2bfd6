# Repair at this flow's settings strings chains of single-fanout rebuffer cells 5 to 50 um apart
# along some nets (37 sg13g2_buf_1 in a row, 4 ns, on one peak-unit path after the tree) and then
# fails on them. After each repair the chains are removed, the nets are buffered again by
# repair_design, and timing is repaired once more without rebuffering, which would rebuild them.
proc rebuffer_chain_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set sinks {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [$term getInst]
      }
    }
    if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
      lappend cells [$inst getName] [[lindex $sinks 0] getName]
    }
  }
  return [lsort -unique $cells]
}

if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args
    set cells [rebuffer_chain_cells]
    if {[llength $cells] == 0} {
      return
    }
    utl::info FLW 920 "removing [llength $cells] chained rebuffer cells"
    # remove_buffers with no names strips every buffer, the clock tree too
    remove_buffers {*}$cells
    estimate_parasitics -placement
    repair_design_helper
    ::flow_repair_timing_helper {*}$args -sequence unbuffer,sizedown,sizeup,swap,clone,split
    utl::info FLW 921 "[llength [rebuffer_chain_cells]] chained rebuffer cells left"
  }
}
