# Generic gate netlist for zero-delay simulation

# Take the netlist and the sources from the command line
set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the views of the kit cells and macros that the wrappers instantiate
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $libraries/asap7sc7p5t_$group
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram7_256x32.lib

# Keep registers as written
set_register_policy keep
set_keep_registers

# Read the design and keep the wrappers' kit cells
read_rtl -top mctnr -ignore_assertions {*}$sources
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_R}]

# Stop before mapping
# The last bit stage holds one-bit gates and flip-flops, with the kit cells and macros as instances.
synthesize -dump expand=$netlist -stop_after expand
