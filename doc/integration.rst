MCTNR integration guide
=======================

``mctnr`` is the motion-compensated temporal noise reducer of the 8K TV SoC.
One instance cleans a 1,920-pixel stripe of 8K60 video in 10-bit 4:2:2, and
the chip carries four of them. Tiles arrive from the upstream frame reader on
four source-synchronous input lanes at the west edge, the cleaned tiles leave
for the downstream frame writer on four output lanes at the east edge, the
previous cleaned frame is read over a 256-bit AXI4 read port at the north edge,
and software reaches the registers over AXI4-Lite at the south edge. The block
is one flat ASAP7 layout of 265.032 um by 190.62 um with ten SRAM macros, run at
a 1.0 GHz core clock. Its function, ports and registers are specified in the
block specification and the interface specification. This guide tells you
what you need to place, clock, power and test it at the top.

Sign-off passed on run 037, whose layout was built from commit af3a260, and
the figures below come from that run unless they name another.

Views
-----

``make views`` writes every hand-off view from the routed database into
``build/views`` and then reads each one back with the tool that consumes it.
It asks for ``make final`` first, which builds the layout in a clean
checkout and leaves an up-to-date one as it is, and it took 63 s with four
sessions at a time (``VIEWS_JOBS``) on the run 037 database. It takes the
database that ``make final`` leaves and the final GDS. Give it ``VIEWS_RUN``
and ``VIEWS_COMMIT`` so that the generated files name their source, for
example ``make views VIEWS_RUN=037 VIEWS_COMMIT=af3a260``. The views are
build outputs and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back by
   * - ``mctnr.gds``
     - the final GDS, with the SRAM cells filled from their LEF
     - KLayout: one top cell, outline equal to the LEF's, no empty cell, a
       label for every pin
   * - ``mctnr.lef``
     - abstract: outline, every pin on its layer at its edge, M1 to M8
       blocked over the block, VDD and VSS on M9
     - the layout tool, pin by pin against the database
   * - ``mctnr_SS.lib``, ``mctnr_FF.lib``
     - timing model of the functional mode, one corner each
     - OpenSTA, linked as one cell under a top with the netlist's ports, with a
       setup and a hold path at each lane, AXI4 and AXI4-Lite port and an arc
       to each forwarded clock
   * - ``mctnr.v``
     - netlist for simulation, without taps, fill and decaps
     - OpenSTA, with each corner's constraints and parasitics
   * - ``mctnr_lvs.v``
     - netlist for LVS, every cell with its VDD and VSS pins
     - the layout tool with the cells' abstracts, every supply pin on its net
   * - ``mctnr_SS.spef``, ``mctnr_FF.spef``
     - parasitics of the routed block
     - OpenSTA, every driver with a load annotated
   * - ``mctnr_func_SS.sdc``, ``mctnr_func_FF.sdc``,
       ``mctnr_shift_SS.sdc``, ``mctnr_shift_FF.sdc``
     - constraints of each mode that read alone, with the port budgets as
       numbers for that corner
     - OpenSTA, with the netlist and parasitics

A read-back fails when its tool cannot read the view, and on any warning or
error once the inputs are read, such as an object that is not found. The
views therefore match each other name for name. ``tests/views_fails.sh``
shows each read-back rejecting a bad view.

Note the following about the views.

- The kit ships no layout of the SRAM macros. The GDS therefore holds their
  outline and their pin metal on M4 with labels, taken from their LEF, and
  their obstructions are left out. Replace these cells with the memory
  vendor's layout at the top.
- The kit's extraction rules hold one process model, so the SS and FF SPEF
  files are the same extraction. Sign-off extracts its own parasitics.
- Each Liberty model is written in a session with its corner alone, because a
  session with both corners gives the fast model the slow clock-to-output.
  Its constraints leave out ``set_driving_cell``, which would add the driving
  cell's delay to every arc.
- The model writer gives the forwarded clocks tx_clk_0 to tx_clk_3 no arc.
  The same session measures each one's early and late delay from core_clk at
  its pin and adds them as edge arcs, so the models carry them.
- The arcs of the models count from the end of their own clock tree paths, so
  time them with propagated clocks. The output lane data and the forwarded
  clocks are both related to core_clk in the models, while the block launches
  the data on every other rising edge of core_clk through the divider. At the
  top, define each forwarded clock on its port from core_clk with
  ``-edges {3 5 7}``, and move the hold check's launch one core_clk period
  later, as the top constraints under Timing at a top do.

