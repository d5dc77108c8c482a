MCTNR block specification
=========================

The ``mctnr`` block is the motion-compensated temporal noise reducer of the
8K TV SoC. One instance cleans a 1,920-pixel stripe of 8K60 video in 10-bit
4:2:2. It receives 8x8 tiles, one block row at a time, on four
source-synchronous input lanes, finds a motion vector for every tile against
the previous cleaned frame, blends the motion-aligned history into every
sample, filters across the coding grid, and sends the cleaned tile with its
vector and match cost on four output lanes. The downstream frame writer stores
the cleaned frame, which the block reads back over its AXI4 read port as the
reference for the next frame.

The block is one flat level named ``mctnr`` in ASAP7 at a core clock of
1.0 GHz. It holds ten SRAM macros and the standard cells counted under
Sizes. Ports,
registers, lane and memory formats are given in the interface specification
(``doc/interface.rst``). This document gives the function, exactly enough to
write the reference model from, and the sizes, floorplan and clocking.

Data flow
---------

A tile arrives split over the four input lanes, crosses into core_clk through
the lane FIFOs, and is assembled and queued. The matcher scores eight
candidate vectors against the search window and picks the winner. The
blender reads the history block at the winning vector and mixes it into the
tile. The deblocker filters across the detected coding grid and the tile
serializer splits the result over the four output lanes. The reference
fetcher keeps the search window filled from the previous cleaned frame and
brings that frame's vectors for the temporal candidates.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - lane receiver (x4)
     - ``lane_receiver``
     - rx_clk_N
     - capture flops at the pins, framing, FIFO write side
   * - tile assembler and input queue
     - ``tile_assembler``, ``tile_queue``
     - core_clk
     - FIFO read sides, lane alignment, position check, queue of three tiles
   * - reference fetcher
     - ``reference_fetcher``
     - core_clk
     - AXI4 read master, 4 KB split, refill buffer of eight beats, temporal
       vector queue
   * - window controller
     - ``window_controller``
     - core_clk
     - slot sequencer, bank schedule, window addressing, refill writes
   * - matcher
     - ``matcher``
     - core_clk
     - candidate generator, vector RAM, row aligner, SAD array of 16
       absolute differences, penalty and compare
   * - blender
     - ``blender``
     - core_clk
     - history and current tile registers, confidence table, two samples a
       cycle
   * - deblocker
     - ``deblocker``
     - core_clk
     - grid phase detector, edge filters, row-above line banks, left columns
   * - tile serializer and lane transmitters (x4)
     - ``tile_serializer``, ``lane_transmitter``
     - tx_clk
     - output tile register, launch flops at the pins, forwarded clocks
   * - register file
     - ``register_file``
     - cfg_clk
     - AXI4-Lite slave, parameters, status, interrupt
   * - core control
     - ``core_control``
     - core_clk
     - enable, parameter shadow, history-valid bit, frame boundary

Frame geometry
--------------

A stripe is 1,920 luma columns wide, so a block row holds 240 tiles
(columns 0 to 239). The frame height is ``FRAME_ROWS`` block rows (1 to 540,
540 for 8K), so a frame has H = 8 x FRAME_ROWS lines. Luma sample ``Y[y][x]``
lies in line y and column x. Chroma is stored interleaved, ``C[y][x]`` for
x = 0 to 1,919, where even x holds Cb and odd x holds Cr of the luma pair
(x, x+1). Every sample is an unsigned 10-bit value.

The tile in column c of block row r covers lines 8r to 8r+7 and columns 8c
to 8c+7 in both components. Its 128 samples are ``cur.Y[j][i]`` and
``cur.C[j][i]`` for row j and column i, 0 to 7.

Tile slot
---------

The core processes one tile every 64 core_clk cycles, twice the stripe's
active rate of one tile per 128 cycles (1,920 x 4,320 x 60 / 64 tiles a
second over 240 tiles is 7.8 Mtiles/s, 128 ns a tile). A slot starts when the
input queue holds a tile and the window holds every column that the tile can
reach. Its 64 cycles share the four window banks as follows.

The 64-cycle slot holds in the 8K frame of 540 block rows, with 150 cycles
of read latency, for every pair of REF_BASE and VEC_BASE that was simulated:
the slowest of about 300 pairs with the 8K strides (REF_BASE 0x4F00, VEC_BASE
0x60), and two frames of 540 rows each at REF_BASE 0x0010_0000 and again at
REF_BASE 0x0010_0F00 with VEC_BASE 0x0004_0060. An 8K strip of the reference is 276,480 bytes, 2,048
modulo 4 KB, so at most one refill group in two splits at a 4 KB boundary
(see Refill). A frame whose strip stride (64H bytes) is a multiple of 4 KB
can split every group. Test frames of 8 block rows of that kind, with
REF_BASE 0x100, 0x400 or 0xC00, reach 64.042 cycles a tile in two block rows,
and no tile is dropped.

.. list-table:: Bank schedule of one slot
   :header-rows: 1

   * - Slot cycles
     - Bank use
   * - 0 to 31
     - candidate reads, eight candidates of four cycles
   * - 32 to 39
     - refill writes while the last SAD and the compare finish
   * - 40 to 47
     - history read of the winner, 8 luma and 8 chroma rows, two words each
   * - 48 to 63
     - refill writes

A candidate reads two words from every bank in two cycles for four luma rows,
so its 64 absolute differences take four cycles. Eight candidates take 32
cycles. At most eight cycles pass from a candidate's last read to its
compared cost, because the history read of the winner starts at cycle 40.
The left and update-left candidates depend on the previous tile's winner,
which is known by cycle 40 of the previous slot.

The window can feed 16 absolute differences a cycle and no more, so
MATCH_LANES is 16 and CANDIDATES is 8: 64 x 8 / 16 = 32 read cycles, 8 cycles
to the compared cost and 8 cycles of history read fit 48 of the 64 cycles.
Ten candidates would need 56 cycles and leave too few free bank cycles for
the refill.

