include = "signoff/mctnr.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two at the source, with the same edges
related_clocks = [["cfg_clk", "core_clk"]]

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

# The loss counters saturate after 65,535 events, which no run of the top reaches in its time, so the
# counter has a unit testbench of its own.
[[extra_bench]]
top = "event_counter_tb"
files = ["tb/event_counter_tb.sv"]
plusargs = ["+test=event_counter"]

# The top bench sees a drop only as a missing tile much later, so the directed bench of the register file and
# core control places loss events in chosen core cycles around a write to DROP_COUNT.
[[extra_bench]]
top = "drop_count_clear_tb"
files = ["tb/drop_count_clear_tb.sv"]
plusargs = ["+test=drop_count_clear"]

# A run of dropped tiles in the input queue lasts as long as a read stall, which the top bench can reach only
# over milliseconds, so the header ring has a bench of its own that compares every popped header.
[[extra_bench]]
top = "tile_queue_tb"
files = ["tb/tile_queue_tb.sv"]
plusargs = ["+seed=1"]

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

# scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each is open while the clock of the flop before it is low, so the next tree's flop takes the bit half a scan_clk period late and the trees' skew cannot cause a hold race in shift mode"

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
