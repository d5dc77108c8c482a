--- a/design.json
+++ b/design.json
@@ -100,7 +100,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "eco/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -115,7 +116,8 @@
       "+test=handshake_reset",
       "+test=overflow",
       "+test=framing",
-      "+test=drop_run"
+      "+test=drop_run",
+      "+test=drop_count"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -126,7 +126,10 @@
        row's last tile dropped, and frame 3 complete with no further loss.
        FRAME_COUNT must read 3 after frame 2, because every header of its
        long run of dropped tiles must still reach the frame boundary.
-     - DR-2, DR-4, DR-11, SR-2
+       DROP_COUNT equals the event case after frames 1 and 2, after the new
+       enable and after block row 1, with the tiles that the bench saw
+       missing in the case's drop windows added.
+     - DR-2, DR-4, DR-11, SR-2, E-R1
    * - ``framing``
      - Synthetic frames of one block row. In frame 0 lane 1 carries column
        61 in the header of column 60. In frame 2 lane 2 runs one tile
@@ -137,8 +140,10 @@
        out, none after it in that frame, and the next frame is complete.
        The tile after the enable is discarded with a framing error,
        because the core waits for a frame start, and the frame after it
-       is complete.
-     -
+       is complete. DROP_COUNT equals the event case after each fault, after
+       the stop, after the new enable, after the discarded tile and after the
+       next frame (one loss for the mismatch and one for the slip, then 0).
+     - E-R1
    * - ``drop_run``
      - Synthetic frames of one block row, tiles back to back. In frame 1
        the memory holds the first beat of strip 13 until the frame is sent.
@@ -146,8 +151,26 @@
        16-entry header ring. Triple 10 waits for group 13, tiles 30 to 32
        fill the queue, and exactly tiles 33 to 239 are dropped, as one run
        in ring entry 1. STATUS overflow is set, FRAME_COUNT reads 2 once the
-       run is worked off, and frame 2 is complete.
-     -
+       run is worked off, and frame 2 is complete. DROP_COUNT equals the
+       event case, in which the model is given tiles 33 to 239 as dropped.
+     - E-R1
+   * - ``drop_count``
+     - Synthetic frames of one block row. FRAME_ROWS writes before the
+       enable. The enable comes while column 100 of frame 0 arrives, in
+       frame 2 the read data stops from column 200 to the end of the row,
+       and in frame 3 lane 2 runs one
+       tile ahead from column 120. In frame 4 cfg_rst_n is pulsed at column
+       40 and core_rst_n at column 150. Frame 5 carries a lane slip while
+       the block is disabled.
+     - The FRAME_ROWS writes of the event case (0, 541, 1023, 0x0000_10E0,
+       1 and 540, single bytes, ones in bytes that are not strobed, and 255
+       to 512 by two byte writes in either order) answer and read back as
+       the model does. DROP_COUNT equals the event case after the first
+       frame after the enable, although STATUS shows the framing errors of
+       frame 0, after frame 2 and the slip, and after writes of all ones and
+       of 0. Reads in the first cycle after cfg_rst_n and after core_rst_n
+       equal the case too. The disabled block sets no STATUS bit.
+     - E-R1, E-R2, E-R5
 
 Capacity
 --------
@@ -340,7 +363,8 @@
   are taken, and no transfer completes while core_rst_n is asserted.
 
 AXI4-Lite port
-  Unlisted offsets answer SLVERR and read 0, byte strobes are honoured, AW
+  Unlisted offsets answer SLVERR and read 0, writes to the read-only GRID
+  and DROP_COUNT answer OKAY and change nothing, byte strobes are honoured, AW
   and W can come in either order, a read that completes with a write
   returns the old value, response valids stay high until taken, and no
   transfer completes while cfg_rst_n is asserted.
@@ -364,6 +388,31 @@
 passes that tile. The count of such held beats and of reads of memory that
 was never written are printed at the end of each case.
 
