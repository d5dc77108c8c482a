MCTNR interface
===============

This document gives what is seen at the ports and registers of ``mctnr``,
fully enough to verify the block from. The function behind it is in the
block specification.

Ports
-----

N is 0 to 3. Every port is a scalar or a packed vector.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - cfg_clk
     - in
     - 1
     -
     - south
     - register clock, 500 MHz, synchronous to core_clk at 1:2
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low; also ARESETn of the read port
   * - cfg_rst_n
     - in
     - 1
     - asynchronous
     - south
     - register file reset, active low
   * - rx_clk_N
     - in
     - 1
     -
     - west
     - forwarded clock of input lane N, 400 MHz
   * - rx_data_N
     - in
     - 10
     - rx_clk_N
     - west
     - input lane N data
   * - rx_flag_N
     - in
     - 1
     - rx_clk_N
     - west
     - input lane N flag (serial tile header)
   * - tx_clk_N
     - out
     - 1
     - forwarded
     - east
     - forwarded clock of output lane N, 500 MHz
   * - tx_data_N
     - out
     - 10
     - tx_clk_N
     - east
     - output lane N data
   * - tx_flag_N
     - out
     - 1
     - tx_clk_N
     - east
     - output lane N flag (serial tile header)
   * - m_axi_araddr
     - out
     - 32
     - core_clk
     - north
     - read address (bytes)
   * - m_axi_arlen
     - out
     - 8
     - core_clk
     - north
     - burst length minus one
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1, 1
     - core_clk
     - north
     - read address handshake
   * - m_axi_rdata
     - in
     - 256
     - core_clk
     - north
     - read data
   * - m_axi_rresp
     - in
     - 2
     - core_clk
     - north
     - read response
   * - m_axi_rlast
     - in
     - 1
     - core_clk
     - north
     - last beat of a burst
   * - m_axi_rvalid, m_axi_rready
     - in, out
     - 1, 1
     - core_clk
     - north
     - read data handshake
   * - s_axil_awaddr
     - in
     - 8
     - cfg_clk
     - south
     - write address (bytes)
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1, 1
     - cfg_clk
     - south
     - write address handshake
   * - s_axil_wdata, s_axil_wstrb
     - in
     - 32, 4
     - cfg_clk
     - south
     - write data and byte strobes
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1, 1
     - cfg_clk
     - south
     - write data handshake
   * - s_axil_bresp
     - out
     - 2
     - cfg_clk
     - south
     - write response
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1, 1
     - cfg_clk
     - south
     - write response handshake
   * - s_axil_araddr
     - in
     - 8
     - cfg_clk
     - south
     - read address (bytes)
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1, 1
     - cfg_clk
     - south
     - read address handshake
   * - s_axil_rdata, s_axil_rresp
     - out
     - 32, 2
     - cfg_clk
     - south
     - read data and response
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1, 1
     - cfg_clk
     - south
     - read data handshake
   * - cfg_irq
     - out
     - 1
     - cfg_clk
     - south
     - interrupt, active high, level
   * - scan_clk
     - in
     - 1
     -
     - south
     - scan shift clock, 100 MHz
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - static
     - south
     - selects scan_clk at every clock root and holds resets inactive
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - south
     - scan chain inputs and outputs

The AXI4 read port issues INCR bursts of 32-byte beats (ARSIZE 5, ARBURST
INCR, ARID 0, ARCACHE 0, ARPROT 0). These fixed fields and the write channels
are left off the port, as the AXI default rules allow. scan_mode and scan_en
must be 0 in functional operation.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - input lanes
     - data and flag change only between 300 ps and 1,125 ps after each
       rising edge of rx_clk_N
   * - output lanes
     - every bit valid from 800 ps before to 800 ps after each rising edge of
       tx_clk_N
   * - AXI4 read
     - 450 ps input delay, 400 ps output delay, from core_clk
   * - AXI4-Lite and cfg_irq
     - 1,000 ps input delay, 900 ps output delay, from cfg_clk
   * - scan (shift mode)
     - 4.0 ns input and output delay, from scan_clk

Lanes
-----

A tile travels as four lane tiles of 32 words, one on each lane, sent
together. Lane N carries the tile's rows 2N and 2N+1.

.. list-table:: Word order of lane N
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 7
     - luma of row 2N, columns 0 to 7
   * - 8 to 15
     - luma of row 2N+1, columns 0 to 7
   * - 16 to 23
     - chroma of row 2N, Cb0 Cr0 Cb1 Cr1 Cb2 Cr2 Cb3 Cr3
   * - 24 to 31
     - chroma of row 2N+1, in the same order

