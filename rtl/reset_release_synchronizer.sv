// Reset synchronizer with immediate assertion

module reset_release_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic synchronized_n;

  // assert at once, release on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      synchronized_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      synchronized_n <= stage1_n;
    end
  end

  // hold reset inactive in shift mode
  (* keep, dont_touch = "true" *)
  OR2x2_ASAP7_75t_R u_scan_release (
    .A (synchronized_n),
    .B (scan_mode),
    .Y (reset_out_n)
  );

endmodule
