// Reset synchronizer with immediate assertion

module reset_release_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic synchronized_n;

  // clear the first stage at once
  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  // set the second stage at once; its QN output is then low
  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clock),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (synchronized_n)
  );

  // hold reset inactive in shift mode
  (* keep, dont_touch = "true" *)
  OR2x2_ASAP7_75t_R u_scan_release (
    .A (synchronized_n),
    .B (scan_mode),
    .Y (reset_out_n)
  );

endmodule