Search window
-------------

The window holds 192 columns by 32 lines of the previous cleaned frame in
both components. For block row r it holds lines 8r-12 to 8r+19, so window
line ``w = y - 8r + 12`` runs from 0 to 31. Lines above the frame's top or
below its bottom are never read from memory. The fetcher writes the nearest
frame line in their place (line 0 above the top, line H-1 below the bottom),
so the reference is ``R[y] = R[clamp(y, 0, H-1)]``.

Columns are kept in a ring of 192. Column x lies in ring word
``(x mod 192) div 12`` at sample ``(x mod 192) mod 12``. Columns are fetched in
groups of 24 (two words): group g holds columns 24g to 24g+23, and the stripe
has groups 0 to 79. Tiles 3t, 3t+1 and 3t+2 form triple t. While triple t is
processed, the window holds groups t-3 to t+3 for reading, and group t+4 is
written into the ring place of group t-4, which triple t-1 was the last to
use. Groups outside 0 to 79 are neither fetched nor read.

At the start of block row r the window is loaded with groups 0 to 3. During
triple t the refill brings group t+4 if it exists. A tile of triple t starts
only once group t+3 is complete.

A bank word holds twelve samples of one component in bits 119:0 (sample k in
bits 10k+9:10k) with bits 127:120 zero. Bank b holds the window lines w with
w mod 4 = b. Its address is

``address = (w div 4) * 32 + component * 16 + ring word``

with component 0 for luma and 1 for chroma. The 32 words of a line (16 luma,
16 chroma) by 8 lines fill the 256 words exactly.

Refill
------

One refill group is 24 columns by 32 lines in both components: 64 AXI beats
(one beat is one line of one component, 24 samples) and 128 bank words,
spread over the three slots of a triple. Refill writes use every bank cycle
that reads leave free (24 a slot). A beat is two words for one bank, and the
refill path takes one beat a cycle with its two words written to its bank in
two cycles, so a slot can take 24 beats in its free cycles, against the 21.3
beats a slot that a group needs on average. An eight-beat refill buffer takes
beats that arrive during reads, and RREADY is low while it is full. No refill
word is written to a bank in a cycle that a read of that bank uses. The
fetcher requests a group one group ahead of the group that may be written, so
the read latency is hidden, and holds its beats until the window controller
takes them.

A block row start needs the window of groups 0 to 3 (256 beats). The load for
block row 0 starts at the frame boundary (or when the block is enabled), and
the load for any other row starts when the previous row's last history read
ends. The input contract asks for a gap of at least 1,024 core_clk cycles
before every block row. The load then has 256 beats, at one beat a cycle,
plus the read latency (150 cycles in the capacity test) to finish before the
row's first tile is due.

The window advances 24 columns every three tiles and the group being
refilled is out of reach, so the guaranteed vector range is +-72 columns.
Tile 3t+k (k = 0, 1, 2) reaches columns 24t+8k-72 to 24t+8k+79, which lie in
groups t-3 to t+3 for every k. Vertically the window gives +-12 lines.

Temporal vectors are read from the previous frame's vector store, eight
tiles a beat. Block row r needs row r+1 of the previous frame, 30 beats a
row, fetched ahead of the tiles that use them. A vector burst goes ahead of
the window bursts only when fewer than three vector beats are left, and
otherwise waits until at most two bursts are outstanding. Its beats arrive
after the held beats of the group requested ahead, so an earlier vector
burst would keep its entry past the next group change, where a group split
at a 4 KB boundary and the first burst of the following group need the other
three entries. Average read traffic is about 24 beats a slot, under 40% of
the read channel.

A burst never crosses a 4 KB boundary: the fetcher splits it there into two
bursts, as AXI4 requires. While the history-valid bit is clear, the fetcher
reads nothing.

The fetcher issues the run of a group that stays inside one page first, and
the longer piece of a split run before the shorter one, so the last burst of a
split group has at most 16 beats. That burst can wait for an entry until the
writable group's beats and a vector burst behind them have drained, about 170
cycles after the group change. Its beats are the last ones that the group
needs, so they still arrive in time. The refill path places every beat by its
line and component, and the order of the bursts within a group is free.

Candidates
----------

The matcher follows the 3-D recursive search block-matcher described in
Flat Panel Display Signal Processing, chapter 6, section 6.4 (Basic
implementation). Every tile gets eight candidate vectors (dx, dy) in whole
luma samples and lines.

.. list-table:: Candidates in index order
   :header-rows: 1

   * - Index
     - Candidate
     - Class
     - Source
   * - 0
     - zero
     - zero
     - (0, 0)
   * - 1
     - above-left
     - spatial
     - vector of tile (c-1, r-1), this frame
   * - 2
     - above-right
     - spatial
     - vector of tile (c+1, r-1), this frame
   * - 3
     - temporal below
     - temporal
     - vector of tile (c, r+1), previous frame
   * - 4
     - temporal below-right
     - temporal
     - vector of tile (c+1, r+1), previous frame
   * - 5
     - update above-right
     - update
     - above-right plus ``U[s[5:3]]``
   * - 6
     - left
     - spatial
     - winner of tile (c-1, r), this frame
   * - 7
     - update left
     - update
     - left plus ``U[s[2:0]]``

A source that does not exist reads as (0, 0): the left and above-left
candidates in column 0, the above-right and below-right candidates in column
239, the above candidates in block row 0, and the temporal candidates in the
last block row. The vector of a tile that was dropped is (0, 0).

The update table U holds eight small updates:

.. list-table:: Update table
   :header-rows: 1

   * - Entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (dx, dy)
     - (1, 0)
     - (-1, 0)
     - (0, 1)
     - (0, -1)
     - (2, 0)
     - (-2, 0)
     - (0, 2)
     - (0, -2)

