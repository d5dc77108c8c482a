# LEF abstract read back against the routed database

source [file join [file dirname [info script]] common.tcl]

set lef_file [require_env LEF_FILE]
set block [read_layout [require_env LAYOUT_FILE] [require_env FLOW_HOME]/platforms/asap7]
set db [ord::get_db]
# The lines below this mark are held to have no warning.
puts "check_lef: database read"

# Read the abstract as a library of its own
read_lef -library $lef_file
set master [$db findMaster mctnr]
if {$master eq "NULL"} {
  error "$lef_file defines no macro mctnr"
}
set faults {}
proc fault {text} {
  lappend ::faults $text
}

# Compare the outline with the die
set die [$block getDieArea]
if {![$master isBlock]} {
  fault "mctnr is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy] (database units)"
}

# Name the die edge that a shape touches
proc edge_of {x0 y0 x1 y1 width height} {
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $width} { lappend edges east }
  if {$y0 == 0} { lappend edges south }
  if {$y1 == $height} { lappend edges north }
  return $edges
}

# Compare every port with its pin in the abstract
set checked 0
set terms {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set terms $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fault "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    fault "pin $name has shapes {[lrange [lsort $found] 0 2]}, the port {[lrange [lsort $expected] 0 2]}"
    continue
  }
  if {[$bterm getSigType] eq "SIGNAL"} {
    foreach shape $found {
      lassign $shape layer x0 y0 x1 y1
      if {![llength [edge_of $x0 $y0 $x1 $y1 [$die dx] [$die dy]]]} {
        fault "pin $name on $layer lies on no edge"
      }
    }
  } else {
    foreach shape $found {
      if {[lindex $shape 0] ne "M9"} {
        fault "supply pin $name has a shape on [lindex $shape 0], not M9"
      }
    }
  }
  incr checked
}
foreach mterm [$master getMTerms] {
  if {![dict exists $terms [$mterm getName]]} {
    fault "pin [$mterm getName] is no port of the block"
  }
}
foreach name {VDD VSS} {
  if {[$master findMTerm $name] eq "NULL"} {
    fault "no supply pin $name"
  }
}

# Check the obstructions: M1 to M8 blocked over the whole block, M9 left to the supply pins
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    dict set blocked $layer 1
  } elseif {$layer eq "M9"} {
    fault "an obstruction on M9"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $blocked $layer]} {
    fault "$layer is not blocked over the whole block"
  }
}
if {[dict exists $blocked M9]} {
  fault "M9 is blocked, so the top's grid can't reach the supply pins"
}

if {[llength $faults]} {
  foreach text $faults {
    puts "check_lef: $text"
  }
  error "[llength $faults] faults in $lef_file"
}
puts "check_lef: $checked pins match the ports on their layers and edges, M1 to M8 blocked"
puts "check_lef: PASS"
