// Reference memory and AXI4 read responder

module reference_memory (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime core_period = 1.0;

  // responder behaviour, set per test
  int latency = 20;
  int latency_spread = 0;
  int ready_percent = 100;
  int gap_percent = 0;
  int burst_on = 1;
  int burst_off = 0;
  bit stall = 0;
  bit hold_arready = 0;
  int error_beat = -1;
  int wait_limit = 4000;
  bit log_bursts = 0;

  // one beat held back, with the beats behind it, while hold_on is set
  bit          hold_on = 0;
  logic [31:0] hold_address = '0;
  bit          hold_reached = 0;

  // frame being processed and frame last seen on the output
  int read_serial = 0;
  int restart_serial = 0;
  int output_serial = -1;
  int output_row = 0;
  int output_column = 0;

  // frame geometry and bases in force from a frame serial on
  int          epoch_serial [$];
  logic [31:0] epoch_reference [$];
  logic [31:0] epoch_vector [$];
  int          epoch_rows [$];

  // two versions of every beat: the newest and the one before
  logic [255:0] new_data [int unsigned];
  int           new_tag [int unsigned];
  logic [7:0]   new_mask [int unsigned];
  logic [7:0]   full_mask [int unsigned];
  logic [255:0] old_data [int unsigned];
  int           old_tag [int unsigned];

  // accepted bursts, oldest first
  logic [31:0] burst_address [$];
  int          burst_beats [$];
  longint      burst_due [$];
  int          burst_serial [$];
  int          beat = 0;

  // statistics
  longint cycle = 0;
  int     errors = 0;
  int     bursts = 0;
  int     beats = 0;
  int     outstanding = 0;
  int     most_outstanding = 0;
  int     split_bursts = 0;
  int     top_bursts = 0;
  int     bottom_bursts = 0;
  int     vector_bursts = 0;
  int     unwritten_reads = 0;
  int     late_beats = 0;
  int     error_beats_sent = 0;
  logic [31:0] last_end = '1;

  logic        pending_valid = 0;
  logic [31:0] pending_address;
  logic [7:0]  pending_length;
  int          port_cycles = 0;
  int          waiting = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.1f ns: AXI read port: %s", $realtime, message);
  endtask

  task automatic add_epoch(input int serial, input logic [31:0] reference_base,
                           input logic [31:0] vector_base, input int rows);
    epoch_serial.push_back(serial);
    epoch_reference.push_back(reference_base & 32'hFFFF_FFE0);
    epoch_vector.push_back(vector_base & 32'hFFFF_FFE0);
    epoch_rows.push_back(rows);
  endtask

  function automatic int epoch_of(input int serial);
    int found = 0;
    for (int k = 0; k < epoch_serial.size(); k++)
      if (epoch_serial[k] <= serial)
        found = k;
    return found;
  endfunction

  // locate an address in the reference memory format of one frame
  function automatic int decode(input logic [31:0] address, input int serial,
                                output int strip, output int component, output int line,
                                output int tile);
    int          epoch;
    longint      height;
    longint      offset;
    longint      quotient;
    epoch = epoch_of(serial);
    height = 8 * epoch_rows[epoch];
    strip = 0;
    component = 0;
    line = 0;
    tile = 0;
    offset = longint'(address) - longint'(epoch_reference[epoch]);
    if (offset >= 0 && offset < 80 * 64 * height) begin
      quotient = offset / 32;
      strip = int'(quotient / (2 * height));
      component = int'((quotient % (2 * height)) / height);
      line = int'(quotient % height);
      return 1;
    end
    offset = longint'(address) - longint'(epoch_vector[epoch]);
    if (offset >= 0 && offset < 4 * 240 * epoch_rows[epoch]) begin
      tile = int'(offset / 4);
      return 2;
    end
    return 0;
  endfunction

  // whether a burst lies wholly in the vector store of a frame
  function automatic bit in_vectors(input logic [31:0] address, input logic [7:0] length, input int serial);
    int     epoch;
    longint offset;
    epoch = epoch_of(serial);
    offset = longint'(address) - longint'(epoch_vector[epoch]);
    return offset >= 0 && offset + 32 * (longint'(length) + 1) <= 4 * 240 * epoch_rows[epoch];
  endfunction

  // whether a burst lies in one component of one strip, or in the vector store, of a frame
  function automatic bit burst_fits(input logic [31:0] address, input logic [7:0] length, input int serial);
    int first_strip;
    int last_strip;
    int first_component;
    int last_component;
    int line;
    int tile;
    if (in_vectors(address, length, serial))
      return 1;
    if (decode(address, serial, first_strip, first_component, line, tile) != 1)
      return 0;
    if (decode(address + 32 * length, serial, last_strip, last_component, line, tile) != 1)
      return 0;
    return first_strip == last_strip && first_component == last_component;
  endfunction

  // merge part of a beat into the version of its frame
  task automatic write_beat(input int unsigned key, input int serial, input logic [255:0] value,
                            input logic [255:0] bits, input int part, input logic [7:0] full);
    if (!new_tag.exists(key)) begin
      new_data[key] = '0;
      new_tag[key] = serial;
      new_mask[key] = '0;
    end
    else if (new_tag[key] != serial) begin
      old_data[key] = new_data[key];
      old_tag[key] = new_tag[key];
      new_tag[key] = serial;
      new_mask[key] = '0;
    end
    new_data[key] = (new_data[key] & ~bits) | (value & bits);
    new_mask[key][part] = 1'b1;
    full_mask[key] = full;
  endtask

  // store one output tile as the frame writer does
  task automatic store_tile(input int serial, input int row, input int column,
                            input logic [1279:0] pixels, input logic [12:0] vector,
                            input bit empty);
    int           epoch;
    int           height;
    int           strip;
    int           offset;
    logic [31:0]  address;
    logic [255:0] value;
    logic [255:0] bits;
    epoch = epoch_of(serial);
    height = 8 * epoch_rows[epoch];
    strip = column / 3;
    offset = 8 * column - 24 * strip;
    if (!empty) begin
      for (int component = 0; component < 2; component++) begin
        for (int j = 0; j < 8; j++) begin
          address = epoch_reference[epoch] + strip * 64 * height + component * 32 * height
                    + 32 * (8 * row + j);
          value = '0;
          bits = '0;
          for (int i = 0; i < 8; i++) begin
            value[10 * (offset + i) +: 10] = pixels[10 * (64 * component + 8 * j + i) +: 10];
            bits[10 * (offset + i) +: 10] = '1;
          end
          write_beat(address >> 5, serial, value, bits, column - 3 * strip, 8'h07);
        end
      end
    end
    address = epoch_vector[epoch] + 4 * (240 * row + column);
    value = '0;
    bits = '0;
    value[32 * address[4:2] +: 32] = {19'd0, empty ? 13'd0 : vector};
    bits[32 * address[4:2] +: 32] = '1;
    write_beat(address >> 5, serial, value, bits, int'(address[4:2]), 8'hFF);
  endtask

  // the version a frame reads: the newest written before that frame
  function automatic logic [255:0] read_beat(input int unsigned key, input int serial,
                                             output bit found);
    found = 1;
    if (new_tag.exists(key) && new_tag[key] < serial)
      return new_data[key];
    if (old_tag.exists(key) && old_tag[key] < serial)
      return old_data[key];
    found = 0;
    return '0;
  endfunction

  // A beat of the previous frame can be asked for before the frame writer
  // has it, because output tiles leave some time after the frame boundary.
  // Hold it back until the output has passed the tile that writes it.
  function automatic bit beat_ready(input logic [31:0] address, input int serial);
    int unsigned key;
    int          kind;
    int          strip;
    int          component;
    int          line;
    int          tile;
    int          row;
    int          column;
    key = address >> 5;
    if (new_tag.exists(key) && new_tag[key] == serial - 1 && new_mask[key] == full_mask[key])
      return 1;
    if (new_tag.exists(key) && new_tag[key] >= serial)
      return 1;
    if (output_serial >= serial)
      return 1;
    kind = decode(address, serial - 1, strip, component, line, tile);
    if (kind == 0)
      return 1;
    if (kind == 1) begin
      row = line / 8;
      column = 3 * strip + 2;
    end
    else begin
      row = (tile | 7) / 240;
      column = (tile | 7) % 240;
    end
    if (output_serial < serial - 1)
      return 0;
    return (output_row > row) || (output_row == row && output_column >= column);
  endfunction

  // check one read burst against the AXI rules and the memory format
  task automatic check_burst(input logic [31:0] address, input logic [7:0] length);
    int          first_kind;
    int          last_kind;
    int          first_strip;
    int          last_strip;
    int          first_component;
    int          last_component;
    int          first_line;
    int          last_line;
    int          first_tile;
    int          last_tile;
    int          epoch;
    logic [31:0] finish;
    finish = address + 32 * (int'(length) + 1);
    if (address[4:0] != 0)
      fail($sformatf("burst address %h not aligned to a 32-byte beat", address));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    if (read_serial <= restart_serial)
      fail($sformatf("burst at %h while the history-valid bit is clear", address));
    if (outstanding >= 4)
      fail($sformatf("fifth burst outstanding at %h", address));
    first_kind = decode(address, read_serial, first_strip, first_component, first_line, first_tile);
    last_kind = decode(finish - 32, read_serial, last_strip, last_component, last_line, last_tile);

    // Where the two stores overlap, decode finds the reference first, so a
    // vector burst that runs past a strip's line is taken as one here.
    if (first_kind == 1 && !(last_kind == 1 && first_strip == last_strip && first_component == last_component)
        && in_vectors(address, length, read_serial)) begin
      first_kind = 2;
      last_kind = 2;
    end
    if (first_kind == 0 || last_kind == 0)
      fail($sformatf("burst at %h of %0d beats leaves the reference and vector stores",
                     address, length + 1));
    else if (first_kind != last_kind)
      fail($sformatf("burst at %h of %0d beats spans both stores", address, length + 1));
    else if (first_kind == 1 && (first_strip != last_strip || first_component != last_component))
      fail($sformatf("burst at %h of %0d beats runs past line %0d of strip %0d component %0d",
                     address, length + 1, first_line + length, first_strip, first_component));
    if (first_kind == 1 && first_strip == last_strip && first_component == last_component) begin
      epoch = epoch_of(read_serial);
      if (first_line == 0)
        top_bursts++;
      if (last_line == 8 * epoch_rows[epoch] - 1)
        bottom_bursts++;
    end
    if (first_kind == 2)
      vector_bursts++;
    if (address == last_end && last_end[11:0] == 0)
      split_bursts++;
    last_end = finish;
  endtask

  bit beat_taken;

  // reset: drop every burst at once
  task automatic clear();
    beat_taken = 0;
    burst_address.delete();
    burst_beats.delete();
    burst_due.delete();
    burst_serial.delete();
    beat = 0;
    outstanding = 0;
    waiting = 0;
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rresp = 2'b00;
    rdata = '0;
  endtask

  // AXI rules on the address channel, known controls after reset, no transfer in reset
  task automatic check_port();
    if (port_reset_n)
      port_cycles++;
    else
      port_cycles = 0;
    if (port_cycles > 2 && $isunknown({arvalid, rready}))
      fail("unknown ARVALID or RREADY after reset");
    if (port_cycles > 2 && arvalid === 1 && $isunknown({araddr, arlen}))
      fail("unknown ARADDR or ARLEN with ARVALID");
    if (port_cycles > 2 && pending_valid && (arvalid !== 1 || araddr !== pending_address
                                             || arlen !== pending_length))
      fail("ARVALID, ARADDR or ARLEN changed before the address was taken");
    pending_valid = port_reset_n && arvalid === 1 && !arready;
    pending_address = araddr;
    pending_length = arlen;
    if (!port_reset_n && arvalid === 1 && arready)
      fail("address transfer completed during reset");
    if (!port_reset_n && rvalid && rready === 1)
      fail("data transfer completed during reset");
  endtask

  // the interconnect drops every burst at once in reset
  always @(negedge reset_n)
    clear();

  // responder: sample at the edge, drive a little after it
  initial begin
    beat_taken = 0;
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rresp = 2'b00;
    rdata = '0;
    log_bursts = $test$plusargs("log_bursts");
    add_epoch(-1000000, 32'h0, 32'h0, 540);
    forever begin
      @(posedge core_clk);
      check_port();
      if (!reset_n) begin
        clear();
        continue;
      end
      cycle++;

      // address handshake
      if (arvalid === 1 && arready) begin
        check_burst(araddr, arlen);
        if (log_bursts)
          $display("%0.1f ns: burst %0d at %h, %0d beats, frame %0d", $realtime, bursts, araddr,
                   arlen + 1, read_serial);
        burst_address.push_back(araddr);
        burst_beats.push_back(int'(arlen) + 1);
        burst_due.push_back(cycle + latency + ((latency_spread > 0) ? $urandom_range(latency_spread) : 0));
        burst_serial.push_back(read_serial);
        bursts++;
        outstanding++;
        if (outstanding > most_outstanding)
          most_outstanding = outstanding;
      end

      // data handshake
      if (rvalid && rready === 1) begin
        beats++;
        beat++;
        beat_taken = 1;
        if (beat == burst_beats[0]) begin
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          void'(burst_serial.pop_front());
          beat = 0;
          outstanding--;
        end
      end

      // drive only after the edge, because the block's clock passes through gates after core_clk
      #(0.2 * core_period);
      if (beat_taken)
        rvalid = 0;
      beat_taken = 0;
      if (!reset_n)
        continue;

      // next address ready
      arready = !hold_arready && (ready_percent >= 100 || $urandom_range(99) < ready_percent);

      // next data beat
      if (!rvalid && !stall && burst_due.size() > 0 && cycle >= burst_due[0]
          && (cycle % (burst_on + burst_off)) < burst_on
          && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        logic [31:0]  address;
        logic [255:0] value;
        bit           found;
        address = burst_address[0] + 32 * beat;
        if (hold_on && address == hold_address) begin
          hold_reached = 1;
        end
        else if (beat_ready(address, burst_serial[0]) || waiting >= wait_limit) begin
          if (waiting >= wait_limit)
            late_beats++;
          waiting = 0;
          value = read_beat(address >> 5, burst_serial[0], found);
          if (!found) begin
            unwritten_reads++;
            if (unwritten_reads <= 3)
              $display("NOTE %0.1f ns: read of unwritten memory at %h", $realtime, address);
          end
          rdata = value;
          rlast = (beat == burst_beats[0] - 1);
          rresp = 2'b00;
          if (error_beat >= 0 && beats == error_beat) begin
            rresp = 2'b10;
            error_beats_sent++;
          end
          rvalid = 1;
        end
        else begin
          waiting++;
        end
      end
    end
  end

  // reset takes ARVALID and RREADY low at once
  always @(negedge port_reset_n) begin
    #(0.01);
    if (arvalid !== 0 || rready !== 0)
      fail("ARVALID or RREADY still high after reset was asserted");
  end

endmodule
