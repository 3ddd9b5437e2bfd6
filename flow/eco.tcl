set source_results $::env(ECO_SOURCE_RESULTS)
set parasitics $::env(ECO_SIGNOFF)/parasitics
set results $::env(RESULTS_DIR)
file delete $results/converged

# The detailed router's markers on the layout that this round reads. Each marker names the nets
# that it is between; a report that cannot be read, or a marker without nets, stops the round.
proc router_markers {report_file} {
  set markers {}
  set channel [open $report_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set count [llength [lsearch -all $lines {violation type:*}]]
  foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line whole sources]} continue
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source whole name]} {
        lappend nets $name
      }
    }
    if {$nets eq {}} {
      error "eco: marker without a net in $report_file: $line"
    }
    lappend markers $nets
  }
  if {[llength $markers] != $count} {
    error "eco: $report_file has $count markers, of which [llength $markers] name their nets"
  }
  return $markers
}

# libraries, routed database and constraints
define_corners slow fast
foreach view $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $view
}
foreach view $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $view
}
read_db $source_results/6_final.odb
# The report names nets as the database does, brackets escaped.
set source_markers [router_markers $::env(ECO_SOURCE_DRC)]
foreach nets $source_markers {
  foreach name $nets {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "eco: marker net $name is not in the layout"
    }
  }
}
puts "eco source markers: [llength $source_markers] in $::env(ECO_SOURCE_DRC)"
set ::clock_tree_built 1
read_sdc $::env(SWS_SDC_FILE)
# as after the clock tree, so that the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# sign-off's extracted parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Sign-off holds clock pins to 150 ps at the typical corner, which this session does not load. On
# the tree's wire-bound nets the slow corner's slew is 1.20 to 1.53 times the typical one (route-3,
# every clock pin over 100 ps), so 180 ps at slow meets 150 at typical; 170 ps leaves room for the
# rerouted net.
set clock_slew_limit 0.170
set library [open [lindex $::env(SLOW_LIB_FILES) 0]]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] line kit_slew_limit
close $library
set clock_buffer sg13g2_buf_4
set clock_fanout_buffer sg13g2_buf_16

proc timing_summary {label clock_slew_limit} {
  set slow_clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      incr slow_clock_pins
    }
  }
  puts "eco $label: setup_wns_ns [format %.3f [worst_slack -max -corner slow]]\
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]\
    setup_endpoints [sta::endpoint_violation_count max]\
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]]\
    hold_endpoints [sta::endpoint_violation_count min]\
    slew_violations [sta::max_slew_violation_count]\
    capacitance_violations [sta::max_capacitance_violation_count]\
    clock_pins_over_slew $slow_clock_pins"
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

timing_summary before $clock_slew_limit
report_check_types -max_capacitance -max_slew -violators -corner slow

# A round that finds nothing to mend ends here, and the layout it read is the final one. From
# here on slew counts against the kit's limit, as sign-off judges it: held to the flow's 1.0 ns,
# route-21's first round resized 27 cells and rerouted 146 nets for one SRAM output's load.
set_max_transition $kit_slew_limit [current_design]
set kit_slew_violations [sta::max_slew_violation_count]
set slow_clock_pins [llength [lsearch -all -inline -not [lmap pin [all_registers -clock_pins] {
  expr {[get_property $pin slew_max] > $clock_slew_limit}
}] 0]]
set wide_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [lsearch -all [lmap term [$net getITerms] {$term isInputSignal}] 1]] > 8} {
    incr wide_clock_nets
  }
}

# The Liberty views hold each output of the block to the block's own transition limit, the flow's,
# so the output ports keep that limit at slow with the flow's loads on them, while every other pin
# is held to the kit's. The ports over it come from the timer's own slew checks.
set output_slew_limit $::flow_max_transition
set_max_transition $output_slew_limit [all_outputs]
proc outputs_over_slew {} {
  tee -variable report -quiet {report_check_types -max_slew -violators -corner slow}
  set lines [lsearch -all -inline [split $report "\n"] {*(VIOLATED)*}]
  set ports {}
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line whole name]} {
      error "eco: unreadable slew check: $line"
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "output"} {
      lappend ports $name
    }
  }
  return $ports
}
set slow_outputs [outputs_over_slew]
puts "eco kit limits: slew_violations $kit_slew_violations clock_nets_over_fanout $wide_clock_nets\
  outputs_over_slew [llength $slow_outputs] (limit $output_slew_limit ns)"
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $kit_slew_violations == 0
    && [llength $slow_outputs] == 0
    && [sta::max_capacitance_violation_count] == 0 && $slow_clock_pins == 0 && $wide_clock_nets == 0
    && [llength $source_markers] == 0} {
  puts "eco converged: nothing to mend"
  set marker [open $results/converged w]
  close $marker
  exit
}

