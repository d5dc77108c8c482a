// Lane clock-crossing FIFO

module lane_fifo #(
  parameter int WIDTH = 12
) (
  input  logic             write_clock,
  // The raw reset also hides the read side at once.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             write_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  // write in the lane clock
  logic [WIDTH-1:0] storage [8];
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_gray;

  assign write_pointer_next = write_pointer + 4'd1;

  // reset the pointer without a clock, because the lane clock may stop during reset
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // read in the core clock
  logic [3:0]       write_gray_synchronized;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic             waiting;
  logic             advance;
  logic             take;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_synchronized)
  );

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign waiting    = read_gray != write_gray_synchronized;
  assign advance   = !head_valid || (read_valid && read_ready);
  assign take      = waiting && advance;

  // register the head word
  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (advance) begin
        head_valid <= waiting;
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (take) begin
      head_data <= storage[read_pointer[2:0]];
    end
  end

  // Hide the head as soon as the raw reset asserts, because the write pointer
  // clears at once while the read side enters reset two cycles later.
  assign read_valid = write_reset_n && head_valid;
  assign read_data  = head_data;

  // check that the writer never laps the reader
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  assert property (@(posedge read_clock) disable iff (read_reset_n !== 1'b1 || write_reset_n !== 1'b1)
    4'(gray_to_binary(write_gray_synchronized) - read_pointer) <= 4'd8);

endmodule
