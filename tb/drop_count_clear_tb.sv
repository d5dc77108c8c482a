// DROP_COUNT clear testbench

module drop_count_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mctnr_pkg::*;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] FRAME_ROWS = 8'h0C;
  localparam logic [7:0] PENALTY = 8'h18;
  localparam logic [7:0] GRID = 8'h2C;
  localparam logic [7:0] FRAME_COUNT = 8'h30;
  localparam logic [7:0] DROP_COUNT = 8'h34;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COUNT_TOP = 65535;

  // Restart follows the third core_clk edge that samples core_rst_n high:
  // two for the reset synchronizer, one for the start register.
  localparam int RESTART_EDGE = 3;

  // clocks and resets
  realtime period = 1.0;
  logic    core_clk = 0;
  logic    cfg_clk = 0;
  int      core_edge = 0;
  logic    core_rst_n = 0;
  logic    cfg_rst_n = 0;

  // register port
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        cfg_irq;

  // between the register file and the core
  logic        core_reset_n;
  logic        cfg_reset_n;
  logic        config_enable;
  parameters_t config_parameters;
  parameters_t parameters;
  logic        history_valid;
  logic        running;
  logic        restart;
  logic        row_done = 0;
  logic [9:0]  row_done_row = '0;
  logic        row_begin;
  logic [9:0]  row_begin_row;
  logic        frame_boundary;
  logic        overflow_event = 0;
  logic        alignment_loss_event = 0;
  logic [3:0]  status_events;
  logic [15:0] frame_count;
  logic [31:0] drop_count;
  logic        drop_count_clear;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (cfg_reset_n)
  );

  register_file u_registers (
    .clock                (cfg_clk),
    .reset_n              (cfg_reset_n),
    .port_reset_n         (cfg_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (cfg_irq),
    .config_enable        (config_enable),
    .config_parameters    (config_parameters),
    .status_events        (status_events),
    .status_fetch_idle    (1'b1),
    .status_history_valid (history_valid),
    .status_running       (running),
    .grid_phase_h         (3'd0),
    .grid_phase_v         (3'd0),
    .frame_count          (frame_count),
    .drop_count           (drop_count),
    .drop_count_clear     (drop_count_clear)
  );

  core_control u_control (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_enable          (1'b0),
    .config_enable        (config_enable),
    .config_parameters    (config_parameters),
    .parameters           (parameters),
    .history_valid        (history_valid),
    .running              (running),
    .restart              (restart),
    .row_done             (row_done),
    .row_done_row         (row_done_row),
    .row_begin            (row_begin),
    .row_begin_row        (row_begin_row),
    .frame_boundary       (frame_boundary),
    .overflow_event       (overflow_event),
    .framing_error_event  (1'b0),
    .alignment_loss_event (alignment_loss_event),
    .axi_error_event      (1'b0),
    .drop_count_clear     (drop_count_clear),
    .status_events        (status_events),
    .frame_count          (frame_count),
    .drop_count           (drop_count)
  );

  // Number every core_clk edge before it rises, so that each process that
  // wakes on the edge reads its own number. cfg_clk rises on the odd ones.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      core_edge++;
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(period / 2.0);
      core_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // Results

  int errors = 0;
  int shown = 0;

  task automatic fail(input string message);
    errors++;
    shown++;
    if (shown <= 30)
      $display("ERROR %0.1f ns (core_clk edge %0d): %s", $realtime, core_edge, message);
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("test drop_count_clear passed");
      $display("BENCH PASS");
    end
    else begin
      $display("test drop_count_clear failed with %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    @(posedge core_clk);
    #(400000.0 * period);
    fail("watchdog");
    finish_test();
  end

  // ------------------------------------------------------------------
  // Loss events and the expected counts

  // Each field counts as the specification gives it: the clearing write's
  // commit cycle clears at its two core_clk edges, where an event is lost,
  // and an event at any other edge counts up to 0xFFFF.
  int expected_drops = 0;
  int expected_losses = 0;
  bit checking = 0;
  bit clear_edges [int];
  bit drop_plan [int];
  bit loss_plan [int];
  bit drop_train = 0;
  bit loss_train = 0;
  logic [31:0] seen [int];
  int drops_taken = 0;
  int losses_taken = 0;
  int events_lost = 0;

  always @(posedge core_clk) begin
    if (overflow_event)
      drops_taken++;
    if (alignment_loss_event)
      losses_taken++;
    if (clear_edges.exists(core_edge)) begin
      events_lost += overflow_event + alignment_loss_event;
      expected_drops = 0;
      expected_losses = 0;
      clear_edges.delete(core_edge);
    end
    else begin
      if (overflow_event && expected_drops < COUNT_TOP)
        expected_drops++;
      if (alignment_loss_event && expected_losses < COUNT_TOP)
        expected_losses++;
    end
  end

  function automatic logic [31:0] expected_count();
    return {16'(expected_losses), 16'(expected_drops)};
  endfunction

  // Check the counts between edges, then drive the events of the next edge.
  // Only the first edge of a run of wrong counts is printed.
  bit wrong_count = 0;

  always @(negedge core_clk) begin
    if (checking && drop_count !== expected_count()) begin
      if (wrong_count)
        errors++;
      else
        fail($sformatf("DROP_COUNT is %h after the edge, expected %h", drop_count, expected_count()));
      wrong_count = 1;
    end
    else
      wrong_count = 0;
    seen[core_edge] = drop_count;
    if (seen.exists(core_edge - 64))
      seen.delete(core_edge - 64);
    overflow_event = drop_train || drop_plan.exists(core_edge + 1);
    alignment_loss_event = loss_train || loss_plan.exists(core_edge + 1);
  end

  // Plan an event at a core_clk edge at least two edges ahead, since the
  // next edge's events may already be driven.
  task automatic plan(input bit loss, input int edge_number);
    if (edge_number < core_edge + 2)
      fail($sformatf("event planned at edge %0d, too late", edge_number));
    if (loss)
      loss_plan[edge_number] = 1;
    else
      drop_plan[edge_number] = 1;
  endtask

  // give each field some events, spaced and well before the next access
  task automatic preload(input int drops, input int losses);
    int first;
    first = core_edge + 4;
    for (int k = 0; k < drops; k++)
      plan(0, first + 3 * k);
    for (int k = 0; k < losses; k++)
      plan(1, first + 1 + 5 * k);
    repeat (3 * drops + 5 * losses + 12) @(posedge core_clk);
  endtask

  // count value after an edge, as the bench saw it between edges
  function automatic logic [31:0] count_after(input int edge_number);
    if (!seen.exists(edge_number))
      return 32'hxxxx_xxxx;
    return seen[edge_number];
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master

  int bvalid_rise = -1;

  always @(posedge s_axil_bvalid)
    bvalid_rise = core_edge;

  // wait for a cfg_clk edge, then half a core_clk period
  task automatic sync();
    @(posedge cfg_clk);
    #(period / 2.0);
  endtask

  // Offer a write at once, with W delayed from AW by data_delay cfg_clk
  // cycles (negative: W first), and take its response. write_edge is the
  // edge at which both halves have been taken.
  task automatic write_access(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int data_delay, output logic [1:0] response, output int write_edge);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    write_edge = -1;
    bvalid_rise = -1;
    response = 2'b11;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (data_delay >= 0);
    s_axil_wvalid = (data_delay <= 0);
    s_axil_bready = 1;
    while (1) begin
      @(posedge cfg_clk);
      cycles++;
      if (s_axil_bvalid === 1'b1) begin
        if (write_edge < 0)
          fail($sformatf("BVALID of the write to %h before both halves were taken", address));
        response = s_axil_bresp;
        break;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1;

      // the clearing cycle follows the handshake of both halves
      if (address_done && data_done && write_edge < 0) begin
        write_edge = core_edge;
        if (address == DROP_COUNT) begin
          clear_edges[write_edge + 1] = 1;
          clear_edges[write_edge + 2] = 1;
        end
      end
      if (cycles > 40) begin
        fail($sformatf("write to %h timed out", address));
        break;
      end
      #(period / 2.0);
      s_axil_awvalid = !address_done && cycles >= -data_delay;
      s_axil_wvalid = !data_done && cycles >= data_delay;
    end
    #(period / 2.0);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;

    // C1, the edge at which BVALID rises, ends the commit cycle
    if (write_edge >= 0 && bvalid_rise != write_edge + 2)
      fail($sformatf("write to %h taken at edge %0d, BVALID rose at edge %0d, not one cfg_clk cycle later",
                     address, write_edge, bvalid_rise));
  endtask

  // offer a read at once; read_edge is the edge of the AR handshake
  task automatic read_access(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                             output int read_edge);
    bit address_done;
    int cycles;
    address_done = 0;
    cycles = 0;
    read_edge = -1;
    data = 'x;
    response = 2'b11;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    while (1) begin
      @(posedge cfg_clk);
      cycles++;
      if (address_done && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1;
        read_edge = core_edge;
      end
      if (cycles > 40) begin
        fail($sformatf("read of %h timed out", address));
        break;
      end
      #(period / 2.0);
      if (address_done)
        s_axil_arvalid = 0;
    end
    #(period / 2.0);
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  // Reads that must meet a write of the main sequence run in a process of
  // their own. A fork in the sequence would do the same, but Verilator
  // loses its join when sign-off splits the long process.
  event        side_start;
  logic [7:0]  side_address;
  realtime     side_delay;
  bit          side_done = 0;
  logic [31:0] side_data;
  logic [1:0]  side_response;
  int          side_edge;

  initial
    forever begin
      @(side_start);
      #(side_delay);
      read_access(side_address, side_data, side_response, side_edge);
      side_done = 1;
    end

  task automatic start_side_read(input logic [7:0] address, input realtime delay);
    side_address = address;
    side_delay = delay;
    side_done = 0;
    -> side_start;
  endtask

  task automatic wait_side_read();
    while (!side_done)
      @(posedge cfg_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    int         write_edge;
    sync();
    write_access(address, data, strobe, 0, response, write_edge);
    if (response !== OKAY)
      fail($sformatf("write of %h with strobes %b to %h answered %b", data, strobe, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         read_edge;
    sync();
    read_access(address, data, response, read_edge);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // clear both fields by a write, for a case that starts from 0
  task automatic start_from_zero();
    logic [31:0] data;
    write_register(DROP_COUNT, 32'h0);
    read_register(DROP_COUNT, data);
    if (data !== 32'h0)
      fail($sformatf("DROP_COUNT reads %h after a clearing write", data));
  endtask

  // ------------------------------------------------------------------
  // Core side

  // end block row 0, which ends the frame of one block row
  task automatic end_row();
    @(negedge core_clk);
    row_done = 1;
    row_done_row = 10'd0;
    @(negedge core_clk);
    row_done = 0;
    repeat (4) @(posedge core_clk);
  endtask

  int restarts = 0;

  always @(posedge core_clk)
    if (restart === 1'b1)
      restarts++;

  // note each edge after which restart is not 0
  int restart_edges [$];

  always @(negedge core_clk)
    if (restart !== 1'b0)
      restart_edges.push_back(core_edge);

  // While quiet is set, the frame must go on untouched.
  bit          quiet = 0;
  logic [15:0] quiet_frame_count;
  logic [1:0]  quiet_state;
  parameters_t quiet_parameters;

  always @(negedge core_clk)
    if (quiet) begin
      if (restart !== 1'b0 || row_begin !== 1'b0 || frame_boundary !== 1'b0)
        fail($sformatf("restart %b, row_begin %b, frame_boundary %b while the frame must run on",
                       restart, row_begin, frame_boundary));
      if (frame_count !== quiet_frame_count || {history_valid, running} !== quiet_state)
        fail($sformatf("frame count %0d, history valid %b, running %b, were %0d, %b, %b", frame_count,
                       history_valid, running, quiet_frame_count, quiet_state[1], quiet_state[0]));
      if (parameters !== quiet_parameters)
        fail("shadowed parameters taken while the frame must run on");
    end

  task automatic hold_frame(input bit on);
    quiet_frame_count = frame_count;
    quiet_state = {history_valid, running};
    quiet_parameters = parameters;
    quiet = on;
  endtask

  // ------------------------------------------------------------------
  // Cases

  function automatic string edge_name(input int offset);
    if (offset == 0)
      return "C1";
    return $sformatf("C1%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // An event of one field at C1 + offset, where C1 is the cfg_clk edge at
  // which BVALID of the clearing write rises. C1 - 1 and C1 clear, so an
  // event there is lost. One at C1 - 2 counts before the clear and one at
  // C1 + 1 counts from 0.
  task automatic clear_around(input bit loss, input int offset);
    logic [1:0]  response;
    logic [31:0] old_count;
    logic [31:0] data;
    logic [31:0] after_event;
    logic [31:0] field_one;
    int          start;
    int          commit;
    int          write_edge;
    string       field;
    field = loss ? "alignment loss" : "drop";
    field_one = loss ? 32'h0001_0000 : 32'h0000_0001;
    preload(3, 2);
    sync();
    old_count = drop_count;
    start = core_edge;
    commit = start + 4;
    plan(loss, commit + offset);
    write_access(DROP_COUNT, 32'hFFFF_FFFF, 4'hF, 0, response, write_edge);
    if (response !== OKAY)
      fail($sformatf("clearing write answered %b", response));
    if (write_edge != start + 2)
      fail($sformatf("clearing write taken at edge %0d, planned at %0d", write_edge, start + 2));
    repeat (4) @(posedge core_clk);
    #(period / 2.0);

    // the count between the edges around the commit
    after_event = (offset == -2) ? old_count + field_one : old_count;
    if (count_after(commit - 2) !== after_event)
      fail($sformatf("%s event at %s: count %h after C1-2, expected %h", field, edge_name(offset),
                     count_after(commit - 2), after_event));
    if (count_after(commit - 1) !== 32'h0 || count_after(commit) !== 32'h0)
      fail($sformatf("%s event at %s: count %h after C1-1 and %h after C1, expected 0", field, edge_name(offset),
                     count_after(commit - 1), count_after(commit)));
    if (count_after(commit + 1) !== ((offset == 1) ? field_one : 32'h0))
      fail($sformatf("%s event at %s: count %h after C1+1", field, edge_name(offset), count_after(commit + 1)));
    read_register(DROP_COUNT, data);
    if (data !== ((offset == 1) ? field_one : 32'h0))
      fail($sformatf("%s event at %s: DROP_COUNT reads %h after the clear", field, edge_name(offset), data));
    note($sformatf("%s event at %s: DROP_COUNT %h before, %h after the clear", field, edge_name(offset), old_count, data));
  endtask

  // events of both fields at every edge from C1 - 3 to C1 + 2
  task automatic clear_in_train();
    logic [1:0]  response;
    logic [31:0] data;
    int          start;
    int          commit;
    int          write_edge;
    preload(4, 4);
    sync();
    start = core_edge + 2;
    commit = start + 4;
    for (int offset = -3; offset <= 2; offset++) begin
      plan(0, commit + offset);
      plan(1, commit + offset);
    end
    sync();
    write_access(DROP_COUNT, 32'h0, 4'hF, 0, response, write_edge);
    if (response !== OKAY || write_edge != start + 2)
      fail($sformatf("clearing write answered %b, taken at edge %0d", response, write_edge));
    repeat (4) @(posedge core_clk);
    read_register(DROP_COUNT, data);
    if (data !== 32'h0002_0002)
      fail($sformatf("events at every edge across the commit: DROP_COUNT reads %h, expected 0002_0002", data));
    note($sformatf("events at every edge from C1-3 to C1+2: DROP_COUNT %h after the clear", data));
  endtask

  // A read whose AR handshake is at C1 takes its data in the commit cycle
  // and returns 0. One at C1 - 2 returns the value from before the write.
  task automatic read_with_clear(input int read_offset);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] old_count;
    logic [31:0] data;
    logic [31:0] expected;
    int          start;
    int          commit;
    int          write_edge;
    int          read_edge;
    preload(5, 3);
    sync();
    old_count = drop_count;
    start = core_edge;
    commit = start + 4;
    start_side_read(DROP_COUNT, (commit + read_offset - 2 - start) * period);
    write_access(DROP_COUNT, 32'hFFFF_FFFF, 4'hF, 0, write_response, write_edge);
    wait_side_read();
    data = side_data;
    read_response = side_response;
    read_edge = side_edge;
    expected = (read_offset < 0) ? old_count : 32'h0;
    if (write_response !== OKAY || read_response !== OKAY || write_edge != start + 2
        || read_edge != commit + read_offset)
      fail($sformatf("write taken at edge %0d answered %b, read handshake at edge %0d answered %b, planned %0d and %0d",
                     write_edge, write_response, read_edge, read_response, start + 2, commit + read_offset));
    if (data !== expected)
      fail($sformatf("read with its AR handshake at %s returned %h, expected %h", edge_name(read_offset), data, expected));
    note($sformatf("read with its AR handshake at %s returned %h (%h before the write)", edge_name(read_offset), data,
                   old_count));
  endtask

  // a cfg_clk register still returns the old value to a read at C1
  task automatic read_with_register_write();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    int          start;
    int          write_edge;
    int          read_edge;
    write_register(IRQ_ENABLE, 32'h3);
    sync();
    start = core_edge;
    start_side_read(IRQ_ENABLE, 2 * period);
    write_access(IRQ_ENABLE, 32'hC, 4'hF, 0, write_response, write_edge);
    wait_side_read();
    data = side_data;
    read_response = side_response;
    read_edge = side_edge;
    if (read_edge != start + 4 || data !== 32'h3 || read_response !== OKAY)
      fail($sformatf("IRQ_ENABLE read at edge %0d, C1 %0d, returned %h, expected the old 3", read_edge, start + 4, data));
    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hC, "IRQ_ENABLE after the write");
    write_register(IRQ_ENABLE, 32'h0);
    note($sformatf("IRQ_ENABLE read at C1 returned %h, the value from before the write", data));
  endtask

  // take one field to 0xFFFF, then clear it with events on the clearing edges
  task automatic clear_saturated(input bit loss);
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] top;
    int          start;
    int          commit;
    int          write_edge;
    string       field;
    field = loss ? "alignment loss" : "drop";
    start_from_zero();
    preload(loss ? 7 : 0, loss ? 0 : 7);
    if (loss)
      loss_train = 1;
    else
      drop_train = 1;
    repeat (COUNT_TOP + 20) @(posedge core_clk);
    loss_train = 0;
    drop_train = 0;
    repeat (4) @(posedge core_clk);
    top = loss ? 32'hFFFF_0007 : 32'h0007_FFFF;
    read_register(DROP_COUNT, data);
    if (data !== top)
      fail($sformatf("%s field not held at FFFF: DROP_COUNT reads %h, expected %h", field, data, top));

    // lost at C1 - 1 and C1, counted from 0 at C1 + 1
    sync();
    start = core_edge;
    commit = start + 4;
    plan(loss, commit - 2);
    plan(loss, commit - 1);
    plan(loss, commit);
    plan(0, commit + 1);
    plan(1, commit + 1);
    write_access(DROP_COUNT, 32'h0000_0000, 4'hF, 0, response, write_edge);
    if (response !== OKAY || write_edge != start + 2)
      fail($sformatf("clearing write answered %b, taken at edge %0d", response, write_edge));
    repeat (4) @(posedge core_clk);
    #(period / 2.0);
    if (count_after(commit - 2) !== top)
      fail($sformatf("saturated %s field moved: %h after C1-2", field, count_after(commit - 2)));
    read_register(DROP_COUNT, data);
    if (data !== 32'h0001_0001)
      fail($sformatf("clear from a saturated %s field: DROP_COUNT reads %h, expected 0001_0001", field, data));
    note($sformatf("%s field held at FFFF and cleared from there, DROP_COUNT %h", field, data));
  endtask

  // every strobe pattern clears both fields and answers OKAY
  task automatic clear_with_strobes();
    logic [31:0] data;
    start_from_zero();
    for (int strobe = 0; strobe < 16; strobe++) begin
      preload(strobe + 1, 16 - strobe);
      if (drop_count !== {16'(16 - strobe), 16'(strobe + 1)})
        fail($sformatf("DROP_COUNT %h before the write with strobes %b", drop_count, 4'(strobe)));
      write_register(DROP_COUNT, {4{4'(strobe), 4'(15 - strobe)}}, 4'(strobe));
      read_register(DROP_COUNT, data);
      if (data !== 32'h0)
        fail($sformatf("write with strobes %b left DROP_COUNT at %h", 4'(strobe), data));
    end
    note("writes with each of the 16 strobe patterns checked");
  endtask

  // Writes to every other offset, with no byte strobe so that no register
  // changes, leave the counts.
  task automatic writes_elsewhere();
    logic [1:0]  response;
    logic [1:0]  expected;
    logic [31:0] data;
    int          write_edge;
    start_from_zero();
    preload(5, 9);
    for (int address = 0; address < 256; address++) begin
      if (address == DROP_COUNT)
        continue;
      expected = (address % 4 == 0 && address <= DROP_COUNT) ? OKAY : SLVERR;
      sync();
      write_access(8'(address), 32'hFFFF_FFFF, 4'h0, 0, response, write_edge);
      if (response !== expected)
        fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    end
    read_register(DROP_COUNT, data);
    if (data !== 32'h0009_0005)
      fail($sformatf("writes to the other 255 offsets: DROP_COUNT reads %h, expected 0009_0005", data));
    note($sformatf("writes to the other 255 offsets left DROP_COUNT at %h", data));
  endtask

  // AW and W in different cycles, either first: the clear follows the later one
  task automatic clear_split(input int data_delay);
    logic [1:0]  response;
    logic [31:0] data;
    int          start;
    int          commit;
    int          write_edge;
    preload(2, 2);
    sync();
    start = core_edge;
    commit = start + 4 + 2 * (data_delay < 0 ? -data_delay : data_delay);
    plan(0, commit - 2);
    plan(1, commit - 1);
    plan(0, commit);
    plan(1, commit + 1);
    write_access(DROP_COUNT, 32'hFFFF_FFFF, 4'hF, data_delay, response, write_edge);
    if (response !== OKAY || write_edge != commit - 2)
      fail($sformatf("write with W %0d cycles after AW answered %b, taken at edge %0d, planned %0d", data_delay,
                     response, write_edge, commit - 2));
    repeat (4) @(posedge core_clk);
    read_register(DROP_COUNT, data);
    if (data !== 32'h0001_0000)
      fail($sformatf("write with W %0d cycles after AW: DROP_COUNT reads %h, expected 0001_0000", data_delay, data));
    note($sformatf("write with W %0d cycles after AW: DROP_COUNT %h", data_delay, data));
  endtask

  // The write leaves the frame running: no restart, no frame count or
  // history change, no shadow load and no other register changed.
  task automatic frame_untouched();
    logic [7:0]  addresses [12] = '{CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, 8'h10, 8'h14, PENALTY, 8'h1C, 8'h20,
                                    8'h24, 8'h28, GRID};
    logic [31:0] first [12];
    logic [31:0] second;
    logic [31:0] frames;
    logic [31:0] data;
    int          restarts_before;
    write_register(PENALTY, 32'h2211_0805);
    write_register(8'h20, 32'h1357_9BDF);
    preload(6, 4);
    foreach (addresses[k])
      read_register(addresses[k], first[k]);
    read_register(FRAME_COUNT, frames);
    if (frames[15:0] == 16'd0 || first[1][10:9] !== 2'b11)
      fail($sformatf("frame case needs frames with history (FRAME_COUNT %h, STATUS %h)", frames, first[1]));
    if (parameters.penalty_spatial === 8'h08)
      fail("PENALTY taken by the core before the frame boundary");
    restarts_before = restarts;
    hold_frame(1);
    write_register(DROP_COUNT, 32'hFFFF_FFFF);
    repeat (8) @(posedge core_clk);
    expect_register(FRAME_COUNT, 32'hFFFF_FFFF, frames, "frame count after the write to DROP_COUNT");
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after the write in mid-frame");
    foreach (addresses[k]) begin
      read_register(addresses[k], second);
      if (second !== first[k])
        fail($sformatf("register %h reads %h after the write to DROP_COUNT, %h before", addresses[k], second,
                       first[k]));
    end
    hold_frame(0);
    if (restarts != restarts_before)
      fail("the write to DROP_COUNT restarted the frame");

    // the frame ends as usual and the shadow takes the new values there
    end_row();
    expect_register(FRAME_COUNT, 32'hFFFF_FFFF, frames + 1, "frame count at the next boundary");
    if (parameters.penalty_spatial !== 8'h08 || parameters.confidence_table[31:0] !== 32'h1357_9BDF)
      fail("new parameters not taken at the frame boundary after the write");
    note($sformatf("frame count %0d, history valid and running checked across the write, then the boundary",
                   frames));
  endtask

  // Setting CTRL enable still clears, and restarts the frame.
  task automatic enable_clears();
    logic [31:0] data;
    int          restarts_before;
    start_from_zero();
    preload(3, 3);
    write_register(CTRL, 32'h6);
    end_row();
    expect_register(STATUS, 32'h0000_0400, 32'h0, "running after the enable was cleared");
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0003_0003, "DROP_COUNT kept while the core stops");

    // the start clears at an edge after the commit that the bench leaves unchecked
    restarts_before = restarts;
    checking = 0;
    write_register(CTRL, 32'h7);
    repeat (2) @(posedge core_clk);
    expected_drops = 0;
    expected_losses = 0;
    checking = 1;
    read_register(DROP_COUNT, data);
    if (data !== 32'h0)
      fail($sformatf("enable left DROP_COUNT at %h", data));
    if (restarts != restarts_before + 1)
      fail($sformatf("%0d restarts after the enable", restarts - restarts_before));
    expect_register(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "frame count after the enable");
    expect_register(STATUS, 32'h0000_0600, 32'h0000_0400, "history valid and running after the enable");
    note($sformatf("DROP_COUNT %h after a rising CTRL enable", data));
  endtask

  // cfg_rst_n alone keeps the counts, and events during it count
  task automatic cfg_reset_keeps();
    logic [31:0] data;
    logic [31:0] frames;
    logic [1:0]  response;
    int          read_edge;
    int          release_edge;
    start_from_zero();
    preload(4, 2);
    read_register(FRAME_COUNT, frames);
    sync();
    cfg_rst_n = 0;
    plan(0, core_edge + 4);
    plan(1, core_edge + 7);
    plan(0, core_edge + 9);
    repeat (6) @(posedge cfg_clk);
    #(period / 2.0);
    cfg_rst_n = 1;
    release_edge = core_edge;

    // first access in the first cycle after the release
    read_access(DROP_COUNT, data, response, read_edge);
    if (response !== OKAY || read_edge > release_edge + 6)
      fail($sformatf("read after the register file reset answered %b at edge %0d, release at %0d", response,
                     read_edge, release_edge));
    if (data !== 32'h0003_0006)
      fail($sformatf("register file reset: DROP_COUNT reads %h, expected 0003_0006", data));
    expect_register(FRAME_COUNT, 32'hFFFF_FFFF, frames, "frame count after the register file reset");
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h6, "CTRL after the register file reset");
    note($sformatf("DROP_COUNT %h read in the first cycle after the register file reset", data));

    // the core stops at the frame boundary, then a new enable
    end_row();
    expect_register(STATUS, 32'h0000_0400, 32'h0, "running after the register file reset");
    write_register(FRAME_ROWS, 32'd1);
    checking = 0;
    write_register(CTRL, 32'h7);
    repeat (2) @(posedge core_clk);
    expected_drops = 0;
    expected_losses = 0;
    checking = 1;
  endtask

  // a write while the core is in reset answers OKAY and leaves 0
  task automatic write_in_core_reset();
    logic [31:0] data;
    int          first_edge;
    int          restart_edge;
    string       edges;
    preload(3, 5);
    sync();
    core_rst_n = 0;
    checking = 0;
    repeat (4) @(posedge core_clk);
    expected_drops = 0;
    expected_losses = 0;
    checking = 1;
    write_register(DROP_COUNT, 32'hFFFF_FFFF);
    read_register(DROP_COUNT, data);
    if (data !== 32'h0)
      fail($sformatf("DROP_COUNT reads %h with the core in reset", data));
    repeat (2) @(posedge cfg_clk);
    sync();
    restart_edges.delete();
    core_rst_n = 1;
    first_edge = core_edge + 1;

    // with the enable set the release starts the core like a fresh enable
    restart_edge = first_edge + RESTART_EDGE - 1;
    repeat (RESTART_EDGE + 6) @(posedge core_clk);
    #(period / 2.0);
    edges = (restart_edges.size() == 0) ? " none" : "";
    foreach (restart_edges[k])
      edges = $sformatf("%s %0d", edges, restart_edges[k]);
    if (restart_edges.size() != 1 || restart_edges[0] != restart_edge)
      fail($sformatf("core_rst_n seen high from edge %0d: restart after edges%s, expected after edge %0d only",
                     first_edge, edges, restart_edge));
    note($sformatf("core_rst_n seen high from edge %0d, restart after edges%s", first_edge, edges));
    preload(2, 1);
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0001_0002, "counts after the core reset");
    note("write to DROP_COUNT under core_rst_n checked, and the counts after the reset");
  endtask

  // ------------------------------------------------------------------
  // Sequence

  initial begin
    $display("test drop_count_clear, core_clk period %0.3f ns", period);
    repeat (8) @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1;
    #(0.4 * period);
    cfg_rst_n = 1;
    repeat (8) @(posedge core_clk);
    checking = 1;
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after power-on reset");

    // one block row a frame, three frames for the frame count and history
    write_register(FRAME_ROWS, 32'd1);
    write_register(CTRL, 32'h7);
    repeat (3) end_row();
    expect_register(STATUS, 32'h0000_0600, 32'h0000_0600, "history valid and running after three frames");
    note("core enabled, three frames ended");

    for (int offset = -2; offset <= 1; offset++) begin
      clear_around(0, offset);
      clear_around(1, offset);
    end
    clear_in_train();
    read_with_clear(-2);
    read_with_clear(0);
    read_with_clear(2);
    read_with_register_write();
    clear_split(2);
    clear_split(-3);
    clear_with_strobes();
    writes_elsewhere();
    frame_untouched();
    clear_saturated(0);
    clear_saturated(1);
    enable_clears();
    repeat (2) end_row();
    cfg_reset_keeps();
    repeat (2) end_row();
    write_in_core_reset();

    note($sformatf("%0d drop and %0d alignment loss events driven, %0d at clearing edges, %0d core_clk edges",
                   drops_taken, losses_taken, events_lost, core_edge));
    if (clear_edges.size() != 0)
      fail($sformatf("%0d clearing edges never reached", clear_edges.size()));
    finish_test();
  end

endmodule
