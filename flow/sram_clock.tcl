# SRAM clock landing

# Leaf cells for an SRAM clock pin, fastest first
# The pin's 25 fF puts about 20 ps at SS between the first and the last of these, in steps of at most 7 ps,
# which is finer than a delay buffer. Each keeps the pin's slew at SS near 60 ps or below.
set ::sram_leaf_cells {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_L}
set ::sram_delay_cell BUFx2_ASAP7_75t_L
set ::sram_lead 12.0
set ::sram_tolerance 5.0

# Give the mean of the rising core_clk edge's early and late arrivals at one pin
proc sram_clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "SRAM clock: no rising core_clk edge at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Find each SRAM clock pin and the leaf buffer that drives it
proc sram_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "SRAM clock: [$inst getName] has no clock net"
      }
      foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
          set leaf [$driver getInst]
        }
      }
      if {![info exists leaf] || ![string match clock_macro_leaf_buffer* [$leaf getName]]} {
        error "SRAM clock: [$inst getName] is not driven by a leaf buffer of its own"
      }
      lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]" [$leaf getName]
      unset leaf
      incr found
    }
    if {$found != 1} {
      error "SRAM clock: [$inst getName] has $found clock pins"
    }
  }
  return $leaves
}

# Bring one SRAM clock pin to a target arrival
# A pin that is early by more than the leaf cells' span gets a new leaf after its leaf, which becomes a delay
# buffer and takes that name. The new stage goes after the old leaf so that the long wire to the old leaf keeps its parasitics,
# which the routed step reads from the extraction. The leaf cell that lands nearest the target is kept.
proc land_sram_clock {pin leaf target corner update} {
  set block [ord::get_db_block]
  set first [sram_clock_arrival $pin $corner]
  replace_cell $leaf [lindex $::sram_leaf_cells 0]
  {*}$update
  set arrival [sram_clock_arrival $pin $corner]
  set span 18.0
  set added 0
  while {$target - $arrival > $span} {
    lassign [[$block findInst $leaf] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set new [insert_buffer -buffer_cell [lindex $::sram_leaf_cells 0] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_macro_leaf_buffer -net_name clock_macro_leaf]
    replace_cell $leaf $::sram_delay_cell
    [$block findInst $leaf] rename [string map {_leaf_ _delay_} $leaf]
    set leaf [get_full_name $new]
    {*}$update
    set before $arrival
    set arrival [sram_clock_arrival $pin $corner]
    incr added
    if {$arrival <= $before || $added > 10} {
      error "SRAM clock: $pin does not reach $target ps"
    }
  }

  # Keep the leaf cell nearest the target
  set best {}
  foreach cell $::sram_leaf_cells {
    replace_cell $leaf $cell
    {*}$update
    set error [expr {abs([sram_clock_arrival $pin $corner] - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $cell]
    }
  }
  replace_cell $leaf [lindex $best 1]
  {*}$update
  set arrival [sram_clock_arrival $pin $corner]
  puts [format "SRAM clock: %s from %.1f to %.1f ps, target %.1f ps, %d delay buffers, leaf %s %s" \
    $pin $first $arrival $target $added $leaf [lindex $best 1]]
  return $arrival
}
