// Clock root multiplexer

module clock_mux (
  input  logic clock_func,
  input  logic clock_scan,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // decode select
  (* keep, dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // Pick one clock. The select is static in each mode, so the AND-OR cannot glitch.
  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clock_func),
    .A2 (select_n),
    .B1 (clock_scan),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
