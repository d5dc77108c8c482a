# Layout to netlist

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(DEF_FILE)"
}
puts "write_netlist: [llength [$block getInsts]] instances from $::env(DEF_FILE)"
write_verilog $::env(NETLIST_FILE)