Pins
----

Each input lane is a group of twelve M4 pins on the west edge with its clock in
the middle, and each output lane the same on the east edge, lane 0 nearest the
SRAM band in the north. The AXI4 read port lies on the north edge over the
reference fetcher, between the window banks and the line banks. The register
port, clocks, resets and scan pins lie on the south edge, with core_clk at the
middle. Positions are in um from the block's lower left corner, to the pin's
centre.

.. include:: pin_table.rst

Release 2.0 is a new layout of release 1.1's function, and it drops into the
place of release 1.x at the top without any change there. Its die, its core
(the extent of the standard cell rows), and every pin with its direction, use,
layer and rectangles are exactly those of release 1.x, so the pin order along
each edge is kept as well. ``doc/pins_1x.csv`` holds them, one line a pin
rectangle, as ``scripts/views/pin_reference.py`` read them from release 1.1's
abstract and DEF (``make views-pin-reference``). ``make views-pins`` compares
the abstract of the views and the DEF of their sign-off run with that table,
and it fails on a missing or extra pin or on any changed direction, use,
layer, rectangle, die size or core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - What you provide
   * - core_clk
     - 1.0 ns
     - the chip video clock, balanced at the top against the scaler and the
       frame writer
   * - cfg_clk
     - 2.0 ns
     - core_clk divided by two at its source, rising with every other rising
       edge of core_clk at the block's pins
   * - rx_clk_0 to rx_clk_3
     - 2.5 ns
     - the upstream reader's forwarded lane clocks, asynchronous to each
       other and to core_clk
   * - scan_clk
     - 10 ns
     - the tester's shift clock, used only while scan_mode is 1

The block balances its own trees. core_clk reaches every flop and SRAM clock
pin through one tree, and cfg_clk is balanced to the same insertion. When you
balance core_clk against the scaler and the frame writer, count the block's
insertion from the core_clk pin, as given in the clock figures. The Liberty
models carry it as the clock tree path of the core_clk pin.

Part of the core_clk tree passes through the block's 54 clock gates (ICG).
The layout copies each gate once for every cluster of at most 24 registers
within 20 um (910 copies in run 037), and the insertion figures include the
delay of the copies. The test enable of every gate is scan_en.

cfg_clk and core_clk are timed as one synchronous pair, with cfg_clk declared
on the source edges of core_clk (waveform 0 to 1.0 ns in a 2.0 ns period). You
must deliver the two clocks to their pins in that phase. Their skew at the
pins adds directly to the paths between the register file and the core, and
the block's constraints assume none.

``make views-clock-window`` measures how far you may skew them. It times the
routed netlist flat with sign-off's parasitics and the committed functional
constraints, one corner a session, and takes the worst setup and hold slack
of the paths each way between cfg_clk and core_clk (tx_clk counts with
core_clk, from which the block divides it). When cfg_clk reaches its pin d ps
after core_clk, the setup slack from cfg_clk to core_clk and the hold slack
from core_clk to cfg_clk each lose d, and the other two gain d. On run 037
every such path keeps positive slack at both corners for d from -21.6 ps to
+31.5 ps. Both bounds are hold paths at FF between the register file and the
frame control. You must deliver cfg_clk within -19.9 ps to +25.1 ps of
core_clk at the block's pins, the window that release 1.0 measured. Every
release keeps at least this window, and ``make views-clock-window`` fails on
a narrower one (``CLOCK_WINDOW_AT_LEAST``). The same sessions read
sign-off's worst slack of the run (setup +78.6 ps and hold +19.8 ps at SS,
+106.3 ps and +4.9 ps at FF).

.. list-table:: Worst slack between cfg_clk and core_clk, ps (run 037)
   :header-rows: 1

   * - Paths
     - Check
     - SS
     - FF
     - Bounds
   * - core_clk to cfg_clk
     - setup
     - +581.0
     - +729.6
     - an early cfg_clk, -581.0
   * - core_clk to cfg_clk (``u_control.u_drop_counter.count[14]`` to
       ``u_registers.s_axil_rdata[14]`` at FF)
     - hold
     - +49.4
     - +31.5
     - a late cfg_clk, +31.5
   * - cfg_clk to core_clk
     - setup
     - +266.5
     - +617.6
     - a late cfg_clk, +266.5
   * - cfg_clk to core_clk (``u_registers.gamma[9]`` to
       ``u_control.parameters[9]``)
     - hold
     - +87.0
     - +21.6
     - an early cfg_clk, -21.6

