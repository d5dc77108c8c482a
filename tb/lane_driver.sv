// Input lane source

module lane_driver (
  output logic       rx_clk,
  output logic [9:0] rx_data,
  output logic       rx_flag
);

  timeunit 1ns;
  timeprecision 1ps;

  // clock and launch settings
  realtime period = 2.5;
  realtime phase = 0.0;
  realtime launch = 0.5;
  bit      enabled = 0;
  bit      running = 1;

  // lane tiles waiting to be sent
  logic [31:0]  header_queue [$];
  logic [319:0] word_queue [$];
  realtime      start_queue [$];

  // progress seen by the scheduler
  int      sent = 0;
  realtime last_end = 0.0;

  logic [31:0]  header;
  logic [319:0] words;
  int           word = -1;

  task automatic push(input logic [31:0] tile_header, input logic [319:0] tile_words,
                      input realtime start);
    header_queue.push_back(tile_header);
    word_queue.push_back(tile_words);
    start_queue.push_back(start);
  endtask

  task automatic launch_word();
    if (word >= 0) begin
      rx_flag = header[word];
      rx_data = words[10 * word +: 10];
      word++;
    end
    else begin
      rx_flag = 0;
      rx_data = '0;
    end
  endtask

  // drop the lane tile in progress and every queued one
  task automatic flush_now();
    header_queue.delete();
    word_queue.delete();
    start_queue.delete();
    word = -1;
  endtask

  // run the forwarded clock, held low while stopped, and launch one word after each rising edge
  initial begin
    rx_clk = 0;
    rx_data = '0;
    rx_flag = 0;
    while (!enabled)
      #(1.0);
    #(phase);
    forever begin
      while (!running)
        #(period);
      rx_clk = 1;

      // count the lane tile whose last word this edge samples
      if (word == 32) begin
        word = -1;
        sent++;
        last_end = $realtime;
      end

      // start the next lane tile once its time has come
      if (word < 0 && start_queue.size() > 0 && start_queue[0] <= $realtime + 0.0005) begin
        header = header_queue.pop_front();
        words = word_queue.pop_front();
        void'(start_queue.pop_front());
        word = 0;
      end

      // the launch may fall before or after the falling edge
      if (launch < period / 2.0) begin
        #(launch);
        launch_word();
        #(period / 2.0 - launch);
        rx_clk = 0;
        #(period / 2.0);
      end
      else begin
        #(period / 2.0);
        rx_clk = 0;
        #(launch - period / 2.0);
        launch_word();
        #(period - launch);
      end
    end
  end

endmodule
