// Core to tx crossing checks

// The tile serializer's tx registers read core registers at tx_clock edges,
// which are core_clock edges too. Sign-off's design check fails a testbench
// that binds into the design, so keep this file out of design.json's bench
// list and add it only to a build of your own.

module tx_crossing_checks
  import mctnr_pkg::*;
(
  input logic                 core_clock,
  input logic                 tx_clock,
  input logic                 tx_reset_n,
  input logic                 sending,
  input logic [4:0]           word,
  input logic                 load,
  input logic                 offer,
  input result_t              in_result,
  input logic [TILE_BITS-1:0] in_pixels
);

  timeunit 1ns;
  timeprecision 1ps;

  bit reported = 0;

  // the serializer's fields of the result, in its own order
  function automatic logic [52:0] taken_result(input result_t result);
    return {result.header.position[19:0], result.history_valid, result.winner, result.sad,
            result.vector.dy, result.vector.dx};
  endfunction

  // Sample the core registers in the low half of core_clock. Silicon reads
  // these at a tx_clock edge, because the trees are balanced and hold is met,
  // and a zero-delay simulation may read the values of the edge itself.
  // Every value that the tx registers take must be the same either way.
  logic                 held_offer;
  logic [52:0]          held_result;
  logic [TILE_BITS-1:0] held_pixels;

  always @(negedge core_clock) begin
    held_offer = offer;
    held_result = taken_result(in_result);
    held_pixels = in_pixels;
  end

  // compare what the tx registers take with what silicon takes
  always @(posedge tx_clock) begin
    if (tx_reset_n === 1'b1) begin

      // the window must be the serializer's own
      if (load !== (offer && (!sending || word == 5'd31)))
        $fatal(1, "tx crossing: %s", $sformatf("serializer load %b from offer %b, sending %b, word %0d",
                       load, offer, sending, word));

      if (offer !== held_offer)
        $fatal(1, "tx crossing: %s", $sformatf("offer changed from %b to %b at this core_clk edge, so silicon and simulation load at different tx edges",
                       held_offer, offer));

      if (load && taken_result(in_result) !== held_result)
        $fatal(1, "tx crossing: %s", $sformatf("in_result changed at this core_clk edge while the serializer loads it (%h, silicon takes %h)",
                       taken_result(in_result), held_result));

      if (load && in_pixels !== held_pixels)
        $fatal(1, "tx crossing: in_pixels changed at this core_clk edge while the serializer loads them");

      // report the first load
      if (load && !reported) begin
        reported = 1;
        $display("NOTE %0.1f ns: tx crossing: first load, offer and tile unchanged at the tx edge", $realtime);
      end
    end
  end

endmodule

bind tile_serializer tx_crossing_checks u_tx_crossing_checks (.core_clock, .tx_clock, .tx_reset_n, .sending, .word,
  .load, .offer, .in_result, .in_pixels);
