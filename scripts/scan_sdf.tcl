# Shift mode SDF

set check scan_sdf
source [file join [file dirname [info script]] timing_session.tcl]
set sdf_file [require_env SDF_FILE]

# Write the delays of this corner
write_sdf -digits 3 $sdf_file
progress "wrote $sdf_file"
