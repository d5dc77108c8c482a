// Simulation model of the 256x32 SRAM macro

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [256];

  // write plainly and read the old word; hold the output while idle
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      // make the whole array unknown, so that a bad access shows in four-state runs
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
