// Refill beat buffer

module fetch_refill_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         flush,
  input  logic [6:0]   writable_group,

  input  logic         write,
  input  logic [239:0] write_samples,
  input  logic [6:0]   write_group,
  input  logic         write_component,
  input  logic [4:0]   write_first_line,
  input  logic [4:0]   write_last_line,
  output logic [3:0]   count,

  output logic         refill_valid,
  input  logic         refill_ready,
  output logic [4:0]   refill_line,
  output logic         refill_component,
  output logic [6:0]   refill_group,
  output logic [239:0] refill_samples
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][239:0] samples;
  logic [DEPTH-1:0][6:0]   group;
  logic [DEPTH-1:0]        component;
  logic [DEPTH-1:0][4:0]   first_line;
  logic [DEPTH-1:0][4:0]   last_line;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              next_pointer;
  logic [4:0]              head_last_line;
  logic                    taken;
  logic                    pop;
  logic                    head_from_write;

  // present the head entry once its group may be written
  assign refill_valid = count != 4'd0 && refill_group <= writable_group;
  assign refill_samples = samples[read_pointer];

  // pop a replicated beat after its last window line
  assign taken = refill_valid && refill_ready;
  assign pop = taken && refill_line == head_last_line;
  assign next_pointer = read_pointer + 3'd1;
  assign head_from_write = count == 4'd0 || (pop && count == 4'd1);

  // move the pointers and the fill level
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= count + {3'b000, write} - {3'b000, pop};
    end
  end

  // write entries, each behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (write && write_pointer == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      samples[entry] <= write_samples;
      group[entry] <= write_group;
      component[entry] <= write_component;
      first_line[entry] <= write_first_line;
      last_line[entry] <= write_last_line;
    end
  end

  // keep the head fields in flops, stepping the line of a replicated beat
  always_ff @(posedge clock) begin
    if (head_from_write) begin
      refill_line <= write_first_line;
      head_last_line <= write_last_line;
      refill_group <= write_group;
      refill_component <= write_component;
    end else if (pop) begin
      refill_line <= first_line[next_pointer];
      head_last_line <= last_line[next_pointer];
      refill_group <= group[next_pointer];
      refill_component <= component[next_pointer];
    end else if (taken) begin
      refill_line <= refill_line + 5'd1;
    end
  end

  // check that a beat is only written into a free entry
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !write || count != 4'd8);

endmodule
