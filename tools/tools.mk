# Tool commands

# Synthesis, given the netlist, the report folder, the constraints and the sources
SYNTHESIZE = /usr/local/bin/gatesyn tools/synth.tcl

# Place and route, run by the flow in OpenROAD's stead
LAYOUT = /usr/local/bin/laypnr
export OPENROAD_EXE = $(LAYOUT)

# Tree builder options of the layout tool's own, added to the flow's
# It spends skew on timing unless a limit bounds it.
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 60

# Pictures
VIEWER = /usr/local/bin/openroad

# Simulation and equivalence
SIMULATE = /usr/local/bin/poppy sim
EQUIVALENCE = /usr/local/bin/eqcheck
