# mctnr synthesis

# Take the netlist, report folder, constraints and sources from the command line
lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the slow corner, LVT first for the time unit, macros last
foreach vt {LVT SLVT RVT} {
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram7_256x32.lib

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# Map to LVT and SLVT only
# RVT stays readable for the kit cells that the wrappers instantiate. DFFHQx4 has no scan twin, so every
# register becomes a DFFHQN that the layout flow can swap for an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Read the design
read_rtl -top mctnr -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the wrappers' kit cells
set kit_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_R}]
puts "Keeping [llength $kit_cells] instantiated kit cells"
set_dont_touch $kit_cells

synthesize -stages $reports/stages
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
write_netlist $netlist
