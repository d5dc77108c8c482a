// Event counter unit testbench

module event_counter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  realtime period = 1.0;
  logic    clock = 0;
  logic    reset_n = 0;
  logic    clear = 0;
  logic    increment = 0;
  logic [15:0] count;

  int errors = 0;
  int expected = 0;
  int cycles = 0;

  event_counter dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (clear),
    .increment (increment),
    .count     (count)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // Drive the inputs at a falling edge, take the rising edge, and check the
  // count at the next falling edge against a saturating count.
  task automatic step(input bit do_reset, input bit do_clear, input bit do_increment);
    reset_n = !do_reset;
    clear = do_clear;
    increment = do_increment;
    @(posedge clock);
    cycles++;
    if (do_reset || do_clear)
      expected = 0;
    else if (do_increment && expected < 16'hFFFF)
      expected++;
    @(negedge clock);
    if (count !== 16'(expected))
      fail($sformatf("cycle %0d (reset %b, clear %b, increment %b): count %h, expected %h", cycles,
                     do_reset, do_clear, do_increment, count, 16'(expected)));
  endtask

  task automatic count_up(input int events, input int spacing);
    for (int k = 0; k < events; k++) begin
      step(0, 0, 1);
      repeat (spacing) step(0, 0, 0);
    end
  endtask

  // stop a run that hangs
  initial begin
    #(1.0e6 * period);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("event counter, period %0.3f ns", period);
    @(negedge clock);

    // reset
    repeat (3) step(1, 0, 1);
    step(0, 0, 0);
    count_up(10, 1);
    count_up(5, 0);
    $display("counted 15 events with and without gaps");

    // a clear wins over an event in the same cycle
    step(0, 1, 0);
    count_up(3, 0);
    step(0, 1, 1);
    step(0, 0, 0);
    count_up(2, 0);
    step(1, 0, 0);
    $display("clear and reset checked, with and without an event");

    // saturation, then a clear with an event at the top
    count_up(65535 + 4, 0);
    repeat (3) step(0, 0, 0);
    if (count !== 16'hFFFF)
      fail("count not held at FFFF");
    step(0, 1, 1);
    $display("held at FFFF, cleared from the top");

    // saturation by events with gaps, then a reset at the top
    count_up(65535, 1);
    count_up(2, 0);
    step(1, 0, 1);
    step(0, 0, 1);
    $display("held at FFFF again, reset from the top, %0d cycles", cycles);

    if (errors == 0) begin
      $display("test event_counter passed");
      $display("BENCH PASS");
    end
    else begin
      $display("test event_counter failed with %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
