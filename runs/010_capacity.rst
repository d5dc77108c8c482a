Run 010: capacity in rows with 4 KB splits, and two full 8K frames
==================================================================

The specification promises one tile every 64 core cycles (capacity). The
bench's capacity case had two block rows, and it passed at "64.0" because the
check allowed up to 64.05 and printed one decimal. A sweep of a 540-row frame
gave 64.0 to 64.12 cycles a tile in rows with many 4 KB splits (finding C-2),
and no row above block row 2 had ever been compared with the model (finding
C-3). This run records the miss, its cause, the fix and the full-frame runs.

Where the splits fall
---------------------

In an 8K frame a strip of the reference is 64 x 4,320 = 276,480 bytes, which
is 2,048 modulo 4 KB, and the chroma plane starts 3,072 bytes modulo 4 KB
after the luma plane. With a page-aligned REF_BASE, every block row from 2 to
537 has exactly one class of 32-line window run that crosses a 4 KB boundary
(40 of the 160 runs, one refill group in two), and the pattern repeats every
16 rows. The vector row of 30 beats adds a ninth burst only where VEC_BASE
sits on an odd beat and the row crosses 4 KB.

The bench now reports the mean distance between output tiles for every block
row (``ROW`` lines) and gives the worst row as ``FIGURE
capacity_tile_cycles``, with three decimals and a limit of 64.001. A row's
mean moves in steps of 2/239 cycles, because an output tile starts on a
tx_clk edge, so the loss of one tx_clk period fails. The ``capacity`` case
has 12 block rows, the shortest frame with the 540-row frame's strides
modulo 4 KB, and REF_BASE 0x4F00 with VEC_BASE 0x60, the slowest of about
300 base pairs: every odd strip's luma run splits after 28 lines and the
vector row needs nine bursts.

Cause
-----

A probe of the slot sequencer in a scratch build found every lost cycle
waiting for a refill group to complete. The vector queue never ran empty and
the blender never held a slot. A trace of the read address channel in block
row 4 of a 12-row frame with the 8K page layout showed the sequence:

::

  273602 AR vector, 4 beats                 3 bursts outstanding, group 58 split
  273658 slot start, group 58 writable
  273706 AR group 59 luma, 32 beats         48 cycles after the group change
  274037 RLAST group 59 chroma
  274042 slot waits for group 60            (2 cycles)

A vector burst that was not yet urgent took the last of the four burst
entries just before a group change. Its beats come behind the held beats of
the group requested ahead, so it kept the entry past the change. When the
newly writable group was split (three entries), the next group's first burst
waited 50 to 60 cycles for an entry, and with 150 cycles of read latency it
completed 1 or 2 cycles late.

Fixes
-----

Commit bdc376a: a vector burst that is not urgent is issued only while at
most two bursts are outstanding. Urgent vector bursts go first as before. The
4 KB rule, the burst lengths, the limit of four outstanding bursts and the
order of reads within each stream are unchanged, and every output stays bit
for bit the same.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (RTL e94ce77)
     - After (frozen RTL)
   * - ``capacity``, 12 rows, REF_BASE 0x4F00, VEC_BASE 0x60
     - 64.092 (block row 7)
     - 64.000 in every row
   * - 12 rows with the 8K page layout (REF_BASE 0 and 0x800), scratch
     - 64.025 (rows 4 and 5)
     - 64.000 in every row
   * - ``fullframe``, two frames of 540 rows, REF_BASE 0x0010_0000
     - 64.025 (frame 1, row 4); 200 of 540 rows over 64
     - 64.000 in all 1,080 rows

The full-frame run with the capacity case's bases (below) then found rows
that still missed. In block row 15 a one-beat vector burst, issued with two
bursts outstanding, waited behind the held beats of the group requested
ahead until that group had drained, 177 cycles after the group change. The
next group, whose luma run split 28/4, needed three entries, and its third
burst, the whole 32-beat chroma run, got an entry only 6 cycles before the
group became writable, so the group completed 18 cycles late. Rows with the
same addresses but another phase of the memory's delivery pattern drained in
145 cycles and did not miss. Commit 9ff07bf issues the run of a group that
stays inside one 4 KB page first, and the longer piece of a split run before
the shorter one, so that a last burst that must wait for an entry has at
most 16 beats, and those are the beats the group needs last. Only the order
of the bursts within a group changes.

Full-frame run
--------------

``make fullframe`` makes a case of two 8K frames (540 block rows, 259,200
tiles, 173 MB, in about 3.5 minutes and 4.4 GB) and runs the bench on it in
Verilator at the capacity rates: lanes at 500 MHz with tiles back to back,
read latency 150 cycles, read data in bursts of 16 beats in every 24 cycles.
The second frame reads the first as history. Every output tile, vector and
header is compared with the model, so block rows 3 to 539, bit 9 of the row
number from row 512, FRAME_ROWS = 540 and the end of a full frame are
checked. On the frozen RTL (commit 0e5fed6, every clock gate and the fix
above) the run gave:

::

  17697.7 us: 259200 tiles compared with the model, 0 mismatches, 0 unwritten reads, 0 beats held for the frame writer
  17699.2 us: worst block row: frame 0 block row 0, 64.000 core_clk cycles a tile
  FIGURE fullframe_tile_cycles 64.000
  17699.2 us: 259200 output tiles, 0 missing, 112164 AXI bursts, 2776058 beats, at most 4 outstanding
  BENCH PASS

All 1,080 rows gave 64.000. The simulation took 733 s on one thread of a
shared machine. The same run on RTL e94ce77 had matched every tile too, and
lost up to 6 cycles in 200 rows of frame 1.

A second full-frame run, from a scratch copy of the case with the bases of
the ``capacity`` case placed in the same 4 KB pages (REF_BASE 0x0010_0F00,
VEC_BASE 0x0004_0060), also matched every tile, vector and header, but three
rows of frame 1 missed on the RTL of commit 0e5fed6:

::

  ROW frame 1 block row 15: 64.075 core_clk cycles a tile
  ROW frame 1 block row 207: 64.075 core_clk cycles a tile
  ROW frame 1 block row 399: 64.075 core_clk cycles a tile

With commit 9ff07bf the same case gave 64.000 in all 540 rows of frame 1,
with every tile equal to the model and 112,355 bursts as before (613 s), and
the committed full frame again gave 64.000 in every row (548 s). The 12-row
``capacity`` case gives 64.000 in every row before and after.

Open
----

- Base pairs that split every refill group (scratch cases of 8 block rows,
  whose strip stride is a multiple of 4 KB, with REF_BASE 0x100, 0x400 or
  0xC00) lose up to 10 cycles in two rows (64.042), with no drop. The second
  fix made the 0xC00 case, which had given 64.000, lose as much. Every vector
  burst there goes out urgent with three bursts of the writable group
  outstanding, and the next group's first burst waits for the first of them
  to drain. No 8K frame has this pattern, since the 8K strides split one
  group in two. Closing it would take vector bursts requested earlier in such
  rows, or a fifth outstanding burst, which the interface's limit of four
  does not allow.
- The sweep's 64.12 was not reproduced. Other read latencies, data patterns
  and video content were not tried in the full frame.
