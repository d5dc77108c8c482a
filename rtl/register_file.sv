// Configuration and status registers

module register_file
  import mctnr_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        port_reset_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        config_enable,
  output parameters_t config_parameters,
  input  logic [3:0]  status_events,
  input  logic        status_fetch_idle,
  input  logic        status_history_valid,
  input  logic        status_running,
  input  logic [2:0]  grid_phase_h,
  input  logic [2:0]  grid_phase_v,
  input  logic [15:0] frame_count,
  input  logic [31:0] drop_count,
  output logic        drop_count_clear
);

  localparam logic [7:0] CTRL            = 8'h00;
  localparam logic [7:0] STATUS          = 8'h04;
  localparam logic [7:0] IRQ_ENABLE      = 8'h08;
  localparam logic [7:0] FRAME_ROWS      = 8'h0C;
  localparam logic [7:0] REF_BASE        = 8'h10;
  localparam logic [7:0] VEC_BASE        = 8'h14;
  localparam logic [7:0] PENALTY         = 8'h18;
  localparam logic [7:0] BLEND           = 8'h1C;
  localparam logic [7:0] CONF_TABLE_LOW  = 8'h20;
  localparam logic [7:0] CONF_TABLE_HIGH = 8'h24;
  localparam logic [7:0] DEBLOCK         = 8'h28;
  localparam logic [7:0] GRID            = 8'h2C;
  localparam logic [7:0] FRAME_COUNT     = 8'h30;
  localparam logic [7:0] DROP_COUNT      = 8'h34;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // hold the fields
  logic [2:0]  control;
  logic [3:0]  status_sticky;
  logic [3:0]  irq_enable;
  logic [9:0]  frame_rows;
  logic [31:5] reference_base;
  logic [31:5] vector_base;
  logic [31:0] penalty;
  logic [2:0]  diff_shift;
  logic [31:0] confidence_low;
  logic [31:0] confidence_high;
  logic [9:0]  beta;
  logic [9:0]  gamma;

  // accept only while neither the port nor the logic is in reset
  logic live;

  assign live = reset_n && port_reset_n;

  // take writes
  logic        write_address_held;
  logic        write_data_held;
  logic        write_response_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_listed;
  logic        write_refused;
  logic        write_commit;
  logic [31:0] write_mask;

  assign s_axil_awready = live && !write_address_held;
  assign s_axil_wready  = live && !write_data_held;
  assign s_axil_bvalid  = port_reset_n && write_response_pending;
  assign write_commit   = write_address_held && write_data_held && !write_response_pending;

  // hold each half until the response is taken
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_address_held     <= 1'b0;
      write_data_held        <= 1'b0;
      write_response_pending <= 1'b0;
      s_axil_bresp           <= OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_held <= 1'b1;
      end
      if (write_commit) begin
        write_response_pending <= 1'b1;
        s_axil_bresp           <= (write_listed && !write_refused) ? OKAY : SLVERR;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_address_held     <= 1'b0;
        write_data_held        <= 1'b0;
        write_response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // expand byte strobes
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    case (write_address)
      CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY, BLEND,
      CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT, DROP_COUNT: write_listed = 1'b1;
      default: write_listed = 1'b0;
    endcase
  end

  // Check FRAME_ROWS on the value merged from the old one and the strobed
  // bytes, so a change made by single-byte writes can pass through an
  // illegal value and be refused.
  logic [9:0] frame_rows_merged;
  logic       frame_rows_legal;

  assign frame_rows_merged = (frame_rows & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
  assign frame_rows_legal  = frame_rows_merged != 10'd0
                             && frame_rows_merged <= 10'd540
                             && (write_data[31:10] & write_mask[31:10]) == '0;
  assign write_refused     = write_address == FRAME_ROWS && !frame_rows_legal;

  // update writable fields
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      control         <= 3'b110;
      irq_enable      <= 4'h0;
      frame_rows      <= 10'd540;
      reference_base  <= '0;
      vector_base     <= '0;
      penalty         <= 32'h1008_0400;
      diff_shift      <= 3'd2;
      confidence_low  <= 32'h2468_ABCC;
      confidence_high <= 32'h0000_0001;
      beta            <= 10'h020;
      gamma           <= 10'h010;
    end else if (write_commit) begin
      case (write_address)
        CTRL: begin
          control <= (control & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
        end
        IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
        end
        FRAME_ROWS: begin
          if (frame_rows_legal) begin
            frame_rows <= frame_rows_merged;
          end
        end
        REF_BASE: begin
          reference_base <= (reference_base & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
        end
        VEC_BASE: begin
          vector_base <= (vector_base & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
        end
        PENALTY: begin
          penalty <= (penalty & ~write_mask) | (write_data & write_mask);
        end
        BLEND: begin
          diff_shift <= (diff_shift & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
        end
        CONF_TABLE_LOW: begin
          confidence_low <= (confidence_low & ~write_mask) | (write_data & write_mask);
        end
        CONF_TABLE_HIGH: begin
          confidence_high <= (confidence_high & ~write_mask) | (write_data & write_mask);
        end
        DEBLOCK: begin
          beta  <= (beta & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
          gamma <= (gamma & ~write_mask[25:16]) | (write_data[25:16] & write_mask[25:16]);
        end
        default: begin
        end
      endcase
    end
  end

  // set sticky status, where an event in the clearing cycle wins
  logic [3:0] status_clear;

  assign status_clear = (write_commit && write_address == STATUS) ? write_data[3:0] & write_mask[3:0] : 4'h0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_sticky <= 4'h0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_events;
    end
  end

  // Clear the loss counters on a write to DROP_COUNT, whatever its data and
  // strobes. The pulse lasts the commit's cfg_clk cycle, so the core_clk
  // counters see it at two core_clk edges.
  assign drop_count_clear = write_commit && write_address == DROP_COUNT;

  // raise the interrupt
  logic irq_pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(status_sticky & irq_enable);
    end
  end

  assign irq = port_reset_n && irq_pending;

  // answer reads
  logic        read_response_pending;
  logic [31:0] read_value;
  logic        read_listed;

  assign s_axil_arready = live && !read_response_pending;
  assign s_axil_rvalid  = port_reset_n && read_response_pending;

  always_comb begin
    read_listed = 1'b1;
    case (s_axil_araddr)
      CTRL:            read_value = {29'h0, control};
      STATUS:          read_value = {21'h0, status_running, status_history_valid, status_fetch_idle, 4'h0, status_sticky};
      IRQ_ENABLE:      read_value = {28'h0, irq_enable};
      FRAME_ROWS:      read_value = {22'h0, frame_rows};
      REF_BASE:        read_value = {reference_base, 5'h0};
      VEC_BASE:        read_value = {vector_base, 5'h0};
      PENALTY:         read_value = penalty;
      BLEND:           read_value = {29'h0, diff_shift};
      CONF_TABLE_LOW:  read_value = confidence_low;
      CONF_TABLE_HIGH: read_value = confidence_high;
      DEBLOCK:         read_value = {6'h0, gamma, 6'h0, beta};
      GRID:            read_value = {25'h0, grid_phase_v, 1'b0, grid_phase_h};
      FRAME_COUNT:     read_value = {16'h0, frame_count};
      DROP_COUNT:      read_value = drop_count;
      default: begin
        read_value  = 32'h0;
        read_listed = 1'b0;
      end
    endcase
  end

  // take the value at the address handshake, before a write in the same cycle lands
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_response_pending <= 1'b0;
      s_axil_rdata          <= 32'h0;
      s_axil_rresp          <= OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      read_response_pending <= 1'b1;
      s_axil_rdata          <= read_value;
      s_axil_rresp          <= read_listed ? OKAY : SLVERR;
    end else if (s_axil_rvalid && s_axil_rready) begin
      read_response_pending <= 1'b0;
    end
  end

  // pass the raw fields on
  assign config_enable                      = control[0];
  assign config_parameters.deblock_enable   = control[1];
  assign config_parameters.blend_enable     = control[2];
  assign config_parameters.frame_rows       = frame_rows;
  assign config_parameters.reference_base   = reference_base;
  assign config_parameters.vector_base      = vector_base;
  assign config_parameters.penalty_zero     = penalty[7:0];
  assign config_parameters.penalty_spatial  = penalty[15:8];
  assign config_parameters.penalty_temporal = penalty[23:16];
  assign config_parameters.penalty_update   = penalty[31:24];
  assign config_parameters.diff_shift       = diff_shift;
  assign config_parameters.confidence_table = {confidence_high, confidence_low};
  assign config_parameters.beta             = beta;
  assign config_parameters.gamma            = gamma;

endmodule
