// Integrated clock gate

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The cell latches enable or test_enable while the clock is low, so the gated clock cannot glitch.
  (* keep, dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
