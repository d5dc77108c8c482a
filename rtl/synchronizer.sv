// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // two inverting stages per bit, nothing between them
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic stage1_n;

    (* keep, dont_touch = "true" *)
    DFFHQNx1_ASAP7_75t_R u_stage1 (
      .CLK (clock),
      .D   (data_in[bit_index]),
      .QN  (stage1_n)
    );

    (* keep, dont_touch = "true" *)
    DFFHQNx1_ASAP7_75t_R u_stage2 (
      .CLK (clock),
      .D   (stage1_n),
      .QN  (data_out[bit_index])
    );
  end

endmodule