# incremental global route around the edits
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places_before [cell_places $block]
set pins_before [net_pins $block]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Load and slew are mended by the edits below, not by repair_design, which mends fanout as well and
# counts antenna diodes as loads: in route-25's first round it put three sg13g2_buf_1 into the
# hold-enable net of four clock gates (4 gate pins and 16 diodes, "21 loads" against 8), where
# sign-off's extraction of that round read -0.327 ns. Nets made in this session have no parasitics
# (EST-0027), so no edit here rests on their estimate.
# A two-pin net that misses the slew limit gets a buffer halfway along, an SRAM output pin within a
# tenth of its load limit a buffer at the pin, since sign-off reads a little more load than this
# session, and the driver of several loads that misses the slew limit the next larger cell of its
# footprint.
set wire_buffer sg13g2_buf_4
set wire_buffers 0
set upsized_drivers 0
proc next_larger_cell {master_name} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name whole family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${family}*] {
    set name [get_name $cell]
    if {![regexp "^${family}(\[0-9\]+)\$" $name whole size] || $name in $::env(DONT_USE_CELLS)} continue
    if {$size > $drive && ($best eq "" || $size < $best)} {
      set best $size
    }
  }
  return [expr {$best eq "" ? "" : "$family$best"}]
}
# the SDC's limit on SRAM outputs, and the kit's on every other pin
set sram_load_limit 0.064
set slew_limit $kit_slew_limit
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  if {[llength $loads] > 1} {
    if {[[$driver getInst] isBlock]
        || [get_property [get_pins [$driver getName]] slew_max] <= $slew_limit} continue
    set larger [next_larger_cell [[[$driver getInst] getMaster] getName]]
    if {$larger eq ""} {
      puts "eco unmended: [$driver getName] misses the slew limit and has no larger cell"
      continue
    }
    replace_cell [[$driver getInst] getName] $larger
    incr upsized_drivers
    continue
  }
  set load [lindex $loads 0]
  if {[[$driver getInst] isBlock]} {
    tee -variable report -quiet [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} $report line low high]} continue
    if {max($low, $high eq "" ? 0 : $high) < 0.9 * $sram_load_limit} continue
    lassign [$driver getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } else {
    if {[get_property [get_pins [$driver getName]] slew_max] <= $slew_limit} continue
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
  insert_buffer -load_pins [list [$load getName]] -buffer_cell $wire_buffer -location $location \
    -buffer_name eco_wire_buffer_$wire_buffers -net_name eco_wire_net_$wire_buffers
  incr wire_buffers
}

# An output port over its limit has its driver take the next larger cell of its footprint until the
# port meets the limit.
foreach name $slow_outputs {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  while {$name in [outputs_over_slew]} {
    set larger [expr {$driver eq "" || [[$driver getInst] isBlock] ? ""
                      : [next_larger_cell [[[$driver getInst] getMaster] getName]]}]
    if {$larger eq ""} {
      puts "eco unmended: output $name misses its slew limit and its driver has no larger cell"
      break
    }
    replace_cell [[$driver getInst] getName] $larger
    puts "eco output $name: [[$driver getInst] getName] now $larger"
    incr upsized_drivers
  }
}

# clock pins over the limit get a buffer of their own beside the register, because their drivers
# are already the kit's largest buffer and the slew comes from the wire
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set location [$register getLocation]
  insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
  incr clock_buffers
}

# Clock nets over the library's fanout limit of eight, as the trunk's side nodes can be, hand their
# nearest loads beyond the seventh to a buffer of their own.
set fanout_limit 8
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  lassign [[[lindex $loads 0] getInst] getLocation] first_x first_y
  set ranked [lsort -integer -index 1 [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm [expr {abs($x - $first_x) + abs($y - $first_y)}]
  }]]
  set moved [lmap entry [lrange $ranked 0 [expr {[llength $loads] - $fanout_limit}]] {lindex $entry 0}]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  insert_buffer -load_pins [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -buffer_cell $clock_fanout_buffer \
    -location [list [expr {$x / [llength $moved] / double($dbu)}] [expr {$y / [llength $moved] / double($dbu)}]] \
    -buffer_name eco_fanout_buffer_$fanout_buffers -net_name eco_fanout_net_$fanout_buffers
  incr fanout_buffers
}

# setup at slow, hold at fast
# Margins cover the rerouted nets, which this session sees only as global routes.
# Rebuffering builds its trees from the global routes, which this session takes from the
# database's guides. On eco-2 every such try failed on nets with extracted parasitics (RSZ-0075),
# and one stopped the second round, where a net's guides formed no tree (RSZ-0074). A full global
# route first mended that, but left the detailed router with 30 to 60 markers after 20 passes
# (eco-3), so setup repair here does without rebuffering, as at global route, and long nets
# get their buffers above.
# Timing is repaired only where it misses. A round of route-19 that had only one SRAM output's
# load to mend resized 32 cells to reach these margins, and the detailed router left 27 markers
# over W1 on the 166 nets it rerouted (eco-5).
# Setup is mended by sizing and pin swaps only. The flow's other moves (unbuffer, clone, split)
# rebuild a net from its global route, and route-25's second round stopped on one whose guides,
# written by the first round, reached one of its four pins (RSZ-0074 at fanout13390/X).
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.1 -sequence sizeup,sizedown,swap -match_cell_footprint -verbose
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0.08 -match_cell_footprint -verbose
}
timing_summary "after repair, before routing" $clock_slew_limit
puts "eco outputs over the slew limit after repair: [llength [outputs_over_slew]]"
report_check_types -max_capacitance -max_slew -violators -corner slow

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set places_after [cell_places $block]
set pins_after [net_pins $block]
set added 0
set resized 0
set moved 0
set touched [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $places_before $name] ne $place} {
    incr moved
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
# the nets that the router's markers name on the layout read get new wires too
set marker_nets 0
foreach nets $source_markers {
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    dict set touched $name 1
    incr marker_nets
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco changes: cells_added $added cells_resized $resized cells_moved $moved\
  clock_buffers $clock_buffers fanout_buffers $fanout_buffers wire_buffers $wire_buffers\
  upsized_drivers $upsized_drivers marker_nets $marker_nets nets_rerouted $rerouted"
global_route -end_incremental

# The decap cells went out with the fill, and go back in before the router, which then keeps
# its Metal1 clear of them.
source flow/decap.tcl

# detailed route, on the layers that the flow's global-route settings gave
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $results/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments

# antenna repair, as after the flow's detailed route
set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the variant's filled database, for the flow's final report and GDS
write_db $results/6_1_fill.odb
file copy -force $source_results/6_final.sdc $results/6_1_fill.sdc
file copy -force $source_results/6_final.sdc $results/6_final.sdc
