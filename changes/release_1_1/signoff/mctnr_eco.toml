include = "signoff/mctnr.limits.toml"
name = "mctnr-eco"
design = "build/eco/src/design.json"

# Release 1.1: the change of eco/ made on the routed layout of release 1.0. Apart from the paths, the
# layout's start and the targets of the change, the settings are those of signoff/mctnr.toml.

# cfg_clk is core_clk divided by two at the source, with the same edges
related_clocks = [["cfg_clk", "core_clk"]]

[vars]
layout = "build/eco/layout"
netlist = "build/eco/synth"
start = "build/final"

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
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

# The loss counters saturate after 65,535 events, which no run of the top reaches in its time, so the
# counter has a unit testbench of its own.
[[extra_bench]]
top = "event_counter_tb"
files = ["build/eco/src/tb/event_counter_tb.sv"]
plusargs = ["+test=event_counter"]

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

# outputs and inputs fixed by the memory format
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every burst starts on a 32-byte beat, so the five low address bits are always 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "the longest burst is 32 beats (one component of one refill group), so ARLEN never exceeds 31"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "a beat holds 24 samples in bits 239:0, and bits 255:240 are 0 by the reference memory format"

# lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane_*.u_fifo.write_gray"]
reason = "Gray-coded write pointer of each lane FIFO, one bit changes at a time, two flop stages in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane_*.u_fifo.storage"]
to = ["u_rx_lane_*.u_fifo.head_data"]
reason = "FIFO words are written before the write pointer that covers them passes its synchronizer, and are read only below that pointer"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asserted asynchronously at the pins: each domain's flops reset from a two-stage synchronizer (the tx domain and the divider from release synchronizers), the lane FIFO write sides and framing reset asynchronously because rx_clk may stop in reset, and the raw reset gates the valid and ready outputs of its own port"

# the change on the routed layout of release 1.0
# The removed cells are the old logic of the changed registers that the patch leaves without loads, as
# build/eco/patch/summary.json lists them. The new registers hang on two new leaf buffers of the core tree.
[frozen]
start = "$start/mctnr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old read multiplexer, FRAME_ROWS update and write response logic is removed with the change; the 34 new registers and their two leaf buffers join the core_clk tree"
except = [
  "eco_clock_leaf_*",
  "u_control.u_drop_counter.count*",
  "u_control.u_loss_counter.count*",
  "u_assembler.aligned*",
  "u_assembler.alignment_loss_event*",
  "_078496_", "_078497_", "_078498_", "_078780_", "_078782_", "_078783_",
  "_079257_", "_079272_", "_079273_", "_079468_", "_079469_", "_079470_",
  "_079471_", "_079472_", "_079473_", "_079474_", "_079475_", "_079476_",
  "_079477_", "_079478_", "_079479_", "_079480_", "_079481_", "_079482_",
  "_079483_", "_079508_", "_089998_", "_089999_", "_090000_", "_090001_",
  "_090002_", "_090003_", "_090004_", "_090005_", "_090006_", "_090007_",
  "_090008_", "_090009_", "_090010_", "_090011_", "_090012_", "_090013_",
  "_090014_", "_090015_", "_090016_", "_090017_", "_090018_", "_090019_",
  "_090020_", "_090021_", "_090022_", "_090023_", "_090024_", "_090025_",
  "_090026_", "_090027_", "_090028_", "_090029_", "_090030_", "_090031_",
  "_090032_", "_090033_", "_090034_", "_090035_", "_090036_", "_090037_",
  "_090038_", "_090039_", "_090040_", "_090041_", "_090042_", "_090043_",
  "_090044_", "_090045_", "_090046_", "_090047_", "_090048_", "_090049_",
  "_090050_", "_090051_", "_090052_", "_090094_", "_098939_", "_098940_",
  "_098941_", "_098942_", "_098943_", "_098944_", "_098945_", "_098946_",
  "_098947_", "_098948_", "_098949_", "_098950_", "_098951_", "_098952_",
  "_098953_", "_098954_", "_098955_", "_098956_", "_099009_", "_099010_",
  "_099043_", "_099044_", "_099045_", "_099046_", "_099047_", "_099048_",
  "_099049_", "_099050_", "_099051_", "_099052_", "_099053_", "_099054_",
  "_099055_", "_099056_", "_099057_", "_099058_", "_099059_", "_099060_",
  "_099061_", "_099062_", "_099063_", "_099064_", "_099065_", "_099066_",
  "_099067_", "_099068_", "_099069_", "_099070_", "_099071_", "_099072_",
  "_099073_", "_099074_", "_099075_", "_099076_", "_099077_", "_099078_",
  "_099079_", "_099080_", "_099081_", "_099082_", "_099083_", "_099084_",
  "_099085_", "_099086_", "_099087_", "_099088_", "_099089_", "_099090_",
  "_099091_", "_099092_", "_099093_", "_099094_", "_099095_", "_099096_",
  "_099097_", "_099098_", "_099099_", "_099100_", "_099101_", "_099102_",
  "_099103_", "_099104_", "_099105_", "_099106_", "_099107_", "_099108_",
  "_099109_", "_099110_", "_099111_", "_099112_", "_099113_", "_099114_",
  "_099115_", "_099116_", "_099117_", "_099118_", "_099119_", "_099120_",
  "_099121_", "_099122_", "_099123_", "_099124_", "_099125_", "_099126_",
  "_099127_", "_099128_", "_099129_", "_099130_", "_099131_", "_099132_",
  "_099133_", "_099134_", "_099135_", "_099136_", "_099137_", "_099138_",
  "_099139_", "_099140_", "_099141_", "_099154_", "hold16388", "hold16397",
  "hold16410", "hold16913", "rebuffer1283", "rebuffer1669",
]

# targets of the change, derived in the specification's ECO section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "cells_removed"
max = 208

[[goal]]
figure = "nets_rerouted"
max = 1900
