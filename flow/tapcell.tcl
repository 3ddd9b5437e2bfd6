source $::env(SWS_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# no taps on this kit
cut_rows -halo_width_x 10 -halo_width_y 10

# keep-outs: macro halos and the W0/W1 gap
# They are made by cutting the rows, not by placement blockages, because the global placer counts
# every placement blockage inside the input-bank region and then diverges (GPL-0305).
foreach box $::sws_keepouts {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $x1 || [$bounds xMin] >= $x2 || [$bounds yMax] <= $y1 || [$bounds yMin] >= $y2} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set left [$bounds xMin]
    set right [$bounds xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $left) / $width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $left_sites $width
    }
    set start [expr {$left + (($x2 - $left + $width - 1) / $width) * $width}]
    set right_sites [expr {($right - $start) / $width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right_sites $width
    }
  }
}