The index s is a 16-bit Fibonacci LFSR with the feedback bit
``s[15] ^ s[13] ^ s[12] ^ s[10]`` shifted in at bit 0. It is loaded with
``16'hACE1 ^ r`` at column 0 of block row r and steps once per column, so the
value used by column c is the seed stepped c times.

An update candidate adds its update to the unclamped source vector, which
is (0, 0) where the source does not exist. Every candidate is then clamped
before it is read: dy to -12 to 12, and dx to ``max(-72, -8c)`` to
``min(72, 1912 - 8c)``, so the reference block stays in the frame
horizontally and in the window.

Cost and winner
---------------

For a clamped candidate (dx, dy) the luma SAD is

``SAD = sum over j, i of |cur.Y[j][i] - R.Y[8r+j+dy][8c+i+dx]|``

with R the previous cleaned frame. Its cost is ``SAD + 4 x PENALTY[class]``,
where PENALTY holds an 8-bit value for each class. The winner is the
candidate of the smallest cost, and of the smallest index among equal costs.
Its vector, its SAD (16 bits) and its index go with the tile to the output
header, and its vector to the vector RAM and the next tile's left candidate.

While the history-valid bit is clear, every candidate is (0, 0), the winner is
index 0 and its SAD is reported as 0.

The vector RAM holds the vectors of the block row above, one entry a column.
Tile c reads entry c-1 (above-left) and entry c+1 (above-right). Tile c-1's
own vector is held in a register and written into entry c-1 only after tile c
has read it, one tile late.

Blend
-----

The history sample of each tile sample is read from the window at the
winning vector:

- luma: ``h = R.Y[8r+j+dy][8c+i+dx]``
- chroma: ``h = R.C[8r+j+dy][8c+i+dxc]`` with ``dxc = dx`` rounded down to an
  even number (``dx & ~1``), so Cb stays on Cb and Cr on Cr.

For every sample, with its current value v:

- ``d = |v - h|``
- ``k = min(d >> DIFF_SHIFT, 15)``
- ``w = CONF_TABLE[k]`` (0 to 15), or 0 while the history-valid bit is clear
  or blending is disabled
- ``out = (v x (16 - w) + h x w + 8) >> 4``

A small difference gives a high weight to the history, and a large
difference, likely motion that the vector missed, keeps the current sample.

Deblock
-------

The deblocker filters the blended tile across the coding grid of the
incoming video, whose phase (ph, pv), 0 to 7 each, was detected in the
previous frame. It never changes a sample after it has been emitted. It
reads the four emitted columns to the left from registers and the four
emitted lines above from the line banks, and it modifies only samples of the
tile in hand.

Edge filter
~~~~~~~~~~~

An edge lies between samples p0 and q0. Along the line across the edge the
samples are p3 p2 p1 p0 | q0 q1 q2 q3. With ``s = q0 - p0`` the edge is
filtered when ``|s| < BETA``, ``|p3 - p0| < GAMMA`` and ``|q3 - q0| < GAMMA``.
Then, for k = 0, 1, 2 with weights 3, 2, 1,

- ``pk' = clip(pk + ((s x weight + 8) >> 4))``
- ``qk' = clip(qk - ((s x weight + 8) >> 4))``

where ``>>`` is an arithmetic shift (rounding towards minus infinity) and clip
limits to 0 to 1,023. A sample of the filter's support that lies outside the
tile in hand is read but never written.

Vertical edges
~~~~~~~~~~~~~~

The first pass filters luma across the vertical edge at column
``xe = 8c + ph``, between columns xe-1 and xe, in each of the tile's eight
rows, from the blended tile. Samples right of column 8c+7 are replaced by
column 8c+7. Samples left of column 8c come from the left registers. The edge
is filtered only if ``ph >= 4`` or the left registers are valid (the tile to
the left in the same block row was emitted). Chroma is not filtered across
vertical edges, because a luma grid column at half chroma resolution has no
unique chroma edge.

Horizontal edges
~~~~~~~~~~~~~~~~

The second pass filters luma and chroma (every interleaved column) across the
horizontal edge at line ``ye = 8r + pv``, between lines ye-1 and ye, in each
of the tile's eight columns, from the result of the first pass. Lines below
8r+7 are replaced by line 8r+7. Lines above 8r come from the line banks. The
edge is filtered only if ``pv >= 4`` or the line banks hold valid lines for
this column (block row r > 0 and the tile above was emitted).

Grid phase detector
~~~~~~~~~~~~~~~~~~~

The detector sums luma steps of the blended tile, before filtering, for every
emitted tile of a frame:

- ``Hsum[p] += |Y[j][8c+p] - Y[j][8c+p-1]|`` for p = 1 to 7 and every row j,
  and for p = 0 with column 8c-1 taken from the detector's own copy of the
  left tile's blended column, when the left registers are valid
- ``Vsum[p] += |Y[8r+p][i] - Y[8r+p-1][i]|`` for p = 1 to 7 and every column,
  and for p = 0 with line 8r-1 taken from the line banks (emitted samples),
  when they are valid

The sums are 32 bits wide. The frame boundary comes before the frame's last
tile has been blended, so the phases change once that tile has been summed,
143 core_clk cycles after the boundary when it has pixels and 21 when it is
empty, and always before the next frame's first tile is filtered, since the
deblocker takes no tile until then. ph then becomes the p of the largest
Hsum and pv the p of the largest Vsum (the smallest p among equal sums), and
the sums are cleared. The phases and sums also clear when core_rst_n is
asserted and whenever the deblocker takes a frame start tile without
history. That happens after an enable, so GRID keeps the earlier phases
until the first frame start tile, and after a cut frame (see Core control)
while history is not yet valid. A frame that starts after a cut frame with
history valid keeps both.