At SS the worst hold path from core_clk to cfg_clk runs from
``u_control.frame_count[4]`` to ``u_registers.s_axil_rdata[4]``.

Each rx_clk_N only has to keep its own lane's timing. The block crosses every
lane into core_clk through its own FIFO, so no relation between the lane
clocks and core_clk is needed.

The forwarded clocks tx_clk_0 to tx_clk_3 are made on the block. A divider near
the middle of the east edge divides core_clk by two into tx_clk. Its toggle
register takes core_clk from an early branch at the port, so that tx_clk
leaves the divider in time to meet core_clk at the registers, and the clock
figures give it apart. Its reset synchronizer hangs on a branch delayed to the
core tree and counts with the core_clk registers. The output
data is launched on the rising edge of tx_clk, and each tx_clk_N is tx_clk
inverted, so its rising edge falls in the middle of the data eye. The
functional constraints define them as follows, and your constraints for the
downstream receiver should use the same definitions:

.. code-block:: tcl

   create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 2 \
     [get_pins u_tx_divider.u_gate/Y]
   create_generated_clock -name tx_clk_0 -source [get_pins u_tx_divider.u_gate/Y] \
     -master_clock tx_clk -divide_by 1 -invert [get_ports tx_clk_0]

In shift mode every clock multiplexer selects scan_clk, the divider is
bypassed, and each tx_clk_N forwards scan_clk inverted.

Port budgets
------------

The budgets of the synchronous ports count from the mean arrival of their
clock at the block's registers, not from the clock pin. The lane budgets count
from the lane clock at the pins, because the lanes are source-synchronous.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the pins
     - Counted from
   * - rx_data_N, rx_flag_N
     - data changes only between 300 ps and 1,125 ps after each rising edge
     - rx_clk_N at its pin
   * - tx_data_N, tx_flag_N
     - every bit valid from 800 ps before to 800 ps after each rising edge
     - tx_clk_N at its pin
   * - AXI4 read inputs
     - 450 ps input delay, 0 ps hold
     - mean core_clk arrival at the registers
   * - AXI4 read outputs
     - 400 ps output delay, 0 ps hold
     - mean core_clk arrival at the registers
   * - AXI4-Lite inputs
     - 1,000 ps input delay, 0 ps hold
     - mean cfg_clk arrival at the registers
   * - AXI4-Lite outputs and cfg_irq
     - 900 ps output delay, 0 ps hold
     - mean cfg_clk arrival at the registers
   * - scan_in, scan_en, scan_out (shift mode)
     - 4.0 ns input and output delay
     - mean scan_clk arrival at the registers

The committed constraints find the mean arrival in the timing session itself,
which needs the sign-off tool's helper. The standalone constraints among the
views write it as numbers for one corner instead. The timer counts a budget
from the register nearest the mean, at its late arrival on a setup check and
its early arrival on a hold check. Each ``-max`` input delay there is
therefore the budget plus the late arrival, each ``-min`` input delay the
budget plus the early arrival, and output delays take the same arrivals off
their budgets. The SS file of run 037 reads
``set_input_delay -clock core_clk -max 741.4`` for the AXI4 read inputs,
450 ps after a late arrival of 291.4 ps. Use the SS file with the SS model
and parasitics, and the FF file with the FF ones. The arrivals behind them
are in the clock figures.

``make views-sdc`` holds the standalone files to the committed constraints.
It times the views' netlist with the views' parasitics in OpenSTA twice for
each mode and corner, once with the committed constraints and once with the
standalone file, and compares every port's worst setup and hold slack. It
fails on a difference over 5 ps or a port that only one of them times. On
run 037 the largest difference was 0.8 ps (shift mode at SS, setup at
cfg_irq), over 966 port checks a session in the functional mode
and 304 in shift mode. The reset paths differ by more, and the check lists
them apart. Their ``set_max_delay -ignore_clock_latency`` bound leaves out the
reference register's arrival that the committed constraints add, while the
standalone numbers already hold it. The standalone files therefore give
those paths up to that late arrival more slack. On run 037 cfg_rst_n gained
315.3 ps at SS and 180.8 ps at FF, and core_rst_n, m_axi_arvalid and
m_axi_rready, which the reset gates, 31.1 to 185.7 ps.