The flag of word k carries bit k of the lane tile's 32-bit header. Bit 0 is
always 1 and marks the first word of a lane tile. Between lane tiles a lane
sends idle words with flag 0 and data 0. A lane tile is never interrupted.

.. list-table:: Tile header
   :header-rows: 1

   * - Bits
     - Input lanes
     - Output lanes
   * - 0
     - start mark, 1
     - start mark, 1
   * - 1
     - frame start (column 0 of block row 0)
     - frame start
   * - 2
     - row start (column 0)
     - row start
   * - 10:3
     - tile column, 0 to 239
     - tile column
   * - 20:11
     - block row, 0 to 539
     - block row
   * - 21
     - frame parity, toggles every frame
     - payload bit 11N
   * - 31:22
     - 0
     - payload bits 11N+10 to 11N+1

Bits 20:0 are the same on all four lanes of a tile. On the output lanes,
lane N carries bits 11N+10 to 11N of a 44-bit payload in header bits 31:21.

.. list-table:: Output payload
   :header-rows: 1

   * - Payload bits
     - Field
   * - 7:0
     - dx of the tile's vector, two's complement, -72 to 72
   * - 12:8
     - dy of the tile's vector, two's complement, -12 to 12
   * - 28:13
     - SAD of the winning candidate (match cost without penalty; lower is
       more confident); 0 while the history-valid bit is clear
   * - 31:29
     - index of the winning candidate
   * - 32
     - history-valid bit in use for this tile
   * - 43:33
     - 0

An input lane needs 80 ns a tile at 400 MHz, and an output lane 64 ns at
500 MHz. Output tiles leave in the order of their position. A dropped tile
leaves a gap at its own position and shifts no other tile.

Input contract
~~~~~~~~~~~~~~

- Tiles arrive in raster order, every position of a frame once, starting
  with a frame start tile.
- Each frame has the height that FRAME_ROWS holds at the frame boundary
  before it, where the core takes its shadow copy (see Shadowed parameters).
  During a read stall the core's boundaries fall behind the input, so
  software that changes the height writes frame n+1's height once
  FRAME_COUNT has risen to n.
- A frame of another height breaks the contract. The block does not stop,
  but its output is undefined until the next frame boundary, and while the
  backlog of a read stall waits, until the first frame that starts after it
  has drained.
- The four lane tiles of one tile start within two lane clock cycles of each
  other.
- Before every block row, the first of a frame included, the lanes are idle
  for at least 1,024 core_clk cycles.
- Inside a block row, tiles may arrive back to back.

Receiver framing
~~~~~~~~~~~~~~~~

After core_rst_n is released, a receiver ignores its lane until it has seen
32 consecutive words with flag 0. It then takes the next word with flag 1 as
word 0 of a lane tile, stores 32 words and the header, and returns to idle.
A run of 32 zero flags cannot end inside a lane tile, because bit 0 of every
header is 1, so a receiver released in mid-traffic resynchronises at the next
row gap.

The assembler joins one lane tile from each lane. When the four headers
disagree in bits 21:1, the lane tiles that are behind are discarded, and the
sticky framing error bit is set. A lane tile is behind another when their
frame parities are equal and its (block row, column) is smaller, or the
parities differ and its (block row, column) is larger. When none is behind,
because only the parity or a frame or row start bit differs, all four are
discarded. A joined tile whose position is not the expected next position
(or, while the core waits for a frame, is not a frame start) is discarded and
sets the framing error bit. After such a discard the core waits for the next
frame start tile. While CTRL enable is clear, the tiles that a cut discards
after the one that cut the frame set no status bit.

A discard cuts the frame in progress, and the rest of that frame is
discarded. A tile that finds the header ring full cuts the frame in the same
way, which only frames cut during a read stall can cause (see Input queue). The tiles
taken before the cut are processed and output as usual. Once they are done,
the core begins block row 0 again and loads its window, as at a frame
boundary, so it is ready when the next frame start tile comes. If that tile
comes first, it waits at the head of the queue until then. The start of a
frame after a cut is not a frame boundary:

- FRAME_COUNT does not advance, and frame done is not set.
- The history-valid bit keeps its value, so the frame is matched against the
  reference and vectors that the last frame boundary took.