+Event cases
+-----------
+
+From release 1.1 the tests ``overflow``, ``framing``, ``drop_run`` and
+``drop_count`` read their DROP_COUNT and FRAME_ROWS expectations from
+``eco/cases/``, which the patched model's case generator writes (see the
+README there). Each case is a list of register steps: the access, the
+response and the value read after it. The model cannot tell which tiles an
+overflow drops, because that depends on the RTL's timing, so a step may name
+drop windows of its test, and the bench adds the tiles that it saw go
+missing there. A test fails when it makes more or fewer steps than its case.
+``+event_cases=DIR`` reads the cases from another folder.
+
+Event counter testbench
+-----------------------
+
+Each DROP_COUNT field holds at 0xFFFF, which no run of the top reaches in
+its time. The unit testbench ``event_counter_tb`` drives one
+``event_counter`` and checks its count after every clock edge against a
+saturating count. It counts events with and without gaps, clears with and
+without an event in the same cycle, takes the count to 0xFFFF twice and
+holds it there, and clears it once from the top by the clear and once by
+the reset. The run ends with ``BENCH PASS`` or ``BENCH FAIL``. Sign-off runs
+it as an extra testbench of the release 1.1 configuration.
+
 Scan shift testbench
 --------------------
 
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -9,6 +9,7 @@
 rtl/cost_compare.sv
 rtl/deblocker.sv
 rtl/edge_filter.sv
+rtl/event_counter.sv
 rtl/fetch_refill_buffer.sv
 rtl/fetch_vector_queue.sv
 rtl/fetch_window_requests.sv
