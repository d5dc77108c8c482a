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