When deblocking is disabled, both filter passes are skipped and the tile is
emitted as blended. The detector, the left registers and the line banks
work as usual, so they then hold unfiltered samples.

Line banks and left registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five line banks hold lines 8r+4 to 8r+7 of every emitted tile of the
block row above, as emitted, luma and chroma, 12 samples a word, 384 columns a
macro. Bank m holds columns 384m to 384m+383 at the address

``address = line * 64 + component * 32 + ((x - 384m) div 12)``

with line 0 to 3 for lines 8r+4 to 8r+7. A tile shares words with its
neighbours, so the deblocker reads the lines above and writes its own bottom
lines back in the same slot. A valid bit for each column marks lines that were
written in the block row above. The left registers hold columns 8c-4 to 8c-1
of luma as emitted, and the detector keeps column 8c-1 of the blended luma.

Dropped tiles
-------------

A tile that arrives while the input queue's three pixel slots are taken is
dropped and sets the sticky overflow bit. Its header still passes through the
queue as an empty tile without pixel storage, so the window advance, the
vector RAM write (0, 0), the row end and the frame boundary happen in order.
An empty tile emits nothing, leaves a gap at its own position on the output,
clears the line valid bit of its column and makes the next tile's left
registers invalid. Its candidate vectors (as left, above or temporal source)
read (0, 0).

An empty tile takes a slot of its own, so a run of them leaves the queue at
one every 64 core_clk cycles. After a stall of the read port the backlog
drains by about 76 tiles in each block row that arrives at the lanes' full
rate (240 slots of 64 cycles against 240 tiles of 80 cycles and the 1,024
idle cycles), and until it has drained, every tile beyond the three pixel
slots is dropped too.

The header ring holds 16 entries. A run of dropped tiles in raster order
takes one entry with a 24-bit count, and goes on across row ends and frame
boundaries of any height. The entry keeps the first tile's header and the
count. The queue head steps through the run one position at a time, with
the count of tiles taken and the next position in registers of its own.
After column 239 it takes the next block row from core control, which has
begun that row three cycles before the head leaves the column: row 0 after
row FRAME_ROWS-1 of the frame height in use, and the next row otherwise.
Every dropped tile's window advance, row end and frame boundary therefore
come in order, because the input contract gives each frame the height that
the core uses for it. A tile joins a run only while another entry is ahead
of it, so the run being worked off is never extended. A cut closes the run
at the tail, so a frame cut while the backlog waits starts a new entry, and
so does a full count. The three tiles with pixels and the runs between them
take at most eight entries, so a read stall shorter than 8.5 seconds (eight
full counts at one tile every 64 ns) fills no ring, and the ring can fill
only after at least eight cut frames in one backlog. A tile that then finds
it full is lost with the rest of its frame, each counted as a drop, and the
frame is cut (see Core control). The headers already queued are processed
in order.

Core control
------------

The history-valid bit is cleared by core_rst_n and by enabling the block, and
set at the frame boundary that ends the first complete frame processed
after that. While it is clear the fetcher reads nothing, every candidate is
zero, the blend weight is zero and the temporal and above candidates read
zero, so no unwritten memory word reaches an output.

The frame boundary is the end of the last history read of the tile in
column 239 of block row FRAME_ROWS-1 (dropped or not). At the frame boundary
the core takes a shadow copy of the frame parameters from the register file,
updates the grid phases, and starts the window load for block row 0. The
shadow copy is also taken when the block is enabled, and when core_rst_n is
released while the enable bit is set, before the first tile is accepted.

A frame is cut when the assembler discards the rest of it, after a framing
error or, in the rare case that Dropped tiles describes, a tile lost to a
full header ring. The assembler then waits for a frame start tile. Once the
cut frame's queued tiles have passed their window reads and the queue is
empty, core control begins block row 0 again: the window controller's row
state and the fetcher restart as at a boundary, and the window for row 0 is
loaded. A frame start tile that reaches the queue head while the window
controller still has a row of the cut frame open closes that row first, and
row 0 begins then. Neither is a frame boundary. The history-valid bit, the
shadow copy and FRAME_COUNT keep their values, and frame done is not raised.
The grid sums and phases are kept or cleared as Grid phase detector says.
The frame that starts counts as complete if its rows then come in order, so
its boundary sets the history-valid bit.

Core control counts the frame start tiles that the assembler has taken and
the window controller has not yet started. While CTRL enable is clear, the
assembler takes no frame start tile. The core stops (running clears) at a
frame boundary when that count is 0, and at once when the enable is clear,
the count is 0 and the core stands at a frame start or its cut frame's
tiles are done. A stop therefore leaves the input queue empty. The count
never falls below 0, and it clears whenever the assembler waits for a frame
start with nothing queued. A frame of another height in a backlog, which
breaks the input contract, can make the queue head place a frame start
where none was taken, or miss one, and the count is right again from that
point, so the core still stops.

A write to DROP_COUNT clears both loss counters. The register file decodes a
committed write to 0x34, whatever its data and strobes, and core_control ORs
that pulse with start (the rising edge of the CTRL enable) into the
counters' clear alone, so the write never restarts the frame. The pulse
lasts the commit's cfg_clk cycle, so the core_clk counters clear at both
core_clk edges of that cycle (see the interface document, Loss counters).

Sizes
-----

.. list-table:: Memories
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Use
   * - window banks
     - fakeram_256x128
     - 4
     - 192 columns x 32 lines x 2 components = 12,288 samples = 1,024 words
   * - line banks
     - fakeram_256x128
     - 5
     - 1,920 columns x 4 lines x 2 components = 15,360 samples = 1,280 words
   * - vector RAM
     - fakeram7_256x32
     - 1
     - 240 vectors of the block row above