Note that in shift mode scan_en holds the test enable of every clock gate at
1, and the kit's clock gate then passes no rising edge in OpenSTA, so the
registers behind the gates go untimed. The check therefore reads copies of
the kit's sequential libraries without that arc condition, as sign-off does.
Do the same when you time the block's netlist in shift mode.

The asynchronous resets have no budget. Each is bounded to one period of its
own domain from the pin to its synchronizers and to the valid and ready gates
of its port.

Timing at a top
---------------

``make views-top`` places the block as one cell of its Liberty model in a
top whose ports are wired straight to the block's, and times it in OpenSTA
with ``mctnr_SS.lib`` at SS and ``mctnr_FF.lib`` at FF, one corner a session.
The top's constraints are the standalone functional file of the corner, with
its clocks on the same ports and the same budgets, drivers and loads, and
with these changes:

- The derates are left out, because the model's arcs already hold them.
- The divided clock inside the block is left out, and each forwarded clock
  tx_clk_N is defined on its port from core_clk with ``-edges {3 5 7}``.
- A ``set_multicycle_path -hold -start 1`` from core_clk to each tx_clk_N
  moves the hold check of the output lanes to the launch that really follows
  the capturing edge.

The check compares each interface's worst setup slack at SS and hold slack
at FF with sign-off's flat figures of the same run, taken from its timing
tables as ``scripts/port_slack.py`` reads them, leaving out the paths that a
reset starts. It fails when an interface has no path at the top, or when a
model gives more than 5 ps more slack than flat timing. That tolerance covers
the spread between a block timed alone and flat (hold inside a block read 4
to 6 ps worse flat on ASAP7), and catches a driving cell counted into every
arc (25 ps).

.. list-table:: Worst slack of the models at a top against flat sign-off timing, ps (run 037)
   :header-rows: 1

   * - Interface
     - Setup at SS, model
     - flat
     - difference
     - Hold at FF, model
     - flat
     - difference
   * - rx lanes
     - +1316.6
     - +1314.0
     - +2.6
     - +245.7
     - +245.0
     - +0.8
   * - tx lanes
     - +51.9
     - +81.0
     - -29.2
     - +205.1
     - +211.2
     - -6.0
   * - AXI4 read
     - +276.5
     - +274.6
     - +1.9
     - +15.5
     - +10.9
     - +4.6
   * - AXI4-Lite
     - +443.5
     - +449.1
     - -5.5
     - +7.9
     - +5.7
     - +2.2

The models give at most 4.6 ps more slack than flat timing (AXI4 read hold
at FF). They give the output lanes 29.2 ps less setup slack at SS, because
the lane data and its forwarded clock share the path through the divider,
whose derate flat timing removes as common path pessimism and the model
cannot. They are pessimistic
on AXI4-Lite setup too (5.5 ps at SS), which costs you margin but hides no
miss.

Two cases are left out of the comparison. The paths from the resets through
the AXI4 valid and ready gates have no budget, and the top's standalone
numbers give them the reference register's late arrival more slack (core_rst_n
to m_axi_rready +585.8 ps at the top against +283.1 ps flat, cfg_rst_n to
s_axil_awready +1,233.0 against +917.0). The models hold the functional mode
alone, so the scan ports in shift mode have only their flat figures (setup
+5,585.0 ps at SS, hold +16.5 ps at FF).

Run all four checks of the views with ``make views-checks``: the pins
against release 1.x, the top, the clock window and the constraints. They read
``build/views`` and the sign-off run in ``build/signoff/mctnr`` unless you
name others (``VIEWS_CHECK_VIEWS``, ``VIEWS_CHECK_SIGNOFF``), and write only
to ``build/views_checks``. On run 037 the pins and the top took about a
second each, the clock window about 1.1 minutes and the constraints about 2
with four sessions at a time. ``make views-checks-fails`` shows each check
rejecting a bad input: an abstract with one lane pin moved
by one M4 track, one without m_axi_rlast, one with cfg_clk on M7 and one cut
short, a DEF without its top row of sites, a fast model with the AXI4 read
hold arcs 20 ps short, a slow model without the input lanes' setup arcs,
cfg_clk 40 ps late at its pin (no skew of zero left), cfg_clk 20 ps late (a
window narrower than the one above), and a standalone file with the
AXI4-Lite input hold budget 10 ps longer. It took about 2 minutes on run 023
and was not run again on the run 037 layout.

