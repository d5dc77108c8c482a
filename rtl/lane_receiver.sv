// Input lane receiver

module lane_receiver (
  input  logic       rx_clock,
  input  logic       async_reset_n,
  input  logic [9:0] rx_data,
  input  logic       rx_flag,
  input  logic       core_clock,
  input  logic       core_reset_n,
  output logic       word_valid,
  output logic [9:0] word_data,
  output logic       word_flag,
  output logic       word_first,
  input  logic       word_ready
);

  // capture at the pins
  logic [9:0] capture_data;
  logic       capture_flag;

  always_ff @(posedge rx_clock) begin
    capture_data <= rx_data;
    capture_flag <= rx_flag;
  end

  // frame lane tiles
  typedef enum logic [1:0] {
    START = 2'b00,
    HUNT  = 2'b01,
    IDLE  = 2'b10,
    TILE  = 2'b11
  } framing_t;

  framing_t   framing;
  logic [4:0] count;

  // The first edge after reset only leaves START: the capture flops may hold a
  // stale or unknown word, and a late reset release then costs one word at most.
  always_ff @(posedge rx_clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      framing <= START;
      count   <= '0;
    end else begin
      case (framing)
        START: begin
          framing <= HUNT;
        end
        HUNT: begin
          // lock after 32 zero flags in a row
          if (capture_flag) begin
            count <= '0;
          end else begin
            count <= count + 5'd1;
            if (count == 5'd31) begin
              framing <= IDLE;
            end
          end
        end
        IDLE: begin
          if (capture_flag) begin
            framing <= TILE;
            count   <= 5'd1;
          end
        end
        TILE: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            framing <= IDLE;
          end
        end
      endcase
    end
  end

  // store tile words with their first mark
  logic        store;
  logic [11:0] store_word;
  logic [11:0] fifo_word;

  assign store      = (framing == TILE) || (framing == IDLE && capture_flag);
  assign store_word = {framing == IDLE, capture_flag, capture_data};

  lane_fifo #(
    .WIDTH (12)
  ) u_fifo (
    .write_clock   (rx_clock),
    .write_reset_n (async_reset_n),
    .write_enable  (store),
    .write_data    (store_word),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_valid    (word_valid),
    .read_data     (fifo_word),
    .read_ready    (word_ready)
  );

  assign word_first = fifo_word[11];
  assign word_flag  = fifo_word[10];
  assign word_data  = fifo_word[9:0];

endmodule
