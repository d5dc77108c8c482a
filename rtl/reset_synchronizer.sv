// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic synchronized_n;

  // assert and release on clock edges
  (* keep, dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clock),
    .D   (reset_in_n),
    .QN  (stage1_n)
  );

  (* keep, dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clock),
    .D   (stage1_n),
    .QN  (synchronized_n)
  );

  // hold reset inactive in shift mode
  (* keep, dont_touch = "true" *)
  OR2x2_ASAP7_75t_R u_scan_release (
    .A (synchronized_n),
    .B (scan_mode),
    .Y (reset_out_n)
  );

endmodule
