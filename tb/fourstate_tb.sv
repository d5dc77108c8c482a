// Four-state reset testbench

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // phases, in ns
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime POWER_UP = 200.0;
  localparam realtime IDLE = 3000.0;
  int reset_ns = 100;

  // clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;

  // ports
  logic         rx_clk_0 = 0;
  logic         rx_clk_1 = 0;
  logic         rx_clk_2 = 0;
  logic         rx_clk_3 = 0;
  logic [9:0]   rx_data_0 = '0;
  logic [9:0]   rx_data_1 = '0;
  logic [9:0]   rx_data_2 = '0;
  logic [9:0]   rx_data_3 = '0;
  logic         rx_flag_0 = 0;
  logic         rx_flag_1 = 0;
  logic         rx_flag_2 = 0;
  logic         rx_flag_3 = 0;
  logic         tx_clk_0, tx_clk_1, tx_clk_2, tx_clk_3;
  logic [9:0]   tx_data_0, tx_data_1, tx_data_2, tx_data_3;
  logic         tx_flag_0, tx_flag_1, tx_flag_2, tx_flag_3;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [255:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 'x;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [7:0]   s_axil_awaddr = 'x;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [7:0]   s_axil_araddr = 'x;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic         cfg_irq;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mctnr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_clk_0       (rx_clk_0),
    .rx_data_0      (rx_data_0),
    .rx_flag_0      (rx_flag_0),
    .rx_clk_1       (rx_clk_1),
    .rx_data_1      (rx_data_1),
    .rx_flag_1      (rx_flag_1),
    .rx_clk_2       (rx_clk_2),
    .rx_data_2      (rx_data_2),
    .rx_flag_2      (rx_flag_2),
    .rx_clk_3       (rx_clk_3),
    .rx_data_3      (rx_data_3),
    .rx_flag_3      (rx_flag_3),
    .tx_clk_0       (tx_clk_0),
    .tx_data_0      (tx_data_0),
    .tx_flag_0      (tx_flag_0),
    .tx_clk_1       (tx_clk_1),
    .tx_data_1      (tx_data_1),
    .tx_flag_1      (tx_flag_1),
    .tx_clk_2       (tx_clk_2),
    .tx_data_2      (tx_data_2),
    .tx_flag_2      (tx_flag_2),
    .tx_clk_3       (tx_clk_3),
    .tx_data_3      (tx_data_3),
    .tx_flag_3      (tx_flag_3),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run core_clk, and cfg_clk at half its rate with coinciding rising edges
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always @(posedge core_clk) cfg_clk <= !cfg_clk;

  // gather the lane outputs
  wire [3:0] forwarded_clocks = {tx_clk_3, tx_clk_2, tx_clk_1, tx_clk_0};
  wire [3:0] lane_flags = {tx_flag_3, tx_flag_2, tx_flag_1, tx_flag_0};

  int errors = 0;
  bit in_reset = 0;
  bit released = 0;
  bit flags_driven = 0;

  // Report each unknown control output once
  bit [15:0] reported = '0;

  task automatic check(string phase, int index, string name, logic value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1;
      errors++;
      $error("fourstate: %s is %b %s, at %0.1f ns", name, value, phase, $realtime);
    end
  endtask

  task automatic check_outputs(string phase);
    check(phase, 0, "m_axi_arvalid", m_axi_arvalid);
    check(phase, 1, "m_axi_rready", m_axi_rready);
    check(phase, 2, "s_axil_awready", s_axil_awready);
    check(phase, 3, "s_axil_wready", s_axil_wready);
    check(phase, 4, "s_axil_bvalid", s_axil_bvalid);
    check(phase, 5, "s_axil_arready", s_axil_arready);
    check(phase, 6, "s_axil_rvalid", s_axil_rvalid);
    check(phase, 7, "cfg_irq", cfg_irq);
    for (int lane = 0; lane < 4; lane++) begin
      check(phase, 8 + lane, $sformatf("tx_clk_%0d", lane), forwarded_clocks[lane]);
      if (flags_driven) begin
        check(phase, 12 + lane, $sformatf("tx_flag_%0d", lane), lane_flags[lane]);
      end
    end
  endtask

  int samples = 0;
  int forwarded_edges = 0;

  // Sample after both edges of core_clk. Every other running clock follows it, so the outputs can change
  // only at those edges or at a reset.
  always @(core_clk) begin
    #(CORE_PERIOD / 8.0);
    if (in_reset) begin
      check_outputs("in reset");
      samples++;
    end else if (released) begin
      check_outputs("after reset");
      samples++;
    end
  end

  // The lane flags hold their power-up value until the first forwarded clock edge after release.
  always @(posedge tx_clk_0) begin
    if (released) begin
      forwarded_edges++;
      #(CORE_PERIOD / 8.0);
      flags_driven = 1;
    end
  end

  initial begin
    if ($value$plusargs("reset_ns=%d", reset_ns)) begin
      $display("fourstate: reset held for %0d ns", reset_ns);
    end

    // Power up with every lane clock idle and no reset
    // Turn the design's assertions off until the reset is asserted, because their disable conditions are
    // unknown before it.
    $display("fourstate: power-up without reset for %0.0f ns", POWER_UP);
    $assertoff(0, dut);
    #(POWER_UP);

    // Assert both resets between clock edges
    if (reset_ns > 0) begin
      #(0.3 * CORE_PERIOD);
      core_rst_n = 0;
      cfg_rst_n = 0;
      #(CORE_PERIOD / 4.0);
      in_reset = 1;
      $asserton(0, dut);
      $display("fourstate: resets asserted at %0.1f ns", $realtime);
      #(reset_ns * 1.0);
      in_reset = 0;
      core_rst_n = 1;
      cfg_rst_n = 1;
      $display("fourstate: resets released at %0.1f ns", $realtime);
    end else begin
      $asserton(0, dut);
      $display("fourstate: no reset");
    end
    released = 1;

    // Idle for a few microseconds
    #(IDLE);
    $display("fourstate: idle until %0.1f ns, %0d samples, %0d forwarded clock edges after the release",
             $realtime, samples, forwarded_edges);
    if (!flags_driven) begin
      errors++;
      $error("fourstate: no forwarded clock edge came after the release");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS: no control output was unknown in reset or in %0.0f ns after it", IDLE);
    end else begin
      $display("FOURSTATE FAIL: %0d control outputs were unknown", errors);
    end
    $finish;
  end

endmodule
