# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]

# Find the net behind the scan_en port buffer
set root [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$root getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Collect the enable pins and strip the buffers that placement put in
# Placement's repair grew an uneven tree of buffers and inverter pairs. Every pin below the port buffer is
# taken back to one net and the tree is built again from the pins' locations.
set cells {}
set pins {}
set nets [list [list $root 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend cells $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
      } elseif {$inverted} {
        error "scan enable tree: [$inst getName] takes scan_en inverted"
      } elseif {$net ne $root} {
        lappend pins $iterm
      }
    }
  }
  set nets $next
}
foreach iterm $pins {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set removed [llength $cells]
set pins [lmap iterm [$root getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
puts "Scan enable tree: $removed placement buffers and inverters removed, [llength $pins] pins"

# Build the tree from the pins up
# Each level groups the inputs below it by place and puts one buffer at each group's centre.
set levels {{24 BUFx4f_ASAP7_75t_L} {12 BUFx8_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L} {12 BUFx12f_ASAP7_75t_L}}
set level 0
set inputs $pins
set buffers 0
while {[llength $inputs] > 1} {
  lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] size master_name
  set master [$db findMaster $master_name]
  set next {}
  set index 0
  foreach group [split_points [lmap iterm $inputs { pin_point $iterm }] $size] {
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach point $group {
      lassign $point px py iterm
      $iterm disconnect
      $iterm connect $net
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    lappend next [$buffer findITerm A]
    incr index
    incr buffers
  }
  puts "Scan enable tree: level $level has $index buffers of $master_name"
  set inputs $next
  incr level
}
global_connect
puts "Scan enable tree: $buffers buffers in $level levels"