diff -ruN a/tb/event_counter_tb.sv b/tb/event_counter_tb.sv
--- a/tb/event_counter_tb.sv
+++ b/tb/event_counter_tb.sv
@@ -0,0 +1,120 @@
+// Event counter unit testbench
+
+module event_counter_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  realtime period = 1.0;
+  logic    clock = 0;
+  logic    reset_n = 0;
+  logic    clear = 0;
+  logic    increment = 0;
+  logic [15:0] count;
+
+  int errors = 0;
+  int expected = 0;
+  int cycles = 0;
+
+  event_counter dut (
+    .clock     (clock),
+    .reset_n   (reset_n),
+    .clear     (clear),
+    .increment (increment),
+    .count     (count)
+  );
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period));
+    forever begin
+      #(period / 2.0);
+      clock = ~clock;
+    end
+  end
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR %0.1f ns: %s", $realtime, message);
+  endtask
+
+  // Drive the inputs at a falling edge, take the rising edge, and check the
+  // count at the next falling edge against a saturating count.
+  task automatic step(input bit do_reset, input bit do_clear, input bit do_increment);
+    reset_n = !do_reset;
+    clear = do_clear;
+    increment = do_increment;
+    @(posedge clock);
+    cycles++;
+    if (do_reset || do_clear)
+      expected = 0;
+    else if (do_increment && expected < 16'hFFFF)
+      expected++;
+    @(negedge clock);
+    if (count !== 16'(expected))
+      fail($sformatf("cycle %0d (reset %b, clear %b, increment %b): count %h, expected %h", cycles,
+                     do_reset, do_clear, do_increment, count, 16'(expected)));
+  endtask
+
+  task automatic count_up(input int events, input int spacing);
+    for (int k = 0; k < events; k++) begin
+      step(0, 0, 1);
+      repeat (spacing) step(0, 0, 0);
+    end
+  endtask
+
+  // stop a run that hangs
+  initial begin
+    #(1.0e6 * period);
+    fail("watchdog");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    $display("event counter, period %0.3f ns", period);
+    @(negedge clock);
+
+    // reset
+    repeat (3) step(1, 0, 1);
+    step(0, 0, 0);
+    count_up(10, 1);
+    count_up(5, 0);
+    $display("counted 15 events with and without gaps");
+
+    // a clear wins over an event in the same cycle
+    step(0, 1, 0);
+    count_up(3, 0);
+    step(0, 1, 1);
+    step(0, 0, 0);
+    count_up(2, 0);
+    step(1, 0, 0);
+    $display("clear and reset checked, with and without an event");
+
+    // saturation, then a clear with an event at the top
+    count_up(65535 + 4, 0);
+    repeat (3) step(0, 0, 0);
+    if (count !== 16'hFFFF)
+      fail("count not held at FFFF");
+    step(0, 1, 1);
+    $display("held at FFFF, cleared from the top");
+
+    // saturation by events with gaps, then a reset at the top
+    count_up(65535, 1);
+    count_up(2, 0);
+    step(1, 0, 1);
+    step(0, 0, 1);
+    $display("held at FFFF again, reset from the top, %0d cycles", cycles);
+
+    if (errors == 0) begin
+      $display("test event_counter passed");
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("test event_counter failed with %0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/mctnr_tb.sv b/tb/mctnr_tb.sv
--- a/tb/mctnr_tb.sv
+++ b/tb/mctnr_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [7:0] DEBLOCK = 8'h28;
   localparam logic [7:0] GRID = 8'h2C;
   localparam logic [7:0] FRAME_COUNT = 8'h30;
+  localparam logic [7:0] DROP_COUNT = 8'h34;
 
   // clocks and resets
   realtime core_period = 1.0;
@@ -519,6 +520,7 @@
       expect_register(STATUS, 32'hFFFF_FFFF, 32'h0000_0100, what);
       expect_register(GRID, 32'hFFFF_FFFF, 32'h0, what);
       expect_register(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, what);
+      expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, what);
     end
   endtask
 
@@ -530,9 +532,9 @@
     int          read_edge;
 
     // unlisted offsets answer SLVERR, read 0 and change nothing
-    u_registers.read_now(8'h34, 0, data, response);
+    u_registers.read_now(8'h38, 0, data, response);
     if (response != 2'b10 || data != 0)
-      fail($sformatf("read of unlisted offset 34 gave %h with response %b", data, response));
+      fail($sformatf("read of unlisted offset 38 gave %h with response %b", data, response));
     u_registers.write_offset(8'h38, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
     if (response != 2'b10)
       fail($sformatf("write of unlisted offset 38 gave response %b", response));
@@ -540,6 +542,10 @@
     if (response != 2'b00)
       fail($sformatf("write to read-only GRID gave response %b", response));
     expect_register(GRID, 32'hFFFF_FFFF, 32'h0, "write to read-only GRID");
+    u_registers.write_offset(DROP_COUNT, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
+    if (response != 2'b00)
+      fail($sformatf("write to read-only DROP_COUNT gave response %b", response));
+    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "write to read-only DROP_COUNT");
 
     // byte strobes
     u_registers.write_offset(PENALTY, 32'hAABB_CCDD, 4'b0100, 0, 0, response);
@@ -1255,6 +1261,103 @@
     return 0;
   endfunction
 
+  // ------------------------------------------------------------------
+  // Register steps of the event cases
+
+  localparam int MAX_STEPS = 64;
+  localparam int DROP_WINDOWS = 4;
+
+  logic [87:0] event_steps [0:MAX_STEPS-1];
+  int          step_index = 0;
+  int          window_first [DROP_WINDOWS];
+  int          window_last [DROP_WINDOWS];
+  string       event_folder = "eco/cases";
+
+  task automatic load_steps(input string name);
+    string path;
+    path = {event_folder, "/", name, "/steps.hex"};
+    if (!file_exists(path)) begin
+      fail($sformatf("event case %s is missing from %s", name, event_folder));
+      finish_test();
+    end
+    foreach (event_steps[k])
+      event_steps[k] = '0;
+    $readmemh(path, event_steps);
+    step_index = 0;
+    foreach (window_first[w]) begin
+      window_first[w] = -1;
+      window_last[w] = -1;
+    end
+  endtask
+
+  // The model cannot tell which tiles an overflow drops, so the bench adds
+  // the tiles that it saw go missing in the windows that the step names.
+  task automatic step_value(input logic [87:0] step, output logic [31:0] value);
+    int observed;
+    observed = 0;
+    for (int w = 0; w < DROP_WINDOWS; w++)
+      if (step[w]) begin
+        if (window_first[w] < 0)
+          fail($sformatf("step %0d counts drop window %0d, which the test does not set", step_index - 1, w));
+        observed += count_missing(window_first[w], window_last[w]);
+      end
+    value = step[35:4] + 32'(observed);
+  endtask
+
+  function automatic logic [3:0] step_kind(input int index);
+    return (index < MAX_STEPS) ? event_steps[index][87:84] : 4'h0;
+  endfunction
+
+  task automatic take_step(output logic [87:0] step, input string what);
+    if (step_kind(step_index) != 4'h1 && step_kind(step_index) != 4'h2) begin
+      fail($sformatf("%s: step %0d is missing from the event case", what, step_index));
+      finish_test();
+    end
+    step = event_steps[step_index];
+    step_index++;
+  endtask
+
+  // make the next step's access, then read the register back
+  task automatic run_step(input string what);
+    logic [87:0] step;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0]  response;
+    take_step(step, what);
+    if (step[87:84] == 4'h1) begin
+      u_registers.write_offset(step[83:76], step[71:40], step[75:72], 0, 0, response);
+      if (response !== step[37:36])
+        fail($sformatf("%s: step %0d, write of %h with strobes %b to offset %h answered %b, the model %b",
+                       what, step_index - 1, step[71:40], step[75:72], step[83:76], response, step[37:36]));
+    end
+    read_register(step[83:76], data);
+    step_value(step, expected);
+    if (data !== expected)
+      fail($sformatf("%s: step %0d, offset %h reads %h, the model gives %h", what, step_index - 1,
+                     step[83:76], data, expected));
+    else if (step[83:76] == DROP_COUNT)
+      note($sformatf("%s: DROP_COUNT %0d losses, %0d drops as the model", what, data[31:16], data[15:0]));
+  endtask
+
+  // compare a read that the test made itself with the next step
+  task automatic check_step(input logic [31:0] data, input string what);
+    logic [87:0] step;
+    logic [31:0] expected;
+    take_step(step, what);
+    step_value(step, expected);
+    if (step[87:84] != 4'h2)
+      fail($sformatf("%s: step %0d of the event case is not a read", what, step_index - 1));
+    else if (data !== expected)
+      fail($sformatf("%s: step %0d, offset %h reads %h, the model gives %h", what, step_index - 1,
+                     step[83:76], data, expected));
+  endtask
+
+  // every step of the case must have been made
+  task automatic end_steps();
+    if (step_kind(step_index) != 4'hF)
+      fail($sformatf("the test made %0d steps, and the event case holds more or lacks its end", step_index));
+  endtask
+
   // registers of the synthetic tests: one block row a frame, blending and deblocking off
   task automatic configure_synthetic(input logic [3:0] interrupts);
     write_register(FRAME_ROWS, 32'd1);
@@ -1682,8 +1785,15 @@
     logic [31:0] status;
     int          dropped;
     motion_columns = 2;
+    load_steps("overflow");
     make_synthetic(4, 1);
     make_refill_frames();
+    window_first[0] = 240;
+    window_last[0] = 479;
+    window_first[1] = 480 + 200;
+    window_last[1] = 719;
+    window_first[2] = refill_first + 720 + 240 + 200;
+    window_last[2] = refill_first + 720 + 479;
     set_watchdog(tile_count * 80.0 + 80000.0);
     u_memory.latency = 40;
     configure_synthetic(4'b0001);
@@ -1704,6 +1814,7 @@
     note($sformatf("%0d tiles dropped without the row gap", dropped));
     if (dropped == 0)
       fail("no tile dropped without the row gap");
+    run_step("after the row without its gap");
 
     // frame 2 with the read data stalled over the end of the row
     gapless_tile = -1;
@@ -1756,6 +1867,7 @@
     note($sformatf("%0d tiles dropped with the read channel stalled", dropped));
     if (dropped == 0)
       fail("no tile dropped with the read channel stalled");
+    run_step("after the stalled row");
     if (!was_missing(719))
       fail("the last tile of the stalled row was not dropped");
     expect_register(STATUS, 32'h0000_0001, 32'h0, "overflow after the block recovered");
@@ -1766,6 +1878,7 @@
     wait_stopped();
 
     late_refill();
+    end_steps();
   endtask
 
   // wait until the core has stopped at a frame boundary
@@ -1795,6 +1908,7 @@
     write_register(FRAME_ROWS, 32'd3);
     register_written[0] = 32'h4;
     configure(4'b0001);
+    run_step("after the new enable");
     prepared_serial = next_serial;
     send_tiles(refill_first, refill_first + 719);
 
@@ -1859,6 +1973,7 @@
                      prepared_checked));
     if (dropped == 0 || !was_missing(second + 479))
       fail("the end of block row 1 was not dropped");
+    run_step("after the end of block row 1");
     read_register(STATUS, status);
     if (status[0] !== 1'b1)
       fail("STATUS overflow clear after the end of block row 1 was dropped");
@@ -1870,6 +1985,7 @@
   task automatic test_framing();
     logic [31:0]   status;
     logic [31:0]   header;
+    load_steps("framing");
     make_synthetic(5, 1);
     set_watchdog(tile_count * 80.0 + 80000.0);
     u_memory.latency = 40;
@@ -1890,6 +2006,7 @@
     check_interrupt("framing error");
     write_register(STATUS, 32'h0000_0004);
     note("header mismatch in column 60 discarded the rest of the frame");
+    run_step("after the header mismatch");
 
     // clean frame
     corrupt_lane = -1;
@@ -1911,6 +2028,7 @@
       fail("STATUS framing error clear after a misaligned lane");
     write_register(STATUS, 32'h0000_0004);
     note("lane 2 one tile ahead from column 120 discarded the rest of the frame");
+    run_step("after the lane slip");
 
     // clean frame again, with the enable cleared during it
     shift_lane = -1;
@@ -1928,11 +2046,13 @@
     if (count_missing(240, 479) + count_missing(720, 959) != 0)
       fail("tiles lost in a frame after recovery");
     wait_stopped();
+    run_step("after the block stopped");
 
     // After a new enable the core waits for a frame start. A tile that would
     // follow the last one taken (row start of block row 1, same parity) is
     // discarded and sets the framing error.
     configure(4'b0100);
+    run_step("after the new enable");
     header = input_tiles[959][1311:1280];
     header[1] = 1'b0;
     header[2] = 1'b1;
@@ -1953,6 +2073,7 @@
       fail("STATUS framing error clear after a tile that is not a frame start followed the enable");
     check_interrupt("framing error after the enable");
     write_register(STATUS, 32'h0000_0004);
+    run_step("after the tile that is not a frame start");
     note("tile of the next block row after the enable discarded");
 
     // the next frame start begins a complete frame
@@ -1963,6 +2084,8 @@
     expect_register(STATUS, 32'h0000_0004, 32'h0, "framing error after the frame start");
     if (count_missing(960, 1199) != 0)
       fail("tiles lost in the first frame after the enable");
+    run_step("after the first frame after the enable");
+    end_steps();
   endtask
 
   // ------------------------------------------------------------------
@@ -1989,9 +2112,10 @@
   // frame count, history valid and running bits must read as before.
   // scan_en stays 0, because nothing is shifted.
   task automatic scan_reset_hold();
-    logic [7:0]  addresses [13] = '{CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY,
-                                    BLEND, CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT};
-    logic [31:0] first [13];
+    logic [7:0]  addresses [14] = '{CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY,
+                                    BLEND, CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT,
+                                    DROP_COUNT};
+    logic [31:0] first [14];
     logic [31:0] second;
     foreach (addresses[k])
       read_register(addresses[k], first[k]);
@@ -2047,6 +2171,7 @@
     logic [31:0] frames;
     int          held_serial;
     int          dropped;
+    load_steps("drop_run");
     make_synthetic(3, 1);
     set_watchdog(tile_count * 80.0 + 80000.0);
     u_memory.latency = 40;
@@ -2090,6 +2215,7 @@
     note($sformatf("%0d tiles of frame 1 dropped", dropped));
     if (!was_missing(240 + 33) || dropped != 207)
       fail($sformatf("frame 1 dropped %0d tiles, not tiles 33 to 239", dropped));
+    run_step("after the dropped run");
     read_register(STATUS, status);
     if (status[0] !== 1'b1)
       fail("STATUS overflow clear after the dropped run");
@@ -2101,6 +2227,170 @@
     send_tiles(480, 719);
     drain(20000.0 * core_period);
     check_case_end(3, 3);
+    run_step("after frame 2");
+    end_steps();
+  endtask
+
+  // ------------------------------------------------------------------
+  // FRAME_ROWS range check and the loss counts
+
+  // The model answers each FRAME_ROWS write of the case, byte writes that merge to a value
+  // outside 1 to 540 included.
+  task automatic check_frame_rows();
+    int writes;
+    writes = 0;
+    while (step_kind(step_index) == 4'h1 && event_steps[step_index][83:76] == FRAME_ROWS) begin
+      run_step("FRAME_ROWS range and strobes");
+      writes++;
+    end
+    if (writes == 0)
+      fail("the event case holds no FRAME_ROWS write");
+    note($sformatf("%0d FRAME_ROWS writes answered as the model", writes));
+  endtask
+
+  // Loss counts from an enable in mid-frame, through drops and a lane slip,
+  // kept by the register file reset and cleared by the core reset in the
+  // same frame, and not counted while the block is disabled.
+  task automatic test_drop_count();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          dropped;
+    load_steps("drop_count");
+    check_frame_rows();
+    make_synthetic(6, 1);
+    window_first[0] = 480 + 200;
+    window_last[0] = 719;
+    set_watchdog(tile_count * 80.0 + 80000.0);
+    u_memory.latency = 40;
+
+    // enable while column 100 of frame 0 arrives
+    absent_first = 0;
+    absent_last = 239;
+    fork
+      send_tiles(0, 239);
+      begin
+        wait_sent(100);
+        configure_synthetic(4'b0000);
+      end
+    join
+    absent_first = -1;
+    absent_last = -1;
+
+    // frame 1 is the first after the enable
+    send_tiles(240, 479);
+    drain(20000.0 * core_period);
+    read_register(STATUS, status);
+    if (status[2] !== 1'b1)
+      fail("STATUS framing error clear after the enable in mid-frame");
+    write_register(STATUS, 32'h0000_0004);
+    run_step("after the enable in mid-frame");
+
+    // frame 2 with the read data stalled from column 200 to the end of the row
+    optional_first = 480 + 200;
+    optional_last = 719;
+    fork
+      send_tiles(480, 719);
+      begin
+        int          stalled_serial;
+        logic [31:0] frames;
+        wait_sent(480 + 200);
+        stalled_serial = u_memory.read_serial;
+        u_memory.stall = 1;
+        wait_sent(720);
+        repeat (100) @(posedge core_clk);
+
+        // the block still reads frame 1 for the dropped end of frame 2
+        u_memory.read_serial = stalled_serial;
+        u_memory.stall = 0;
+        frames = 0;
+        for (int poll = 0; poll < 40 && frames[15:0] < 16'd2; poll++) begin
+          repeat (250) @(posedge core_clk);
+          read_register(FRAME_COUNT, frames);
+        end
+        u_memory.read_serial = stalled_serial + 1;
+      end
+    join
+    drain(20000.0 * core_period);
+    optional_first = -1;
+    optional_last = -1;
+    dropped = count_missing(480, 719);
+    note($sformatf("%0d tiles dropped with the read channel stalled", dropped));
+    if (dropped == 0)
+      fail("no tile dropped with the read channel stalled");
+    expect_register(STATUS, 32'h0000_0005, 32'h0000_0001, "after the stalled row");
+    write_register(STATUS, 32'h0000_0001);
+    run_step("after the stalled row");
+
+    // frame 3 with lane 2 one tile ahead from column 120
+    check_history = 0;
+    shift_lane = 2;
+    shift_tile = 720 + 120;
+    absent_first = 720 + 120;
+    absent_last = 959;
+    send_tiles(720, 959);
+    drain(20000.0 * core_period);
+    shift_lane = -1;
+    absent_first = -1;
+    absent_last = -1;
+    expect_register(STATUS, 32'h0000_0005, 32'h0000_0004, "after the lane slip");
+    write_register(STATUS, 32'h0000_0004);
+    run_step("after the lane slip");
+
+    // writes to DROP_COUNT
+    run_step("write of all ones to DROP_COUNT");
+    run_step("write of 0 to DROP_COUNT");
+
+    // frame 4 with the register file reset at column 40 and the core reset at column 150
+    fork
+      send_tiles(960, 1199);
+      begin
+        wait_sent(960 + 40);
+        @(posedge cfg_clk);
+        #(0.4 * core_period);
+        cfg_rst_n = 0;
+        repeat (6) @(posedge cfg_clk);
+        #(0.5 * core_period);
+        cfg_rst_n = 1;
+        u_registers.read_now(DROP_COUNT, 1, data, response);
+        if (response != 2'b00 || u_registers.address_edges > 3)
+          fail($sformatf("DROP_COUNT read right after the register reset took %0d edges, response %b",
+                         u_registers.address_edges, response));
+        check_step(data, "DROP_COUNT right after the register reset");
+        reset_written();
+        note("register file reset in mid-frame kept DROP_COUNT");
+
+        wait_sent(960 + 150);
+        assert_core_reset();
+        memory_reset_n = 0;
+        repeat (40) @(posedge core_clk);
+        memory_reset_n = 1;
+        flush_lanes();
+        @(posedge cfg_clk);
+        #(0.5 * core_period);
+        core_rst_n = 1;
+        u_registers.read_now(DROP_COUNT, 1, data, response);
+        if (response != 2'b00 || u_registers.address_edges != 1)
+          fail($sformatf("DROP_COUNT read right after the core reset took %0d edges, response %b",
+                         u_registers.address_edges, response));
+        check_step(data, "DROP_COUNT right after the core reset");
+        note("core reset in mid-frame cleared DROP_COUNT");
+      end
+    join
+    mark_lanes_idle();
+
+    // frame 5 with a lane slip, discarded by the disabled block
+    shift_lane = 2;
+    shift_tile = 1200 + 60;
+    absent_first = 1200;
+    absent_last = 1439;
+    send_tiles(1200, 1439);
+    wait_lanes_idle();
+    repeat (2000) @(posedge core_clk);
+    shift_lane = -1;
+    expect_register(STATUS, 32'h0000_0405, 32'h0, "disabled after both resets");
+    run_step("after a lane slip while disabled");
+    end_steps();
   endtask
 
   // ------------------------------------------------------------------
@@ -2111,6 +2401,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("event_cases=%s", event_folder));
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     u_memory.core_period = core_period;
@@ -2147,6 +2438,7 @@
       "overflow": test_overflow();
       "framing": test_framing();
       "drop_run": test_drop_run();
+      "drop_count": test_drop_count();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