Every macro sits behind a wrapper (``ram_window``, ``ram_line``,
``ram_vector``), and the project has its own simulation models of both macro
types.

The tile registers dominate the flip-flops: 1,280 bits a tile in the input
queue (three tiles), the blender (the current tile and two history stores
that alternate, because the next tile's history arrives while a tile is
still being blended), the deblocker, the refill buffer (eight beats) and the
output tile register. ASAP7 has no flip-flop with an enable, so an enabled
bit gets a hold multiplexer unless its group sits behind a clock gate (see
Clock gating).

The plan estimated about 50,000 cells. The first synthesis (run 001 in
``runs/``) gave 84,928 cells, 21,957 of them flip-flops, and 12,615 um2 of
standard cells before scan. With the clock gates (see Clock gating) the
frozen RTL synthesizes to 68,073 cells, 22,117 of them flip-flops, and
11,146 um2 of standard cells before scan, so the planned size is 68,000
cells. The clock trees, the gate copies and timing and hold repair bring the
routed block to 86,380 cells (run 015 in ``runs/``).

The RTL is frozen again with the outline below, after the clock gates
(finding C-1 in ``doc/design_review.rst``) and the two changes of the
refill burst order (finding C-2), at commit 8680e0f. A later change needs a
reason from a report, a review or a failing test, named in its commit
message.

Floorplan
---------

The macros take 9 x 16.72 x 84.0 + 8.36 x 42.0 = 12,990 um2. The gated RTL
synthesized to 11,135 um2 of standard cells, 12,742 um2 with the scan flops,
so 53% starting utilization at 1.4 to 1 gives a core of 260.7 um by 186.3 um
(48,570 um2), in whole sites and rows. With margins of 2.16 um the die is
265.0 um by 190.6 um (50,520 um2). The flow takes this outline as fixed
values (``DIE_AREA`` and ``CORE_AREA``), and the floorplan check reports the
starting utilization against it (53.0% for the frozen RTL, whose second
burst-order change added three flip-flops). Before the clock gates the same
rule gave a die of 273.1 um by 196.3 um.

The nine 256x128 macros stand upright in one band along the north edge, with
their pins on M4 on one long side. Pairs face each other across a logic
channel of at most 12 um. The window banks and the vector RAM lie in the west
half of the band and the line banks in the east half, with the fetcher
between the two groups, under the AXI pins. The matcher lies under the window
banks, the blender in the middle and the deblocker under the line banks, so
data runs west to east along the south half. The rx lanes and their FIFOs
are at the west edge, the transmitters and the divider at the east edge, and
the register file and scan ports on the south edge.

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 rails,
M2 followpins, M5 and M6 straps (M5 over the macros, which end at M4), M7
straps joining M6 to M8, and an M8 and M9 mesh with the block's supply pins on
M9. Static IR drop is at most 2.5% per rail with 3 mW for each 256x128 macro
and 1 mW for the 256x32.

Spare cells
-----------

The layout carries spare cells, so that you can make a later logic change
on the metal layers alone. They stand in clusters of 16 cells on a square grid
of 26 um, centred on the core (10 columns and 7 rows). About 1% of the
86,380 routed cells is 860 cells, or 54 clusters of 16, and the 35,580 um2
of the core outside the macros divided among 54 clusters gives 659 um2 a
cluster, a pitch of 25.7 um. A grid point takes no cluster when the
cluster's outline (5.0 um by six rows) comes within 3 um of a macro halo,
because legalization would push its cells into the channels, or within 2 um
of a lane region. That leaves 46 clusters: 6 in the fetcher gap and 40
below the macro band. Every point of the standard-cell area below the band
lies within about 20 um of a cluster. The channels between facing macros hold
only the macros' pin logic, and their north ends lie up to 94 um from the
nearest cluster.

The clusters are added by flow/spare_cells.tcl right after global
placement, ahead of timing repair and detailed placement, which legalize
them. You set the grid pitch (``SPARE_PITCH``) and the mix (``SPARE_MIX``)
in flow/config.mk. Every spare is an LVT cell.

.. list-table:: Cluster mix
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a change
   * - inv
     - INVx2
     - 2
     - polarity of an enable or a flag, and the select's complement of a
       multiplexer
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 3, 2
     - address decode of a new register, a missed qualifier on a condition
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 1, 1
     - a term added to a read-back or next-state equation
   * - xor2
     - XOR2x1
     - 1
     - a wrong bit of an adder, a comparator or a parity in a datapath
   * - ao22
     - AO22x1
     - 1
     - a 2:1 multiplexer (with an inverter), such as the hold path of a new
       register bit or a datapath bypass
   * - buf2, buf4
     - BUFx2, BUFx4f
     - 1, 1
     - slew and hold repair on the rerouted nets of the change
   * - flop
     - SDFHx1
     - 3
     - a new register bit or pipeline stage

The kit has no multiplexer cell, and ASAP7 has no flip-flop with an enable,
so a new register bit takes a flop, an AO22 and an inverter. The flop is the
scan flop of the design, so that a change can stitch it into a chain.

A cluster also contains one TIELOx1 cell, whose output net ties every input
of the cluster low, the flops' CLK, D, SI and SE pins included. One tie a
cluster, in place of one for each of its 38 inputs, saves 1,702 cells over
the block, and a change frees an input by cutting it from the tie net on
metal. Every output is left unconnected. The gates, the ties and the tie nets are
dont_touch, so that repair neither sizes, removes nor buffers them. The
flops are not, because the clock tree builder stops at a dont_touch flop.

Names follow ``spare_<cluster>_<kind>_<n>``, with ``tie`` as the kind of the
tie cell and ``spare_<cluster>_tie_low`` as the tie net. Clusters are
numbered from the southwest grid point, west to east and then row by row,
over the points that take a cluster.

