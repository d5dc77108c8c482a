// Internal state checks

// These checks watch registers that no port, register read or later tile can
// show. They are bound to the RTL modules, and to named cells where the
// testbench runs against a flattened copy of the design. Sign-off's design
// check fails a testbench that binds into the design, so keep this file out
// of design.json's bench list and add it only to a build of your own.

package state_checks_pkg;
  logic core_reset_n = 1'b1;
endpackage

// tile_header is loaded only at slot cycle 124
//
// The header is read at slot cycles 125, 40 and 53, and the queue head does
// not change between 124 and the pop at 53, so a copy taken in any other
// cycle gives the same result at the ports.
module matcher_checks
  import mctnr_pkg::*;
(
  input logic       clock,
  input logic [6:0] slot_cycle,
  input header_t    tile_header
);

  localparam logic [6:0] CYCLE_TILE = 7'd124;

  logic [6:0] cycle_before;
  header_t    header_before;
  bit         sampled = 0;

  always @(posedge clock) begin
    if (sampled && cycle_before != CYCLE_TILE && tile_header !== header_before)
      $fatal(1, "tile_header changed after slot cycle %0d, it may change only after slot cycle %0d",
             cycle_before, CYCLE_TILE);
    cycle_before <= slot_cycle;
    header_before <= tile_header;
    sampled <= 1;
  end

endmodule

// tag_valid is 0 after every core reset edge
//
// Stale stages after a short reset only edit the tile register and the grid
// sums, and both are rewritten before anything reaches a port.
module deblocker_checks (
  input logic       clock,
  input logic       reset_n,
  input logic [3:0] tag_valid
);

  logic reset_before;

  always @(posedge clock) begin
    if (reset_before === 1'b0 && tag_valid !== 4'b0)
      $fatal(1, "tag_valid is %b after a core reset edge", tag_valid);
    reset_before <= reset_n;
  end

endmodule

// in_ready is high for one core_clk cycle per loaded tile
//
// In the second cycle the deblocker's output register is always empty, so a
// longer pulse takes nothing.
module serializer_checks (
  input logic core_clock,
  input logic in_ready
);

  logic ready_before = 1'b0;

  always @(posedge core_clock) begin
    if (ready_before === 1'b1 && in_ready === 1'b1)
      $fatal(1, "in_ready high in two core_clk cycles in a row");
    ready_before <= in_ready;
  end

endmodule

// Find a cell by the end of its instance path. The path of a flattened copy
// keeps the RTL names in its escaped cell names.
function automatic bit path_has(input string path, input string name);
  for (int index = 0; index + name.len() <= path.len(); index++)
    if (path.substr(index, index + name.len() - 1) == name)
      return 1;
  return 0;
endfunction

// publish the core reset after the scan-mode release
module core_reset_watch (
  input logic Y
);

  bit watched = 0;

  initial watched = path_has($sformatf("%m"), "u_core_reset_sync.u_scan_release.");

  always @(Y or watched)
    if (watched)
      state_checks_pkg::core_reset_n = Y;

endmodule

// The deblocker's tile gate is closed in the cycle after a core reset edge
//
// Its enable is accept_tile || tag_valid[3], and the reset clears both the
// blender's output and tag_valid. This is the same rule as tag_valid's above,
// seen at a clock gate cell, which keeps its name when the design is
// flattened.
module tile_gate_checks (
  input logic CLK,
  input logic ENA
);

  bit   watched = 0;
  logic reset_before;

  initial watched = path_has($sformatf("%m"), "u_deblock.u_gate_tile.u_cell.");

  always @(posedge CLK) begin
    if (watched && reset_before === 1'b0 && ENA !== 1'b0)
      $fatal(1, "deblocker tile gate enabled in the cycle after a core reset edge");
    reset_before <= state_checks_pkg::core_reset_n;
  end

endmodule

// Bind to the RTL modules and cells. The netlist testbenches inline the cells
// and have none of these modules, so nothing is bound there.
bind matcher matcher_checks u_matcher_checks (.clock, .slot_cycle, .tile_header);
bind deblocker deblocker_checks u_deblocker_checks (.clock, .reset_n, .tag_valid);
bind tile_serializer serializer_checks u_serializer_checks (.core_clock, .in_ready);
bind OR2x2_ASAP7_75t_R core_reset_watch u_core_reset_watch (.Y);
bind ICGx1_ASAP7_75t_R tile_gate_checks u_tile_gate_checks (.CLK, .ENA);