- The shadow copy is not taken. A write to a shadowed parameter made during
  the cut frame (FRAME_ROWS, REF_BASE, VEC_BASE or another) takes effect at
  the next frame boundary.
- The grid sums and phases are kept while history is valid and cleared
  while it is not (see the block specification, Grid phase detector).

Input queue
~~~~~~~~~~~

The queue holds three tiles with pixels: one in use and two waiting. Empty
tiles have no pixel storage and do not count towards these three. A tile is
joined in the core_clk cycle after word 21 of its latest lane tile has
crossed into core_clk. That is two rx_clk cycles and then four or five
core_clk cycles after the rx_clk edge that samples the word at the pins (8.2
to 9.5 ns with the lanes at 400 or 500 MHz), so the tile's last ten words are
still arriving. A tile that is joined while the queue is full is dropped, sets
the sticky overflow bit and counts in DROP_COUNT at once. Its header passes
on as an empty tile (see the block specification, Dropped tiles), so its own
position stays empty on the output.

The headers wait in a ring of 16 entries. A run of dropped tiles in raster
order takes a single entry, across row ends and frame boundaries of any
height, up to 2^24 tiles (over a second at the lanes' full rate), and a
longer run goes on in the next entry, so a stall of the read port shorter
than 8.5 seconds loses no header, whatever the frame heights in the backlog.
Once the port answers, the backlog drains at the rate that the block
specification gives (Dropped tiles), and from then on every tile comes out
again.

A frame that is cut while a backlog waits ends its run, and the next frame
starts an entry of its own. Only after at least eight cut frames in one
backlog can the ring fill. A tile that finds it full is dropped together
with the rest of its frame, and each of these tiles counts as an overflow.
The frame is cut as after a framing error (see Receiver framing), but the
framing error bit is not set.

While the block is disabled, tiles are discarded without setting any status
bit.

Reference memory format
-----------------------

The previous cleaned frame is read in strips 24 columns wide. Strip s holds
columns 24s to 24s+23. With H lines a frame (H = 8 x FRAME_ROWS), the beat
of line y of strip s lies at

- luma: ``REF_BASE + s x 64H + 32y``
- chroma: ``REF_BASE + s x 64H + 32H + 32y``

A beat holds 24 samples of one component, sample k (column 24s+k) in bits
10k+9:10k, with bits 255:240 0. Chroma samples are interleaved, Cb on even
and Cr on odd columns. REF_BASE is 32-byte aligned.

The previous frame's vectors lie at ``VEC_BASE + 4 x (240 r + c)`` for tile
(c, r), eight to a beat. A vector word holds dx in bits 7:0 and dy in bits
12:8, two's complement, and 0 in bits 31:13. The frame writer stores each
output tile's vector there.

The reference frame must stay unchanged while the block reads it, so the
frame writer keeps two frame buffers: it stores frame f+1 into the buffer
that frame f is not read from, and software points REF_BASE and VEC_BASE at
the buffer of the previous frame before each frame boundary (they are
shadowed there). For a position that the block leaves empty, the frame
writer stores a zero vector and leaves the pixels as they were.

A burst never crosses a 4 KB boundary. Lines above the frame's top or below
its bottom are never read. The fetcher keeps at most four bursts
outstanding. A response other than OKAY sets the sticky AXI error bit, and
the beat is used as received.

Registers
---------

Registers are 32 bits wide at byte offsets on the AXI4-Lite port. Writes
honour s_axil_wstrb. Bits that a register does not list read 0 and ignore
writes. A read or write of an offset that is not listed
returns SLVERR, reads as 0 and changes nothing. A FRAME_ROWS write out of
range returns SLVERR from release 1.1. Every other access returns OKAY.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0006
     - 0 enable, 1 deblock enable, 2 blend enable
   * - 0x04
     - STATUS
     - RO, W1C
     - 0
     - 0 overflow, 1 AXI error, 2 framing error, 3 frame done (sticky, write
       1 to clear); 8 fetch idle, 9 history valid, 10 running (read only)
   * - 0x08
     - IRQ_ENABLE
     - RW
     - 0
     - 3:0 enable of STATUS bits 3:0 onto cfg_irq
   * - 0x0C
     - FRAME_ROWS
     - RW
     - 540
     - 9:0 block rows a frame, 1 to 540 (from release 1.1, other values are
       refused, see below)
   * - 0x10
     - REF_BASE
     - RW
     - 0
     - 31:5 reference frame base address, bits 4:0 read 0
   * - 0x14
     - VEC_BASE
     - RW
     - 0
     - 31:5 vector store base address, bits 4:0 read 0
   * - 0x18
     - PENALTY
     - RW
     - 0x1008_0400
     - 7:0 zero, 15:8 spatial, 23:16 temporal, 31:24 update
   * - 0x1C
     - BLEND
     - RW
     - 2
     - 2:0 DIFF_SHIFT
   * - 0x20
     - CONF_TABLE_LOW
     - RW
     - 0x2468_ABCC
     - entry k (0 to 7) in bits 4k+3:4k
   * - 0x24
     - CONF_TABLE_HIGH
     - RW
     - 0x0000_0001
     - entry k (8 to 15) in bits 4(k-8)+3:4(k-8)
   * - 0x28
     - DEBLOCK
     - RW
     - 0x0010_0020
     - 9:0 BETA, 25:16 GAMMA
   * - 0x2C
     - GRID
     - RO
     - 0
     - 2:0 ph, 6:4 pv, the phases in use
   * - 0x30
     - FRAME_COUNT
     - RO
     - 0
     - 15:0 frames completed since enable, wrapping
   * - 0x34
     - DROP_COUNT
     - RO, WC
     - 0
     - from release 1.1: 15:0 tiles dropped because the input queue was
       full, 31:16 losses of lane alignment, each holding at 0xFFFF; from
       release 2.1 a write clears both fields

The default confidence table is 12, 12, 11, 10, 8, 6, 4, 2 for entries 0 to
7, then 1, 0, 0, 0, 0, 0, 0, 0.

In release 1.0, offset 0x34 is not listed, and FRAME_ROWS takes any value
without an error (0 gives a frame boundary that never comes).

Loss counters
~~~~~~~~~~~~~

From release 1.1, DROP_COUNT counts what STATUS bits 0 and 2 only flag. Bits
15:0 count one for each tile dropped because the input queue was full, the
event that sets the overflow bit. Bits 31:16 count losses of lane alignment.
The assembler is aligned from each tile that it takes until its next framing
error. A framing error while it is aligned counts one loss, and the framing
errors that follow until it takes a tile again count nothing. After an
enable it is not aligned until it takes a frame start tile, so enabling the
block in mid-frame counts nothing, and one lane slip or one corrupted header
counts exactly one.

Each field holds at 0xFFFF. Both clear where FRAME_COUNT clears, when
core_rst_n is asserted and when CTRL enable is set, and an event in the cycle
of the clear is not counted. cfg_rst_n alone leaves them. While the block is
disabled it discards tiles without an event, so nothing is counted.

From release 2.1, a write to 0x34 clears both fields, whatever its data and
strobes (no strobe at all included), and returns OKAY. It touches nothing
else: the frame goes on, and FRAME_COUNT, running and history valid keep
their values. The write commits in the cfg_clk cycle that ends with the edge
at which s_axil_bvalid rises (C1 below). The counters run on core_clk and
clear at both core_clk edges of that cycle, C1 - 1 ns and C1, so an event
at either edge is not counted, one at C1 - 2 ns is counted and then
cleared, and one at C1 + 1 ns is the first of the new count. A write to 0x34
while core_rst_n is asserted clears counters that are already 0. The clear
follows the commit, not the response: if cfg_rst_n is asserted inside the
commit cycle, the counters still clear, although s_axil_bvalid never rises
for that write. In releases
1.1 to 2.0 a write to 0x34 returns OKAY and changes nothing, as writes to
GRID and FRAME_COUNT do.

FRAME_ROWS range
~~~~~~~~~~~~~~~~

From release 1.1, a FRAME_ROWS write whose result in bits 9:0 (the old value
with the written bytes merged in by s_axil_wstrb) lies outside 1 to 540, or
that writes a 1 into any of bits 31:10, returns SLVERR and leaves FRAME_ROWS
unchanged. Bits 31:10 read 0. Because the check is made on the merged value, a
FRAME_ROWS write must strobe bytes 0 and 1 together. A change from 255 to 512
by two single-byte writes is refused in either order, since the value in
between (767 or 0) lies outside the range.

cfg_irq is high while any STATUS bit 3:0 and its IRQ_ENABLE bit are both set.
STATUS bit 10 (running) is set while the core accepts tiles. It is set by
the enable and clears when the core stops after the enable is cleared (see
Shadowed parameters). Software must wait for it to clear before setting CTRL
enable again. Fetch idle reads 0 from the cycle in which a burst's ARVALID
rises until its last beat has been taken, and 1 otherwise.

Shadowed parameters
~~~~~~~~~~~~~~~~~~~

CTRL bits 2:1, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY, BLEND, CONF_TABLE_LOW,
CONF_TABLE_HIGH and DEBLOCK take effect at the next frame boundary, when the
block is enabled, or when core_rst_n is released while the enable bit is
set. A write to one of them in mid-frame changes nothing in that frame.
CTRL bit 0 acts at once: setting it clears the history-valid bit, takes the
shadow copy and makes the core wait for a frame start tile. Clearing it lets
the frame in progress finish, and the core then stops and discards tiles.

A frame is in progress from the cycle in which its frame start tile is
joined until its frame boundary, or, when it is cut, until the tiles taken
before the cut are processed. While the enable is clear, no frame start tile
is taken. The core then stops at the frame boundary of the frame in
progress, or at once when no frame is in progress, so a stop never waits for
tiles that may not come. A frame whose start tile was joined before the
enable was cleared is in progress, even while the frame before it is still
being processed, and it is processed whole. The input queue is empty
whenever the core has stopped, so nothing of an earlier frame is processed
after the next enable. Tiles that arrive once the frame in progress has
ended are discarded and counted nowhere.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read whose address handshake is at the edge where s_axil_bvalid of a
       write to the same register rises
     - the read returns the value from before the write
   * - AW and W arrive in different cycles
     - the write completes when both have been accepted; each ready stays
       low after its own handshake until the response is taken
   * - write of 1 to a STATUS bit in the cycle its event recurs
     - the bit stays set
   * - shadowed parameter written in mid-frame
     - used from the next frame boundary
   * - tile joined while the queue is full
     - dropped, overflow set, its position empty on the output
   * - tile joined while the header ring is full (only after at least eight
       cut frames in one backlog)
     - dropped with the rest of its frame, each counted as an overflow, the
       frame cut
   * - lane headers of one tile disagree
     - the lane tiles behind are discarded, framing error set
   * - refill beat and candidate read meet on a bank
     - the read wins, the beat waits in the refill buffer, RREADY low when
       the buffer is full
   * - RRESP other than OKAY
     - AXI error set, beat used as received
   * - read of DROP_COUNT whose address handshake is at the edge where a
       write to 0x34 completes (C1, from release 2.1)
     - the read returns 0 in both fields, because the core_clk counters
       clear at C1 - 1 ns, a core_clk cycle before the cfg_clk registers
       change; a read a cfg_clk cycle earlier returns the value from before
       the write

Resets
------

core_rst_n is asserted asynchronously. At once, m_axi_arvalid and
m_axi_rready go low and the lanes stop accepting words. While it is asserted
the core, the tx domain and every rx lane are held in reset, and the divider
that makes tx_clk stops, so the forwarded clocks stay high and the
downstream receiver samples nothing. If core_rst_n is asserted while tx_clk
is high, the divider clears at once and each forwarded clock rises early,
once. The word sampled at that edge is not valid, and the receiver must drop
a lane tile in progress. The output lanes keep their last word (unknown
after power-up) and send idle words from the first forwarded clock edge
after release. The history-valid
bit is clear and the read port accepts no transfer. Once the core is in
reset, STATUS reads running 0, history valid 0 and fetch idle 1, and GRID,
FRAME_COUNT and DROP_COUNT read 0. Bursts outstanding at
reset are lost, so the interconnect must be reset together with core_rst_n,
because beats of old bursts cannot be told from new ones. Software can wait
for STATUS fetch idle before asserting it. After release, the core takes the
shadow copy if CTRL enable is set, waits for a frame start tile, and every
receiver resynchronises at the next row gap.

cfg_rst_n is asserted asynchronously. At once s_axil_awready, s_axil_wready,
s_axil_bvalid, s_axil_arready and s_axil_rvalid go low, and cfg_irq goes low.
The register file returns to its reset values, so CTRL enable is cleared and
the core stops as after a write that clears it (see Shadowed parameters).
FRAME_COUNT, DROP_COUNT, GRID and STATUS bits 10:8 come from the core and
keep their values. The core keeps its shadow copy until its next frame
boundary. A transfer may start in the first cfg_clk cycle after release. The port holds
its ready signals low until its logic has left reset, and accepts the
transfer by the third rising edge of cfg_clk after release.

The two resets are independent. Neither port accepts a transfer while the
logic behind it is in reset.
