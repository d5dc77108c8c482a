include = "signoff/mctnr.limits.toml"
design = "design.json"

[vars]
layout = "build/final"
netlist = "build/synth"

[files]
synth = "$netlist/mctnr.v"
def = "$layout/mctnr.def"
gds = "$layout/mctnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

# functional outputs while shifting: the scan budget
[[timing.port]]
name = "tx_data_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_flag_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
