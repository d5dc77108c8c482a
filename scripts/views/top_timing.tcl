# Block's timing model timed at a top

source [file join [file dirname [info script]] common.tcl]

set corner [require_env TIMING_CORNER]
set model_file [require_env MODEL_FILE]
set table_file [require_env TABLE_FILE]
set platform [require_env FLOW_HOME]/platforms/asap7

# Read the model and the driving cell's library
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $model_file
# The lines below this mark are held to have no warning.
puts "top_timing: libraries read"

# Link the top and constrain it
read_verilog [require_env WRAPPER]
link_design mctnr_top
if {[get_lib_cells -quiet */mctnr] eq ""} {
  error "$model_file holds no cell mctnr"
}
read_sdc [require_env SDC_FILE]
set_operating_conditions -analysis_type on_chip_variation
puts "top_timing: $corner, [llength [get_ports *]] ports, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Write the worst paths of every endpoint, in the rows of sign-off's tables
# Names inside the model lose the instance, so that a row names the block's own port.
proc plain {name} {
  regsub {^u_block/} $name {}
}
set handle [open $table_file w]
set rows 0
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 8 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    set end [$path pin]
    set start [get_property $path startpoint]
    puts $handle [join [list slack $side [get_property $path endpoint_clock] [$end is_top_level_port] \
      [format %.6f [expr {[sta::time_sta_ui [$path slack]] / 1000.0}]] [plain [get_full_name $end]] \
      [plain [get_full_name $start]]] "\t"]
    incr rows
  }
  puts [format "top_timing: %s worst %s slack %.1f ps over %d paths" $corner \
    [dict get {max setup min hold} $side] [sta::time_sta_ui [sta::worst_slack_cmd $side]] [llength $paths]]
}
close $handle
if {!$rows} {
  error "no timed path at the top"
}
puts "top_timing: wrote $rows paths to $table_file"
puts "top_timing: PASS"
