Event cases of release 1.1
==========================

These cases are made by the patched reference model's case generator
(``model/make_cases.py`` of release 1.1, applied by ``make eco-src``) and
must not be edited by hand. ``make eco-cases`` writes them from the
repository root with

.. code-block:: sh

   python3 model/make_cases.py --events

and ``make eco-cases-check`` makes them again and fails on any difference.

The bench's tests ``overflow``, ``framing``, ``drop_run`` and ``drop_count``
check DROP_COUNT and the FRAME_ROWS responses at fixed steps. The generator
drives the model's register file and core with the same register writes,
enables, resets, lane faults and tile positions as the test, and each step
records the access with the response and the read value that the model
gives. Tile samples do not reach these registers, so the model takes flat
tiles.

Drops in an overflow
--------------------

Which tiles an overflow drops depends on the RTL's timing, which the model
does not follow. Each test therefore names input index ranges (drop windows)
where its overflows may drop tiles, and the bench counts the tiles that it
saw go missing there. The model decides which windows a step counts: the
generator runs the events again with 2**w tiles of window w dropped, and
the difference in the drop field at a step gives its windows. The bench
adds its own count of those windows to the model's value, so the model
still decides when counting starts, stops and clears. In ``drop_run`` the
test's stall drops exactly tiles 33 to 239 of frame 1, which the model is
given as dropped tiles.

.. list-table::
   :header-rows: 1

   * - Test
     - Windows (input indexes)
   * - ``overflow``
     - 0: 240 to 479, 1: 680 to 719, 2: 2120 to 2159
   * - ``drop_count``
     - 0: 680 to 719

Cases
-----

Each step lists the access (a write gives the data, the strobes and the
response), then the read value that follows it.

.. list-table::
   :header-rows: 1

   * - Test
     - Events
     - Steps
     - Steps in order
   * - ``overflow``
     - Drops without the row gap and with the read data stalled, a new enable, then drops at the end of block row 1 of a three-row frame.
     - 4
     - DROP_COUNT 0x00000000 + drops in 0; DROP_COUNT 0x00000000 + drops in 0, 1; DROP_COUNT 0x00000000; DROP_COUNT 0x00000000 + drops in 2
   * - ``framing``
     - A header mismatch in column 60, a lane slip from column 120, the enable cleared and set again, a tile that is not a frame start after the enable.
     - 6
     - DROP_COUNT 0x00010000; DROP_COUNT 0x00020000; DROP_COUNT 0x00020000; DROP_COUNT 0x00000000; DROP_COUNT 0x00000000; DROP_COUNT 0x00000000
   * - ``drop_run``
     - Tiles 33 to 239 of frame 1 dropped as one run.
     - 2
     - DROP_COUNT 0x000000cf; DROP_COUNT 0x000000cf
   * - ``drop_count``
     - FRAME_ROWS writes with strobes, an enable in mid-frame, drops with the read data stalled, a lane slip, writes to DROP_COUNT, a register file reset and a core reset in mid-frame, a lane slip while disabled.
     - 29
     - FRAME_ROWS = 0x00000000/1111 SLVERR 0x0000021c; FRAME_ROWS = 0x0000021d/1111 SLVERR 0x0000021c; FRAME_ROWS = 0x000003ff/1111 SLVERR 0x0000021c; FRAME_ROWS = 0x000010e0/1111 SLVERR 0x0000021c; FRAME_ROWS = 0x00000001/1111 OKAY 0x00000001; FRAME_ROWS = 0x0000021c/1111 OKAY 0x0000021c; FRAME_ROWS = 0x000000ff/0001 SLVERR 0x0000021c; FRAME_ROWS = 0x00000300/0010 SLVERR 0x0000021c; FRAME_ROWS = 0x00000400/0010 SLVERR 0x0000021c; FRAME_ROWS = 0x00010000/0100 SLVERR 0x0000021c; FRAME_ROWS = 0x80000000/1000 SLVERR 0x0000021c; FRAME_ROWS = 0x00000010/0001 OKAY 0x00000210; FRAME_ROWS = 0xffff0100/0011 OKAY 0x00000100; FRAME_ROWS = 0x00000000/1100 OKAY 0x00000100; FRAME_ROWS = 0x000000ff/1111 OKAY 0x000000ff; FRAME_ROWS = 0x00000200/0001 SLVERR 0x000000ff; FRAME_ROWS = 0x00000200/0010 SLVERR 0x000000ff; FRAME_ROWS = 0x00000200/0010 SLVERR 0x000000ff; FRAME_ROWS = 0x00000200/0001 SLVERR 0x000000ff; FRAME_ROWS = 0x00000200/0011 OKAY 0x00000200; FRAME_ROWS = 0x0000021c/1111 OKAY 0x0000021c; DROP_COUNT 0x00000000; DROP_COUNT 0x00000000 + drops in 0; DROP_COUNT 0x00010000 + drops in 0; DROP_COUNT = 0xffffffff/1111 OKAY 0x00010000 + drops in 0; DROP_COUNT = 0x00000000/1111 OKAY 0x00010000 + drops in 0; DROP_COUNT 0x00010000 + drops in 0; DROP_COUNT 0x00000000; DROP_COUNT 0x00000000

Files
-----

``steps.hex`` holds one step a line, 22 hex digits: the kind (1 write and
read back, 2 read, F the end), the offset (2 digits), the strobes, the write
data (8), the response (0 OKAY, 2 SLVERR), the value read after the access
(8) and the drop windows as a bit mask. The bench fails when a test has
more or fewer steps than its case.
