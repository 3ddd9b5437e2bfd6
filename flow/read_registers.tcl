# Each SRAM's read register beside its A_DOUT pin, after global placement.
# The wirelength-driven placer pulls a read register towards the logic that it feeds, so that
# up to 760 um of wire and four repair buffers came between A_DOUT and the register (release 1.1's
# layout, timed at 6.66 ns: the read missed by 0.137 ns while the paths from the read register
# had 2.2 to 4.0 ns to spare). The register now stands just outside the pin's keep-out, in one of
# two rows by bit so that the 16.8 um registers fit the 11.9 um pin pitch, and the long wire lies
# after it. Detailed placement legalizes the spot.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
# the pin-edge keep-out of the floorplan is 10 um; a register starts 2 um further out
set clearance [expr {12 * $dbu}]
set core [$block getCoreArea]

set moved 0
set srams 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  incr srams
  set box [$sram getBBox]
  set bits 0
  foreach term [$sram getITerms] {
    set pin [[$term getMTerm] getName]
    if {![regexp {^A_DOUT\[([0-9]+)\]$} $pin -> bit]} continue
    incr bits
    set net [$term getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "[$sram getName]/$pin is not connected"
    }
    # the register whose D pin the read data reaches
    set registers {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers [$load getInst]
      }
    }
    if {[llength $registers] != 1} {
      utl::error FLW 931 "[$sram getName]/$pin reaches [llength $registers] read registers"
    }
    set register [lindex $registers 0]
    set width [[$register getMaster] getWidth]
    set pin_box [$term getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set row [expr {$bit % 2}]
    if {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $clearance - ($row + 1) * $row_height}]
    } elseif {[$pin_box yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + $clearance + $row * $row_height}]
    } else {
      utl::error FLW 932 "[$sram getName]/$pin is on neither the bottom nor the top edge"
    }
    $register setLocation $x $y
    incr moved
  }
  if {$bits != 64} {
    utl::error FLW 933 "[$sram getName] has $bits A_DOUT pins, expected 64"
  }
}
if {$srams != 6} {
  utl::error FLW 934 "$srams SRAMs, expected 6"
}
utl::info FLW 30 "$moved read registers placed beside their SRAM's A_DOUT pins"