The spare flops are placed after the chains are stitched, so they are on no
chain and are left out of the scan flop count. Their clock pins are tied
low, and sign-off accepts these unclocked registers. A change that uses a
spare flop moves its clock pin to the nearest ungated core_clk leaf with
fewer than 24 registers, and its SI and SE pins into a chain ahead of the
nearest scan flop, as the release 1.1 change did with its new registers.

No spare may stand between a lane flop and its pin. A lane region reaches
8.5 um into the core from the core edge beside the lane's pins, and 3 um
beyond its outer pins. That covers the capture or launch flops, their port
buffers, the leaf buffer and the clock multiplexer, the deepest of which
ends 8.05 um from the core edge.

The spare check (``scripts/check_spares.py``, run by ``make check`` on the
placed layout and by ``make signoff`` on the final one) fails when any of
these rules is broken:

.. list-table:: Spare check
   :header-rows: 1

   * - Rule
     - Limit
   * - clusters
     - one on every grid point that the rule above leaves, none elsewhere
   * - mix
     - every cluster holds exactly the cells of ``SPARE_MIX`` and one tie
   * - grid
     - every member's centre within 5.0 um of its grid point, which leaves
       room for legalization around an outline that reaches 2.6 um
   * - ties
     - every input of an unused spare on its tie net, which no other cell
       shares, and every output free
   * - used
     - a spare is used when an input has left its cluster's tie net; every
       used input is cut from the tie net and driven by one cell, no input
       left tied holds the output constant, the output drives a load, and a
       used flop's clock is not tied; the used spares are listed apart
   * - places
     - with a reference layout (``--reference``), every cluster cell keeps
       its name, cell, place and orientation
   * - lanes
     - no spare overlaps a lane region

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - core_clk
     - port core_clk
     - 1.0 ns
     - 30 / 10 ps
   * - cfg_clk
     - port cfg_clk, synchronous to core_clk at 1:2
     - 2.0 ns
     - 60 / 10 ps
   * - rx_clk_0 to rx_clk_3
     - ports, asynchronous to every other clock
     - 2.5 ns
     - 75 / 10 ps
   * - tx_clk
     - core_clk divided by two on the block
     - 2.0 ns
     - 60 / 10 ps
   * - tx_clk_0 to tx_clk_3
     - forwarded on the output ports of those names
     - 2.0 ns
     - 60 / 10 ps
   * - scan_clk
     - port scan_clk, shift mode only
     - 10 ns
     - 100 / 10 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. core_clk enters at
the middle of the south edge and feeds a trunk to the centre, then a balanced
tree to every flop and macro clock pin, with an insertion delay of at most 350
ps at SS, and its skew over registers and SRAMs is at most 40 ps at SS.
cfg_clk is balanced to core_clk. The toggle register of the divider that makes
tx_clk takes its clock from an early branch of the core_clk trunk, outside the
balanced set, so that the tx leaves can be balanced to the core leaves while
staying under 420 ps from the core_clk pin. The divider's reset synchronizer
also takes core_clk ahead of the core clock mux, on a branch of its own that
is delayed to the core tree, so it counts among the core_clk registers. Every
domain has at most 80 ps of skew, scan_clk in shift mode included.

The SRAM clock pins hang on a branch of their own at the core_clk tap, with a
leaf buffer at each pin. Every pin is clocked 12 ps ahead of the mean arrival
at the core_clk registers, within 5 ps, at SS, where an arrival is the mean of
the early and the late one. The lead is spent on hold. Every SRAM asks 50 ps
of hold at its inputs, so a late SRAM clock would have to be paid for with
hold buffers on its wide write data and address buses. The paths into the
SRAMs keep over 100 ps of setup slack at SS and those out of them over 350 ps,
so the lead costs no setup that matters. A larger lead would widen the
core_clk skew, because the SRAMs are its earliest sinks. The clock tree step
lands each pin on the placement's estimate, with delay buffers and the size of
its leaf buffer. The extracted wires read the branch faster than the estimate,
so the routing step lands every pin that is still more than 2 ps early again,
ahead of the routed hold repair, which then sees the final clock at the SRAM
inputs. Landing at 2 ps rather than at the tolerance keeps the pins within it
on sign-off's extraction, which reads the leads up to 1.6 ps larger. The
clock report fails a lead at SS outside 12 ps within 5 ps on sign-off's
parasitics, and reports the leads at FF.

The routing step also holds the cfg_clk window that the integration guide
(Clocks) promises. At FF on the extracted wires, every path from cfg_clk to
core_clk must keep 19.9 ps of hold slack and every path from core_clk to
cfg_clk 25.1 ps, so that cfg_clk may reach its pin from 19.9 ps before to 25.1
ps after core_clk. An endpoint short of this gets delay buffers ahead of it
before the routed repair, which leaves them in place. The step aims 3 ps
higher, because its extraction reads these slacks up to 2.8 ps better than
sign-off's does at FF.

Every rising edge of tx_clk is a core_clk edge too, and tx_clk rises only
after the divider's flop has switched. At such an edge a core_clk register
that reads a tx_clk register takes the value from before the edge, in
silicon (hold is met) and in any zero-delay simulation alike. The other
direction is not so: a zero-delay simulation may give a tx_clk register the
old or the new value of a core_clk register that changes at that edge. The
tile serializer therefore decides every load on an offer register that
changes only at core_clk edges at which tx_clk does not rise. A core_clk
register samples a toggle of the tx domain, and the next core_clk edge is a
tx_clk edge while that sample differs from its previous value. The
deblocker holds the tile from before the offer until in_ready, so the tx_clk
registers always take settled values, and the RTL, a zero-delay netlist and
silicon load every tile at the same tx_clk edge.

Output data is launched on the rising edge of tx_clk, and each forwarded
clock is tx_clk inverted, so its rising edge lies in the middle of the data
eye. Each lane's clock reaches its capture or launch flops within 15 ps, its
bits are within 40 ps of each other at the pins, and the output clock-to-data
skew stays within +-200 ps, at SS and FF. The lane eye budgets are:

