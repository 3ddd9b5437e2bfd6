set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

# decap cells into the free row space
# The decap_8 is seven sites wide, so decap cells alone leave gaps that filler_placement refuses
# (DPL-0002). The rows are filled with plain fill too, and that fill is taken out again, so that the
# fill step after routing fills the same gaps.
filler_placement -prefix DECAP_ [concat $decap_masters sg13g2_fill_2 sg13g2_fill_1]

# Eight rows along each SRAM stay free of decap cells. Antenna repair after detailed routing puts
# its diodes beside the SRAM pins: in a trial that forced 1,367 diodes there, up to eight of them
# found no legal site (DPL-0036) with decap cells closer than that.
set keepout [expr {round(30.24 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

set decap_count 0
set decap_area 0
set free_area 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set free_area [expr {$free_area + $area}]
  set box [$inst getBBox]
  set kept [expr {[$master getName] in $decap_masters}]
  foreach macro_box $macro_boxes {
    lassign $macro_box x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      set kept 0
      break
    }
  }
  if {$kept} {
    # fixed, so that the legalizer in antenna repair never moves them over the routing
    $inst setPlacementStatus FIRM
    incr decap_count
    set decap_area [expr {$decap_area + $area}]
  } else {
    odb::dbInst_destroy $inst
  }
}

# supplies
global_connect

# Without a fresh check, a later filler_placement in this session (as in the ECO) does not see the
# decap cells and fills over them. check_placement reloads the rows.
check_placement

set square_um [expr {double($dbu) * $dbu}]
utl::info FLW 901 [format "decap cells %d, area %.1f um2, %.1f%% of the free row area (%.1f um2)" \
  $decap_count [expr {$decap_area / $square_um}] [expr {100.0 * $decap_area / max($free_area, 1)}] \
  [expr {$free_area / $square_um}]]
