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

  // launch flops drive the pins directly
  always_ff @(posedge tx_clock) begin
    if (!tx_reset_n) begin
      tx_data <= '0;
      tx_flag <= 1'b0;
    end else begin
      tx_data <= data_in;
      tx_flag <= flag_in;
    end
  end

  // forward the clock inverted, so its rising edge lies in the middle of the data eye
  (* keep, dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_clock_out (
    .A (tx_clock),
    .Y (tx_clk)
  );

endmodule