- input: data changes 300 ps to 1,125 ps after the rising edge of rx_clk_N,
  so it is stable for 1,675 ps around the next rising edge (2,500 ps later).
  The capture flops see 1,375 ps of setup and 300 ps of hold margin before the
  clock tree's insertion is subtracted.
- output: data is valid from 800 ps before to 800 ps after the rising edge of
  tx_clk_N. Launched at the rising edge of tx_clk and sampled against the
  inverted forwarded clock 1,000 ps later, this leaves 200 ps of skew either
  way.

Clock gates, synchronizers and clock muxes are wrapper modules
(``clock_gate``, ``synchronizer``, ``reset_synchronizer``, ``clock_mux``,
``clock_divider``) that each hold named kit cells.

Clock gating
------------

A register group of 64 or more flip-flops that share one load enable is
clocked through its own ``clock_gate`` (the kit's ICGx1_ASAP7_75t_R, instance
``u_cell``). A gated register loads on every edge of its gated clock, so it
needs no hold multiplexer. Each gate instance is named ``u_gate_<group>``.
The test enable of every gate is the scan_en port, so in shift mode every
gate is open and every chain shifts. Every gate is on core_clk. The block
contains 54 gates, in the groups below.

The cell latches its enable while the clock is low, and its clock pin lies
ahead of the flops in the tree, so the enable has less time than a data
input. Every enable below is a register output or a shallow term of register
outputs and handshakes.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Module
     - Gate
     - Registers
     - Flip-flops
     - Enable
   * - ``tile_queue``
     - ``g_slot[s].g_lane[n].u_gate_slot`` (12)
     - the 32 words of lane n in slot s
     - 320 each
     - lane n writes a word into slot s
   * - ``fetch_refill_buffer``
     - ``g_entry[k].u_gate_entry`` (8)
     - samples, group, component and line range of entry k
     - 258 each
     - a window beat is written into entry k
   * - ``fetch_vector_queue``
     - ``g_entry[k].u_gate_entry`` (8)
     - the eight vectors of entry k
     - 104 each
     - a vector beat is written into entry k
   * - ``blender``
     - ``u_gate_current``
     - ``current``
     - 1,280
     - a tile is accepted or its pairs are read
   * - ``blender``
     - ``g_store[k].g_chunk[c].u_gate_store`` (16)
     - pairs 8c to 8c+7 of ``store[k]``
     - 160 each
     - store k shifts, or history rows 2c and 2c+1 are written into it
   * - ``blender``
     - ``g_entry[k].u_gate_entry`` (2)
     - result, history use, shift and table of entry k
     - 123 each
     - a tile enters entry k
   * - ``blender``
     - ``u_gate_frame``
     - frame blend parameters
     - 68
     - the first tile of a frame enters
   * - ``deblocker``
     - ``u_gate_tile``
     - ``tile_luma``, ``tile_chroma``
     - 1,280
     - a tile is accepted or a filter result returns
   * - ``deblocker``
     - ``u_gate_header``
     - tile result, column and bank port fields
     - 78
     - a tile is accepted
   * - ``deblocker``
     - ``u_gate_left``
     - ``left_luma``
     - 320
     - the last step of a tile
   * - ``deblocker``
     - ``u_gate_merge``
     - ``write_word``
     - 120
     - a merged line bank word is ready
   * - ``grid_detector``
     - ``u_gate_row``
     - left column, previous row, row steps
     - 320
     - a row passes the vertical filter
   * - ``core_control``
     - ``u_gate_shadow``
     - ``parameters``, ``final_row``
     - 195
     - core reset, enable or frame boundary

The input queue keeps the words of each lane in a slot as a shift chain of
32 words. A lane always writes its 32 words in order from word 0, so the
chain ends with every word in place and no word decode is needed. The
deblocker's tile keeps a select on each sample, because a filter result
changes only the samples that its edge modifies. The parameter shadow also loads during core reset, as it
did before gating, because its enable includes the reset.

The following registers keep the plain clock, with enable multiplexers where
they have an enable:

- groups under 64 flip-flops, and registers whose bits have separate
  enables (the header ring of the input queue, the deblocker's lines above
  and line valid bits, the candidate vectors, the lane FIFO entries, the
  register file and the output header);
- the matcher's window path (read words, first words, row groups, current
  rows, differences and reduced sums), which loads in most cycles of the
  candidate reads. Gates there lengthened the window controller's read paths
  in synthesis;
- the output tile register on tx_clk, which loads or shifts on every edge
  and so has no hold multiplexer;
- the free-running pipeline registers of the blender, the edge filter and the
  lanes.

In layout each gate is copied once for every cluster of at most 24 of its
registers within 20 um, and every copy, an ICGx5 in SLVT, drives its cluster
directly from a leaf of the core_clk tree. A gate ahead of a whole group
would put a tree of 60 to 110 ps behind it, which the tree builder does not
balance against the plain registers. The copies share the gate's enable and
test enable, and run 015 has 1,047 of them. A gated register then arrives
about 35 ps, the gate's own delay, after a plain register on a neighbouring
leaf.

Resets
------

core_rst_n and cfg_rst_n are asserted asynchronously at the ports. Each
domain takes its reset through a reset synchronizer that both asserts and
releases synchronously (two flops), and every flop of the domain resets
synchronously from that output or has no reset, because no ASAP7 scan flop
has an asynchronous reset. The raw port reset also gates every valid and
ready output of its domain at once, so no handshake completes in the cycle
after assertion. The lane FIFO's write pointer, its Gray copy and the framing
state of each receiver reset asynchronously from core_rst_n, because an
upstream source may stop rx_clk during reset. Those flops and every
synchronizer are left off the scan chains.

