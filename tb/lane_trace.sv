// Output lane trace

// Runs beside mctnr_tb as a second top and writes every word that is not
// idle, with its time, to the file given by +lane_trace=FILE.

module lane_trace;

  timeunit 1ns;
  timeprecision 1ps;

  int file = 0;

  initial begin
    string name;
    if ($value$plusargs("lane_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "lane trace: cannot write %s", name);
    end
  end

  // record one lane word at the rising edge of its clock
  task automatic record(input int lane, input logic flag, input logic [9:0] data);
    if (file != 0 && mctnr_tb.core_rst_n === 1'b1 && (flag !== 1'b0 || data !== '0))
      $fdisplay(file, "%0t %0d %b %h", $realtime, lane, flag, data);
  endtask

  always @(posedge mctnr_tb.tx_clk_0) record(0, mctnr_tb.tx_flag_0, mctnr_tb.tx_data_0);
  always @(posedge mctnr_tb.tx_clk_1) record(1, mctnr_tb.tx_flag_1, mctnr_tb.tx_data_1);
  always @(posedge mctnr_tb.tx_clk_2) record(2, mctnr_tb.tx_flag_2, mctnr_tb.tx_data_2);
  always @(posedge mctnr_tb.tx_clk_3) record(3, mctnr_tb.tx_flag_3, mctnr_tb.tx_data_3);

  final
    if (file != 0)
      $fclose(file);

endmodule
