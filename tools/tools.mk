# Tool commands

# Synthesis, given the netlist, the report folder, the constraints and the sources
SYNTHESIZE = /usr/local/bin/gatesyn tools/synth.tcl

# Place and route, run by the flow in OpenROAD's stead
LAYOUT = /usr/local/bin/laypnr
export OPENROAD_EXE = $(LAYOUT)

# Pictures
VIEWER = /usr/local/bin/openroad

# Simulation and equivalence
SIMULATE = /usr/local/bin/poppy sim
EQUIVALENCE = /usr/local/bin/eqcheck
