// Core to tx crossing checks

// The tile serializer reads the deblocker's output registers at tx_clock
// edges, which are core_clock edges too. Sign-off's design check fails a
// testbench that binds into the design, so keep this file out of
// design.json's bench list and add it only to a build of your own.

module tx_crossing_checks
  import mctnr_pkg::*;
(
  input logic                 core_clock,
  input logic                 tx_clock,
  input logic                 tx_reset_n,
  input logic                 sending,
  input logic [4:0]           word,
  input logic                 load,
  input logic                 in_valid,
  input result_t              in_result,
  input logic [TILE_BITS-1:0] in_pixels
);

  timeunit 1ns;
  timeprecision 1ps;

  int late_loads = 0;

  // A load that silicon makes a tx_clock cycle later only delays the tile, so it is noted. Any other
  // difference would change what the lanes send, so it stops the run.
  task automatic note_late(input string message);
    late_loads++;
    if (late_loads <= 3)
      $display("NOTE %0.1f ns: tx crossing: %s (%0d so far)", $realtime, message, late_loads);
  endtask

  // the serializer's fields of the result, in its own order
  function automatic logic [52:0] taken_result(input result_t result);
    return {result.header.position[19:0], result.history_valid, result.winner, result.sad,
            result.vector.dy, result.vector.dx};
  endfunction

  // Sample the core registers in the low half of core_clock. A tx_clock edge
  // in the simulator reads the values of its own core edge, while silicon
  // reads these, because the trees are balanced and hold is met.
  logic                 held_valid;
  logic [52:0]          held_result;
  logic [TILE_BITS-1:0] held_pixels;

  always @(negedge core_clock) begin
    held_valid = in_valid;
    held_result = taken_result(in_result);
    held_pixels = in_pixels;
  end

  // compare what the tx registers take with what silicon would take
  always @(posedge tx_clock) begin
    logic window;
    logic silicon_load;
    logic simulated_load;

    if (tx_reset_n === 1'b1) begin
      window = !sending || word == 5'd31;
      simulated_load = in_valid && window;
      silicon_load = held_valid && window;

      // the window must be the serializer's own
      if (load !== simulated_load)
        $fatal(1, "tx crossing: %s", $sformatf("serializer load %b, expected %b from in_valid %b, sending %b, word %0d",
                       load, simulated_load, in_valid, sending, word));

      if (simulated_load && !silicon_load)
        note_late($sformatf("in_valid rose at this core_clk edge with sending %b, word %0d: simulation loads the tile now, silicon one tx_clock cycle later",
                       sending, word));
      else if (simulated_load !== silicon_load)
        $fatal(1, "tx crossing: %s", $sformatf("in_valid changed from %b to %b at this core_clk edge with sending %b, word %0d: silicon loads the tile held before it, simulation does not",
                       held_valid, in_valid, sending, word));
      else if (simulated_load && taken_result(in_result) !== held_result)
        $fatal(1, "tx crossing: %s", $sformatf("in_result changed at this core_clk edge while the serializer loads it (%h, silicon takes %h)",
                       taken_result(in_result), held_result));
      else if (simulated_load && in_pixels !== held_pixels)
        $fatal(1, "tx crossing: in_pixels changed at this core_clk edge while the serializer loads them");
    end
  end

endmodule

bind tile_serializer tx_crossing_checks u_tx_crossing_checks (.core_clock, .tx_clock, .tx_reset_n, .sending, .word,
  .load, .in_valid, .in_result, .in_pixels);
