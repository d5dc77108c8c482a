// Output lane monitor

module lane_monitor #(
  parameter int LANE = 0
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       tx_clk,
  input logic [9:0] tx_data,
  input logic       tx_flag
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime core_period = 1.0;

  // lane tiles received, oldest first
  logic [31:0]  header_queue [$];
  logic [319:0] word_queue [$];
  realtime      start_queue [$];
  int           queued = 0;

  int      errors = 0;
  int      rises_since_reset = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  bit      checking = 0;

  logic [31:0]  header;
  logic [319:0] words;
  realtime      start;
  int           word = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.1f ns: output lane %0d: %s", $realtime, LANE, message);
  endtask

  task automatic clear();
    header_queue.delete();
    word_queue.delete();
    start_queue.delete();
    queued = 0;
    word = -1;
  endtask

  task automatic pop(output logic [31:0] tile_header, output logic [319:0] tile_words,
                     output realtime tile_start);
    tile_header = header_queue.pop_front();
    tile_words = word_queue.pop_front();
    tile_start = start_queue.pop_front();
    queued--;
  endtask

  function automatic bit near(input realtime value, input realtime target);
    return (value > target - 0.002) && (value < target + 0.002);
  endfunction

  // A paused lane runs on scan_clk and is neither checked nor sampled. Its
  // checks start again as after a reset.
  bit paused = 0;

  task automatic pause(input bit on);
    paused = on;
    checking = 0;
    rises_since_reset = 0;
    word = -1;
  endtask

  // hold checks off from reset until the clock has run two cycles
  always @(negedge core_rst_n) begin
    checking = 0;
    rises_since_reset = 0;
    word = -1;
  end

  // stopped lane in reset: the forwarded clock stays high, so no word is sampled
  initial
    forever begin
      @(negedge core_rst_n);
      repeat (8) @(posedge core_clk);
      while (!core_rst_n) begin
        if (tx_clk !== 1)
          fail($sformatf("forwarded clock not held high in reset (clock %b)", tx_clk));
        @(posedge core_clk);
      end
    end

  // clock period and duty cycle; lane tiles sampled in the middle of the eye
  always @(posedge tx_clk) begin
    if (checking && !near($realtime - last_rise, 2.0 * core_period))
      fail($sformatf("clock period %.3f ns", $realtime - last_rise));
    if (checking && !near($realtime - last_fall, core_period))
      fail($sformatf("clock low for %.3f ns", $realtime - last_fall));
    last_rise = $realtime;
    if (core_rst_n && !paused) begin
      rises_since_reset++;
      if (rises_since_reset > 2)
        checking = 1;
    end

    if (core_rst_n && !paused) begin
      if ($isunknown({tx_flag, tx_data}))
        fail($sformatf("unknown flag or data (%b, %h)", tx_flag, tx_data));
      if (word < 0) begin
        if (tx_flag === 1) begin
          word = 0;
          start = $realtime;
        end
        else if (tx_data !== '0)
          fail($sformatf("idle word with data %h", tx_data));
      end
      if (word >= 0) begin
        header[word] = tx_flag;
        words[10 * word +: 10] = tx_data;
        word++;
        if (word == 32) begin
          header_queue.push_back(header);
          word_queue.push_back(words);
          start_queue.push_back(start);
          queued++;
          word = -1;
        end
      end
    end
  end

  always @(negedge tx_clk) begin
    if (checking && !near($realtime - last_rise, core_period))
      fail($sformatf("clock high for %.3f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // data may change only at the falling edge, half a period after the rise
  always @(tx_data or tx_flag) begin
    if (checking && !near($realtime - last_rise, core_period))
      fail($sformatf("data changed %.3f ns after the clock rose", $realtime - last_rise));
  end

endmodule
