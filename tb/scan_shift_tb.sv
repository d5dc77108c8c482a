// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;
  localparam int FLUSH_MARGIN = 8;
  localparam int PATTERN_MARGIN = 64;
  localparam int REPORTED = 4;

  // functional clocks low, resets inactive
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;

  // functional inputs held low, as the tester holds them while shifting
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
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 0;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic         cfg_irq;

  // shift mode
  logic         scan_clk = 0;
  logic         scan_en = 1;
  logic         scan_mode = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mctnr dut (.*);

  // chains as traced in the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int shortest;

  // bits given to each chain, one a shift
  bit applied [CHAINS][$];
  logic [31:0] pattern_state [CHAINS];
  bit filled [CHAINS];
  int first_known [CHAINS];
  int flush_errors [CHAINS];
  int pattern_errors [CHAINS];
  int flush_shifts;
  int total_shifts;
  bit in_pattern;

  // Read the chain file
  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || chain_length < 1 || chain_inverted > 1) begin
        $fatal(1, "scan_shift: bad line in %s: %0d %0d %0d", path, index, chain_length, chain_inverted);
      end
      seen[index] = 1;
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "scan_shift: %s has no line for chain %0d", path, chain);
      end
    end
    longest = length.max()[0];
    shortest = length.min()[0];
    $display("scan_shift: %0d chains of %0d to %0d flops from %s", CHAINS, shortest, longest, path);
  endtask

  // Give each chain its next bit
  // The flush pattern is 0011 on every chain. The pattern phase draws from a separate xorshift generator for
  // each chain, so that swapped or bridged chains show the wrong bits.
  task automatic drive(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      if (shift < flush_shifts) begin
        value = (shift % 4) >= 2;
      end else begin
        logic [31:0] state = pattern_state[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern_state[chain] = state;
        value = state[31];
      end
      applied[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // Compare every scan_out with the bit shifted in one chain length earlier
  task automatic check(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic observed = scan_out[chain];
      logic expected;
      bit in_flush = shift <= flush_shifts;
      if (!$isunknown(observed) && first_known[chain] < 0) begin
        first_known[chain] = shift;
      end
      if (shift < length[chain]) begin
        if (!$isunknown(observed) && first_known[chain] == shift) begin
          flush_errors[chain]++;
          $error("scan_shift: chain %0d shows %b after %0d shifts, before its length of %0d",
                 chain, observed, shift, length[chain]);
        end
        continue;
      end
      expected = applied[chain][shift - length[chain]] ^ inverted[chain];
      if (observed !== expected) begin
        if (in_flush) begin
          flush_errors[chain]++;
        end else begin
          pattern_errors[chain]++;
        end
        if (flush_errors[chain] + pattern_errors[chain] <= REPORTED) begin
          $error("scan_shift: chain %0d after %0d shifts (%s): scan_out %b, expected %b",
                 chain, shift, in_flush ? "flush" : "pattern", observed, expected);
        end
      end
      filled[chain] = 1;
    end
  endtask

  // Watch for an unknown scan_out between the samples too
  always @(scan_out) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (filled[chain] && $isunknown(scan_out[chain])) begin
        if (in_pattern) begin
          pattern_errors[chain]++;
        end else begin
          flush_errors[chain]++;
        end
        $error("scan_shift: chain %0d: scan_out turns unknown at %0t", chain, $realtime);
      end
    end
  end

  // Sum up each phase
  function automatic string failing(input int errors [CHAINS]);
    string names = "";
    foreach (errors[chain]) begin
      if (errors[chain] > 0) begin
        names = {names, $sformatf(" %0d", chain)};
      end
    end
    return names == "" ? " none" : names;
  endfunction

  initial begin
    read_chains();
    flush_shifts = longest + FLUSH_MARGIN;
    total_shifts = flush_shifts + longest + PATTERN_MARGIN;
    foreach (pattern_state[chain]) begin
      pattern_state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      first_known[chain] = -1;
    end

    // Shift, with scan_in changed on the falling edge and scan_out sampled 1 ns before the rising edge
    $display("scan_shift: flush, %0d shifts of 0011 at %0.0f MHz", flush_shifts, 1000.0 / PERIOD);
    #(PERIOD / 2);
    drive(0);
    #(PERIOD / 2);
    for (int shift = 1; shift <= total_shifts; shift++) begin
      scan_clk = 1;
      #(PERIOD / 2);
      scan_clk = 0;
      if (shift < total_shifts) begin
        drive(shift);
      end
      #(PERIOD / 2 - 1.0);
      check(shift);
      #1.0;

      // Report the flush of every chain
      if (shift == flush_shifts) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $display("scan_shift: chain %2d: %4d flops, %s, first known after %0d shifts, %0d flush errors",
                   chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
                   first_known[chain], flush_errors[chain]);
          if (first_known[chain] != length[chain]) begin
            flush_errors[chain]++;
            $error("scan_shift: chain %0d first showed a known value after %0d shifts, not %0d",
                   chain, first_known[chain], length[chain]);
          end
        end
        in_pattern = 1;
        $display("scan_shift: patterns, %0d shifts of a separate pseudo-random sequence on each chain",
                 total_shifts - flush_shifts);
      end else if (shift % 1000 == 0) begin
        $display("scan_shift: %0d of %0d shifts", shift, total_shifts);
      end
    end

    // Report the patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d: %0d pattern errors", chain, pattern_errors[chain]);
    end
    if (flush_errors.sum() + pattern_errors.sum() == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d shifts", CHAINS, shortest, longest,
               total_shifts);
    end else begin
      $display("SCAN SHIFT FAIL: flush errors on chains%s, pattern errors on chains%s",
               failing(flush_errors), failing(pattern_errors));
    end
    $finish;
  end

endmodule
