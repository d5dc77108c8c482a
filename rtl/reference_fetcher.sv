// Reference frame and vector fetch

module reference_fetcher
  import mctnr_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_enable,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 255:240 of a beat are zero by the memory format and are not read.
  input  logic [255:0] m_axi_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // verilator lint_off UNUSEDSIGNAL
  // Only the frame size and the two base addresses are used here.
  input  parameters_t  parameters,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         history_valid,
  input  logic         row_begin,
  input  logic [9:0]   row_begin_row,
  input  logic [6:0]   writable_group,

  output logic         refill_valid,
  input  logic         refill_ready,
  output logic [4:0]   refill_line,
  output logic         refill_component,
  output logic [6:0]   refill_group,
  output logic [239:0] refill_samples,

  output logic         vector_valid,
  output vector_t      vector_below,
  output vector_t      vector_below_right,
  input  logic         vector_advance,

  output logic         fetch_idle,
  output logic         axi_error_event
);

  localparam int BURSTS = 4;

  // start and abort rows
  // A row that begins while history_valid is still clear starts once it is set, so the order
  // in which core control raises the two does not matter.
  logic       row_pending;
  logic [9:0] row_number;
  logic       flush;
  logic       start;

  assign flush = row_begin || !history_valid;
  assign start = row_pending && !flush;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
    end else if (row_begin) begin
      row_pending <= 1'b1;
    end else if (start) begin
      row_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (row_begin) begin
      row_number <= row_begin_row;
    end
  end

  // note the first tile of the row
  // Until then no group is requested ahead, so a row whose tiles have not come leaves the read port
  // idle instead of holding bursts that cannot be taken.
  logic row_started;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      row_started <= 1'b0;
    end else if (vector_advance) begin
      row_started <= 1'b1;
    end
  end

  // request window bursts
  logic        window_request_valid;
  logic [26:0] window_request_address;
  logic [5:0]  window_request_beats;
  logic [4:0]  window_request_line;
  logic        window_request_top;
  logic        window_request_bottom;
  logic [6:0]  window_request_group;
  logic        window_request_component;
  logic        window_accept;
  logic        vector_request_valid;
  logic        vector_request_urgent;
  logic [26:0] vector_request_address;
  logic [2:0]  vector_request_beats;
  logic        vector_accept;

  fetch_window_requests u_window_requests (
    .clock             (clock),
    .reset_n           (reset_n),
    .flush             (flush),
    .start             (start),
    .row               (row_number),
    .frame_rows        (parameters.frame_rows),
    .reference_base    (parameters.reference_base),
    .writable_group    (writable_group),
    .look_ahead        (row_started),
    .request_valid     (window_request_valid),
    .request_address   (window_request_address),
    .request_beats     (window_request_beats),
    .request_line      (window_request_line),
    .request_top       (window_request_top),
    .request_bottom    (window_request_bottom),
    .request_group     (window_request_group),
    .request_component (window_request_component),
    .request_accept    (window_accept)
  );

  // list outstanding bursts in issue order
  typedef struct packed {
    logic       vector;
    logic       discard;
    logic [6:0] group;
    logic       component;
    logic [4:0] line;
    logic       top;
    logic       bottom;
  } burst_t;

  burst_t     bursts [BURSTS];
  logic [1:0] burst_write_pointer;
  logic [1:0] burst_read_pointer;
  logic [2:0] burst_count;
  burst_t     new_burst;
  burst_t     head;

  // drive the address channel from flops
  logic        address_valid;
  logic [26:0] address;
  logic [4:0]  length;
  logic        address_free;
  logic        load;

  assign m_axi_araddr = {address, 5'd0};
  assign m_axi_arlen = {3'd0, length};
  assign m_axi_arvalid = address_valid && port_reset_n;

  // prefer window bursts unless the vector queue runs low
  // A flush blocks only the handshake. The idle address register and the free list entry may still
  // take the request, which keeps the flush out of their enables.
  logic vector_first;
  logic vector_take;
  logic window_take;
  logic vector_room;

  // A vector burst that is not urgent waits until two entries are free. Its beats queue behind the
  // held beats of the early group, so it keeps its entry past the next group change, when a group
  // split at a 4 KB boundary and the first burst of the following group need all the others.
  assign vector_room = burst_count <= 3'(BURSTS - 2);

  assign address_free = !address_valid && burst_count != 3'(BURSTS);
  assign vector_first = vector_request_valid
                        && (vector_request_urgent || (!window_request_valid && vector_room));
  assign vector_take = address_free && vector_first;
  assign window_take = address_free && !vector_first && window_request_valid;
  assign vector_accept = vector_take && !flush;
  assign window_accept = window_take && !flush;
  assign load = vector_accept || window_accept;

  always_comb begin
    new_burst.vector = vector_take;
    new_burst.discard = 1'b0;
    new_burst.group = window_request_group;
    new_burst.component = window_request_component;
    new_burst.line = window_request_line;
    new_burst.top = window_request_top;
    new_burst.bottom = window_request_bottom;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else if (load) begin
      address_valid <= 1'b1;
    end else if (m_axi_arready && port_reset_n) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (vector_take) begin
      address <= vector_request_address;
      length <= {2'd0, vector_request_beats} - 5'd1;
    end else if (window_take) begin
      address <= window_request_address;
      length <= 5'(window_request_beats - 6'd1);
    end
  end

  // register read data at the pins
  logic         beat_valid;
  logic [239:0] beat_data;
  logic         beat_last;
  logic [1:0]   beat_response;
  logic         ready;
  logic [3:0]   refill_count;

  assign m_axi_rready = ready && port_reset_n;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= m_axi_rdata[239:0];
    beat_last <= m_axi_rlast;
    beat_response <= m_axi_rresp;
  end

  // keep ready only while the refill buffer has room for every beat that may be on its way
  logic [3:0] refill_claim;

  assign refill_claim = refill_count + {3'd0, beat_valid} + {3'd0, ready};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= refill_claim < 4'd8;
    end
  end

  // steer each beat by the oldest outstanding burst
  logic       window_beat;
  logic       vector_beat;
  logic       burst_done;
  logic [4:0] first_line;
  logic [4:0] last_line;

  assign head = bursts[burst_read_pointer];
  assign window_beat = beat_valid && !head.discard && !head.vector;
  assign vector_beat = beat_valid && !head.discard && head.vector;
  assign burst_done = beat_valid && beat_last;
  assign first_line = head.top ? 5'd0 : head.line;
  assign last_line = (beat_last && head.bottom) ? 5'd31 : head.line;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      burst_write_pointer <= '0;
      burst_read_pointer <= '0;
      burst_count <= '0;
    end else begin
      if (load) begin
        burst_write_pointer <= burst_write_pointer + 2'd1;
      end
      if (burst_done) begin
        burst_read_pointer <= burst_read_pointer + 2'd1;
      end
      burst_count <= burst_count + {2'd0, load} - {2'd0, burst_done};
    end
  end

  // Beats of bursts issued before a flush still arrive and are dropped.
  always_ff @(posedge clock) begin
    if (window_beat) begin
      bursts[burst_read_pointer].line <= head.line + 5'd1;
      bursts[burst_read_pointer].top <= 1'b0;
    end
    if (vector_take || window_take) begin
      bursts[burst_write_pointer] <= new_burst;
    end
    if (flush) begin
      for (int i = 0; i < BURSTS; i++) begin
        bursts[i].discard <= 1'b1;
      end
    end
  end

  // buffer refill beats
  fetch_refill_buffer u_refill_buffer (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_enable      (scan_enable),
    .flush            (flush),
    .writable_group   (writable_group),
    .write            (window_beat),
    .write_samples    (beat_data),
    .write_group      (head.group),
    .write_component  (head.component),
    .write_first_line (first_line),
    .write_last_line  (last_line),
    .count            (refill_count),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready),
    .refill_line      (refill_line),
    .refill_component (refill_component),
    .refill_group     (refill_group),
    .refill_samples   (refill_samples)
  );

  // split a beat into vector words
  vector_t [7:0] beat_vectors;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_vectors[i] = beat_data[32 * i +: 13];
    end
  end

  fetch_vector_queue u_vector_queue (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .flush              (flush),
    .start              (start),
    .row                (row_number),
    .frame_rows         (parameters.frame_rows),
    .vector_base        (parameters.vector_base),
    .history_valid      (history_valid),
    .request_valid      (vector_request_valid),
    .request_urgent     (vector_request_urgent),
    .request_address    (vector_request_address),
    .request_beats      (vector_request_beats),
    .request_accept     (vector_accept),
    .beat_valid         (vector_beat),
    .beat_vectors       (beat_vectors),
    .vector_valid       (vector_valid),
    .vector_below       (vector_below),
    .vector_below_right (vector_below_right),
    .vector_advance     (vector_advance)
  );

  // report status
  assign fetch_idle = burst_count == 3'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      axi_error_event <= 1'b0;
    end else begin
      axi_error_event <= beat_valid && beat_response != 2'b00;
    end
  end

  // check that bursts stay inside one 4 KB page
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !address_valid || {1'b0, address[6:0]} + {3'd0, length} < 8'd128);

  // check that every beat belongs to an outstanding burst
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !beat_valid || burst_count != 3'd0);

endmodule