Resets
------

core_rst_n and cfg_rst_n are active low and independent. Each is asserted
asynchronously at its pin and released through a two-stage synchronizer in
each domain that it resets.

- core_rst_n resets the core, the tx domain and all four rx lanes. It is also
  ARESETn of the AXI4 read port, so you must reset the interconnect with it,
  because beats of bursts that were outstanding at the reset cannot be told
  from new ones. Wait for STATUS fetch idle before you assert it, to avoid
  losing bursts.
- cfg_rst_n resets the register file alone. The core keeps its copy of the
  parameters until the next frame boundary.

As soon as a reset is asserted its port stops handshaking, and the output
lanes hold their last word with the forwarded clocks high. Hold each reset low
for at least three cycles of each clock of its domains with those clocks
running, so that the synchronizers pass the assertion to every flop. The lane
FIFOs' write sides reset without rx_clk, so the upstream reader may stop its
lane clocks during reset.

Bring-up
--------

Bring the block up in this order:

1. Run core_clk and cfg_clk, and hold scan_mode, scan_en and scan_clk at 0.
2. Assert core_rst_n and cfg_rst_n together, and reset the AXI interconnect
   with core_rst_n.
3. Release cfg_rst_n. The register port accepts a transfer by the third rising
   edge of cfg_clk after the release.
