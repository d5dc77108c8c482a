# Layout database to netlist

read_db $::env(DB_FILE)
set block [ord::get_db_block]
puts "write_placed_netlist: [llength [$block getInsts]] instances from $::env(DB_FILE)"

# Leave out the tap cells, which have no function and no timing view
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
