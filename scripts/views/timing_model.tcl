# Liberty timing model of one corner

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set model_file [require_env MODEL_FILE]
set platform [require_env FLOW_HOME]/platforms/asap7

# Read the routed database and this corner alone
# With several corners loaded, every model would get the slow corner's clock to output.
read_db [require_env LAYOUT_FILE]
read_corner_libraries $platform $corner
read_sdc [require_env SDC_FILE]
read_spef [require_env PARASITICS]

# Write the model
write_timing_model -library_name mctnr_$corner -cell_name mctnr $model_file
puts "timing_model: wrote $model_file"

# Add the forwarded clocks' arcs
# The model writer gives the forwarded clock outputs no arc, so the top could not time the output lanes
# against them. Each forwarded clock rises and falls one divider delay after a rising edge of core_clk, so its
# early and late arrivals go in as two edge arcs from core_clk, the early one under an sdf_cond as the
# writer's own early arcs are.
set handle [open $model_file]
set model [read $handle]
close $handle
proc arc_group {condition rise fall rise_slew fall_slew} {
  set lines [list "      timing() {" "        related_pin : \"core_clk\";" "        timing_type : rising_edge;"]
  if {$condition} {
    lappend lines "        sdf_cond : \"1'b1\";"
  }
  foreach {table value} [list cell_rise $rise rise_transition $rise_slew cell_fall $fall fall_transition $fall_slew] {
    lappend lines [format "        %s(scalar) {" $table] [format "          values(\"%.2f\");" $value] "        }"
  }
  lappend lines "      }"
  return [join $lines "\n"]
}
foreach lane {0 1 2 3} {
  set port [get_ports tx_clk_$lane]
  lassign [lmap edge [[get_clocks tx_clk_$lane] waveform] { sta::time_sta_ui $edge }] rise_edge fall_edge
  with_output_to_variable text [list report_arrival -digits 2 $port]
  if {![regexp "\\(tx_clk_$lane \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> rise_early rise_late] ||
      ![regexp "\\(tx_clk_$lane v\\) r \\S+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> fall_early fall_late]} {
    error "no arrival of both edges of tx_clk_$lane at its port in:\n$text"
  }
  set rise_early [expr {$rise_early - $rise_edge}]
  set rise_late [expr {$rise_late - $rise_edge}]
  set fall_early [expr {$fall_early - $fall_edge}]
  set fall_late [expr {$fall_late - $fall_edge}]
  set rise_slew [get_property $port slew_max_rise]
  set fall_slew [get_property $port slew_max_fall]
  set head "    pin(\"tx_clk_$lane\") \{"
  set start [string first $head $model]
  set end [string first "\n    \}" $model $start]
  if {$start < 0 || $end < 0} {
    error "$model_file has no pin tx_clk_$lane"
  }
  set early [arc_group 1 $rise_early $fall_early $rise_slew $fall_slew]
  set late [arc_group 0 $rise_late $fall_late $rise_slew $fall_slew]
  set model "[string range $model 0 $end]$early\n$late[string range $model $end end]"
  puts [format "timing_model: tx_clk_$lane rises %.1f to %.1f ps and falls %.1f to %.1f ps after core_clk" \
    $rise_early $rise_late $fall_early $fall_late]
}
set handle [open $model_file w]
puts -nonewline $handle $model
close $handle
