// MCTNR top-level testbench

module mctnr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TILES = 2 * 540 * 240;
  localparam int MAX_WRITES = 64;

  // register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] FRAME_ROWS = 8'h0C;
  localparam logic [7:0] REF_BASE = 8'h10;
  localparam logic [7:0] VEC_BASE = 8'h14;
  localparam logic [7:0] PENALTY = 8'h18;
  localparam logic [7:0] BLEND = 8'h1C;
  localparam logic [7:0] CONF_TABLE_LOW = 8'h20;
  localparam logic [7:0] CONF_TABLE_HIGH = 8'h24;
  localparam logic [7:0] DEBLOCK = 8'h28;
  localparam logic [7:0] GRID = 8'h2C;
  localparam logic [7:0] FRAME_COUNT = 8'h30;
  localparam logic [7:0] DROP_COUNT = 8'h34;

  // clocks and resets
  realtime core_period = 1.0;
  bit      clocks_on = 0;
  logic    core_clk = 0;
  logic    cfg_clk = 0;
  logic    memory_reset_n = 0;

  // Start the resets inactive, so that power_on asserts them with a falling
  // edge. The tx reset synchronizer gets no clock in reset, and in simulation
  // its asynchronous clear acts only on that edge.
  logic    core_rst_n = 1;
  logic    cfg_rst_n = 1;

  // ports
  logic         rx_clk_0, rx_clk_1, rx_clk_2, rx_clk_3;
  logic [9:0]   rx_data_0, rx_data_1, rx_data_2, rx_data_3;
  logic         rx_flag_0, rx_flag_1, rx_flag_2, rx_flag_3;
  logic         tx_clk_0, tx_clk_1, tx_clk_2, tx_clk_3;
  logic [9:0]   tx_data_0, tx_data_1, tx_data_2, tx_data_3;
  logic         tx_flag_0, tx_flag_1, tx_flag_2, tx_flag_3;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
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

  // upstream frame reader, one source per lane
  lane_driver u_source_0 (.rx_clk(rx_clk_0), .rx_data(rx_data_0), .rx_flag(rx_flag_0));
  lane_driver u_source_1 (.rx_clk(rx_clk_1), .rx_data(rx_data_1), .rx_flag(rx_flag_1));
  lane_driver u_source_2 (.rx_clk(rx_clk_2), .rx_data(rx_data_2), .rx_flag(rx_flag_2));
  lane_driver u_source_3 (.rx_clk(rx_clk_3), .rx_data(rx_data_3), .rx_flag(rx_flag_3));

  // output lanes at the pins
  lane_monitor #(.LANE(0)) u_sink_0 (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                     .tx_clk(tx_clk_0), .tx_data(tx_data_0), .tx_flag(tx_flag_0));
  lane_monitor #(.LANE(1)) u_sink_1 (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                     .tx_clk(tx_clk_1), .tx_data(tx_data_1), .tx_flag(tx_flag_1));
  lane_monitor #(.LANE(2)) u_sink_2 (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                     .tx_clk(tx_clk_2), .tx_data(tx_data_2), .tx_flag(tx_flag_2));
  lane_monitor #(.LANE(3)) u_sink_3 (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                     .tx_clk(tx_clk_3), .tx_data(tx_data_3), .tx_flag(tx_flag_3));

  // previous cleaned frame behind the read port
  reference_memory u_memory (
    .core_clk     (core_clk),
    .reset_n      (memory_reset_n),
    .port_reset_n (core_rst_n),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready)
  );

  // software side of the register port
  register_master u_registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .cfg_irq   (cfg_irq)
  );

  // Waits in this testbench poll with delays, because Verilator evaluates
  // the condition of every wait statement at every step of the simulation.

  // run the core clock, with cfg_clk rising on every other core_clk rise
  initial begin
    while (!clocks_on)
      #(1.0);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // Results and messages

  string   test_name = "";
  int      errors = 0;
  realtime deadline = 1.0e6;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%0.1f us: %s", $realtime / 1000.0, message);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_registers.errors + u_sink_0.errors + u_sink_1.errors
           + u_sink_2.errors + u_sink_3.errors;
  endfunction

  task automatic finish_test();
    int total;
    total = total_errors();
    note($sformatf("%0d output tiles, %0d missing, %0d AXI bursts, %0d beats, at most %0d outstanding",
                   outputs_seen, missing_seen, u_memory.bursts, u_memory.beats,
                   u_memory.most_outstanding));
    if (total == 0) begin
      $display("test %s passed", test_name);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s failed with %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    while (!clocks_on)
      #(1.0);
    while ($realtime < deadline)
      #(1000.0 * core_period);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, $realtime / 1000.0));
    finish_test();
  end

  // allow a number of core_clk cycles from now
  task automatic set_watchdog(input real cycles);
    deadline = $realtime + cycles * core_period;
  endtask

  // ------------------------------------------------------------------
  // Test case files

  logic [31:0]   case_info [0:15];
  logic [39:0]   config_writes [0:MAX_WRITES-1];
  logic [39:0]   update_writes [0:MAX_WRITES-1];
  logic [1311:0] input_tiles [0:MAX_TILES-1];
  logic [1347:0] expected_tiles [0:MAX_TILES-1];
  bit            model_output [0:MAX_TILES-1];

  int  tile_count = 0;
  int  expected_count = 0;
  int  case_frames = 0;
  int  case_rows = 0;
  int  config_count = 0;
  int  update_count = 0;
  int  update_frame = 0;
  string case_folder = "tests/cases";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    foreach (case_info[k])
      case_info[k] = '0;
    if (!file_exists({folder, "case.hex"}) || !file_exists({folder, "input.hex"})
        || !file_exists({folder, "expected.hex"}) || !file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, case_folder));
      finish_test();
    end
    $readmemh({folder, "case.hex"}, case_info);
    tile_count = case_info[0];
    expected_count = case_info[1];
    case_frames = case_info[2];
    case_rows = case_info[3];
    config_count = case_info[4];
    update_count = case_info[5];
    update_frame = case_info[6];
    if (tile_count <= 0 || tile_count > MAX_TILES || expected_count != tile_count
        || config_count > MAX_WRITES || update_count > MAX_WRITES) begin
      fail($sformatf("case %s: %0d input and %0d expected tiles do not fit the bench",
                     name, tile_count, expected_count));
      finish_test();
    end
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, config_writes, 0, config_count - 1);
    if (update_count > 0) begin
      if (!file_exists({folder, "update.hex"})) begin
        fail($sformatf("case %s has no update.hex", name));
        finish_test();
      end
      $readmemh({folder, "update.hex"}, update_writes, 0, update_count - 1);
    end

    // A short file leaves the last entry as it was: an input header has its
    // start mark set and an expected line has its top three bits clear.
    input_tiles[tile_count - 1] = '0;
    expected_tiles[expected_count - 1] = '1;
    $readmemh({folder, "input.hex"}, input_tiles, 0, tile_count - 1);
    $readmemh({folder, "expected.hex"}, expected_tiles, 0, expected_count - 1);
    if (input_tiles[tile_count - 1][1280] !== 1'b1 || expected_tiles[expected_count - 1][1347:1345] !== 3'b000) begin
      fail($sformatf("case %s: input.hex or expected.hex is short", name));
      finish_test();
    end

    // a line of zeros, with its start mark clear, is a tile that the model discards
    for (int index = 0; index < expected_count; index++)
      model_output[index] = expected_tiles[index][1280];
    note($sformatf("case %s: %0d tiles in %0d frames of %0d rows, %0d register writes, %0d updates",
                   name, tile_count, case_frames, case_rows, config_count, update_count));
  endtask

  // texture of the synthetic frames that move, one hash a sample and component
  function automatic logic [9:0] texture(input int component, input int line, input int x);
    logic [31:0] value;
    value = 32'(component * 15485863 + line * 104729 + x * 1299709 + 67890);
    value = value ^ (value >> 13);
    value = value * 32'h2545_F491;
    value = value ^ (value >> 16);
    return value[9:0];
  endfunction

  // Synthetic frames for the tests that check order and positions. With
  // blending and deblocking off every output sample equals its input sample.
  // With motion_columns set, frame f shows the texture moved left by f times
  // that many columns, so the vector (motion_columns, 0) matches exactly.
  int motion_columns = 0;

  function automatic logic [9:0] synthetic_sample(input int frame, input int row, input int column,
                                                  input int k);
    logic [31:0] value;
    if (motion_columns != 0)
      return texture(k / 64, 8 * row + (k % 64) / 8, 8 * column + k % 8 + motion_columns * frame);
    value = 32'(frame * 7919 + row * 104729 + column * 1299709 + k * 15485863 + 12345);
    value = value ^ (value >> 13);
    value = value * 32'h2545_F491;
    value = value ^ (value >> 16);
    return value[9:0];
  endfunction

  task automatic make_synthetic(input int frames, input int rows);
    logic [31:0]   header;
    logic [1279:0] pixels;
    int            index;
    index = 0;
    for (int frame = 0; frame < frames; frame++)
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < 240; column++) begin
          header = '0;
          header[0] = 1'b1;
          header[1] = (row == 0 && column == 0);
          header[2] = (column == 0);
          header[10:3] = 8'(column);
          header[20:11] = 10'(row);
          header[21] = frame[0];
          for (int k = 0; k < 128; k++)
            pixels[10 * k +: 10] = synthetic_sample(frame, row, column, k);
          input_tiles[index] = {header, pixels};
          index++;
        end
    tile_count = index;
    expected_count = 0;
    case_frames = frames;
    case_rows = rows;
    config_count = 0;
    update_count = 0;
  endtask

  // Two frames of three block rows after the synthetic ones. Chroma stays
  // within 32 codes, so a history sample from the wrong place still gets a
  // blend weight. In the second frame block row 0 shows the first frame moved
  // by the prepared vector of its column, which the frame writer stores as the
  // first frame's vectors of block row 1, so every tile of that row matches
  // its temporal candidate exactly and blends to its own value.
  int refill_first = -1;
  int prepared_serial = -1;
  int prepared_checked = 0;

  function automatic int prepared_dx(input int column);
    return (1912 - 8 * column < 72) ? 1912 - 8 * column : 72;
  endfunction

  function automatic logic [12:0] prepared_vector(input int column);
    return {5'd12, 8'(prepared_dx(column))};
  endfunction

  task automatic make_refill_frames();
    logic [31:0]   header;
    logic [1279:0] pixels;
    logic [9:0]    value;
    int            index;
    int            dx;
    int            dy;
    index = tile_count;
    refill_first = tile_count;
    for (int frame = 0; frame < 2; frame++)
      for (int row = 0; row < 3; row++)
        for (int column = 0; column < 240; column++) begin
          header = '0;
          header[0] = 1'b1;
          header[1] = (row == 0 && column == 0);
          header[2] = (column == 0);
          header[10:3] = 8'(column);
          header[20:11] = 10'(row);
          header[21] = frame[0];
          dx = (frame == 1 && row == 0) ? prepared_dx(column) : 0;
          dy = (frame == 1 && row == 0) ? 12 : 0;
          for (int k = 0; k < 128; k++) begin
            value = texture(k / 64, 8 * row + (k % 64) / 8 + dy, 8 * column + k % 8 + dx);
            pixels[10 * k +: 10] = (k < 64) ? value : 10'(480 + value[4:0]);
          end
          input_tiles[index] = {header, pixels};
          index++;
        end
    tile_count = index;
  endtask

  // ------------------------------------------------------------------
  // Registers

  logic [31:0] register_written [0:15];

  function automatic logic [31:0] register_default(input logic [7:0] address);
    case (address)
      CTRL: return 32'h0000_0006;
      FRAME_ROWS: return 32'd540;
      PENALTY: return 32'h1008_0400;
      BLEND: return 32'h0000_0002;
      CONF_TABLE_LOW: return 32'h2468_ABCC;
      CONF_TABLE_HIGH: return 32'h0000_0001;
      DEBLOCK: return 32'h0010_0020;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      CTRL: return 32'h0000_0007;
      IRQ_ENABLE: return 32'h0000_000F;
      FRAME_ROWS: return 32'h0000_03FF;
      REF_BASE, VEC_BASE: return 32'hFFFF_FFE0;
      PENALTY, CONF_TABLE_LOW, CONF_TABLE_HIGH: return 32'hFFFF_FFFF;
      BLEND: return 32'h0000_0007;
      DEBLOCK: return 32'h03FF_03FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_registers.write(address, data);
    if (address[7:6] == 0)
      register_written[address[5:2]] = data;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_registers.read(address, data);
  endtask

  task automatic reset_written();
    for (int k = 0; k < 16; k++)
      register_written[k] = register_default(8'(4 * k));
  endtask

  // address of one beat of a strip of the reference frame
  function automatic logic [31:0] beat_address(input int rows, input int strip, input int component,
                                               input int line);
    return register_written[REF_BASE[5:2]] + 32'(64 * 8 * rows * strip + 32 * 8 * rows * component + 32 * line);
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                     what, address, data, value, mask));
  endtask

  // every register at its reset value
  task automatic check_defaults(input bit core_too, input string what);
    logic [7:0] addresses [11] = '{CTRL, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY,
                                   BLEND, CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, STATUS};
    foreach (addresses[k])
      if (addresses[k] == STATUS)
        expect_register(STATUS, 32'h0000_000F, 32'h0, what);
      else
        expect_register(addresses[k], 32'hFFFF_FFFF, register_default(addresses[k]), what);
    if (core_too) begin
      expect_register(STATUS, 32'hFFFF_FFFF, 32'h0000_0100, what);
      expect_register(GRID, 32'hFFFF_FFFF, 32'h0, what);
      expect_register(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, what);
      expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    end
  endtask

  // access rules of the register port, before the block is enabled
  task automatic check_register_port();
    logic [31:0] data;
    logic [1:0]  response;
    int          write_edge;
    int          read_edge;

    // unlisted offsets answer SLVERR, read 0 and change nothing
    u_registers.read_now(8'h38, 0, data, response);
    if (response != 2'b10 || data != 0)
      fail($sformatf("read of unlisted offset 38 gave %h with response %b", data, response));
    u_registers.write_offset(8'h38, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
    if (response != 2'b10)
      fail($sformatf("write of unlisted offset 38 gave response %b", response));
    u_registers.write_offset(GRID, 32'h77, 4'hF, 0, 0, response);
    if (response != 2'b00)
      fail($sformatf("write to read-only GRID gave response %b", response));
    expect_register(GRID, 32'hFFFF_FFFF, 32'h0, "write to read-only GRID");
    u_registers.write_offset(DROP_COUNT, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
    if (response != 2'b00)
      fail($sformatf("write to DROP_COUNT gave response %b", response));
    expect_register(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "write to DROP_COUNT");

    // byte strobes
    u_registers.write_offset(PENALTY, 32'hAABB_CCDD, 4'b0100, 0, 0, response);
    expect_register(PENALTY, 32'hFFFF_FFFF, 32'h10BB_0400, "write with one byte strobe");
    u_registers.write_offset(PENALTY, 32'hAABB_CCDD, 4'b0000, 0, 0, response);
    expect_register(PENALTY, 32'hFFFF_FFFF, 32'h10BB_0400, "write with no byte strobe");
    write_register(PENALTY, register_default(PENALTY));

    // address and data in different cycles, either first
    u_registers.write_offset(IRQ_ENABLE, 32'h5, 4'hF, 3, 0, response);
    if (response != 2'b00 || u_registers.data_edges <= u_registers.address_edges)
      fail($sformatf("write with the data three cycles after the address: handshakes at edges %0d and %0d, response %b",
                     u_registers.address_edges, u_registers.data_edges, response));
    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "write with the data late");
    u_registers.write_offset(IRQ_ENABLE, 32'hA, 4'hF, -2, 0, response);
    if (response != 2'b00 || u_registers.address_edges <= u_registers.data_edges)
      fail($sformatf("write with the address two cycles after the data: handshakes at edges %0d and %0d, response %b",
                     u_registers.address_edges, u_registers.data_edges, response));
    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hA, "write with the address late");

    // a read that completes with or before a write returns the old value
    u_registers.write_and_read(IRQ_ENABLE, 32'h3, data, write_edge, read_edge);
    if (read_edge <= write_edge && data != 32'hA)
      fail($sformatf("read with a write at edge %0d/%0d returned %h, not the old value A",
                     read_edge, write_edge, data));
    if (read_edge > write_edge && data != 32'h3)
      fail($sformatf("read after a write at edge %0d/%0d returned %h, not the new value 3",
                     read_edge, write_edge, data));
    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "write and read together");
    write_register(IRQ_ENABLE, 32'h0);
    note($sformatf("register port rules checked (read edge %0d, write edge %0d together)",
                   read_edge, write_edge));
  endtask

  // interrupt level against STATUS and IRQ_ENABLE, on a quiet block
  task automatic check_interrupt(input string what);
    logic [31:0] status;
    logic [31:0] enable;
    read_register(IRQ_ENABLE, enable);
    read_register(STATUS, status);
    repeat (4) @(posedge cfg_clk);
    if (cfg_irq !== |(status[3:0] & enable[3:0]))
      fail($sformatf("%s: cfg_irq is %b with STATUS %h and IRQ_ENABLE %h", what, cfg_irq, status, enable));
  endtask

  // ------------------------------------------------------------------
  // Resets and lane clocks

  task automatic setup_lanes(input realtime lane_period);
    u_source_0.period = lane_period;
    u_source_1.period = lane_period;
    u_source_2.period = lane_period;
    u_source_3.period = lane_period;
    u_source_0.phase = 0.13 * lane_period;
    u_source_1.phase = 0.41 * lane_period;
    u_source_2.phase = 0.67 * lane_period;
    u_source_3.phase = 0.89 * lane_period;

    // data changes 0.3 to 1.125 ns after each rising edge
    u_source_0.launch = 0.30 * core_period;
    u_source_1.launch = 0.55 * core_period;
    u_source_2.launch = 0.85 * core_period;
    u_source_3.launch = 1.10 * core_period;
    u_source_0.enabled = 1;
    u_source_1.enabled = 1;
    u_source_2.enabled = 1;
    u_source_3.enabled = 1;
    lane_period_used = lane_period;
  endtask

  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    memory_reset_n = 0;
    clocks_on = 1;
    repeat (20) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1;
    memory_reset_n = 1;
    #(0.4 * core_period);
    cfg_rst_n = 1;
    mark_lanes_idle();
    repeat (10) @(posedge core_clk);
    reset_written();
    note("resets released");
  endtask

  // assert a reset between clock edges
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.35 * core_period);
    core_rst_n = 0;
    discard_pending();
    clear_sinks();
  endtask

  task automatic clear_sinks();
    u_sink_0.clear();
    u_sink_1.clear();
    u_sink_2.clear();
    u_sink_3.clear();
  endtask

  // count the idle gap before the next row from now
  task automatic mark_lanes_idle();
    u_source_0.last_end = $realtime;
    u_source_1.last_end = $realtime;
    u_source_2.last_end = $realtime;
    u_source_3.last_end = $realtime;
  endtask

  // ------------------------------------------------------------------
  // Input tiles

  realtime lane_period_used = 2.5;
  realtime tile_spacing = 128.0;
  int      row_gap_cycles = 1024;
  int      pushed [4] = '{0, 0, 0, 0};
  int      next_serial = 0;
  int      serial = -1;
  int      restart_serial = 0;
  int      restart_index = 0;
  int      read_serial_limit = 32'h7FFF_FFFF;

  // how an output tile is checked
  localparam int COMPARE_INPUT = 0;
  localparam int COMPARE_MODEL = 1;
  localparam int COMPARE_INTACT = 2;
  localparam int COMPARE_DISCARDED = 3;
  localparam int COMPARE_POSITION = 4;

  int      compare_expected = COMPARE_INPUT;

  // deliberate faults in the input
  int          gapless_tile = -1;
  int          shift_lane = -1;
  int          shift_tile = -1;
  int          corrupt_lane = -1;
  int          corrupt_tile = -1;
  logic [31:0] corrupt_xor = '0;
  int          optional_first = -1;
  int          optional_last = -1;
  int          absent_first = -1;
  int          absent_last = -1;

  // tiles sent, in order, matched against the output
  logic [20:0] sent_position [$];
  int          sent_serial [$];
  int          sent_frame [$];
  int          sent_input [$];
  int          sent_rule [$];
  int          sent_compare [$];
  bit          sent_seen [$];
  int          match_index = 0;

  localparam int MUST_APPEAR = 0;
  localparam int MAY_MISS = 1;
  localparam int MUST_MISS = 2;

  function automatic logic [319:0] lane_words(input logic [1279:0] pixels, input int lane);
    logic [319:0] words;
    int           row;
    int           k;
    for (int word = 0; word < 32; word++) begin
      row = 2 * lane + (word / 8) % 2;
      k = 64 * (word / 16) + 8 * row + word % 8;
      words[10 * word +: 10] = pixels[10 * k +: 10];
    end
    return words;
  endfunction

  task automatic push_lane(input int lane, input logic [31:0] header, input logic [319:0] words,
                           input realtime start);
    case (lane)
      0: u_source_0.push(header, words, start);
      1: u_source_1.push(header, words, start);
      2: u_source_2.push(header, words, start);
      default: u_source_3.push(header, words, start);
    endcase
    pushed[lane]++;
  endtask

  function automatic realtime lanes_end();
    realtime latest;
    latest = u_source_0.last_end;
    if (u_source_1.last_end > latest) latest = u_source_1.last_end;
    if (u_source_2.last_end > latest) latest = u_source_2.last_end;
    if (u_source_3.last_end > latest) latest = u_source_3.last_end;
    return latest;
  endfunction

  function automatic bit lanes_idle();
    return u_source_0.sent == pushed[0] && u_source_1.sent == pushed[1]
           && u_source_2.sent == pushed[2] && u_source_3.sent == pushed[3];
  endfunction

  task automatic wait_lanes_idle();
    while (!lanes_idle())
      #(4.0 * core_period);
  endtask

  // wait until lane 0 has sent a number of lane tiles
  task automatic wait_sent(input int count);
    while (u_source_0.sent < count)
      #(4.0 * core_period);
  endtask

  task automatic flush_lanes();
    u_source_0.flush_now();
    u_source_1.flush_now();
    u_source_2.flush_now();
    u_source_3.flush_now();
    pushed[0] = u_source_0.sent;
    pushed[1] = u_source_1.sent;
    pushed[2] = u_source_2.sent;
    pushed[3] = u_source_3.sent;
  endtask

  // the frame being processed changes once the last tile of a frame is in
  task automatic frame_finished(input int new_serial);
    // the counts are taken when the fork starts, not when its process runs
    fork
      automatic int next = new_serial;
      automatic int target_0 = pushed[0];
      automatic int target_1 = pushed[1];
      automatic int target_2 = pushed[2];
      automatic int target_3 = pushed[3];
      begin
        while (!(u_source_0.sent >= target_0 && u_source_1.sent >= target_1
                 && u_source_2.sent >= target_2 && u_source_3.sent >= target_3))
          #(4.0 * core_period);
        if (u_memory.read_serial < next && next <= read_serial_limit)
          u_memory.read_serial = next;
      end
    join_none
  endtask

  // start a run of frames after enable or reset
  task automatic restart_frames();
    restart_serial = next_serial;
    restart_index = sent_position.size();
    u_memory.restart_serial = next_serial;
    u_memory.read_serial = next_serial;
    u_memory.add_epoch(next_serial, register_written[REF_BASE[5:2]], register_written[VEC_BASE[5:2]],
                       register_written[FRAME_ROWS[5:2]] & 32'h3FF);
  endtask

  // send input tiles first to last; a spacing of 0 sends them back to back
  task automatic send_tiles(input int first, input int last);
    logic [31:0]   header;
    logic [1279:0] pixels;
    logic [31:0]   lane_header;
    logic [1279:0] lane_pixels;
    realtime       row_start;
    realtime       spacing;
    int            in_row;
    int            rule;
    int            compare;
    spacing = (tile_spacing > 0.0) ? tile_spacing : 32.0 * lane_period_used;
    row_start = $realtime;
    in_row = 0;
    for (int index = first; index <= last; index++) begin
      header = input_tiles[index][1311:1280];
      pixels = input_tiles[index][1279:0];

      // new frame
      if (header[1]) begin
        serial = next_serial;
        next_serial++;
      end

      // row start after the idle gap, unless this test omits it
      if (header[2] && index != gapless_tile) begin
        wait_lanes_idle();
        row_start = lanes_end() + row_gap_cycles * core_period;
        if (row_start < $realtime)
          row_start = $realtime;
        in_row = 0;
        if (header[10:3] == 0 && header[20:11] == 0)
          note($sformatf("frame %0d starts (input tile %0d)", serial - restart_serial, index));
        else if (header[10:3] == 0 && header[20:11] % 60 == 0)
          note($sformatf("frame %0d block row %0d starts (input tile %0d)", serial - restart_serial,
                         header[20:11], index));
      end

      for (int lane = 0; lane < 4; lane++) begin
        lane_header = header;
        lane_pixels = pixels;
        if (lane == corrupt_lane && index == corrupt_tile)
          lane_header = header ^ corrupt_xor;
        if (lane == shift_lane && index >= shift_tile) begin
          if (index + 1 <= last && !input_tiles[index + 1][1282]) begin
            lane_header = input_tiles[index + 1][1311:1280];
            lane_pixels = input_tiles[index + 1][1279:0];
          end
          else
            continue;
        end
        push_lane(lane, lane_header, lane_words(lane_pixels, lane), row_start + in_row * spacing);
      end
      if (shift_lane >= 0 && index >= shift_tile && header[10:3] == 239)
        shift_lane = -1;

      rule = MUST_APPEAR;
      if (index >= optional_first && index <= optional_last)
        rule = MAY_MISS;
      if (index >= absent_first && index <= absent_last)
        rule = MUST_MISS;

      compare = compare_expected;
      if (compare_expected != COMPARE_INPUT && compare_expected != COMPARE_POSITION && !model_output[index]) begin
        rule = MUST_MISS;
        compare = COMPARE_DISCARDED;
      end
      sent_position.push_back(header[20:0]);
      sent_serial.push_back(serial);
      sent_frame.push_back(serial - restart_serial);
      sent_input.push_back(index);
      sent_rule.push_back(rule);
      sent_compare.push_back(compare);
      sent_seen.push_back(0);
      in_row++;
      if (index + 1 >= tile_count || input_tiles[index + 1][1281])
        frame_finished(serial + 1);
    end
  endtask

  // tiles in flight when the core is reset never come out
  task automatic discard_pending();
    for (int k = match_index; k < sent_rule.size(); k++)
      sent_rule[k] = MAY_MISS;
    match_index = sent_rule.size();
  endtask

  // index of the first tile of a frame and block row in the loaded tiles
  function automatic int tile_index(input int frame, input int row, input int column);
    int frames_seen;
    frames_seen = -1;
    for (int index = 0; index < tile_count; index++) begin
      if (input_tiles[index][1281])
        frames_seen++;
      if (frames_seen == frame && input_tiles[index][1300:1291] == row
          && input_tiles[index][1290:1283] == column)
        return index;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Output tiles

  int      outputs_seen = 0;
  int      missing_seen = 0;
  int      after_drop_checked = 0;
  int      compared = 0;
  int      mismatches = 0;
  bit      check_history = 1;
  int      match_span = 2000;
  bit      match_pixels = 0;
  bit      match_kept = 0;

  // With blending and deblocking on, an output tile of a synthetic picture
  // keeps most samples of its input: a sample blends only when its history
  // lies within 35 codes, and an edge is filtered only across a step below
  // BETA. Half the samples tell the frame apart.
  localparam int KEPT_LEAST = 64;
  int      fewest_kept = 128;
  int      compared_in [int];

  // The model's output holds for a tile only while every tile that it takes
  // into account came out: those since the enable, or with intact_frames set,
  // those of its own frame and of that many frames before.
  int      intact_frames = 0;
  int      last_gap = -1;

  // one output tile kept for a closer look
  int          watch_input = -1;
  int          watch_serial = -1;
  bit          watch_seen = 0;
  logic [43:0] watch_payload;
  logic [1279:0] watch_pixels;

  function automatic int intact_start(input int index);
    int start;
    if (intact_frames == 0)
      return restart_index;
    start = index;
    while (start > 0 && sent_serial[start - 1] >= sent_serial[index] - intact_frames)
      start--;
    return start;
  endfunction

  // a tile that went missing where the model has an output for it
  task automatic note_gap(input int index);
    if (sent_compare[index] != COMPARE_DISCARDED)
      last_gap = index;
  endtask

  realtime row_first [int];
  realtime row_last [int];
  int      row_count [int];

  task automatic report_mismatch(input int index, input int frame, input logic [20:0] position,
                                 input logic [43:0] payload, input logic [1279:0] pixels,
                                 input logic [43:0] expected_payload,
                                 input logic [1279:0] expected_pixels, input string source);
    int     wrong;
    int     first;
    string  where;
    wrong = 0;
    first = -1;
    for (int k = 0; k < 128; k++)
      if (pixels[10 * k +: 10] !== expected_pixels[10 * k +: 10]) begin
        wrong++;
        if (first < 0)
          first = k;
      end
    mismatches++;
    if (mismatches > 8)
      return;
    where = $sformatf("tile %0d (column %0d, row %0d, frame %0d)", index, position[10:3],
                      position[20:11], frame);
    if (payload !== expected_payload)
      fail($sformatf("%s: payload dx %0d dy %0d SAD %0d winner %0d history %b, %s dx %0d dy %0d SAD %0d winner %0d history %b",
                     where, $signed(payload[7:0]), $signed(payload[12:8]), payload[28:13],
                     payload[31:29], payload[32], source, $signed(expected_payload[7:0]),
                     $signed(expected_payload[12:8]), expected_payload[28:13],
                     expected_payload[31:29], expected_payload[32]));
    if (wrong > 0)
      fail($sformatf("%s: %0d samples differ, first %s row %0d column %0d is %0d, %s %0d",
                     where, wrong, (first < 64) ? "luma" : "chroma", (first % 64) / 8, first % 8,
                     pixels[10 * first +: 10], source, expected_pixels[10 * first +: 10]));
  endtask

  // output samples equal to those of a tile sent
  function automatic int kept_samples(input int index, input logic [1279:0] pixels);
    logic [1279:0] sent;
    int            kept;
    sent = input_tiles[sent_input[index]][1279:0];
    kept = 0;
    for (int k = 0; k < 128; k++)
      if (pixels[10 * k +: 10] === sent[10 * k +: 10])
        kept++;
    return kept;
  endfunction

  // frame of a blended tile by its samples, and the payload of the first frame
  task automatic check_kept(input int index, input logic [20:0] position, input logic [43:0] payload,
                            input logic [1279:0] pixels);
    int kept;
    kept = kept_samples(index, pixels);
    if (kept < fewest_kept)
      fewest_kept = kept;
    if (kept < KEPT_LEAST)
      fail($sformatf("tile at column %0d row %0d of frame %0d keeps %0d of its 128 input samples, fewer than %0d, so it is not that frame's tile",
                     position[10:3], position[20:11], sent_frame[index], kept, KEPT_LEAST));
    if (check_history && payload[32] !== (sent_frame[index] > 0))
      fail($sformatf("history bit %b for tile column %0d row %0d of frame %0d", payload[32],
                     position[10:3], position[20:11], sent_frame[index]));
    if (sent_frame[index] == 0 && payload[31:0] !== 0)
      fail($sformatf("tile column %0d row %0d of the first frame has payload %h, not zero",
                     position[10:3], position[20:11], payload));
  endtask

  // match one output tile to the tiles sent, check it and store it
  task automatic take_output(input logic [20:0] position, input logic [43:0] payload,
                             input logic [1279:0] pixels, input realtime start);
    int            found;
    int            serial_number;
    int            input_index;
    int            row;
    int            column;
    int            key;
    logic [1347:0] expected;
    logic [31:0]   penalty;
    logic [12:0]   vector;
    bit            untested;
    outputs_seen++;
    row = position[20:11];
    column = position[10:3];

    // find the tile in the sent order; the ones passed over are missing
    // With match_pixels set, output samples equal input samples, which tells frames of one position apart.
    // With match_kept set, a blended tile tells them apart by the input samples it keeps.
    found = -1;
    for (int k = match_index; k < sent_position.size() && k < match_index + match_span; k++)
      if (sent_position[k] == position && sent_rule[k] != MUST_MISS
          && (!match_pixels || input_tiles[sent_input[k]][1279:0] === pixels)
          && (!match_kept || kept_samples(k, pixels) >= KEPT_LEAST)) begin
        found = k;
        break;
      end
    if (found < 0)
      for (int k = match_index; k < sent_position.size() && k < match_index + match_span; k++)
        if (sent_position[k] == position && (!match_pixels || input_tiles[sent_input[k]][1279:0] === pixels)
            && (!match_kept || kept_samples(k, pixels) >= KEPT_LEAST)) begin
          found = k;
          break;
        end
    if (found < 0) begin
      fail($sformatf("output tile at column %0d row %0d (header %h) is not the next tile sent",
                     column, row, position));
      return;
    end
    // A dropped tile's vector is (0, 0), so the next tile's left candidate
    // repeats the zero candidate at a penalty no lower, and can never win.
    penalty = register_written[PENALTY[5:2]];
    if (found > match_index && sent_serial[found - 1] == sent_serial[found]
        && sent_position[found - 1][20:11] == row && sent_position[found - 1][10:3] == column - 1
        && payload[32] === 1'b1 && penalty[15:8] >= penalty[7:0]) begin
      after_drop_checked++;
      if (payload[31:29] == 3'd6)
        fail($sformatf("tile at column %0d row %0d won with its left candidate (%0d, %0d) after a dropped tile",
                       column, row, $signed(payload[7:0]), $signed(payload[12:8])));
    end
    for (int k = match_index; k < found; k++) begin
      missing_seen++;
      note_gap(k);
      if (sent_rule[k] == MUST_APPEAR)
        fail($sformatf("tile at column %0d row %0d of frame %0d is missing from the output",
                       sent_position[k][10:3], sent_position[k][20:11], sent_frame[k]));
      u_memory.store_tile(sent_serial[k], sent_position[k][20:11], sent_position[k][10:3], '0, '0, 1);
    end
    match_index = found + 1;
    sent_seen[found] = 1;
    serial_number = sent_serial[found];
    input_index = sent_input[found];
    if (sent_rule[found] == MUST_MISS)
      fail($sformatf("tile at column %0d row %0d of frame %0d should have been discarded",
                     column, row, sent_frame[found]));

    // payload bits 43:33 are zero and the vector lies in range
    if (payload[43:33] != 0)
      fail($sformatf("payload bits 43:33 of tile column %0d row %0d are %h", column, row, payload[43:33]));
    if ($signed(payload[7:0]) < -72 || $signed(payload[7:0]) > 72
        || $signed(payload[12:8]) < -12 || $signed(payload[12:8]) > 12)
      fail($sformatf("vector (%0d, %0d) of tile column %0d row %0d is out of range",
                     $signed(payload[7:0]), $signed(payload[12:8]), column, row));

    if (input_index == watch_input && serial_number == watch_serial) begin
      watch_seen = 1;
      watch_payload = payload;
      watch_pixels = pixels;
    end

    // content, against the model unless it has no output for the tile or rests on one that did not come out
    untested = sent_compare[found] == COMPARE_DISCARDED
               || (sent_compare[found] == COMPARE_INTACT && last_gap >= intact_start(found));
    if (sent_compare[found] == COMPARE_POSITION)
      check_kept(found, position, payload, pixels);
    else if (sent_compare[found] != COMPARE_INPUT && !untested) begin
      expected = expected_tiles[input_index];
      compared++;
      if (compared_in.exists(serial_number))
        compared_in[serial_number]++;
      else
        compared_in[serial_number] = 1;
      if (expected[1300:1280] !== position)
        fail($sformatf("output %0d at header %h where the expected tile has %h", input_index,
                       position, expected[1300:1280]));
      else if (expected[1344:1301] !== payload || expected[1279:0] !== pixels)
        report_mismatch(input_index, sent_frame[found], position, payload, pixels, expected[1344:1301],
                        expected[1279:0], "expected");
    end
    else if (sent_compare[found] == COMPARE_INPUT) begin
      if (pixels !== input_tiles[input_index][1279:0])
        report_mismatch(input_index, sent_frame[found], position, payload, pixels, payload,
                        input_tiles[input_index][1279:0], "input");
      if (check_history && payload[32] !== (sent_frame[found] > 0))
        fail($sformatf("history bit %b for tile column %0d row %0d of frame %0d", payload[32],
                       column, row, sent_frame[found]));
      if (sent_frame[found] == 0 && payload[31:0] !== 0)
        fail($sformatf("tile column %0d row %0d of the first frame has payload %h, not zero",
                       column, row, payload));
    end

    // block row 0 after the prepared vectors matches them exactly
    if (prepared_serial >= 0 && serial_number == prepared_serial + 1 && row == 0) begin
      prepared_checked++;
      if (payload[12:0] !== prepared_vector(column) || payload[28:13] !== 16'd0)
        fail($sformatf("tile at column %0d row 0 has vector (%0d, %0d) and SAD %0d, not the prepared (%0d, 12) and 0",
                       column, $signed(payload[7:0]), $signed(payload[12:8]), payload[28:13],
                       prepared_dx(column)));
    end

    // frame writer, with prepared vectors for one block row
    vector = payload[12:0];
    if (serial_number == prepared_serial && row == 1)
      vector = prepared_vector(column);
    u_memory.store_tile(serial_number, row, column, pixels, vector, 0);
    u_memory.output_serial = serial_number;
    u_memory.output_row = row;
    u_memory.output_column = column;

    // output rate per block row
    key = 1024 * serial_number + row;
    if (!row_count.exists(key)) begin
      row_first[key] = start;
      row_count[key] = 0;
    end
    row_last[key] = start;
    row_count[key]++;
  endtask

  // join the four lane tiles of each output tile
  initial begin
    logic [31:0]   headers [4];
    logic [319:0]  words [4];
    realtime       starts [4];
    logic [43:0]   payload;
    logic [1279:0] pixels;
    int            row;
    int            k;
    forever begin
      while (u_sink_0.queued == 0 && u_sink_1.queued == 0 && u_sink_2.queued == 0
             && u_sink_3.queued == 0)
        #(8.0 * core_period);
      if (u_sink_0.queued == 0 || u_sink_1.queued == 0 || u_sink_2.queued == 0 || u_sink_3.queued == 0)
        #(6.0 * core_period);
      if (u_sink_0.queued == 0 || u_sink_1.queued == 0 || u_sink_2.queued == 0 || u_sink_3.queued == 0) begin
        if (u_sink_0.queued + u_sink_1.queued + u_sink_2.queued + u_sink_3.queued > 0)
          fail($sformatf("output lanes out of step (%0d, %0d, %0d, %0d lane tiles)",
                         u_sink_0.queued, u_sink_1.queued, u_sink_2.queued, u_sink_3.queued));
        clear_sinks();
        continue;
      end
      u_sink_0.pop(headers[0], words[0], starts[0]);
      u_sink_1.pop(headers[1], words[1], starts[1]);
      u_sink_2.pop(headers[2], words[2], starts[2]);
      u_sink_3.pop(headers[3], words[3], starts[3]);

      // the four lane tiles leave together with equal positions
      for (int lane = 1; lane < 4; lane++) begin
        if (starts[lane] != starts[0])
          fail($sformatf("lane %0d tile started at %0.3f ns, lane 0 at %0.3f ns", lane,
                         starts[lane], starts[0]));
        if (headers[lane][20:0] !== headers[0][20:0])
          fail($sformatf("lane %0d header bits 20:0 are %h, lane 0 has %h", lane,
                         headers[lane][20:0], headers[0][20:0]));
      end
      if (headers[0][0] !== 1'b1)
        fail("output header without start mark");

      // payload and pixels from the word order of each lane
      for (int lane = 0; lane < 4; lane++) begin
        payload[11 * lane +: 11] = headers[lane][31:21];
        for (int word = 0; word < 32; word++) begin
          row = 2 * lane + (word / 8) % 2;
          k = 64 * (word / 16) + 8 * row + word % 8;
          pixels[10 * k +: 10] = words[lane][10 * word +: 10];
        end
      end
      take_output(headers[0][20:0], payload, pixels, starts[0]);
    end
  end

  // wait until every tile that must appear has come out and the output is quiet
  task automatic drain(input realtime limit);
    realtime limit_time;
    int      seen;
    int      k;
    wait_lanes_idle();
    limit_time = $realtime + limit;
    while ($realtime < limit_time) begin
      k = sent_rule.size() - 1;
      while (k >= match_index && sent_rule[k] != MUST_APPEAR)
        k--;
      if (k < match_index)
        break;
      #(100.0 * core_period);
    end
    seen = -1;
    while (seen != outputs_seen && $realtime < limit_time) begin
      seen = outputs_seen;
      #(1000.0 * core_period);
    end
    for (k = match_index; k < sent_rule.size(); k++)
      if (sent_rule[k] == MUST_APPEAR) begin
        fail($sformatf("tile at column %0d row %0d of frame %0d never came out (%0d tiles outstanding)",
                       sent_position[k][10:3], sent_position[k][20:11], sent_frame[k],
                       sent_rule.size() - k));
        break;
      end
  endtask

  // worst mean distance between output tiles over complete block rows
  function automatic real worst_row_cycles(input int from_serial);
    real worst;
    real mean;
    worst = 0.0;
    foreach (row_count[key])
      if (key / 1024 >= from_serial && row_count[key] == 240) begin
        mean = (row_last[key] - row_first[key]) / (239.0 * core_period);
        if (mean > worst)
          worst = mean;
      end
    return worst;
  endfunction

  // print the mean distance between output tiles of every complete block row
  task automatic report_rows(input int from_serial);
    real mean;
    real worst;
    int  worst_key;
    worst = 0.0;
    worst_key = -1;
    foreach (row_count[key])
      if (key / 1024 >= from_serial && row_count[key] == 240) begin
        mean = (row_last[key] - row_first[key]) / (239.0 * core_period);
        $display("ROW frame %0d block row %0d: %0.3f core_clk cycles a tile", key / 1024 - from_serial,
                 key % 1024, mean);
        if (mean > worst) begin
          worst = mean;
          worst_key = key;
        end
      end
    if (worst_key >= 0)
      note($sformatf("worst block row: frame %0d block row %0d, %0.3f core_clk cycles a tile",
                     worst_key / 1024 - from_serial, worst_key % 1024, worst));
  endtask

  function automatic int complete_rows(input int from_serial);
    int rows;
    rows = 0;
    foreach (row_count[key])
      if (key / 1024 >= from_serial && row_count[key] == 240)
        rows++;
    return rows;
  endfunction

  // ------------------------------------------------------------------
  // Common steps of the tests

  // write a case's registers, the interrupt enables, then CTRL with enable
  task automatic configure(input logic [3:0] interrupts);
    logic [7:0]  address;
    logic [31:0] data;
    for (int k = 0; k < config_count; k++) begin
      address = config_writes[k][39:32];
      data = config_writes[k][31:0];
      if (address != CTRL)
        write_register(address, data);
      else
        register_written[0] = data;
    end
    write_register(IRQ_ENABLE, {28'h0, interrupts});
    restart_frames();
    write_register(CTRL, register_written[0] | 32'h1);
    note($sformatf("block enabled, CTRL %h", register_written[0] | 32'h1));
  endtask

  // write update.hex while a frame is being received
  task automatic write_updates();
    int          first;
    logic [7:0]  address;
    logic [31:0] data;
    first = tile_index(update_frame, 0, 0);
    if (first < 0) begin
      fail("update frame not in the case");
      return;
    end
    wait_sent(first + 8);
    for (int k = 0; k < update_count; k++) begin
      address = update_writes[k][39:32];
      data = update_writes[k][31:0];
      write_register(address, data);
    end
    for (int k = 0; k < update_count; k++) begin
      address = update_writes[k][39:32];
      data = update_writes[k][31:0];
      expect_register(address, register_mask(address), data, "update read back");
    end
    u_memory.add_epoch(restart_serial + update_frame + 1, register_written[REF_BASE[5:2]],
                       register_written[VEC_BASE[5:2]], register_written[FRAME_ROWS[5:2]] & 32'h3FF);
    note($sformatf("%0d register updates written during frame %0d", update_count, update_frame));
  endtask

  // status after a clean run of a case; a frame count below 0 is not checked
  task automatic check_case_end(input int frames, input int counted);
    logic [31:0] status;
    repeat (1500) @(posedge core_clk);
    read_register(STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS overflow set in a run without overflow");
    if (status[1] !== 1'b0)
      fail("STATUS AXI error set");
    if (status[2] !== 1'b0)
      fail("STATUS framing error set in a run without framing faults");
    if (status[3] !== 1'b1)
      fail("STATUS frame done not set");
    if (status[8] !== 1'b1)
      fail("STATUS fetch idle clear with no burst outstanding");
    if (status[9] !== (frames > 0))
      fail($sformatf("STATUS history valid is %b after %0d frames", status[9], frames));
    if (status[10] !== 1'b1)
      fail("STATUS running clear while enabled");
    if (counted >= 0)
      expect_register(FRAME_COUNT, 32'h0000_FFFF, counted, "frames completed since enable");

    // frame done raises the interrupt until it is cleared
    check_interrupt("frame done");
    write_register(STATUS, 32'h0000_0008);
    expect_register(STATUS, 32'h0000_0008, 32'h0, "frame done after write 1 to clear");
    check_interrupt("frame done cleared");
  endtask

  task automatic print_summary();
    note($sformatf("%0d tiles compared with the model, %0d mismatches, %0d unwritten reads, %0d beats held for the frame writer",
                   compared, mismatches, u_memory.unwritten_reads, u_memory.late_beats));
  endtask

  // tiles sent from one input index to another that never came out
  function automatic int count_missing(input int first, input int last);
    int count;
    count = 0;
    for (int k = 0; k < sent_input.size(); k++)
      if (sent_input[k] >= first && sent_input[k] <= last && sent_rule[k] != MUST_MISS && !sent_seen[k])
        count++;
    return count;
  endfunction

  function automatic bit was_missing(input int index);
    for (int k = sent_input.size() - 1; k >= 0; k--)
      if (sent_input[k] == index)
        return !sent_seen[k];
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Register steps of the event cases

  localparam int MAX_STEPS = 64;
  localparam int DROP_WINDOWS = 4;

  logic [87:0] event_steps [0:MAX_STEPS-1];
  int          step_index = 0;
  int          window_first [DROP_WINDOWS];
  int          window_last [DROP_WINDOWS];
  string       event_folder = "tests/events";

  task automatic load_steps(input string name);
    string path;
    path = {event_folder, "/", name, "/steps.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("event case %s is missing from %s", name, event_folder));
      finish_test();
    end
    foreach (event_steps[k])
      event_steps[k] = '0;
    $readmemh(path, event_steps);
    step_index = 0;
    foreach (window_first[w]) begin
      window_first[w] = -1;
      window_last[w] = -1;
    end
  endtask

  // The model cannot tell which tiles an overflow drops, so the bench adds
  // the tiles that it saw go missing in the windows that the step names.
  task automatic step_value(input logic [87:0] step, output logic [31:0] value);
    int observed;
    observed = 0;
    for (int w = 0; w < DROP_WINDOWS; w++)
      if (step[w]) begin
        if (window_first[w] < 0)
          fail($sformatf("step %0d counts drop window %0d, which the test does not set", step_index - 1, w));
        observed += count_missing(window_first[w], window_last[w]);
      end
    value = step[35:4] + 32'(observed);
  endtask

  function automatic logic [3:0] step_kind(input int index);
    return (index < MAX_STEPS) ? event_steps[index][87:84] : 4'h0;
  endfunction

  task automatic take_step(output logic [87:0] step, input string what);
    if (step_kind(step_index) != 4'h1 && step_kind(step_index) != 4'h2) begin
      fail($sformatf("%s: step %0d is missing from the event case", what, step_index));
      finish_test();
    end
    step = event_steps[step_index];
    step_index++;
  endtask

  // make the next step's access, then read the register back
  task automatic run_step(input string what);
    logic [87:0] step;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    take_step(step, what);
    if (step[87:84] == 4'h1) begin
      u_registers.write_offset(step[83:76], step[71:40], step[75:72], 0, 0, response);
      if (response !== step[37:36])
        fail($sformatf("%s: step %0d, write of %h with strobes %b to offset %h answered %b, the model %b",
                       what, step_index - 1, step[71:40], step[75:72], step[83:76], response, step[37:36]));
    end
    read_register(step[83:76], data);
    step_value(step, expected);
    if (data !== expected)
      fail($sformatf("%s: step %0d, offset %h reads %h, the model gives %h", what, step_index - 1,
                     step[83:76], data, expected));
    else if (step[83:76] == DROP_COUNT)
      note($sformatf("%s: DROP_COUNT %0d losses, %0d drops as the model", what, data[31:16], data[15:0]));
  endtask

  // compare a read that the test made itself with the next step
  task automatic check_step(input logic [31:0] data, input string what);
    logic [87:0] step;
    logic [31:0] expected;
    take_step(step, what);
    step_value(step, expected);
    if (step[87:84] != 4'h2)
      fail($sformatf("%s: step %0d of the event case is not a read", what, step_index - 1));
    else if (data !== expected)
      fail($sformatf("%s: step %0d, offset %h reads %h, the model gives %h", what, step_index - 1,
                     step[83:76], data, expected));
  endtask

  // every step of the case must have been made
  task automatic end_steps();
    if (step_kind(step_index) != 4'hF)
      fail($sformatf("the test made %0d steps, and the event case holds more or lacks its end", step_index));
  endtask

  // registers of the synthetic tests: one block row a frame, blending and deblocking off
  task automatic configure_synthetic(input logic [3:0] interrupts);
    write_register(FRAME_ROWS, 32'd1);
    write_register(VEC_BASE, 32'h0010_0000);
    register_written[0] = 32'h0;
    configure(interrupts);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // sustained traffic at the rated lane clocks
  task automatic test_workload();
    real figure;
    load_case("workload");
    set_watchdog(tile_count * 140.0 + 60000.0);
    configure(4'b1000);
    compare_expected = COMPARE_MODEL;
    send_tiles(0, tile_count - 1);
    drain(20000.0 * core_period);
    print_summary();
    check_case_end(case_frames, case_frames);
    figure = worst_row_cycles(restart_serial);
    if (complete_rows(restart_serial) == 0)
      fail("no complete block row for the figure");
    $display("FIGURE tile_cycles %0.1f", figure);
    if (figure > 128.05)
      fail($sformatf("%0.1f core_clk cycles between output tiles, more than 128", figure));
  endtask

  // full input rate with long read latency
  task automatic test_capacity(input string name);
    real figure;
    load_case(name);
    set_watchdog(tile_count * 80.0 + 60000.0);
    u_memory.latency = 150;
    u_memory.burst_on = 16;
    u_memory.burst_off = 8;
    configure(4'b0001);
    compare_expected = COMPARE_MODEL;
    send_tiles(0, tile_count - 1);
    drain(20000.0 * core_period);
    print_summary();
    check_case_end(case_frames, case_frames);
    report_rows(restart_serial);
    figure = worst_row_cycles(restart_serial);
    if (complete_rows(restart_serial) == 0)
      fail("no complete block row for the figure");
    $display("FIGURE %s_tile_cycles %0.3f", name, figure);

    // Output tiles start on tx_clk edges, so a row that loses one edge pair reads 64.008.
    if (figure > 64.001)
      fail($sformatf("%0.3f core_clk cycles between output tiles, more than 64", figure));
  endtask

  // motion at and beyond the vector range
  task automatic test_motion();
    load_case("motion");
    set_watchdog(tile_count * 80.0 + 60000.0);
    u_memory.latency = 40;
    u_memory.latency_spread = 20;
    configure(4'b0000);
    compare_expected = COMPARE_MODEL;
    send_tiles(0, tile_count - 1);
    drain(20000.0 * core_period);
    print_summary();
    check_case_end(case_frames, case_frames);
  endtask

  // AXI rules, memory format, 4 KB splits, clamps and an error response
  task automatic test_axi();
    load_case("axi");
    set_watchdog(tile_count * 80.0 + 60000.0);
    u_memory.latency = 12;
    u_memory.latency_spread = 60;
    u_memory.ready_percent = 60;
    u_memory.gap_percent = 20;
    u_memory.error_beat = 700;
    configure(4'b0010);
    compare_expected = COMPARE_MODEL;
    fork
      send_tiles(0, tile_count - 1);
      begin
        while (u_memory.beats < 600)
          #(10.0 * core_period);
        expect_register(STATUS, 32'h0000_0002, 32'h0, "AXI error before the error response");
        while (u_memory.beats < 720)
          #(10.0 * core_period);
        expect_register(STATUS, 32'h0000_0002, 32'h2, "AXI error after the error response");
        repeat (4) @(posedge cfg_clk);
        if (cfg_irq !== 1'b1)
          fail("cfg_irq low with the AXI error enabled and set");
        write_register(STATUS, 32'h0000_0002);
        expect_register(STATUS, 32'h0000_0002, 32'h0, "AXI error after write 1 to clear");
        note("error response seen in STATUS and cleared");
      end
    join
    drain(20000.0 * core_period);
    print_summary();
    note($sformatf("%0d bursts, %0d split at 4 KB, %0d from line 0, %0d to the last line, %0d for vectors",
                   u_memory.bursts, u_memory.split_bursts, u_memory.top_bursts, u_memory.bottom_bursts,
                   u_memory.vector_bursts));
    if (u_memory.error_beats_sent != 1)
      fail("the error response was not sent");
    if (u_memory.split_bursts == 0)
      fail("no burst was split at a 4 KB boundary");
    if (u_memory.top_bursts == 0 || u_memory.bottom_bursts == 0)
      fail("no burst read the top or bottom frame line");
    check_case_end(case_frames, case_frames);
  endtask

  // mid-frame register writes take effect at the next frame boundary
  task automatic test_parameters();
    load_case("parameters");
    set_watchdog(tile_count * 80.0 + 60000.0);
    u_memory.latency = 30;
    configure(4'b0000);
    compare_expected = COMPARE_MODEL;
    fork
      send_tiles(0, tile_count - 1);
      if (update_count > 0)
        write_updates();
    join
    drain(20000.0 * core_period);
    print_summary();
    check_case_end(case_frames, case_frames);
  endtask

  // core reset alone in mid-traffic, with a lane clock stopped and bursts outstanding
  task automatic test_reset_core();
    int          stop_tile;
    logic [31:0] status;
    logic [1:0]  response;
    load_case("workload");
    set_watchdog(tile_count * 150.0 + 80000.0);
    u_memory.latency = 60;
    configure(4'b0000);
    compare_expected = COMPARE_MODEL;

    // frame 0 and the start of frame 1, then hold the read data so that bursts wait;
    // tiles of frame 1 may be dropped while the data is held
    stop_tile = tile_index(1, 0, 60);
    optional_first = tile_index(1, 0, 0);
    optional_last = stop_tile;
    fork
      send_tiles(0, stop_tile);
      begin
        wait_sent(stop_tile - 40);
        u_memory.stall = 1;
        for (int cycle = 0; cycle < 20000 && u_memory.outstanding == 0; cycle++)
          @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        read_register(STATUS, status);
        if (u_memory.outstanding == 0)
          fail("no burst outstanding for the fetch idle check");
        if (status[8] !== 1'b0)
          fail($sformatf("STATUS fetch idle set with %0d bursts outstanding", u_memory.outstanding));
        note($sformatf("fetch idle clear with %0d bursts outstanding", u_memory.outstanding));
      end
    join

    // stop lane 2's clock, then reset the core and the interconnect together
    u_source_2.running = 0;
    repeat (4) @(posedge core_clk);
    begin
      logic level;
      level = rx_clk_2;
      repeat (8) begin
        @(posedge core_clk);
        if (rx_clk_2 !== level)
          fail("lane 2's clock still runs");
      end
    end
    assert_core_reset();
    memory_reset_n = 0;
    note("core reset asserted in mid-traffic with lane 2's clock stopped");
    repeat (40) @(posedge core_clk);
    u_memory.stall = 0;
    memory_reset_n = 1;

    // release, then a register access and a lane tile in the first cycle
    flush_lanes();
    @(posedge cfg_clk);
    #(0.5 * core_period);
    core_rst_n = 1;
    for (int lane = 0; lane < 4; lane++)
      push_lane(lane, input_tiles[stop_tile + 1][1311:1280],
                lane_words(input_tiles[stop_tile + 1][1279:0], lane), $realtime);
    sent_position.push_back(input_tiles[stop_tile + 1][1300:1280]);
    sent_serial.push_back(serial);
    sent_frame.push_back(-1);
    sent_input.push_back(stop_tile + 1);
    sent_rule.push_back(MUST_MISS);
    sent_compare.push_back(COMPARE_INPUT);
    sent_seen.push_back(0);
    u_registers.read_now(STATUS, 1, status, response);
    if (response != 2'b00 || u_registers.address_edges != 1)
      fail($sformatf("register read right after the core reset took %0d edges, response %b",
                     u_registers.address_edges, response));
    if (status[9] !== 1'b0)
      fail("STATUS history valid still set after the core reset");
    repeat (20) @(posedge core_clk);
    u_source_2.running = 1;
    note("core reset released, lane 2's clock restarted");

    // clear what the stall left in STATUS, then run the case's first two frames again
    optional_first = -1;
    optional_last = -1;
    write_register(STATUS, 32'h0000_000F);
    wait_lanes_idle();
    restart_frames();
    send_tiles(0, tile_index(2, 0, 0) - 1);
    drain(20000.0 * core_period);
    print_summary();
    check_case_end(2, -1);
    scan_reset_hold();
  endtask

  // register file reset alone in mid-traffic
  task automatic test_reset_cfg();
    int          stop_tile;
    int          frame_end;
    logic [31:0] data;
    logic [1:0]  response;
    load_case("workload");
    set_watchdog(tile_count * 150.0 + 80000.0);
    u_memory.latency = 60;
    configure(4'b1111);
    compare_expected = COMPARE_MODEL;

    // the first frame in part, then reset the register file
    stop_tile = tile_index(0, 1, 60);
    frame_end = tile_index(1, 0, 0) - 1;
    fork
      send_tiles(0, frame_end);
      begin
        wait_sent(stop_tile);
        @(posedge cfg_clk);
        #(0.4 * core_period);
        cfg_rst_n = 0;
        note("register file reset asserted in mid-frame");
        repeat (6) @(posedge cfg_clk);
        #(0.5 * core_period);
        cfg_rst_n = 1;
        u_registers.read_now(CTRL, 1, data, response);
        if (response != 2'b00 || u_registers.address_edges > 3)
          fail($sformatf("register read right after the register reset took %0d edges, response %b",
                         u_registers.address_edges, response));
        if (data !== register_default(CTRL))
          fail($sformatf("CTRL reads %h after the register reset", data));
        check_defaults(0, "after the register reset");
        if (cfg_irq !== 1'b0)
          fail("cfg_irq high after the register reset");
        reset_written();

        // the core takes the default registers at the frame boundary
        u_memory.add_epoch(serial + 1, 32'h0, 32'h0, 540);
        note("register file reset released, defaults read back");
      end
    join

    // the frame in progress finishes, then the core stops and discards tiles
    drain(20000.0 * core_period);
    absent_first = frame_end + 1;
    absent_last = frame_end + 48;
    send_tiles(frame_end + 1, absent_last);
    wait_lanes_idle();
    repeat (2000) @(posedge core_clk);
    expect_register(STATUS, 32'h0000_0405, 32'h0, "stopped after the register reset");
    absent_first = -1;
    absent_last = -1;
    note("core stopped at the frame boundary and discarded the next tiles");

    // enable again and run the case's first frame
    configure(4'b0000);
    send_tiles(0, frame_end);
    drain(20000.0 * core_period);
    print_summary();
    expect_register(STATUS, 32'h0000_0405, 32'h0000_0400, "running again after the second enable");
  endtask

  // each reset asserted during a handshake of its port
  task automatic test_handshake_reset();
    logic [31:0] data;
    logic [1:0]  response;
    make_synthetic(4, 1);
    set_watchdog(tile_count * 80.0 + 80000.0);
    u_memory.latency = 30;
    configure_synthetic(4'b1000);

    // core reset with an address waiting for ARREADY
    u_memory.hold_arready = 1;
    send_tiles(0, 239);
    while (m_axi_arvalid !== 1'b1)
      @(posedge core_clk);
    repeat (3) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 0;
    u_memory.hold_arready = 0;
    discard_pending();
    clear_sinks();
    note("core reset asserted while ARVALID waits for ARREADY");
    repeat (4) @(posedge core_clk);
    memory_reset_n = 0;
    repeat (10) @(posedge core_clk);
    memory_reset_n = 1;
    #(0.4 * core_period);
    core_rst_n = 1;
    flush_lanes();
    for (int lane = 0; lane < 4; lane++)
      push_lane(lane, input_tiles[5][1311:1280], lane_words(input_tiles[5][1279:0], lane), $realtime);
    u_registers.read_now(STATUS, 1, data, response);
    if (response != 2'b00)
      fail("register read in the first cycle after the core reset");

    // core reset with read data moving
    wait_lanes_idle();
    restart_frames();
    send_tiles(240, 479);
    while (!(m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1))
      @(posedge core_clk);
    @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 0;
    discard_pending();
    clear_sinks();
    note("core reset asserted while read data moves");
    repeat (4) @(posedge core_clk);
    memory_reset_n = 0;
    repeat (10) @(posedge core_clk);
    memory_reset_n = 1;
    #(0.4 * core_period);
    core_rst_n = 1;
    flush_lanes();
    mark_lanes_idle();

    // the block comes back
    restart_frames();
    send_tiles(480, 959);
    drain(20000.0 * core_period);
    note("block back after both core resets");

    // register file reset during each handshake of the register port
    repeat (10) @(posedge cfg_clk);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with frame done enabled and set");
    cfg_reset_during("write address and data", 0);
    cfg_reset_during("write response", 1);
    cfg_reset_during("read address", 2);
    cfg_reset_during("read data", 3);
  endtask

  // drive one register handshake, reset the register file in mid-cycle, then access it at once
  task automatic cfg_reset_during(input string what, input int channel);
    logic [1:0] response;
    @(posedge cfg_clk);
    #(0.6 * core_period);
    case (channel)
      0: begin
        u_registers.awaddr = IRQ_ENABLE;
        u_registers.wdata = 32'h1;
        u_registers.wstrb = 4'hF;
        u_registers.awvalid = 1;
        u_registers.wvalid = 1;
        u_registers.bready = 1;
        #(0.2 * core_period);
      end
      1: begin
        u_registers.awaddr = IRQ_ENABLE;
        u_registers.wdata = 32'h1;
        u_registers.wstrb = 4'hF;
        u_registers.awvalid = 1;
        u_registers.wvalid = 1;
        u_registers.bready = 0;
        while (s_axil_bvalid !== 1'b1)
          @(posedge cfg_clk);
        #(0.2 * core_period);
        u_registers.awvalid = 0;
        u_registers.wvalid = 0;
        @(posedge cfg_clk);
        #(0.6 * core_period);
        u_registers.bready = 1;
      end
      2: begin
        u_registers.araddr = IRQ_ENABLE;
        u_registers.arvalid = 1;
        u_registers.rready = 1;
        #(0.2 * core_period);
      end
      default: begin
        u_registers.araddr = IRQ_ENABLE;
        u_registers.arvalid = 1;
        u_registers.rready = 0;
        while (s_axil_rvalid !== 1'b1)
          @(posedge cfg_clk);
        #(0.2 * core_period);
        u_registers.arvalid = 0;
        @(posedge cfg_clk);
        #(0.6 * core_period);
        u_registers.rready = 1;
      end
    endcase
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #(0.2 * core_period);
    u_registers.awvalid = 0;
    u_registers.wvalid = 0;
    u_registers.arvalid = 0;
    u_registers.bready = 0;
    u_registers.rready = 0;
    repeat (2) @(posedge cfg_clk);
    #(0.5 * core_period);
    cfg_rst_n = 1;
    u_registers.write_offset(IRQ_ENABLE, 32'h4, 4'hF, 0, 1, response);
    if (response != 2'b00 || u_registers.address_edges > 3 || u_registers.data_edges > 3)
      fail($sformatf("%s: write in the first cycle after reset took %0d/%0d edges, response %b",
                     what, u_registers.address_edges, u_registers.data_edges, response));
    expect_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, {what, ": first write after reset"});
    reset_written();
    note($sformatf("register file reset during %s", what));
  endtask

  // overflow by a missing row gap and by a stalled read channel
  task automatic test_overflow();
    logic [31:0] status;
    int          dropped;
    motion_columns = 2;
    load_steps("overflow");
    make_synthetic(4, 1);
    make_refill_frames();
    window_first[0] = 240;
    window_last[0] = 479;
    window_first[1] = 480 + 200;
    window_last[1] = 719;
    window_first[2] = refill_first + 720 + 240 + 200;
    window_last[2] = refill_first + 720 + 479;
    set_watchdog(tile_count * 80.0 + 80000.0);
    u_memory.latency = 40;
    configure_synthetic(4'b0001);

    // frame 1 follows frame 0 with no gap, so its window load is late
    gapless_tile = 240;
    optional_first = 240;
    optional_last = 479;
    send_tiles(0, 479);
    drain(20000.0 * core_period);
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after a row without its gap");
    check_interrupt("overflow");
    write_register(STATUS, 32'h0000_0001);
    check_interrupt("overflow cleared");
    dropped = count_missing(240, 479);
    note($sformatf("%0d tiles dropped without the row gap", dropped));
    if (dropped == 0)
      fail("no tile dropped without the row gap");
    run_step("after the row without its gap");

    // frame 2 with the read data stalled over the end of the row
    gapless_tile = -1;
    optional_first = 480 + 200;
    optional_last = 719;
    fork
      send_tiles(480, 719);
      begin
        int          stalled_serial;
        logic [31:0] frames;
        wait_sent(480 + 200);
        stalled_serial = u_memory.read_serial;
        u_memory.stall = 1;
        wait_sent(720);
        repeat (100) @(posedge core_clk);

        // The block still loads frame 2's window for the dropped end of its row
        // after the last tile is in, so the memory answers as frame 2 until the
        // frame has ended.
        u_memory.read_serial = stalled_serial;
        u_memory.stall = 0;
        frames = 0;
        for (int poll = 0; poll < 40 && frames[15:0] < 16'd3; poll++) begin
          repeat (250) @(posedge core_clk);
          read_register(FRAME_COUNT, frames);
        end
        u_memory.read_serial = stalled_serial + 1;
      end
    join
    drain(20000.0 * core_period);
    repeat (2000) @(posedge core_clk);
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the read channel stalled");
    write_register(STATUS, 32'h0000_0001);
    expect_register(FRAME_COUNT, 32'h0000_FFFF, 32'd3, "frames completed after the stalled row");

    // frame 3 as the input contract asks: nothing more is lost, and the block stops after it
    optional_first = -1;
    optional_last = -1;
    fork
      send_tiles(720, 959);
      begin
        wait_sent(760);
        write_register(CTRL, 32'h0);
      end
    join
    drain(20000.0 * core_period);
    dropped = count_missing(480, 719);
    note($sformatf("%0d tiles dropped with the read channel stalled", dropped));
    if (dropped == 0)
      fail("no tile dropped with the read channel stalled");
    run_step("after the stalled row");
    if (!was_missing(719))
      fail("the last tile of the stalled row was not dropped");
    expect_register(STATUS, 32'h0000_0001, 32'h0, "overflow after the block recovered");
    check_interrupt("after recovery");
    note($sformatf("%0d tiles after a dropped tile checked for the left candidate", after_drop_checked));
    if (after_drop_checked == 0)
      fail("no tile came out after a dropped tile in its row");
    wait_stopped();

    late_refill();
    end_steps();
  endtask

  // wait until the core has stopped at a frame boundary
  task automatic wait_stopped();
    logic [31:0] status;
    for (int k = 0; k < 40; k++) begin
      read_register(STATUS, status);
      if (status[10] === 1'b0)
        return;
      repeat (500) @(posedge core_clk);
    end
    fail("STATUS running still set long after the enable was cleared");
  endtask

  // Refill beats held back by the memory, after a new enable with three block
  // rows and blending on. The first frame has no history and leaves the
  // reference. In block row 0 of the second frame, the beats of chroma lines
  // 18 and 19 of strip 8 are held while tile 15 waits for them, and its
  // history read of those lines must see them. In block row 1, the read of
  // strip 78 is held so that the row's last tiles are dropped, then strip 79
  // is held until the row has ended. Its beats belong to no row after that,
  // and block row 2 must load its window past them.
  task automatic late_refill();
    logic [31:0] status;
    int          second;
    int          dropped;
    write_register(FRAME_ROWS, 32'd3);
    register_written[0] = 32'h4;
    configure(4'b0001);
    run_step("after the new enable");
    prepared_serial = next_serial;
    send_tiles(refill_first, refill_first + 719);

    // block row 0, spaced so that the held tile delays no other
    second = refill_first + 720;
    tile_spacing = 192.0 * core_period;
    u_memory.hold_address = beat_address(3, 8, 1, 18);
    u_memory.hold_reached = 0;
    u_memory.hold_on = 1;
    fork
      send_tiles(second, second + 29);
      begin
        wait_sent(second + 16);
        for (int cycle = 0; cycle < 2000 && !u_memory.hold_reached; cycle++)
          @(posedge core_clk);
        repeat (150) @(posedge core_clk);
        if (!u_memory.hold_reached)
          fail("chroma line 18 of strip 8 was never read");
        u_memory.hold_on = 0;
        note("chroma lines 18 and 19 of strip 8 held until tile 15 had arrived");
      end
    join
    tile_spacing = 0.0;
    send_tiles(second + 30, second + 239);

    // block row 1, its end dropped, then strip 79 held over the row end
    optional_first = second + 240 + 200;
    optional_last = second + 479;
    fork
      send_tiles(second + 240, second + 479);
      begin
        wait_sent(second + 340);
        u_memory.hold_address = beat_address(3, 78, 0, 0);
        u_memory.hold_reached = 0;
        u_memory.hold_on = 1;
        wait_sent(second + 480);
        repeat (100) @(posedge core_clk);
        if (!u_memory.hold_reached)
          fail("the read of strip 78 for block row 1 was not held");
        u_memory.hold_address = beat_address(3, 79, 0, 0);
        u_memory.hold_reached = 0;
        repeat (4000) @(posedge core_clk);
        if (!u_memory.hold_reached)
          fail("strip 79 was not read before block row 1 ended");
        u_memory.hold_on = 0;
        note("strip 79 held until block row 1 had ended");
      end
    join
    optional_first = -1;
    optional_last = -1;

    // block row 2, with its row gap counted from the release, because the load waited for it
    mark_lanes_idle();
    send_tiles(second + 480, second + 719);
    drain(20000.0 * core_period);
    print_summary();
    dropped = count_missing(second + 240, second + 479);
    note($sformatf("%0d tiles of block row 0 matched their prepared vectors, %0d dropped in block row 1",
                   prepared_checked, dropped));
    if (prepared_checked != 240)
      fail($sformatf("%0d tiles of block row 0 checked against the prepared vectors, not 240",
                     prepared_checked));
    if (dropped == 0 || !was_missing(second + 479))
      fail("the end of block row 1 was not dropped");
    run_step("after the end of block row 1");
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the end of block row 1 was dropped");
    write_register(STATUS, 32'h0000_0001);
    check_case_end(2, 2);
  endtask

  // a header mismatch, then a lane one tile ahead; the frame after each recovers
  task automatic test_framing();
    logic [31:0]   status;
    logic [31:0]   header;
    load_steps("framing");
    make_synthetic(5, 1);
    set_watchdog(tile_count * 80.0 + 80000.0);
    u_memory.latency = 40;
    configure_synthetic(4'b0100);
    check_history = 0;

    // lane 1 carries the next column in one header
    corrupt_lane = 1;
    corrupt_tile = 60;
    corrupt_xor = 32'(60 ^ 61) << 3;
    absent_first = 60;
    absent_last = 239;
    send_tiles(0, 239);
    drain(20000.0 * core_period);
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after a header mismatch");
    check_interrupt("framing error");
    write_register(STATUS, 32'h0000_0004);
    note("header mismatch in column 60 discarded the rest of the frame");
    run_step("after the header mismatch");

    // clean frame
    corrupt_lane = -1;
    absent_first = -1;
    absent_last = -1;
    send_tiles(240, 479);
    drain(20000.0 * core_period);
    expect_register(STATUS, 32'h0000_0004, 32'h0, "framing error after recovery");

    // lane 2 one tile ahead from column 120
    shift_lane = 2;
    shift_tile = 480 + 120;
    absent_first = 480 + 120;
    absent_last = 719;
    send_tiles(480, 719);
    drain(20000.0 * core_period);
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after a misaligned lane");
    write_register(STATUS, 32'h0000_0004);
    note("lane 2 one tile ahead from column 120 discarded the rest of the frame");
    run_step("after the lane slip");

    // clean frame again, with the enable cleared during it
    shift_lane = -1;
    absent_first = -1;
    absent_last = -1;
    fork
      send_tiles(720, 959);
      begin
        wait_sent(740);
        write_register(CTRL, 32'h0);
      end
    join
    drain(20000.0 * core_period);
    expect_register(STATUS, 32'h0000_0004, 32'h0, "framing error after the second recovery");
    if (count_missing(240, 479) + count_missing(720, 959) != 0)
      fail("tiles lost in a frame after recovery");
    wait_stopped();
    run_step("after the block stopped");

    // After a new enable the core waits for a frame start. A tile that would
    // follow the last one taken (row start of block row 1, same parity) is
    // discarded and sets the framing error.
    configure(4'b0100);
    run_step("after the new enable");
    header = input_tiles[959][1311:1280];
    header[1] = 1'b0;
    header[2] = 1'b1;
    header[10:3] = 8'd0;
    header[20:11] = 10'd1;
    input_tiles[1200] = {header, input_tiles[960][1279:0]};
    tile_count = 1201;
    absent_first = 1200;
    absent_last = 1200;
    send_tiles(1200, 1200);

    // drop the extra tile from the list, so that frame 4 ends it again
    tile_count = 1200;
    wait_lanes_idle();
    repeat (500) @(posedge core_clk);
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after a tile that is not a frame start followed the enable");
    check_interrupt("framing error after the enable");
    write_register(STATUS, 32'h0000_0004);
    run_step("after the tile that is not a frame start");
    note("tile of the next block row after the enable discarded");

    // the next frame start begins a complete frame
    absent_first = -1;
    absent_last = -1;
    send_tiles(960, 1199);
    drain(20000.0 * core_period);
    expect_register(STATUS, 32'h0000_0004, 32'h0, "framing error after the frame start");
    if (count_missing(960, 1199) != 0)
      fail("tiles lost in the first frame after the enable");
    run_step("after the first frame after the enable");
    end_steps();
  endtask

  // ------------------------------------------------------------------
  // Resets with scan_mode set

  // Switch the clock roots only while core_clk and cfg_clk are low, so that
  // the core and the register file see no extra rising edge.
  task automatic wait_clocks_low();
    @(posedge core_clk);
    #(0.6 * core_period);
    if (cfg_clk !== 1'b0)
      #(core_period);
  endtask

  task automatic pause_sinks(input bit on);
    u_sink_0.pause(on);
    u_sink_1.pause(on);
    u_sink_2.pause(on);
    u_sink_3.pause(on);
  endtask

  // Pulse both resets while scan_mode selects scan_clk at every root. The
  // block holds its resets inactive then, so the registers and the core's
  // frame count, history valid and running bits must read as before.
  // scan_en stays 0, because nothing is shifted.
  task automatic scan_reset_hold();
    logic [7:0]  addresses [14] = '{CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY,
                                    BLEND, CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT,
                                    DROP_COUNT};
    logic [31:0] first [14];
    logic [31:0] second;
    foreach (addresses[k])
      read_register(addresses[k], first[k]);
    if (first[12][15:0] == 16'd0 || first[1][10:9] !== 2'b11)
      fail($sformatf("scan mode reset check needs a running core with history (STATUS %h, FRAME_COUNT %h)",
                     first[1], first[12]));

    // The pulse spans the second rising edge of scan_clk, and ends before the
    // lane monitors expect the forwarded clocks to stop.
    pause_sinks(1);
    wait_clocks_low();
    scan_mode = 1;
    fork
      repeat (8) begin
        #(5.0 * core_period);
        scan_clk = 1;
        #(5.0 * core_period);
        scan_clk = 0;
      end
      begin
        #(13.0 * core_period);
        core_rst_n = 0;
        cfg_rst_n = 0;
        #(4.0 * core_period);
        core_rst_n = 1;
        cfg_rst_n = 1;
      end
    join
    wait_clocks_low();
    scan_mode = 0;
    pause_sinks(0);
    note("core_rst_n and cfg_rst_n pulsed with scan_mode set");

    // compare every register with its first reading
    repeat (20) @(posedge core_clk);
    foreach (addresses[k]) begin
      read_register(addresses[k], second);
      if (second !== first[k])
        fail($sformatf("register %h reads %h after resets in scan mode, %h before", addresses[k], second,
                       first[k]));
    end
  endtask

  // ------------------------------------------------------------------
  // Run of dropped tiles in header ring entry 1

  // The header ring starts at entry 0 after reset, and a frame of one block
  // row without drops takes 240 entries, so frame 1 starts at entry 0 again.
  // With strip 13 held, triple 10 cannot start: tiles 30 to 32 fill the
  // queue, and tile 33 starts a run of 207 dropped tiles in entry 1.
  task automatic test_drop_run();
    logic [31:0] status;
    logic [31:0] frames;
    int          held_serial;
    int          dropped;
    load_steps("drop_run");
    make_synthetic(3, 1);
    set_watchdog(tile_count * 80.0 + 80000.0);
    u_memory.latency = 40;
    configure_synthetic(4'b0001);

    // frame 0 without history
    send_tiles(0, 239);
    drain(20000.0 * core_period);

    // frame 1 with strip 13 held until the frame is sent
    optional_first = 240 + 33;
    optional_last = 479;
    u_memory.hold_address = beat_address(1, 13, 0, 0);
    u_memory.hold_reached = 0;
    u_memory.hold_on = 1;
    fork
      send_tiles(240, 479);
      begin
        wait_sent(240 + 40);
        held_serial = u_memory.read_serial;
        wait_sent(480);
        repeat (100) @(posedge core_clk);
        if (!u_memory.hold_reached)
          fail("strip 13 was never read in frame 1");

        // frame 1 still reads frame 0 while it works off its run
        u_memory.read_serial = held_serial;
        u_memory.hold_on = 0;
        frames = 0;
        for (int poll = 0; poll < 40 && frames[15:0] < 16'd2; poll++) begin
          repeat (500) @(posedge core_clk);
          read_register(FRAME_COUNT, frames);
        end
        u_memory.read_serial = held_serial + 1;
        if (frames[15:0] != 16'd2)
          fail($sformatf("FRAME_COUNT %0d after frame 1 and its run of dropped tiles, not 2", frames[15:0]));
      end
    join
    drain(20000.0 * core_period);
    dropped = count_missing(240, 479);
    note($sformatf("%0d tiles of frame 1 dropped", dropped));
    if (!was_missing(240 + 33) || dropped != 207)
      fail($sformatf("frame 1 dropped %0d tiles, not tiles 33 to 239", dropped));
    run_step("after the dropped run");
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the dropped run");
    write_register(STATUS, 32'h0000_0001);

    // frame 2 complete
    optional_first = -1;
    optional_last = -1;
    send_tiles(480, 719);
    drain(20000.0 * core_period);
    check_case_end(3, 3);
    run_step("after frame 2");
    end_steps();
  endtask

  // ------------------------------------------------------------------
  // FRAME_ROWS range check and the loss counts

  // The model answers each FRAME_ROWS write of the case, byte writes that merge to a value
  // outside 1 to 540 included.
  task automatic check_frame_rows();
    int writes;
    writes = 0;
    while (step_kind(step_index) == 4'h1 && event_steps[step_index][83:76] == FRAME_ROWS) begin
      run_step("FRAME_ROWS range and strobes");
      writes++;
    end
    if (writes == 0)
      fail("the event case holds no FRAME_ROWS write");
    note($sformatf("%0d FRAME_ROWS writes answered as the model", writes));
  endtask

  // A frame of one block row with the read data stalled from column 200 to
  // the end of the row, so that its last tiles are dropped.
  task automatic stalled_frame(input int first);
    int          dropped;
    logic [31:0] frames_before;
    read_register(FRAME_COUNT, frames_before);
    optional_first = first + 200;
    optional_last = first + 239;
    fork
      send_tiles(first, first + 239);
      begin
        int          stalled_serial;
        logic [31:0] frames;
        wait_sent(first + 200);
        stalled_serial = u_memory.read_serial;
        u_memory.stall = 1;
        wait_sent(first + 240);
        repeat (100) @(posedge core_clk);

        // the block still reads the frame before for the dropped end of this one
        u_memory.read_serial = stalled_serial;
        u_memory.stall = 0;
        frames = frames_before;
        for (int poll = 0; poll < 40 && frames[15:0] == frames_before[15:0]; poll++) begin
          repeat (250) @(posedge core_clk);
          read_register(FRAME_COUNT, frames);
        end
        u_memory.read_serial = stalled_serial + 1;
      end
    join
    drain(20000.0 * core_period);
    optional_first = -1;
    optional_last = -1;
    dropped = count_missing(first, first + 239);
    note($sformatf("%0d tiles dropped with the read channel stalled", dropped));
    if (dropped == 0)
      fail("no tile dropped with the read channel stalled");
    expect_register(STATUS, 32'h0000_0005, 32'h0000_0001, "after the stalled row");
    write_register(STATUS, 32'h0000_0001);
  endtask

  // Loss counts from an enable in mid-frame, through drops and a lane slip,
  // cleared by a write in mid-frame that leaves the frame running, then by
  // writes between frames. A lane slip after them leaves a count that the
  // register file reset keeps and the core reset clears in the same frame,
  // and nothing is counted while the block is disabled.
  task automatic test_drop_count();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] frames;
    load_steps("drop_count");
    check_frame_rows();
    make_synthetic(8, 1);
    window_first[0] = 480 + 200;
    window_last[0] = 719;
    window_first[1] = 1200 + 200;
    window_last[1] = 1439;
    set_watchdog(tile_count * 80.0 + 80000.0);
    u_memory.latency = 40;

    // enable while column 100 of frame 0 arrives
    absent_first = 0;
    absent_last = 239;
    fork
      send_tiles(0, 239);
      begin
        wait_sent(100);
        configure_synthetic(4'b0000);
      end
    join
    absent_first = -1;
    absent_last = -1;

    // frame 1 is the first after the enable
    send_tiles(240, 479);
    drain(20000.0 * core_period);
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after the enable in mid-frame");
    write_register(STATUS, 32'h0000_0004);
    run_step("after the enable in mid-frame");

    // frame 2 with drops
    stalled_frame(480);
    run_step("after the stalled row");

    // frame 3 with lane 2 one tile ahead from column 120
    check_history = 0;
    shift_lane = 2;
    shift_tile = 720 + 120;
    absent_first = 720 + 120;
    absent_last = 959;
    send_tiles(720, 959);
    drain(20000.0 * core_period);
    shift_lane = -1;
    absent_first = -1;
    absent_last = -1;
    expect_register(STATUS, 32'h0000_0005, 32'h0000_0004, "after the lane slip");
    write_register(STATUS, 32'h0000_0004);
    run_step("after the lane slip");

    // Frame 4 with a write to DROP_COUNT at column 100, far from the drops
    // and the slip before it and the drops after it. The frame count,
    // history valid and running must stay, and the frame must go on.
    fork
      send_tiles(960, 1199);
      begin
        logic [31:0] status_after;
        logic [31:0] frames_after;
        wait_sent(960 + 100);
        read_register(FRAME_COUNT, frames);
        read_register(STATUS, status);
        run_step("write to DROP_COUNT in mid-frame");
        read_register(FRAME_COUNT, frames_after);
        read_register(STATUS, status_after);
        if (status[10:9] !== 2'b11)
          fail($sformatf("STATUS %h before the write in mid-frame, not running with history", status));
        if (frames_after !== frames || status_after[10:9] !== status[10:9])
          fail($sformatf("FRAME_COUNT %0d and STATUS %h after the write in mid-frame, %0d and %h before",
                         frames_after, status_after, frames, status));
        note($sformatf("FRAME_COUNT %0d before and %0d after the write to DROP_COUNT at column 100",
                       frames, frames_after));
      end
    join
    drain(20000.0 * core_period);
    if (count_missing(960, 1199) != 0)
      fail("tiles lost in the frame of the write to DROP_COUNT");
    expect_register(FRAME_COUNT, 32'h0000_FFFF, frames + 1, "frames completed after the write in mid-frame");
    expect_register(STATUS, 32'h0000_0605, 32'h0000_0600, "after the frame of the write in mid-frame");

    // frame 5 with drops again, then writes between frames
    stalled_frame(1200);
    run_step("after the second stalled row");
    run_step("write of all ones with no byte strobe to DROP_COUNT");
    run_step("write of 0 to DROP_COUNT");

    // frame 6 with a lane slip at column 20, the register file reset at column 40 and the core reset at column 150
    shift_lane = 2;
    shift_tile = 1440 + 20;
    absent_first = 1440 + 20;
    absent_last = 1679;
    fork
      send_tiles(1440, 1679);
      begin
        wait_sent(1440 + 40);
        @(posedge cfg_clk);
        #(0.4 * core_period);
        cfg_rst_n = 0;
        repeat (6) @(posedge cfg_clk);
        #(0.5 * core_period);
        cfg_rst_n = 1;
        u_registers.read_now(DROP_COUNT, 1, data, response);
        if (response != 2'b00 || u_registers.address_edges > 3)
          fail($sformatf("DROP_COUNT read right after the register reset took %0d edges, response %b",
                         u_registers.address_edges, response));
        check_step(data, "DROP_COUNT right after the register reset");
        if (data == 32'h0)
          fail("DROP_COUNT reads 0 after the register reset, so the case cannot show that it was kept");
        reset_written();
        note($sformatf("DROP_COUNT %h read in the first cycle after the register file reset", data));

        wait_sent(1440 + 150);
        assert_core_reset();
        memory_reset_n = 0;
        repeat (40) @(posedge core_clk);
        memory_reset_n = 1;
        flush_lanes();
        @(posedge cfg_clk);
        #(0.5 * core_period);
        core_rst_n = 1;
        u_registers.read_now(DROP_COUNT, 1, data, response);
        if (response != 2'b00 || u_registers.address_edges != 1)
          fail($sformatf("DROP_COUNT read right after the core reset took %0d edges, response %b",
                         u_registers.address_edges, response));
        check_step(data, "DROP_COUNT right after the core reset");
        note("core reset in mid-frame cleared DROP_COUNT");

        // the waiting core flagged the tiles after the slip until its reset
        write_register(STATUS, 32'h0000_0004);
      end
    join
    mark_lanes_idle();

    // frame 7 with a lane slip, discarded by the disabled block
    shift_lane = 2;
    shift_tile = 1680 + 60;
    absent_first = 1680;
    absent_last = 1919;
    send_tiles(1680, 1919);
    wait_lanes_idle();
    repeat (2000) @(posedge core_clk);
    shift_lane = -1;
    expect_register(STATUS, 32'h0000_0405, 32'h0, "disabled after both resets");
    run_step("after a lane slip while disabled");
    end_steps();
  endtask

  // ------------------------------------------------------------------
  // Cut frames, stops and a long read stall

  // The tests below send their tiles through this one process, so that the
  // simulator builds the sender once and not at every call.
  int send_first = 0;
  int send_last = -1;
  bit send_request = 0;

  initial forever begin
    while (!send_request)
      #(2.0 * core_period);
    send_tiles(send_first, send_last);
    send_request = 0;
  end

  task automatic send_frames(input int first, input int last);
    send_first = first;
    send_last = last;
    send_request = 1;
    while (send_request)
      #(2.0 * core_period);
  endtask

  // enable again after a stop, as configure does without the case's writes
  task automatic enable_again(input logic [31:0] control);
    restart_frames();
    write_register(CTRL, control);
    note($sformatf("block enabled again, CTRL %h", control));
  endtask

  // read DROP_COUNT and compare it with what the test expects
  task automatic expect_drop_count(input int losses, input int drops, input string what);
    logic [31:0] data;
    read_register(DROP_COUNT, data);
    if (data !== {16'(losses), 16'(drops)})
      fail($sformatf("%s: DROP_COUNT %0d losses and %0d drops, expected %0d and %0d", what, data[31:16],
                     data[15:0], losses, drops));
    else
      note($sformatf("%s: DROP_COUNT %0d losses, %0d drops", what, losses, drops));
  endtask

  task automatic expect_frame_count(input int frames, input string what);
    logic [31:0] data;
    read_register(FRAME_COUNT, data);
    if (data[15:0] !== 16'(frames))
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, data[15:0], frames));
    else
      note($sformatf("%s: FRAME_COUNT %0d", what, frames));
  endtask

  // wait until an input tile has come out or been passed over
  task automatic wait_output(input int first_sent, input int index, input real cycles);
    realtime limit;
    limit = $realtime + cycles * core_period;
    while ($realtime < limit) begin
      for (int k = first_sent; k < match_index; k++)
        if (sent_input[k] == index)
          return;
      #(50.0 * core_period);
    end
    fail($sformatf("input tile %0d did not come out within %0.0f core_clk cycles", index, cycles));
  endtask

  // Tiles sent before a point that the block has finished with never come
  // out, so they are passed over, which also ends the search through them.
  task automatic pass_over_pending();
    for (int k = match_index; k < sent_rule.size(); k++) begin
      missing_seen++;
      note_gap(k);
      if (sent_rule[k] == MUST_APPEAR)
        fail($sformatf("tile at column %0d row %0d of frame %0d never came out",
                       sent_position[k][10:3], sent_position[k][20:11], sent_frame[k]));
      u_memory.store_tile(sent_serial[k], sent_position[k][20:11], sent_position[k][10:3], '0, '0, 1);
    end
    match_index = sent_rule.size();
  endtask

  function automatic int missing_from(input int first_sent);
    int count;
    count = 0;
    for (int k = first_sent; k < match_index; k++)
      if (!sent_seen[k])
        count++;
    return count;
  endfunction

  function automatic int seen_between(input int first_sent, input int last_sent);
    int count;
    count = 0;
    for (int k = first_sent; k <= last_sent && k < sent_seen.size(); k++)
      if (sent_seen[k])
        count++;
    return count;
  endfunction

  // Clear CTRL enable with no frame in progress and time STATUS running. The
  // enable reaches core control in the cycle that the write commits, and
  // with no frame in progress the queue is empty, so the core has nothing to
  // finish. A bound of one tile slot leaves room for the register read.
  localparam int STOP_BOUND = 64;
  int worst_stop = 0;
  bit stop_unmeasured = 0;

  task automatic stop_between_frames(input logic [31:0] control, input string what);
    logic [31:0] status;
    realtime     written;
    int          cycles;
    read_register(STATUS, status);
    if (status[10] !== 1'b1)
      fail($sformatf("%s: STATUS running clear before the enable was cleared", what));
    write_register(CTRL, control);
    written = $realtime;
    cycles = -1;
    while ($realtime < written + 100000.0 * core_period) begin
      read_register(STATUS, status);
      if (status[10] === 1'b0) begin
        cycles = int'(($realtime - written) / core_period);
        break;
      end
    end
    if (cycles < 0) begin
      stop_unmeasured = 1;
      fail($sformatf("%s: STATUS running still set 100 us after the enable was cleared with no frame in progress",
                     what));
    end
    else if (cycles > STOP_BOUND)
      fail($sformatf("%s: STATUS running cleared %0d core_clk cycles after the write, more than %0d", what,
                     cycles, STOP_BOUND));
    else
      note($sformatf("%s: STATUS running clear %0d core_clk cycles after the write", what, cycles));
    if (cycles > worst_stop)
      worst_stop = cycles;
  endtask

  // send tiles to a stopped block; none may come out and nothing is counted
  task automatic send_to_stopped(input int first, input int last, input int frames, input string what);
    send_frames(first, last);
    wait_lanes_idle();
    repeat (3000) @(posedge core_clk);
    expect_register(STATUS, 32'h0000_0407, 32'h0, what);
    expect_frame_count(frames, what);
    expect_drop_count(0, 0, what);
  endtask

  // Case A: frame 1 of one block row is cut at column 206, and frame 2 must
  // use the window and reference of a fresh block row 0. Case B: frame 0 of
  // two block rows is cut in block row 1, and frame 1 must run as a whole
  // frame from block row 0.
  task automatic test_cut_frame();
    logic [31:0] status;
    int          first_sent;
    load_case("cut_frame");
    set_watchdog(8 * tile_count * 100.0 + 200000.0);
    u_memory.latency = 40;
    row_gap_cycles = 1030;
    configure(4'b0100);
    compare_expected = COMPARE_MODEL;
    send_frames(0, 239);
    drain(20000.0 * core_period);

    // Frame 1, lane 1 carries column 238 in the header of column 206. The
    // memory keeps the cut frame's output out of the version that the next
    // frame reads, as the frame writer keeps it in a buffer of its own.
    corrupt_lane = 1;
    corrupt_tile = 240 + 206;
    corrupt_xor = 32'h0000_0100;
    read_serial_limit = u_memory.read_serial;
    send_frames(240, 479);
    drain(20000.0 * core_period);
    corrupt_lane = -1;
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after the header of column 206");
    write_register(STATUS, 32'h0000_0004);
    expect_drop_count(1, 0, "after the cut in column 206");
    expect_frame_count(1, "after the cut frame");

    // frame 2 takes the cut frame's serial, so that it reads what frame 0 left
    next_serial = serial;
    restart_serial--;
    read_serial_limit = 32'h7FFF_FFFF;
    watch_input = 480;
    watch_serial = serial;
    send_frames(480, 719);
    drain(20000.0 * core_period);
    if (!watch_seen)
      fail("tile (0, 0) of frame 2 did not come out");
    else begin
      logic [1347:0] expected;
      expected = expected_tiles[480];
      note($sformatf("frame 2 tile (0, 0): history %b, index %0d, vector (%0d, %0d), SAD %0d, Y[0][4..6] %0d %0d %0d",
                     watch_payload[32], watch_payload[31:29], $signed(watch_payload[7:0]),
                     $signed(watch_payload[12:8]), watch_payload[28:13], watch_pixels[40 +: 10],
                     watch_pixels[50 +: 10], watch_pixels[60 +: 10]));
      if (watch_payload !== expected[1344:1301] || watch_pixels[79:40] !== expected[79:40])
        fail($sformatf("frame 2 tile (0, 0) differs from the model: history %b, index %0d, vector (%0d, %0d), SAD %0d, Y[0][4..6] %0d %0d %0d",
                       expected[1333], expected[1332:1330], $signed(expected[1308:1301]),
                       $signed(expected[1313:1309]), expected[1329:1314], expected[49:40], expected[59:50],
                       expected[69:60]));
    end
    expect_frame_count(2, "after frame 2");

    // frame 3, and the stop at its boundary
    fork
      send_frames(720, 959);
      begin
        wait_sent(720 + 100);
        write_register(CTRL, 32'h0000_0006);
      end
    join
    drain(20000.0 * core_period);
    wait_stopped();
    print_summary();
    expect_frame_count(3, "after frame 3");
    if (compared != 3 * 240 + 206)
      fail($sformatf("%0d tiles of case A compared with the model, not %0d", compared, 3 * 240 + 206));

    // case B, with two block rows
    compared = 0;
    load_case("cut_row");
    configure(4'b0100);
    compare_expected = COMPARE_MODEL;
    corrupt_lane = 2;
    corrupt_tile = 240 + 115;
    corrupt_xor = 32'h0000_0080;
    send_frames(0, 479);
    drain(20000.0 * core_period);
    corrupt_lane = -1;
    read_register(STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS framing error clear after the header of column 115 of block row 1");
    write_register(STATUS, 32'h0000_0004);
    expect_drop_count(1, 0, "after the cut in block row 1");

    // frame 1 has no history, so no burst may be issued before its boundary
    u_memory.restart_serial = serial + 1;
    first_sent = sent_position.size();
    fork
      send_frames(480, 959);
      begin
        wait_output(first_sent, 480 + 239, 40000.0);
        read_register(STATUS, status);
        expect_frame_count(0, "after block row 0 of the frame after the cut");
        if (status[9] !== 1'b0)
          fail("STATUS history valid set after block row 0 of the frame after the cut");
      end
    join
    drain(20000.0 * core_period);
    expect_frame_count(1, "after the frame after the cut");
    expect_register(STATUS, 32'h0000_0200, 32'h0000_0200, "history valid after the first complete frame");
    send_frames(960, 1439);
    drain(20000.0 * core_period);
    print_summary();
    if (compared != 2 * 480 + 355)
      fail($sformatf("%0d tiles of case B compared with the model, not %0d", compared, 2 * 480 + 355));
    check_case_end(2, 2);
  endtask

  // CTRL enable cleared after the enable with no tile, between frames and
  // after a cut frame: the core stops at once, discards later tiles and
  // starts cleanly on the next enable.
  task automatic test_stop_idle();
    load_case("stop_idle");
    set_watchdog(tile_count * 150.0 + 500000.0);
    u_memory.latency = 40;
    configure(4'b0000);
    compare_expected = COMPARE_MODEL;

    // enabled, but no tile for 2,000 cycles
    repeat (2000) @(posedge core_clk);
    stop_between_frames(32'h0000_0006, "enable cleared with no tile since the enable");
    send_to_stopped(0, 239, 0, "frame 0 sent to the stopped block");

    // frames 1 and 2, then a stop between frames
    enable_again(32'h0000_0007);
    send_frames(240, 719);
    drain(20000.0 * core_period);
    expect_frame_count(2, "after frames 1 and 2");
    stop_between_frames(32'h0000_0006, "enable cleared after frame 2");
    send_to_stopped(720, 959, 2, "frame 3 sent to the stopped block");

    // frame 4 cut by lane 3, then a stop
    enable_again(32'h0000_0007);
    corrupt_lane = 3;
    corrupt_tile = 960 + 100;
    corrupt_xor = 32'h0000_0008;
    send_frames(960, 1199);
    drain(20000.0 * core_period);
    corrupt_lane = -1;
    expect_register(STATUS, 32'h0000_0004, 32'h0000_0004, "framing error after the cut in frame 4");
    write_register(STATUS, 32'h0000_0004);
    expect_drop_count(1, 0, "after the cut in frame 4");
    stop_between_frames(32'h0000_0006, "enable cleared after the cut frame 4");
    send_frames(1200, 1439);
    wait_lanes_idle();
    repeat (3000) @(posedge core_clk);
    expect_register(STATUS, 32'h0000_0407, 32'h0, "frame 5 sent to the stopped block");
    expect_frame_count(0, "frame 5 sent to the stopped block");
    expect_drop_count(1, 0, "frame 5 sent to the stopped block");

    // frames 6 and 7 after a new enable
    enable_again(32'h0000_0007);
    send_frames(1440, 1919);
    drain(20000.0 * core_period);
    print_summary();
    if (!stop_unmeasured)
      $display("FIGURE stop_cycles %0d", worst_stop);
    if (compared != 4 * 240 + 100)
      fail($sformatf("%0d tiles compared with the model, not %0d", compared, 4 * 240 + 100));
    check_case_end(2, 2);
  endtask

  // The enable cleared in mid-frame while slow reads keep the core over
  // 1,000 cycles behind the input. The next frame arrives before the core
  // has stopped and must be discarded whole, and after a new enable the
  // frame after it must come out whole.
  task automatic test_stop_late();
    logic [31:0] status;
    int          frame_3;
    int          dropped;
    bit          late_tiles;
    load_case("stop_late");
    set_watchdog(tile_count * 200.0 + 200000.0);
    u_memory.latency = 600;
    row_gap_cycles = 1030;
    optional_first = 240;
    optional_last = 479;
    configure(4'b0001);
    compare_expected = COMPARE_INTACT;

    // frame 1 still reads frame 0 long after its last tile has arrived
    read_serial_limit = u_memory.read_serial + 1;
    fork
      send_frames(0, 719);
      begin
        wait_sent(240 + 100);
        write_register(CTRL, 32'h0000_0006);
        note("enable cleared while column 100 of frame 1 arrives");
      end
    join
    optional_first = -1;
    optional_last = -1;

    // wait for the stop, then 500 cycles more
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(STATUS, status);
      if (status[10] === 1'b0)
        break;
      repeat (50) @(posedge core_clk);
    end
    if (status[10] !== 1'b0)
      fail("STATUS running still set long after frame 1 ended");
    note("core stopped");
    read_serial_limit = 32'h7FFF_FFFF;
    repeat (500) @(posedge core_clk);
    dropped = count_missing(240, 479);
    note($sformatf("%0d tiles of frame 1 dropped behind the slow reads", dropped));
    expect_drop_count(0, dropped, "after the stop");
    expect_register(STATUS, 32'h0000_0001, dropped > 0 ? 32'h1 : 32'h0, "overflow after the stop");
    write_register(STATUS, 32'h0000_0001);

    // Frame 3 after a new enable. Tiles of frame 2 that arrive after it are
    // not frame starts, so they are discarded with a framing error.
    late_tiles = u_source_0.sent < 720;
    enable_again(32'h0000_0007);
    frame_3 = sent_position.size();
    send_frames(720, 959);
    drain(20000.0 * core_period);
    print_summary();
    if (!compared_in.exists(serial) || compared_in[serial] != 240)
      fail($sformatf("%0d tiles of frame 3 compared with the model, not 240",
                     compared_in.exists(serial) ? compared_in[serial] : 0));
    if (seen_between(frame_3 - 240, frame_3 - 1) != 0)
      fail("a tile of frame 2 came out");
    expect_drop_count(0, 0, "after frame 3");
    expect_register(STATUS, 32'h0000_0004, late_tiles ? 32'h4 : 32'h0, "framing error after frame 3");
    write_register(STATUS, 32'h0000_0004);
    note($sformatf("the enable came %s the last tile of frame 2", late_tiles ? "before" : "after"));
    check_case_end(1, 1);
  endtask

  // ARREADY and RVALID held low for 17 frames of one block row, while frames
  // keep coming until the block has worked off the backlog of empty tiles.
  // Every frame counts, every tile after the backlog comes out, and the
  // frames that follow a complete frame of the case's other picture match the
  // model.
  localparam int STALLED_FRAMES = 17;
  localparam int MOST_FRAMES = 100;

  longint      read_cycle = 0;
  bit          record_reads = 0;
  longint      read_times [$];
  logic [31:0] read_addresses [$];

  always @(posedge core_clk) begin
    read_cycle++;
    if (record_reads && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      read_times.push_back(read_cycle);
      read_addresses.push_back(m_axi_araddr);
    end
  end

  // A refill of group g of a one-row frame reads strip g's luma and then its
  // chroma, and starts with the triple three groups before. The distance
  // between the luma reads of groups g and g+1 is therefore one triple.
  task automatic report_empty_tiles();
    int          distances [$];
    int          group;
    int          previous_group;
    longint      previous_time;
    logic [31:0] offset;
    real         median;
    previous_group = -1;
    previous_time = 0;
    for (int k = 0; k < read_times.size(); k++) begin
      offset = read_addresses[k] - register_written[REF_BASE[5:2]];
      if (offset % 512 != 0)
        continue;
      group = int'(offset / 512);
      if (group == previous_group + 1 && group >= 6)
        distances.push_back(int'(read_times[k] - previous_time));
      previous_group = group;
      previous_time = read_times[k];
    end
    if (distances.size() < 100) begin
      fail($sformatf("only %0d refill distances recorded for the empty tiles", distances.size()));
      return;
    end
    distances.sort();
    median = distances[distances.size() / 2] / 3.0;
    note($sformatf("%0d triples while the backlog was worked off: %0.1f to %0.1f core_clk cycles a tile, median %0.1f",
                   distances.size(), distances[0] / 3.0, distances[distances.size() - 1] / 3.0, median));
    $display("FIGURE empty_tile_cycles %0.1f", median);
    if (median > 64.0)
      fail($sformatf("an empty tile takes %0.1f core_clk cycles, more than a slot", median));
  endtask

  // frames of their own picture for the stall, so that each output tile names its frame
  task automatic make_stall_frames(input int first, input int frames);
    logic [31:0]   header;
    logic [1279:0] pixels;
    for (int frame = 0; frame < frames; frame++)
      for (int column = 0; column < 240; column++) begin
        header = '0;
        header[0] = 1'b1;
        header[1] = (column == 0);
        header[2] = (column == 0);
        header[10:3] = 8'(column);
        header[21] = !frame[0];
        for (int k = 0; k < 128; k++)
          pixels[10 * k +: 10] = synthetic_sample(1000 + frame, 0, column, k);
        input_tiles[first + 240 * frame + column] = {header, pixels};
      end
    tile_count = first + 240 * frames;
  endtask

  function automatic int seen_of_frame(input int first_sent);
    return seen_between(first_sent, first_sent + 239);
  endfunction

  function automatic int unseen_between(input int first_sent, input int last_sent);
    return last_sent - first_sent + 1 - seen_between(first_sent, last_sent);
  endfunction

  // every tile sent from first_sent to last_sent must have come out
  task automatic expect_whole(input int first_sent, input int last_sent, input string what);
    int missing;
    int first_missing;
    missing = 0;
    first_missing = -1;
    for (int k = first_sent; k <= last_sent; k++)
      if (!sent_seen[k]) begin
        missing++;
        if (first_missing < 0)
          first_missing = k;
      end
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d tiles did not come out, the first at column %0d row %0d of frame %0d",
                     what, missing, last_sent - first_sent + 1, sent_position[first_missing][10:3],
                     sent_position[first_missing][20:11], sent_frame[first_missing]));
    else
      note($sformatf("%s: all %0d tiles came out", what, last_sent - first_sent + 1));
  endtask

  // wait until the window load after a frame has drained, then hold the read port
  task automatic hold_read_port();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(STATUS, status);
      if (status[8] === 1'b1)
        break;
      repeat (20) @(posedge core_clk);
    end
    u_memory.stall = 1;
    u_memory.hold_arready = 1;
    read_serial_limit = u_memory.read_serial;
    note("ARREADY and RVALID held low");
  endtask

  task automatic test_read_stall();
    logic [31:0] frames;
    logic [31:0] status;
    int          stall_sent;
    int          frame_sent [$];
    int          recovered;
    int          counted;
    int          recovered_serial;
    load_case("read_stall");
    make_stall_frames(720, MOST_FRAMES);
    set_watchdog(140.0 * 240.0 * 24.0 + 4000000.0);
    u_memory.latency = 40;
    row_gap_cycles = 1030;
    match_span = 240 * MOST_FRAMES;
    match_pixels = 1;
    configure(4'b0001);

    // frame 0 of the case, then hold the read port once the window of the next row is in
    compare_expected = COMPARE_MODEL;
    send_frames(0, 239);
    drain(20000.0 * core_period);
    expect_frame_count(1, "after frame 0");
    hold_read_port();

    // Every tile after the queue has filled is dropped while the port is
    // held, and its header waits in the queue as an empty tile. Frame 1 cannot
    // reach its boundary, so FRAME_COUNT stays at 1.
    compare_expected = COMPARE_INPUT;
    stall_sent = sent_position.size();
    optional_first = 720;
    optional_last = 720 + 240 * MOST_FRAMES;
    for (int frame = 1; frame <= STALLED_FRAMES; frame++) begin
      frame_sent.push_back(sent_position.size());
      if (frame < STALLED_FRAMES)
        send_frames(720 + 240 * (frame - 1), 720 + 240 * frame - 1);
      else
        fork
          send_frames(720 + 240 * (frame - 1), 720 + 240 * frame - 1);
          begin
            wait_sent(240 * STALLED_FRAMES + 120);
            read_register(FRAME_COUNT, frames);
            if (frames[15:0] !== 16'd1)
              fail($sformatf("FRAME_COUNT %0d while the read port was held, not 1", frames[15:0]));
            u_memory.stall = 0;
            u_memory.hold_arready = 0;
            record_reads = 1;
            note($sformatf("read port released at column 120 of frame %0d", STALLED_FRAMES));
          end
        join
    end

    // Frames keep coming until one comes out whole. The last tiles of a frame
    // are still in the block when the next one has been sent, so the test
    // looks two frames back.
    recovered = -1;
    for (int frame = STALLED_FRAMES + 1; frame < MOST_FRAMES && recovered < 0; frame++) begin
      frame_sent.push_back(sent_position.size());
      send_frames(720 + 240 * (frame - 1), 720 + 240 * frame - 1);
      if (frame > STALLED_FRAMES + 2 && seen_of_frame(frame_sent[frame - 3]) == 240)
        recovered = frame - 2;
    end
    optional_first = -1;
    optional_last = -1;
    record_reads = 0;
    drain(20000.0 * core_period);
    if (recovered < 0) begin
      fail($sformatf("no frame came out whole within %0d frames after the stall", MOST_FRAMES));
      return;
    end
    pass_over_pending();
    report_empty_tiles();

    // every frame counts once, no frame is cut, and every tile from the first whole frame on comes out
    note($sformatf("frame %0d of %0d after frame 0 was the first to come out whole", recovered,
                   frame_sent.size()));
    expect_frame_count(1 + frame_sent.size(), "after the backlog");
    expect_whole(frame_sent[recovered - 1], sent_position.size() - 1,
                 $sformatf("frames %0d to %0d after the backlog", recovered, frame_sent.size()));
    expect_drop_count(0, missing_from(stall_sent), "after the backlog");
    read_register(STATUS, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h after the backlog, expected overflow and no framing error", status));
    write_register(STATUS, 32'h0000_0001);
    counted = 1 + frame_sent.size();

    // The case's pictures again. The first follows a stall frame, and each
    // later one a complete frame of the other picture, as in the model.
    read_serial_limit = 32'h7FFF_FFFF;
    recovered_serial = next_serial;
    send_frames(0, 239);
    compare_expected = COMPARE_INTACT;
    intact_frames = 1;
    send_frames(240, 719);
    send_frames(240, 479);
    drain(20000.0 * core_period);
    print_summary();
    for (int frame = 1; frame < 4; frame++)
      if (!compared_in.exists(recovered_serial + frame) || compared_in[recovered_serial + frame] != 240)
        fail($sformatf("%0d tiles of case frame %0d after the backlog compared with the model, not 240",
                       compared_in.exists(recovered_serial + frame) ? compared_in[recovered_serial + frame] : 0,
                       frame));
    expect_frame_count(counted + 4, "after the case's frames");
    expect_drop_count(0, missing_from(stall_sent), "after the case's frames");
    expect_register(STATUS, 32'h0000_0605, 32'h0000_0600, "after the case's frames");
  endtask

  // ------------------------------------------------------------------
  // Read stall over 14 block rows of a frame of 90

  localparam int LONG_ROWS = 90;
  localparam int HOLD_ROW = 2;
  localparam int RELEASE_ROW = 16;
  localparam int WHOLE_ROW = 64;
  localparam logic [31:0] MOVED_VECTORS = 32'h0080_0000;

  // reads at the VEC_BASE that frame 1 writes for frame 2
  bit      moved_watch = 0;
  int      moved_bursts = 0;
  int      moved_outside = 0;
  int      moved_index = 0;
  realtime moved_first = 0.0;
  bit      moved_beats [int];

  always @(posedge core_clk)
    if (moved_watch && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr >= MOVED_VECTORS) begin
      if (moved_bursts == 0)
        moved_first = $realtime;
      moved_bursts++;
      for (int beat = 0; beat <= int'(m_axi_arlen); beat++) begin
        moved_index = int'((m_axi_araddr - MOVED_VECTORS) >> 5) + beat;
        if (moved_index >= 30 && moved_index < 30 * LONG_ROWS)
          moved_beats[moved_index] = 1;
        else
          moved_outside++;
      end
    end

  // append a frame of its own picture to the input tiles
  task automatic add_frame(input int picture, input int rows, input bit parity);
    logic [31:0]   header;
    logic [1279:0] pixels;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 240; column++) begin
        header = '0;
        header[0] = 1'b1;
        header[1] = (row == 0 && column == 0);
        header[2] = (column == 0);
        header[10:3] = 8'(column);
        header[20:11] = 10'(row);
        header[21] = parity;
        for (int k = 0; k < 128; k++)
          pixels[10 * k +: 10] = synthetic_sample(picture, row, column, k);
        input_tiles[tile_count] = {header, pixels};
        tile_count++;
      end
  endtask

  task automatic clear_tiles();
    tile_count = 0;
    expected_count = 0;
    case_frames = 0;
    config_count = 0;
    update_count = 0;
  endtask

  // wait for the start of the row that begins with an input tile, as send_tiles places it
  task automatic wait_row_start(input int index);
    realtime start;
    while (!(u_source_0.sent >= index && u_source_1.sent >= index && u_source_2.sent >= index
             && u_source_3.sent >= index))
      #(4.0 * core_period);
    start = lanes_end() + row_gap_cycles * core_period;
    if (start > $realtime)
      #(start - $realtime);
  endtask

  // Rows of frame 1 from WHOLE_ROW on must come out whole, 48 rows after the
  // release at a drain of 70 tiles a row (see the testbench README).
  task automatic test_long_stall();
    logic [31:0] status;
    int          frame_1;
    int          frame_2;
    int          frame_1_sent;
    int          frame_2_sent;
    int          whole;
    int          lost;
    realtime     frame_1_end;
    realtime     asked;
    realtime     clear_read;
    realtime     count_time;
    bit          boundary_seen;
    clear_tiles();
    add_frame(2000, 1, 0);
    frame_1 = tile_count;
    add_frame(2001, LONG_ROWS, 1);
    frame_2 = tile_count;
    add_frame(2002, LONG_ROWS, 0);
    case_frames = 3;
    set_watchdog(tile_count * 100.0 + 500000.0);
    u_memory.latency = 10;
    u_memory.latency_spread = 30;
    row_gap_cycles = 1030;
    match_span = 2 * 240 * LONG_ROWS + 480;
    write_register(FRAME_ROWS, 32'd1);
    write_register(REF_BASE, 32'h0);
    write_register(VEC_BASE, 32'h0);
    register_written[0] = 32'h0000_0006;
    configure(4'b0000);
    compare_expected = COMPARE_POSITION;
    moved_watch = 1;

    // frame 0, with FRAME_ROWS 90 written while it arrives
    fork
      send_frames(0, frame_1 - 1);
      begin
        wait_sent(100);
        write_register(FRAME_ROWS, LONG_ROWS);
        u_memory.add_epoch(restart_serial + 1, 32'h0, 32'h0, LONG_ROWS);
        note("FRAME_ROWS 90 written while frame 0 arrives");
      end
    join

    // frame 1, with the read port held from the start of tile (0, 2) to the start of tile (0, 16)
    frame_1_sent = sent_position.size();
    optional_first = frame_1 + 240 * HOLD_ROW;
    optional_last = tile_count - 1;
    fork
      send_frames(frame_1, frame_2 - 1);
      begin
        wait_sent(frame_1 + 20);
        expect_register(STATUS, 32'h0000_0008, 32'h0000_0008, "frame done after frame 0");
        write_register(STATUS, 32'h0000_0008);
        expect_register(STATUS, 32'h0000_0008, 32'h0, "frame done after write 1 to clear");

        wait_row_start(frame_1 + 240 * HOLD_ROW);
        u_memory.stall = 1;
        u_memory.hold_arready = 1;
        note("ARREADY and RVALID held low as tile (0, 2) of frame 1 starts");
        wait_row_start(frame_1 + 240 * RELEASE_ROW);
        u_memory.stall = 0;
        u_memory.hold_arready = 0;
        note("read port answers again as tile (0, 16) starts");
        expect_frame_count(1, "as the read port answers again");

        // new VEC_BASE, which frame 2 must use
        wait_sent(frame_1 + 240 * 45);
        expect_register(STATUS, 32'h0000_0008, 32'h0, "frame done in block row 45 of frame 1");
        write_register(VEC_BASE, MOVED_VECTORS);
        u_memory.add_epoch(restart_serial + 2, 32'h0, MOVED_VECTORS, LONG_ROWS);
        note($sformatf("VEC_BASE %h written in block row 45 of frame 1", MOVED_VECTORS));
      end
    join

    // Poll frame done from the start of the last row of frame 1. It must rise
    // after the last tile is in, and no vector may be read at the new base
    // before the last read that found it clear.
    boundary_seen = 0;
    clear_read = $realtime;
    while (!boundary_seen && !(lanes_idle() && $realtime > lanes_end() + 99000.0 * core_period)) begin
      asked = $realtime;
      read_register(STATUS, status);
      if (status[3] === 1'b1) begin
        boundary_seen = 1;
        if (!lanes_idle())
          fail("STATUS frame done set before the last tile of frame 1 was in");
      end
      else begin
        clear_read = asked;
        repeat (100) @(posedge core_clk);
      end
    end
    wait_lanes_idle();
    frame_1_end = lanes_end();
    if (boundary_seen)
      note($sformatf("STATUS frame done set %0.2f us after the last tile of frame 1, clear at %0.2f us",
                     ($realtime - frame_1_end) / 1000.0, (clear_read - frame_1_end) / 1000.0));
    else
      fail("STATUS frame done still clear 99 us after the last tile of frame 1, so its boundary never came");

    // FRAME_COUNT and the drops 100 us after frame 1
    count_time = frame_1_end + 100000.0 * core_period;
    if (count_time > $realtime)
      #(count_time - $realtime);
    expect_frame_count(2, "100 us after the last tile of frame 1");
    lost = unseen_between(frame_1_sent, frame_1_sent + 240 * LONG_ROWS - 1);
    expect_drop_count(0, lost, "100 us after the last tile of frame 1");

    // frame 2; vector reads are watched until its last tile is in, before its own boundary
    frame_2_sent = sent_position.size();
    send_frames(frame_2, tile_count - 1);
    wait_lanes_idle();
    moved_watch = 0;
    drain(20000.0 * core_period);
    repeat (1000) @(posedge core_clk);
    optional_first = -1;
    optional_last = -1;
    print_summary();
    note($sformatf("at least %0d of 128 input samples kept in every output tile", fewest_kept));

    // frame 1 whole from the first whole row after the stall, frame 2 whole
    whole = first_whole_row(frame_1_sent, HOLD_ROW, LONG_ROWS);
    if (whole >= 0) begin
      note($sformatf("block row %0d of frame 1 is the first to come out whole after the stall", whole));
      $display("FIGURE stall_whole_row %0d", whole);
    end
    else
      note("no block row of frame 1 came out whole after the stall");
    if (whole < 0 || whole > WHOLE_ROW)
      whole = WHOLE_ROW;
    expect_whole(frame_1_sent, frame_1_sent + 240 * HOLD_ROW - 1, "frame 1 before the stall");
    expect_whole(frame_1_sent + 240 * whole, frame_2_sent - 1,
                 $sformatf("block rows %0d to %0d of frame 1", whole, LONG_ROWS - 1));
    expect_whole(frame_2_sent, sent_position.size() - 1, "frame 2");

    // frames, drops and status
    expect_frame_count(3, "after frame 2");
    lost = unseen_between(frame_1_sent, sent_position.size() - 1);
    $display("FIGURE stall_drop_count %0d", lost);
    expect_drop_count(0, lost, "after frame 2");
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the read stall");
    if (status[2:1] !== 2'b00)
      fail($sformatf("STATUS %h shows an AXI or framing error", status));
    if (status[3] !== 1'b1 || status[9] !== 1'b1)
      fail($sformatf("STATUS %h after frame 2, expected frame done and history valid", status));

    // VEC_BASE from frame 1's boundary on
    note($sformatf("%0d bursts, %0d beats of vector rows 1 to 89 at VEC_BASE %h", moved_bursts,
                   moved_beats.num(), MOVED_VECTORS));
    if (moved_bursts == 0)
      fail($sformatf("frame 2 read no vector at VEC_BASE %h, so the shadow copy was not taken at frame 1's boundary",
                     MOVED_VECTORS));
    else if (moved_first < clear_read)
      fail($sformatf("vector read at the new VEC_BASE at %0.1f us, while frame done still read clear at %0.1f us",
                     moved_first / 1000.0, clear_read / 1000.0));
    if (moved_beats.num() != 30 * (LONG_ROWS - 1))
      fail($sformatf("frame 2 read %0d beats of vector rows 1 to %0d at the new VEC_BASE, not %0d",
                     moved_beats.num(), LONG_ROWS - 1, 30 * (LONG_ROWS - 1)));
    if (moved_outside > 0)
      fail($sformatf("%0d beats read at the new VEC_BASE outside vector rows 1 to %0d", moved_outside,
                     LONG_ROWS - 1));
  endtask

  // first block row of a frame from a row on whose tiles all came out, or -1
  function automatic int first_whole_row(input int frame_sent, input int first_row, input int rows);
    for (int row = first_row; row < rows; row++)
      if (seen_between(frame_sent + 240 * row, frame_sent + 240 * row + 239) == 240)
        return row;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Read stall over seven frames of two block rows

  // The first frame to come out whole after the release must be frame
  // LAST_WHOLE_FRAME at the latest, by the drain rate of test_long_stall.
  localparam int HELD_FRAMES = 7;
  localparam int LAST_WHOLE_FRAME = 32;
  localparam int MOST_SHORT_FRAMES = 40;

  task automatic test_stall_frames();
    logic [31:0] status;
    int          frame_sent [MOST_SHORT_FRAMES];
    int          stall_sent;
    int          frames;
    int          recovered;
    int          whole;
    clear_tiles();
    for (int frame = 0; frame < MOST_SHORT_FRAMES; frame++)
      add_frame(3000 + frame, 2, frame[0]);
    case_frames = MOST_SHORT_FRAMES;
    set_watchdog(tile_count * 100.0 + 500000.0);
    u_memory.latency = 40;
    row_gap_cycles = 1030;
    match_span = tile_count;
    match_pixels = 1;
    write_register(FRAME_ROWS, 32'd2);
    write_register(VEC_BASE, 32'h0010_0000);
    register_written[0] = 32'h0;
    configure(4'b0001);
    compare_expected = COMPARE_INPUT;

    // one clean frame, then the port held while seven frames arrive
    frame_sent[0] = sent_position.size();
    send_frames(0, 479);
    drain(20000.0 * core_period);
    expect_frame_count(1, "after frame 0");
    hold_read_port();
    stall_sent = sent_position.size();
    optional_first = 480;
    optional_last = tile_count - 1;
    for (int frame = 1; frame <= HELD_FRAMES; frame++) begin
      frame_sent[frame] = sent_position.size();
      send_frames(480 * frame, 480 * frame + 479);
    end
    wait_lanes_idle();
    expect_frame_count(1, "after seven frames against the held port");
    u_memory.stall = 0;
    u_memory.hold_arready = 0;
    note("read port answers again");

    // frames until one has come out whole, looking two frames back
    recovered = -1;
    frames = HELD_FRAMES + 1;
    while (recovered < 0 && frames < MOST_SHORT_FRAMES - 2) begin
      frame_sent[frames] = sent_position.size();
      send_frames(480 * frames, 480 * frames + 479);
      if (frames >= HELD_FRAMES + 3 && seen_between(frame_sent[frames - 2], frame_sent[frames - 2] + 479) == 480)
        recovered = frames - 2;
      frames++;
    end

    // two more, which must come out whole
    optional_last = 480 * frames - 1;
    for (int more = 0; more < 2; more++) begin
      frame_sent[frames] = sent_position.size();
      send_frames(480 * frames, 480 * frames + 479);
      frames++;
    end
    drain(20000.0 * core_period);
    optional_first = -1;
    optional_last = -1;
    pass_over_pending();
    if (recovered < 0)
      fail($sformatf("no frame came out whole within %0d frames after the stall", frames - HELD_FRAMES - 1));

    // whole frames from the first after the backlog
    whole = -1;
    for (int frame = 1; frame < frames && whole < 0; frame++)
      if (seen_between(frame_sent[frame], frame_sent[frame] + 479) == 480)
        whole = frame;
    if (whole >= 0) begin
      note($sformatf("frame %0d is the first to come out whole after the stall", whole));
      $display("FIGURE stall_whole_frame %0d", whole);
    end
    if (whole < 0 || whole > LAST_WHOLE_FRAME)
      whole = LAST_WHOLE_FRAME;
    if (whole < frames)
      expect_whole(frame_sent[whole], sent_position.size() - 1,
                   $sformatf("frames %0d to %0d", whole, frames - 1));

    // every frame counts once, none is cut, and every missing tile is a drop
    expect_frame_count(frames, "after every frame");
    expect_drop_count(0, unseen_between(stall_sent, sent_position.size() - 1), "after every frame");
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the read stall");
    if (status[2:1] !== 2'b00)
      fail($sformatf("STATUS %h shows an AXI or framing error", status));
  endtask

  // ------------------------------------------------------------------
  // Stop with the next frame queued behind a read stall

  localparam int QUEUED_FRAMES = 6;
  localparam int QUEUED_TILES = 480;

  // Frame 2's start tile joins the queue while the core waits in frame 1, so
  // the stop must wait for frame 2's boundary, and frame 3 finds the enable
  // clear and is discarded.
  task automatic test_stop_queued();
    logic [31:0] status;
    logic [31:0] frames;
    int          frame_sent [QUEUED_FRAMES];
    int          counted;
    int          seen_before;
    int          outputs_before;
    int          after_enable;
    bit          stopped;
    realtime     release_time;
    realtime     counted_time;
    clear_tiles();
    for (int frame = 0; frame < QUEUED_FRAMES; frame++)
      add_frame(5000 + frame, 2, frame[0]);
    case_frames = QUEUED_FRAMES;
    set_watchdog(tile_count * 100.0 + 500000.0);
    u_memory.latency = 40;
    row_gap_cycles = 1030;
    match_span = tile_count;
    match_pixels = 1;
    write_register(FRAME_ROWS, 32'd2);
    write_register(VEC_BASE, 32'h0010_0000);
    register_written[0] = 32'h0;
    configure(4'b0001);
    compare_expected = COMPARE_INPUT;

    // send one clean frame
    frame_sent[0] = sent_position.size();
    send_frames(0, QUEUED_TILES - 1);
    drain(20000.0 * core_period);
    expect_frame_count(1, "after frame 0");

    // hold the port for frames 1 and 2, and clear the enable early in frame 2
    hold_read_port();
    optional_first = QUEUED_TILES;
    optional_last = 3 * QUEUED_TILES - 1;
    absent_first = 3 * QUEUED_TILES;
    absent_last = 4 * QUEUED_TILES - 1;
    frame_sent[1] = sent_position.size();
    frame_sent[2] = frame_sent[1] + QUEUED_TILES;
    fork
      send_frames(QUEUED_TILES, 3 * QUEUED_TILES - 1);
      begin
        wait_sent(2 * QUEUED_TILES + 8);
        expect_register(STATUS, 32'h0000_0400, 32'h0000_0400, "before the enable is cleared in frame 2");
        write_register(CTRL, 32'h0000_0000);
        note("enable cleared while column 8 of frame 2 arrives");
        expect_register(STATUS, 32'h0000_0400, 32'h0000_0400,
                        "STATUS running after the enable is cleared with frames 1 and 2 in progress");
      end
    join

    // send frame 3 to the disabled block
    frame_sent[3] = sent_position.size();
    send_frames(3 * QUEUED_TILES, 4 * QUEUED_TILES - 1);
    wait_lanes_idle();
    optional_first = -1;
    optional_last = -1;
    absent_first = -1;
    absent_last = -1;
    expect_frame_count(1, "after frames 1 to 3 against the held port");
    expect_register(STATUS, 32'h0000_0400, 32'h0000_0400, "STATUS running while the port is held");

    // release the port and poll until the core stops
    u_memory.stall = 0;
    u_memory.hold_arready = 0;
    release_time = $realtime;
    note("read port answers again");
    stopped = 0;
    counted = 1;
    counted_time = 0.0;
    for (int poll = 0; poll < 4000 && !stopped; poll++) begin
      read_register(STATUS, status);
      read_register(FRAME_COUNT, frames);
      if (frames[15:0] != counted) begin
        counted = frames[15:0];
        counted_time = $realtime;
        note($sformatf("FRAME_COUNT %0d, STATUS running %b", counted, status[10]));
      end
      if (status[10] === 1'b0)
        stopped = 1;
      else
        repeat (50) @(posedge core_clk);
    end
    if (!stopped)
      fail($sformatf("STATUS running still set %0.0f core_clk cycles after the release, FRAME_COUNT %0d",
                     ($realtime - release_time) / core_period, counted));
    else if (counted != 3)
      fail($sformatf("STATUS running cleared with FRAME_COUNT %0d, expected 3 (the boundary of frame 2)", counted));
    else
      note($sformatf("core stopped %0.0f core_clk cycles after the release and %0.0f after FRAME_COUNT read 3",
                     ($realtime - release_time) / core_period, ($realtime - counted_time) / core_period));

    // check what frames 1 to 3 left on the output
    repeat (3000) @(posedge core_clk);
    note($sformatf("%0d tiles of frame 1 and %0d of frame 2 came out", seen_between(frame_sent[1], frame_sent[2] - 1),
                   seen_between(frame_sent[2], frame_sent[3] - 1)));
    if (seen_between(frame_sent[3], frame_sent[3] + QUEUED_TILES - 1) != 0)
      fail($sformatf("%0d tiles of frame 3 came out, sent after the enable was cleared",
                     seen_between(frame_sent[3], frame_sent[3] + QUEUED_TILES - 1)));
    expect_frame_count(3, "after the stop");
    expect_drop_count(0, unseen_between(frame_sent[1], frame_sent[3] - 1), "after the stop");
    expect_register(STATUS, 32'h0000_0407, 32'h0000_0001, "after the stop");
    write_register(STATUS, 32'h0000_0001);

    // enable again and send frames 4 and 5
    read_serial_limit = 32'h7FFF_FFFF;
    seen_before = seen_between(frame_sent[1], frame_sent[3] + QUEUED_TILES - 1);
    outputs_before = outputs_seen;
    enable_again(32'h0000_0001);
    frame_sent[4] = sent_position.size();
    frame_sent[5] = frame_sent[4] + QUEUED_TILES;
    send_frames(4 * QUEUED_TILES, 6 * QUEUED_TILES - 1);
    drain(20000.0 * core_period);
    expect_whole(frame_sent[4], frame_sent[5] - 1, "frame 4 after the new enable");
    expect_whole(frame_sent[5], sent_position.size() - 1, "frame 5 after the new enable");
    if (seen_between(frame_sent[1], frame_sent[3] + QUEUED_TILES - 1) != seen_before)
      fail($sformatf("%0d tiles of frames 1 to 3 came out after the new enable",
                     seen_between(frame_sent[1], frame_sent[3] + QUEUED_TILES - 1) - seen_before));
    after_enable = outputs_seen - outputs_before;
    if (after_enable != seen_between(frame_sent[4], sent_position.size() - 1))
      fail($sformatf("%0d tiles came out after the new enable, of which %0d belong to frames 4 and 5", after_enable,
                     seen_between(frame_sent[4], sent_position.size() - 1)));
    expect_drop_count(0, 0, "after frames 4 and 5");
    check_case_end(2, 2);
  endtask

  // ------------------------------------------------------------------
  // Read stall over frames of two and one block rows in turn

  // Frames 1 to 28 have two and one block rows in turn and frame 29 has 170.
  // The port answers again as block row 1 of frame 29 starts, with at most
  // the 10,320 tiles of frames 1 to 28 and row 0 of frame 29 waiting. At 70
  // tiles a row they are gone 148 rows later, so row HEIGHT_WHOLE_ROW of
  // frame 29 must come out whole.
  localparam int HEIGHT_FRAMES = 29;
  localparam int HEIGHT_LAST_ROWS = 170;
  localparam int HEIGHT_WHOLE_ROW = 149;
  localparam int POLL_CYCLES = 100;
  localparam int POLL_SLACK = 200;

  bit      follow_frames = 0;
  bit      software_stop = 0;
  int      software_count = 0;
  realtime software_seen [int];

  function automatic int height_rows(input int frame);
    if (frame == 0)
      return 1;
    if (frame == HEIGHT_FRAMES)
      return HEIGHT_LAST_ROWS;
    return frame[0] ? 2 : 1;
  endfunction

  // Software sees a boundary one poll late, while the window load of the next
  // frame starts at once. A burst that fits only the next frame's height
  // therefore moves the memory on to that frame. The burst is seen a half
  // cycle before the edge at which the memory checks it.
  always @(negedge core_clk)
    if (follow_frames && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1
        && u_memory.read_serial < restart_serial + HEIGHT_FRAMES
        && !u_memory.burst_fits(m_axi_araddr, m_axi_arlen, u_memory.read_serial)
        && u_memory.burst_fits(m_axi_araddr, m_axi_arlen, u_memory.read_serial + 1))
      u_memory.read_serial++;

  // Poll FRAME_COUNT as software does, and write the height of the frame
  // after the next one each time it rises. A frame of R block rows takes at
  // least 240 R tile slots between its boundaries.
  task automatic follow_frame_count();
    logic [31:0] data;
    int          count;
    int          slots;
    real         cycles;
    while (!software_stop) begin
      read_register(FRAME_COUNT, data);
      count = int'(data[15:0]);
      if (count != software_count) begin
        cycles = ($realtime - software_seen[software_count]) / core_period;
        slots = 240 * height_rows(count - 1);
        if (count != software_count + 1)
          fail($sformatf("FRAME_COUNT went from %0d to %0d between two polls, expected one boundary at a time",
                         software_count, count));
        else if (count >= 3 && cycles < 64.0 * slots - POLL_SLACK)
          fail($sformatf("FRAME_COUNT rose to %0d %0.0f core_clk cycles after it rose to %0d, expected at least %0d for the %0d tiles of frame %0d",
                         count, cycles, software_count, 64 * slots - POLL_SLACK, slots, count - 1));
        else
          note($sformatf("FRAME_COUNT %0d, %0.0f core_clk cycles after %0d (frame %0d, %0d block rows)", count,
                         cycles, software_count, count - 1, height_rows(count - 1)));
        software_count = count;
        software_seen[count] = $realtime;
        if (u_memory.read_serial < restart_serial + count && count <= HEIGHT_FRAMES)
          u_memory.read_serial = restart_serial + count;
        if (count < HEIGHT_FRAMES)
          write_register(FRAME_ROWS, height_rows(count + 1));
      end
      repeat (POLL_CYCLES) @(posedge core_clk);
    end
  endtask

  task automatic test_height_stall();
    logic [31:0] status;
    int          frame_first [HEIGHT_FRAMES + 1];
    int          stall_sent;
    int          last_sent;
    int          count_at_release;
    int          whole;
    int          lost;
    realtime     frame_end;
    realtime     count_time;
    clear_tiles();
    for (int frame = 0; frame <= HEIGHT_FRAMES; frame++) begin
      frame_first[frame] = tile_count;
      add_frame(4000 + frame, height_rows(frame), frame[0]);
    end
    case_frames = HEIGHT_FRAMES + 1;
    set_watchdog(tile_count * 100.0 + 500000.0);
    u_memory.latency = 10;
    u_memory.latency_spread = 30;
    row_gap_cycles = 1030;
    match_span = tile_count;
    match_kept = 1;
    write_register(FRAME_ROWS, 32'd1);
    write_register(REF_BASE, 32'h0);
    write_register(VEC_BASE, 32'h0);
    register_written[0] = 32'h0000_0006;
    configure(4'b0001);
    compare_expected = COMPARE_POSITION;
    for (int frame = 1; frame <= HEIGHT_FRAMES; frame++)
      u_memory.add_epoch(restart_serial + frame, 32'h0, 32'h0, height_rows(frame));

    // Give every beat at once. No sample is compared with the model, and
    // no output is seen during the drain, which would hold them back.
    u_memory.wait_limit = 0;

    // frame 0, with frame 1's height written while it arrives
    fork
      send_frames(0, frame_first[1] - 1);
      begin
        wait_sent(100);
        write_register(FRAME_ROWS, height_rows(1));
        note("FRAME_ROWS 2 written while frame 0 arrives");
      end
    join
    drain(20000.0 * core_period);
    expect_frame_count(1, "after frame 0");
    software_count = 1;
    software_seen[1] = $realtime;
    write_register(FRAME_ROWS, height_rows(2));
    hold_read_port();

    // frames 1 to 29 against the held port, which answers again as row 1 of frame 29 starts
    stall_sent = sent_position.size();
    optional_first = frame_first[1];
    optional_last = tile_count - 1;
    follow_frames = 1;
    count_at_release = -1;
    software_stop = 0;
    fork
      begin
        send_frames(frame_first[1], tile_count - 1);
        wait_lanes_idle();
        frame_end = lanes_end();
        count_time = frame_end + 100000.0 * core_period;
        if (count_time > $realtime)
          #(count_time - $realtime);
        software_stop = 1;
      end
      begin
        wait_row_start(frame_first[HEIGHT_FRAMES] + 240);
        u_memory.stall = 0;
        u_memory.hold_arready = 0;
        count_at_release = software_count;
        note($sformatf("read port answers again as block row 1 of frame %0d starts", HEIGHT_FRAMES));
      end
      follow_frame_count();
    join
    last_sent = sent_position.size() - 1;

    // every frame counted 100 us after the last tile
    if (count_at_release != 1)
      fail($sformatf("FRAME_COUNT %0d as the read port answered again, expected 1", count_at_release));
    expect_frame_count(HEIGHT_FRAMES + 1, $sformatf("100 us after the last tile of frame %0d", HEIGHT_FRAMES));
    follow_frames = 0;
    drain(20000.0 * core_period);
    repeat (1000) @(posedge core_clk);
    optional_first = -1;
    optional_last = -1;
    print_summary();
    note($sformatf("at least %0d of 128 input samples kept in every output tile", fewest_kept));

    // frame 29 whole from the first whole row after the backlog
    whole = first_whole_row(stall_sent + frame_first[HEIGHT_FRAMES] - frame_first[1], 1, HEIGHT_LAST_ROWS);
    if (whole >= 0) begin
      note($sformatf("block row %0d of frame %0d is the first to come out whole after the stall", whole,
                     HEIGHT_FRAMES));
      $display("FIGURE height_whole_row %0d", whole);
    end
    else
      note($sformatf("no block row of frame %0d came out whole after the stall", HEIGHT_FRAMES));
    if (whole < 0 || whole > HEIGHT_WHOLE_ROW)
      whole = HEIGHT_WHOLE_ROW;
    expect_whole(0, stall_sent - 1, "frame 0");
    expect_whole(stall_sent + frame_first[HEIGHT_FRAMES] - frame_first[1] + 240 * whole, last_sent,
                 $sformatf("block rows %0d to %0d of frame %0d", whole, HEIGHT_LAST_ROWS - 1, HEIGHT_FRAMES));

    // drops and status
    lost = unseen_between(stall_sent, last_sent);
    $display("FIGURE height_drop_count %0d", lost);
    expect_drop_count(0, lost, $sformatf("after frame %0d", HEIGHT_FRAMES));
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS overflow clear after the read stall");
    if (status[2:1] !== 2'b00)
      fail($sformatf("STATUS %h shows an AXI or framing error", status));
  endtask

  // These tests run in a process of their own, which keeps the process of
  // the test selection small enough for the simulator to build it quickly.
  bit cut_test_start = 0;
  bit cut_test_done = 0;

  initial begin
    while (!cut_test_start)
      #(10.0);
    case (test_name)
      "cut_frame": test_cut_frame();
      "stop_idle": test_stop_idle();
      "stop_late": test_stop_late();
      "long_stall": test_long_stall();
      "stall_frames": test_stall_frames();
      "stop_queued": test_stop_queued();
      "height_stall": test_height_stall();
      default: test_read_stall();
    endcase
    cut_test_done = 1;
  end

  task automatic run_cut_test();
    cut_test_start = 1;
    while (!cut_test_done)
      #(10.0 * core_period);
  endtask

  // ------------------------------------------------------------------
  // Test selection

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("event_cases=%s", event_folder));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    u_memory.core_period = core_period;
    u_registers.core_period = core_period;
    u_sink_0.core_period = core_period;
    u_sink_1.core_period = core_period;
    u_sink_2.core_period = core_period;
    u_sink_3.core_period = core_period;
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);

    // lanes at 400 MHz for the workload, at the active tile rate, and for the tests of cut frames, stops and read
    // stalls, at full rate; 500 MHz and full rate elsewhere
    if (test_name == "workload") begin
      setup_lanes(2.5 * core_period);
      tile_spacing = 128.0 * core_period;
    end
    else if (test_name inside {"cut_frame", "stop_idle", "stop_late", "read_stall", "long_stall", "stall_frames",
                               "stop_queued", "height_stall"}) begin
      setup_lanes(2.5 * core_period);
      tile_spacing = 0.0;
    end
    else begin
      setup_lanes(2.0 * core_period);
      tile_spacing = 0.0;
    end
    power_on();
    check_defaults(1, "after power-on reset");
    check_register_port();

    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity("capacity");
      "fullframe": test_capacity("fullframe");
      "motion": test_motion();
      "axi": test_axi();
      "parameters": test_parameters();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "handshake_reset": test_handshake_reset();
      "overflow": test_overflow();
      "framing": test_framing();
      "drop_run": test_drop_run();
      "drop_count": test_drop_count();
      "cut_frame", "stop_idle", "stop_late", "read_stall", "long_stall", "stall_frames", "stop_queued",
      "height_stall":
        run_cut_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
