# Clock detour at one capture register of input lane 0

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

# Put ten buffers in front of its clock pin
# About 15 ps each at SS, so the lane's clock spread and the rx_clk_0 skew both leave their limits.
for {set stage 0} {$stage < 10} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] -buffer_name detour_$stage \
    -net_name detour_net_$stage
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
