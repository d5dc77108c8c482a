// Saturating event counter

module event_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  // count up to the top and hold, where a clear wins over an event
  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      count <= 16'd0;
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
