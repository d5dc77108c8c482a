// AXI4-Lite register master

module register_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        cfg_irq
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime core_period = 1.0;
  int      errors = 0;
  int      timeout_cycles = 200;

  // edges from the start of an access to each handshake
  int address_edges;
  int data_edges;
  int response_edges;

  int  port_cycles = 0;
  bit  bvalid_held = 0;
  bit  rvalid_held = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.1f ns: register port: %s", $realtime, message);
  endtask

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  // Inputs change 0.3 cfg_clk periods after the edge, inside the input delay budget.
  task automatic settle();
    #(0.6 * core_period);
  endtask

  // write with AW and W offset by a number of cycles (negative: W first)
  task automatic write_offset(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int offset, input bit now,
                              output logic [1:0] response);
    bit address_done;
    bit data_done;
    int edges;
    if (!now) begin
      @(posedge cfg_clk);
      settle();
    end
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (offset >= 0);
    wvalid = (offset <= 0);
    bready = 1;
    address_done = 0;
    data_done = 0;
    edges = 0;
    address_edges = 0;
    data_edges = 0;
    response = 2'b11;
    while (1) begin
      @(posedge cfg_clk);
      edges++;

      // each ready stays low after its handshake until the response is taken
      if (address_done && awready === 1)
        fail("AWREADY high again before the write response was taken");
      if (data_done && wready === 1)
        fail("WREADY high again before the write response was taken");

      // response only once both halves were taken at earlier edges
      if (bvalid === 1) begin
        if (!(address_done && data_done))
          fail("write response before the address and data were taken");
        response = bresp;
        response_edges = edges;
        break;
      end
      if (awvalid && awready === 1) begin
        address_done = 1;
        address_edges = edges;
      end
      if (wvalid && wready === 1) begin
        data_done = 1;
        data_edges = edges;
      end
      if (edges > timeout_cycles) begin
        fail($sformatf("write of %h timed out", address));
        break;
      end

      settle();
      awvalid = !address_done && edges >= -offset;
      wvalid = !data_done && edges >= offset;
    end
    settle();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_offset(address, data, 4'hF, 0, 0, response);
    if (response != 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_now(input logic [7:0] address, input bit now, output logic [31:0] data,
                          output logic [1:0] response);
    int edges;
    bit address_done;
    if (!now) begin
      @(posedge cfg_clk);
      settle();
    end
    araddr = address;
    arvalid = 1;
    rready = 1;
    edges = 0;
    address_done = 0;
    data = '0;
    response = 2'b11;
    while (1) begin
      @(posedge cfg_clk);
      edges++;
      if (arvalid && arready === 1) begin
        address_done = 1;
        address_edges = edges;
      end
      else if (address_done && rvalid === 1) begin
        data = rdata;
        response = rresp;
        response_edges = edges;
        break;
      end
      if (edges > timeout_cycles) begin
        fail($sformatf("read of %h timed out", address));
        break;
      end
      settle();
      if (address_done)
        arvalid = 0;
    end
    settle();
    arvalid = 0;
    rready = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_now(address, 0, data, response);
    if (response != 2'b00)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  // Start a write and a read of one register together. Returns the edge of
  // each handshake so that the caller can tell which value the read owes.
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int write_edge,
                                output int read_edge);
    int edges;
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_address_done;
    bit read_done;
    @(posedge cfg_clk);
    settle();
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    araddr = address;
    arvalid = 1;
    rready = 1;
    edges = 0;
    address_done = 0;
    data_done = 0;
    write_done = 0;
    read_address_done = 0;
    read_done = 0;
    write_edge = 0;
    read_edge = 0;
    read_data = '0;
    while (!(write_done && read_done)) begin
      @(posedge cfg_clk);
      edges++;
      if (awvalid && awready === 1)
        address_done = 1;
      if (wvalid && wready === 1)
        data_done = 1;
      if (address_done && data_done && write_edge == 0)
        write_edge = edges;
      if (write_edge > 0 && bvalid === 1 && bready)
        write_done = 1;
      if (arvalid && arready === 1) begin
        read_address_done = 1;
        read_edge = edges;
      end
      else if (read_address_done && rvalid === 1 && rready) begin
        read_data = rdata;
        read_done = 1;
      end
      if (edges > timeout_cycles) begin
        fail("write and read together timed out");
        break;
      end
      settle();
      if (address_done)
        awvalid = 0;
      if (data_done)
        wvalid = 0;
      if (read_address_done)
        arvalid = 0;
      if (write_done)
        bready = 0;
      if (read_done)
        rready = 0;
    end
    settle();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endtask

  // response channels hold valid until taken; no transfer while the register file is in reset
  always @(posedge cfg_clk) begin
    if (cfg_rst_n)
      port_cycles++;
    else
      port_cycles = 0;
    if (port_cycles > 2) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid, cfg_irq}))
        fail("unknown ready, valid or interrupt after reset");
      if (bvalid_held && bvalid !== 1)
        fail("BVALID dropped before the response was taken");
      if (rvalid_held && rvalid !== 1)
        fail("RVALID dropped before the data was taken");
    end
    bvalid_held = cfg_rst_n && bvalid === 1 && !bready;
    rvalid_held = cfg_rst_n && rvalid === 1 && !rready;
    if (!cfg_rst_n) begin
      if (awvalid && awready === 1)
        fail("write address transfer completed during reset");
      if (wvalid && wready === 1)
        fail("write data transfer completed during reset");
      if (bvalid === 1 && bready)
        fail("write response transfer completed during reset");
      if (arvalid && arready === 1)
        fail("read address transfer completed during reset");
      if (rvalid === 1 && rready)
        fail("read data transfer completed during reset");
    end
  end

  // reset takes every ready, valid and the interrupt low at once
  always @(negedge cfg_rst_n) begin
    #(0.01);
    if (awready !== 0 || wready !== 0 || bvalid !== 0 || arready !== 0 || rvalid !== 0
        || cfg_irq !== 0)
      fail("ready, valid or interrupt still high after reset was asserted");
  end

endmodule
