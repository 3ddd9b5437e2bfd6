# outline, pins and occupied layers of the final database, for check_views.py
# usage: openroad -no_init -exit scripts/layout_facts.tcl, with FACTS_DB and FACTS_OUT set

foreach name {FACTS_DB FACTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(FACTS_DB)]} {
  puts "FAIL missing $::env(FACTS_DB)"
  exit 1
}
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(FACTS_OUT).part w]

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}
proc box {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $output [join [list routing [$layer getName]] \t]
  }
}
puts $output [join [concat die [box [$block getDieArea]]] \t]

foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts $output [join [concat pin [$term getName] [$term getIoType] [$term getSigType] \
        [[$shape getTechLayer] getName] [box $shape]] \t]
    }
  }
}

# shapes by layer: signal wires, supply wires, and the cells' own pins and obstructions
set used [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict incr used [$layer getName]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach shape [$special getWires] {
      if {![$shape isVia]} {
        dict incr used [[$shape getTechLayer] getName]
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach shape [$master getObstructions] {
    if {![$shape isVia]} {
      dict incr used [[$shape getTechLayer] getName]
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {![$shape isVia]} {
          dict incr used [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
dict for {layer count} $used {
  puts $output [join [list occupied $layer $count] \t]
}

close $output
file rename -force $::env(FACTS_OUT).part $::env(FACTS_OUT)
puts "wrote $::env(FACTS_OUT)"