core_rst_n resets the core, the tx domain and every rx lane, so a FIFO is
never reset on one side only. It is also the AXI4 read port's ARESETn.
cfg_rst_n resets the register file alone, and the core keeps its shadow copy
until the next frame boundary.

When core_rst_n is released while CTRL enable is set, the core starts as on
a fresh enable. Take as edge 1 the first rising edge of core_clk at which
core_rst_n is high. The reset synchronizer takes the release at edges 1 and
2, so the core leaves reset after edge 2. At edge 3 core control registers
the enable edge: ``restart`` rises, the shadow copy is taken and the window
load for block row 0 starts. ``restart`` is high for exactly one core_clk
cycle and falls at edge 4. With CTRL enable clear nothing starts until the
enable is set.

Modes
-----

The modes are ``func`` and ``shift``. In shift mode scan_mode and scan_en are
1, the clock muxes at every domain root select scan_clk, the divider is
bypassed, resets are held inactive, and 16 chains shift at 100 MHz. Scan
flops replace the plain flops after the floorplan and the chains are stitched
by location after the first global placement.

Every chain holds floor(N/16) or ceil(N/16) flops, where N is the number of
scan flops. Spare cells are not counted. With N = 22,050 that is 1,378 or
1,379, so a pattern takes 1,379 shifts. The synchronizers and the lane FIFOs'
asynchronously reset flops are not scan flops, so no chain ends on a
synchronizer's first stage.

The trees hold 19,959 flops (core), 1,384 (tx), 279 (cfg) and 107 for each
rx lane. The tx tree fills one chain and its last 5 flops start another. Each
rx lane and cfg starts a chain of its own, and core flops fill the rest of
these chains and all the others. A chain that changes tree crosses once,
from the smaller tree into core. Each tree needs at least one segment and
core needs at least 15, so no arrangement can have fewer than the 6 crossings
used here. The chains of the current layout are listed below. The ports are
paired by location, so the port of each chain can change with the placement.

.. list-table:: Scan chains of the current layout
   :header-rows: 1

   * - Chain (scan_in, scan_out)
     - Trees in order
     - Flops
     - Crossings
   * - 0
     - rx lane 0, core
     - 107 + 1,272
     - 1
   * - 1 to 3
     - rx lane 1 to 3, core
     - 107 + 1,271
     - 1
   * - 5
     - cfg, core
     - 279 + 1,099
     - 1
   * - 8
     - tx, core
     - 5 + 1,373
     - 1
   * - 13
     - tx
     - 1,379
     - 0
   * - 4, 6, 7, 9 to 12, 14, 15
     - core
     - 1,378
     - 0

A chain passes from one tree to the next through a lockup latch
(DLLx1_ASAP7_75t_L, named ``scan_lockup_*``) that is clocked by the tree of
the flop before it and is open while that clock is low. The next tree's flop
then takes the bit half a scan_clk period after it left, so skew between the
trees cannot cause a hold race. Within a tree each stretch of a chain runs in
a serpentine, up the west half of its stripe and down the east half, so that
it starts and ends near the scan ports on the south edge. The stitch writes
the chain table and the scan wire length into ``scan_chains.txt`` among the
placement reports. On the current layout the wire from each scan_in pin
through its chain to the scan_out gate is 35,612 um on the global placement,
against 79,079 um for the release 1 stitch (each tree on chains of its own)
on the same placement.

Release changes
---------------

Release 1.1 added the loss counters of DROP_COUNT and the range check of
FRAME_ROWS (see the interface document) as an engineering change on the
routed layout of release 1.0. Release 2.0 carries the change in the RTL, the
model and the testbench, and is a new layout of the same function. Its
layout differs from release 1.x in the scan chains (see Modes), the SRAM
clock pins (see Clocks) and the spare cells (see Spare cells), and keeps the
die, the core, the ports and every pin shape. Releases 1.0 and 1.1, with
the change script that made 1.1 on the routed database, build from commit
c4d1caf. A later change on release 2.0 that keeps the base layers maps its
gates onto the spare cells and leaves dead cells in place, disconnected.

Release 2.1 made a write to DROP_COUNT clear both loss counters (see the
interface document, Loss counters) as a metal-only change on the routed
database of release 2.0. Six spares of cluster 3 took the write decode and
the counters' clear, eight counter gate inputs moved off start's nets, and
14 nets were routed again on M1 to M5, so V5 to M9 were held. The RTL, model
and testbench carry the change from commit 7a81ef1. Releases 2.0 and 2.1,
with the change script and its gate change table, build from commit
4ebde95.

Release 2.2 is a new layout of the same ports, pins and registers with five
corrections of the RTL. After a framing error, and after a tile lost to a
full header ring, the core begins block row 0 again once the cut frame's
queued tiles are done (see Core control and the interface document,
Receiver framing). A tile that finds the header ring full is no longer
taken without its header (see Dropped tiles). Clearing CTRL enable stops the
core at once when no frame is in progress, and no frame start tile is taken
while the enable is clear, so the queue is empty whenever the core has
stopped (see the interface document, Shadowed parameters). The tile
serializer offers each tile to tx_clk only at core_clk edges without a
tx_clk edge (see Clocks). Release 2.2 builds from commit 3e3df57.

Release 2.3 is a new layout of the same ports, pins and registers with one
correction of the RTL. A run of dropped tiles in the header ring goes on
across row ends and frame boundaries, so a long read stall no longer fills
the ring and cuts the frame in progress (see Dropped tiles and the interface
document, Input queue). Release 2.3 builds from commit 71d8ca5.

Release 2.4 is a new layout of the same ports, pins and registers with one
correction of the RTL. A run of dropped tiles keeps no frame height, and
the queue head takes each block row after column 239 from core control, so
frames of changing heights during a read stall no longer fill the header
ring (see Dropped tiles).
