# Clock detours at one capture register of input lane 0 and at one SRAM clock pin

set check detour
source scripts/timing_session.tcl
set detour_def [require_env DETOUR_DEF]

# Find the capture register of rx_data_0[0] and its clock pin
set path_end [lindex [find_timing_paths -from [get_ports {rx_data_0[0]}] -path_delay max] 0]
set register [[$path_end pin] instance]
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] eq [get_full_name $register]} {
    set clock_pin $pin
  }
}
if {$clock_pin eq ""} {
  error "no clock pin on [get_full_name $register]"
}
progress "delaying the clock of [get_full_name $clock_pin]"

# Find the clock pin of the SRAM that comes first by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {$macros eq ""} {
  error "no macro in the layout"
}
set macro [lindex [lsort $macros] 0]
set macro_clock_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells $macro] -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend macro_clock_pins $pin
  }
}
if {[llength $macro_clock_pins] != 1} {
  error "macro $macro has [llength $macro_clock_pins] clock pins in the clock network"
}
set macro_clock_pin [lindex $macro_clock_pins 0]
progress "delaying the SRAM clock of [get_full_name $macro_clock_pin]"

# Put ten buffers in front of each clock pin
# About 15 ps each at SS, so the lane's clock spread and the rx_clk_0 skew both leave their limits, and the
# SRAM's clock lead over the core_clk registers leaves the specification's 12 ps within 5 ps.
foreach {prefix pin} [list detour $clock_pin detour_sram $macro_clock_pin] {
  for {set stage 0} {$stage < 10} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name ${prefix}_$stage \
      -net_name ${prefix}_net_$stage
  }
}

# Legalize the buffers alone
# Remove the fillers, which take every free site of a routed layout. Two rx_3 FIFO flops of run 013's layout
# do not legalize again in this session, so every other cell is held where the layout put it.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
progress "removed $fillers fillers"
set held {}
foreach inst [$block getInsts] {
  if {[string match detour_* [$inst getName]] || [$inst isFixed]} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
write_def $detour_def
progress "wrote $detour_def"
