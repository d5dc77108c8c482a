// Output lane transmitter

module lane_transmitter (
  input  logic       tx_clock,
  input  logic       tx_reset_n,
  input  logic [9:0] data_in,
  input  logic       flag_in,
  output logic       tx_clk,
  output logic [9:0] tx_data,
  output logic       tx_flag
);

  // launch flops
  // They hold the complement, because the kit's flops have only an inverting output, and that output
  // then drives the pin with no gate between.
  logic [9:0] launch_data_n;
  logic       launch_flag_n;

  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n) begin
      launch_data_n <= '1;
      launch_flag_n <= 1'b1;
    end else begin
      launch_data_n <= ~data_in;
      launch_flag_n <= ~flag_in;
    end
  end

  assign tx_data = ~launch_data_n;
  assign tx_flag = ~launch_flag_n;

  // forward the clock inverted, so its rising edge lies in the middle of the data eye
  (* keep, dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_clock_out (
    .A (tx_clock),
    .Y (tx_clk)
  );

endmodule
