# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Swap every plain flop for the scan flop of the same size and threshold
# Synchronizer stages stay plain, and so does the divider toggle. Flops with an asynchronous reset are
# DFFASRHQN cells, which no pattern below takes. The SE pins join scan_en now, the SI pins after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[regexp {\.u_stage[12]$} $name] || $name eq "u_tx_divider.u_toggle"} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setDoNotTouch $dont_touch
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer and divider flops kept"
if {!$swapped} {
  error "scan swap: no flop to swap"
}
