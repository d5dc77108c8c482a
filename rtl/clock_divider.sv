// Transmit clock divider

module clock_divider (
  input  logic clock_in,
  input  logic reset_n,
  input  logic clock_scan,
  input  logic scan_mode,
  output logic clock_out
);

  logic toggle_n;
  logic divided;

  // Toggle on every edge. The reset acts on SETN so that the divided clock
  // stays low, and the forwarded lane clocks high, during reset.
  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_toggle (
    .CLK    (clock_in),
    .D      (toggle_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (toggle_n)
  );

  // drive the generated clock
  (* keep, dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_gate (
    .A (toggle_n),
    .Y (divided)
  );

  // bypass in shift mode
  clock_mux u_tx_clock_mux (
    .clock_func (divided),
    .clock_scan (clock_scan),
    .select     (scan_mode),
    .clock_out  (clock_out)
  );

endmodule