4. Write the frame parameters: FRAME_ROWS (540 block rows for 8K, the reset
   value), REF_BASE and VEC_BASE (the previous frame's buffer), PENALTY, BLEND,
   CONF_TABLE_LOW and CONF_TABLE_HIGH, DEBLOCK and IRQ_ENABLE. REF_BASE and
   VEC_BASE reset to 0, and the others to the values of the register map in the
   interface specification.
5. Release core_rst_n.
6. Set CTRL bit 0 (enable). The core takes its copy of the parameters, waits
   for a frame start tile, and every receiver locks on at the next gap of 32
   idle words.

The upstream reader must send idle words for at least 1,024 core_clk cycles
before every block row, the first of a frame included. The first frame after
the enable is cleaned without history, because the history-valid bit is set
only once a whole frame has been emitted. Before each frame boundary, point
REF_BASE and VEC_BASE at the buffer that the frame writer has just filled.
If the frame height changes from frame to frame, write frame n+1's height
into FRAME_ROWS once FRAME_COUNT has risen to n, because during a read stall
the core's boundaries fall behind the input. A frame that a framing error
cuts ends without a frame boundary and without frame done: the next frame is
matched against the reference of the last boundary, and the values that you
wrote for the cut frame take effect at the next boundary. A full header ring
cuts a frame in the same way, but only after at least eight cut frames while
one backlog waits (see the interface document, Input queue). A stall of the
read port shorter than 8.5 seconds drops tiles and counts them in
DROP_COUNT, but every frame keeps its boundary, whatever the frame heights,
and once the port answers the backlog drains and every tile comes out
again. To stop, clear CTRL enable and wait for
STATUS running to clear before you enable the block again. Running clears at
the end of the frame in progress, or at once when no frame is in progress,
so the wait ends even when the source has stopped.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9. The grid has M1
rails and M2 followpins over the rows, M5 and M6 straps at a 5.4 um pitch (M5
over the SRAMs, whose own pins end at M4), M7 straps at 10.8 um joining M6 to
M8, and an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch.

Your grid meets the block at its M9 straps, twelve for VDD and twelve for
VSS, listed in the pin table. M9 is the top metal of the kit, so your own M9
straps over the block must lie exactly on the block's, or your supply must
reach them through bumps or pads above M9. Leave no other shape on M9 over the
block.

The static IR drop limit of 2.5% a rail is shared out between the levels, and
the block's drop adds to the top's. The block's own drop is given in the power
figures against its share. The power on the workload and the drop rest on the
SRAMs' typical-only views, so both are estimates. Of the SRAM power, half
is the views' own, charged at each SRAM's clock pin on every core_clk edge
whatever its access, and half is the assumed 3 mW for each 256x128 macro
and 1 mW for the 256x32 at full access that sign-off adds for the drop
(28.0 mW in all). When you budget the block's power, take the SRAMs from
the production SRAMs' own figures at the access duty that the power report gives
(the SRAMs' chip enable is high in 2% to 25% of the workload's cycles) in
place of both.

Routing layers and keep-outs
----------------------------

Signals route on M2 to M7 inside the block, with M1 for pin access and clocks
on M4 to M7. M8 and M9 carry power only. The abstract blocks M1 to M8 over the
whole block, so your router can cross it only on M9, where you should route
nothing but the supply. The abstract gives no halo. The lane pins sit at the
west and east edges on M4 at a 0.192 um step, and the north and south pins on
M5 and M7, so leave your routing room to reach them on those layers.

Scan
----

The block has 16 scan chains that shift at 100 MHz. Put scan_mode at 1 and
scan_en at 1 to shift, and apply scan_in[15:0] and read scan_out[15:0] against
scan_clk with 4.0 ns input and output delay. In functional operation both
must be 0. In shift mode scan_mode also holds the resets inactive and
bypasses the divider. scan_en opens every clock gate, so every chain shifts
whatever the gates' enables hold. A gated register loads on every edge of its
clock while its gate is open, so scan_en at 1 in functional operation corrupts
the registers behind the gates.

In shift mode each lane's clock multiplexer passes scan_clk from its scan
input, which the layout delays on extracted wires to the mean arrival of all
registers. In run 037 scan_clk reaches its registers within 72.1 ps at SS
(287.2 to 359.3 ps) and 30.6 ps at FF (169.9 to 200.5 ps), in sign-off's
table of clock arrivals, against 80 ps a domain. The latest of them at SS is
the lockup latch ``scan_lockup_6_4``, and the flops alone span 50.2 ps there.

The 22,425 scan flops are balanced over the 16 chains, which hold 1,401 or
1,402 flops each. A pattern therefore takes 1,402 shifts to load, and the
load of the next pattern unloads the last one. Six chains pass from one clock
tree to another, each once and through a lockup latch (``scan_lockup_*``),
which the netlist contains as the only latches. The synchronizers, the
lane FIFOs' asynchronously reset flops and the 138 spare flops are left off
the chains. The chains are stitched by location after the first global
placement, and the ports are paired with the chains by location, so take the
order of each chain from the netlist of the layout that you receive.
``scripts/scan_chains.py`` traces it, and ``make -f tools/scan.mk
scan-shift`` runs that trace before the shift simulation.

Figures
-------

.. list-table:: Clock figures, ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - core_clk mean arrival at its registers (early and late arrival of the
       register nearest it)
     - 268.2 (245.0, 291.4)
     - 172.1 (158.5, 185.7)
     - run 037, views
   * - cfg_clk mean arrival at its registers (early and late arrival of the
       register nearest it)
     - 293.9 (272.6, 315.3)
     - 169.5 (158.2, 180.8)
     - run 037, views
   * - scan_clk mean arrival at its registers, shift mode (early and late
       arrival of the register nearest it)
     - 299.7 (274.9, 324.6)
     - 187.5 (172.6, 202.3)
     - run 037, views
   * - forwarded clocks tx_clk_0 to tx_clk_3 at their pins after core_clk,
       rising edge, earliest to latest
     - 258.8 to 300.0
     - 158.2 to 183.3
     - run 037, views
   * - core_clk insertion to flops and SRAMs, earliest to latest
     - 272.2 to 305.1
     - 167.8 to 199.0
     - run 037, sign-off parasitics
   * - SRAM clock pins ahead of the core_clk registers' mean, least to most
       (mean of early and late arrival)
     - 11.5 to 15.1
     - 3.1 to 8.4
     - run 037, sign-off parasitics
   * - core_clk insertion to the divider's toggle register (early branch)
     - 78.8
     - 48.5
     - run 037, sign-off parasitics
   * - tx_clk insertion through the divider, earliest to latest
     - 289.0 to 303.0
     - 176.9 to 188.0
     - run 037, sign-off parasitics
   * - cfg_clk insertion, earliest to latest
     - 311.4 to 315.4
     - 179.1 to 181.4
     - run 037, sign-off parasitics
   * - rx_clk_N insertion, mean of each lane
     - 96.2 to 100.9
     - 56.3 to 59.4
     - run 037, sign-off parasitics
   * - scan_clk insertion to flops and SRAMs, shift mode, earliest to latest
     - 305.9 to 362.4
     - 180.9 to 216.6
     - run 037, sign-off parasitics

.. list-table:: Lane figures, ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Source
   * - clock spread at a lane's registers
     - 0.9 at most
     - 1.0 at most
     - 15
     - run 037, sign-off parasitics
   * - bit spread at the pins
     - 2.4 at most
     - 1.2 at most
     - 40
     - run 037, sign-off parasitics
   * - output clock to data
     - +44.4 to +52.3
     - +25.2 to +29.8
     - +-200
     - run 037, sign-off parasitics

.. list-table:: Timing and power figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - worst setup slack, func, SS / FF
     - +78.6 / +106.3 ps
     - run 037, sign-off
   * - worst hold slack, func, SS / FF
     - +19.8 / +4.9 ps
     - run 037, sign-off
   * - worst setup slack, shift, SS / FF
     - +4,641.2 / +4,780.6 ps
     - run 037, sign-off
   * - worst hold slack, shift, SS / FF
     - +25.8 / +4.9 ps
     - run 037, sign-off
   * - worst setup slack, func, SS / FF, views read back
     - +73.2 / +105.6 ps
     - run 037, views
   * - worst hold slack, func, SS / FF, views read back
     - +20.3 / +3.7 ps
     - run 037, views
   * - worst hold slack, shift, SS / FF, views read back
     - +28.6 / +3.7 ps
     - run 037, views
   * - power on the workload, of it SRAMs, of it clock (estimate)
     - 81.9 mW, 56.2 mW, 9.0 mW
     - run 037, sign-off
   * - static IR drop, against the block's share of 2.5%
     - 0.77% (5.4 mV, estimate)
     - run 037, sign-off
   * - cells after synthesis, of them registers
     - 72,853, 22,526
     - run 037, sign-off
   * - placed cells, standard cell area
     - 89,940, 14,721.8 um2
     - run 037, sign-off
   * - cells in the simulation netlist, with taps and fill
     - 89,950, 220,721
     - run 037, views
   * - clock gates, their copies in layout
     - 54, 910
     - run 037, clock tree log
   * - spare cells, clusters
     - 736, 46
     - run 037, own spare cell check
   * - scan chains, lengths, scan flops, lockup latches
     - 16, 1,401 to 1,402 flops, 22,425, 6
     - run 037, own scan chain trace
   * - scan shift simulation at 100 MHz with SDF delays, SS / FF
     - pass / pass, 2,876 shifts, 0 errors on every chain
     - run 037, sign-off parasitics

Release 2.1
-----------

Release 2.1 is release 2.0's layout with one register change made on the
metal layers alone: a write to DROP_COUNT (0x34) clears both loss counters,
whatever its data and strobes, and answers OKAY (see the interface
document, Loss counters, for the cycles). Software that never writes 0x34
sees no difference, and you no longer need to set CTRL enable, which
restarts the frame, to clear the counters. A read of DROP_COUNT whose
address handshake falls at the edge where the clearing write completes
returns 0.

The change uses six spare cells of cluster 3 and new wiring on M1 to M5,
so only the masks M1, V1, M2, V2, M3, V3, M4, V4 and M5 are made again. No
cell is added, removed, moved or resized, the clock tree and every wire
above M5 are release 2.0's, and the die, pins and layers are those of
release 1.x. Take the release 2.1 views in place of release 2.0's.
Release 2.1 (run 026) measured as release 2.0 (run 023) did: setup and hold
at every corner and the cfg_clk window (-24.4 to +30.6 ps) are equal, the
lane table is equal entry for entry, and five clock times moved by 0.1 ps
(cfg_clk's earliest arrival at SS 275.1 ps, its skew at FF 3.5 ps), from the
coupling of the new wires to nearby clock leaves. The AXI4-Lite setup slack
at SS is +423.4 ps against +423.8 ps. The other figures of this guide come
from run 037 and are neither release's.

Releases 2.0 and 2.1 build from commit 4ebde95, where ``make final`` builds
release 2.0, ``make eco`` makes the change on its routed database into
``build/eco/layout`` and ``make change-views`` writes the change's views
into ``build/eco/views``. In a fresh clone of that commit with an empty
build folder, ``make final`` and ``make eco`` write DEFs equal byte for
byte to run 026's. Later commits carry release 2.1's function in the
sources and lay it out anew, and such a layout is no release until it is
declared one here.

What is open
------------

The SRAM cells of the GDS are their LEF abstracts, and their timing and power
rest on typical-only views, derated by 10% in the constraints. The power and
IR drop figures are therefore estimates.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function, built from synthesis
onwards, with release 1.1's DROP_COUNT and FRAME_ROWS range check now part of
the RTL. Software written for release 1.1 therefore runs unchanged, and a
FRAME_ROWS write must still strobe bytes 0 and 1 together. The die, the core,
the pins and the routing layers are those of release 1.x (see Pins), and every
view keeps its form, so you can take the release 2.0 views in place of release
1.1's without other changes at the top. The following changes concern you.

- The 22,050 scan flops are balanced over the 16 chains, 1,378 or 1,379 flops
  each, and six chains pass through a lockup latch (``scan_lockup_*``). A
  pattern takes 1,379 shifts to load, against 2,010 in release 1.1. Take the
  chain order from the release 2.0 netlist, as Scan describes.
- The clock pin of every SRAM receives core_clk 12 ps ahead of the mean
  arrival at the core_clk registers, within 5 ps at SS, each arrival taken as
  the mean of its early and late arrival. The clock figures give the leads.
- The routing step keeps the cfg_clk window. On the extracted wires at FF it
  puts delay buffers ahead of the endpoints of the paths between cfg_clk and
  core_clk that would otherwise narrow it, so the window stays at least
  -19.9 to +25.1 ps (see Clocks).
- The layout holds 736 spare cells in 46 clusters (``spare_*``) for later
  metal changes. Their inputs are tied, their outputs are left unconnected,
  the clocks of the spare flops are tied low, and no spare flop is on a scan
  chain. They appear in the netlists but drive nothing.

The ``make eco`` targets no longer exist. Releases 1.0 and 1.1 build from
commit c4d1caf, where ``make final`` builds release 1.0 and ``make eco``
release 1.1.

.. list-table:: Release 2.0 figures against release 1.1 and run 037
   :header-rows: 1

   * - Figure
     - Run 019 (1.1)
     - Run 023 (2.0)
     - Run 037
     - Source
   * - worst setup slack, func, SS / FF
     - +78.8 / +105.3 ps
     - +82.7 / +106.7 ps
     - +78.6 / +106.3 ps
     - sign-off
   * - worst hold slack, func, SS / FF
     - +20.2 / +6.7 ps
     - +19.6 / +4.1 ps
     - +19.8 / +4.9 ps
     - sign-off
   * - core_clk insertion to flops and SRAMs, SS
     - 261.6 to 320.2 ps
     - 253.0 to 289.3 ps
     - 272.2 to 305.1 ps
     - clock report, sign-off parasitics
   * - SRAM clock pins ahead of the core_clk registers' mean, SS
     - not measured
     - 10.6 to 15.8 ps
     - 11.5 to 15.1 ps
     - clock report, sign-off parasitics
   * - cfg_clk insertion, SS
     - 312.2 to 314.8 ps
     - 275.2 to 280.9 ps
     - 311.4 to 315.4 ps
     - clock report, sign-off parasitics
   * - scan_clk insertion, shift mode, SS
     - 295.1 to 359.9 ps
     - 286.8 to 325.8 ps
     - 305.9 to 362.4 ps
     - clock report, sign-off parasitics
   * - lane clock spread, bit spread, clock to data, worst of SS and FF
     - within 0.5 ps of release 1.0's 1.1 ps, 3.8 ps and +25.0 to +54.2 ps
     - 1.2 ps, 2.5 ps and +24.9 to +50.4 ps
     - 1.0 ps, 2.4 ps and +25.2 to +52.3 ps
     - lane table, sign-off parasitics
   * - AXI4-Lite setup slack, func, SS
     - +280.7 ps
     - +423.8 ps
     - +449.1 ps
     - port budgets, sign-off
   * - cfg_clk window against core_clk at the pins
     - -20.3 to +25.7 ps
     - -24.4 to +30.6 ps
     - -21.6 to +31.5 ps
     - views checks, sign-off parasitics
   * - power on the workload, static IR drop (estimates)
     - 81.8 mW, 0.77%
     - 81.3 mW, 0.77%
     - 81.9 mW, 0.77%
     - sign-off
   * - placed cells, standard cell area
     - 86,701, 14,473.8 um2
     - 86,545, 14,425.6 um2
     - 89,940, 14,721.8 um2
     - sign-off
   * - scan chains, lengths
     - 16, 107 to 2,010 flops
     - 16, 1,378 to 1,379 flops
     - 16, 1,401 to 1,402 flops
     - own scan chain trace
   * - largest difference of the standalone SDC
     - 3.7 ps
     - 1.3 ps
     - 0.8 ps
     - views checks
