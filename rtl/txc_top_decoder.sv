// ----------------------------------------------------------------------
// txc_top_decoder.sv: tap register, packet decode and swath state
// ----------------------------------------------------------------------

module txc_top_decoder
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,

  input  logic         tap_valid,
  input  logic         tap_pkt,
  input  logic         tap_last,
  input  logic [135:0] tap_data,

  output logic [135:0] tap_register,
  output logic         pixel_valid,
  output logic         pixel_window,
  output logic         pixel_last,
  output logic [7:0]   pixel_address,
  output logic [6:0]   pixel_rotation,

  output logic [7:0]   cfg_valid,
  output logic [7:0]   packet_address,
  output logic [63:0]  packet_data,
  output logic [7:0]   table_write,

  output logic [7:0]   limit_scale,
  output logic [9:0]   limit_floor,
  output logic [15:0]  lines,
  output logic         busy,
  input  logic         statistics_done,

  output logic         status_pending,
  output logic [29:0]  status_counters,
  input  logic         status_sent,

  output logic         feeder_enable,
  output logic         results_enable,
  output logic         statistics_enable
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_OPEN  = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam logic [1:0] STATE_BUSY  = 2'd3;

  localparam logic [4:0] DRAIN_LOAD   = 5'(DRAIN - 2);
  localparam logic [1:0] FEEDER_DEPTH = 2'd2;
  localparam logic [3:0] RESULT_DEPTH = 4'(LATENCY - 2);

  logic [1:0]  state;
  logic [4:0]  drain_count;
  logic [7:0]  position;
  logic [2:0]  rotation;
  logic [9:0]  drop_count;
  logic [9:0]  framing_count;
  logic [9:0]  overrun_count;
  logic        cfg_accepted;
  logic        table_accepted;
  logic        drop_seen;
  logic        framing_seen;
  logic        overrun_seen;
  logic        status_fresh;
  logic [29:0] status_snapshot;
  logic [1:0]  feeder_drain;
  logic [3:0]  results_drain;
  logic        turnaround;

  // ----------------------------------------------------------------------
  // Beat decode at the pins
  // ----------------------------------------------------------------------

  logic       port_open;
  logic [7:0] opcode;
  logic       beat_pixel;
  logic       beat_packet;
  logic       configurable;
  logic       accept_pixel;
  logic       accept_cfg;
  logic       accept_table;
  logic       accept_start;
  logic       accept_end;
  logic       accept_status;
  logic       position_end;
  logic       drop_event;
  logic       framing_event;
  logic       overrun_event;
  logic       status_request;

  // The pin itself refuses beats in the first cycle of a reset, before the reset register has seen it.
  assign port_open = rst_n & reset_n;
  assign opcode = tap_data[135:128];
  assign beat_pixel = port_open & tap_valid & ~tap_pkt;
  assign beat_packet = port_open & tap_valid & tap_pkt;
  assign configurable = (state == STATE_IDLE) | (state == STATE_BUSY);

  assign accept_pixel = beat_pixel & (state == STATE_OPEN);
  assign accept_cfg = beat_packet & (opcode == OP_CFG_WRITE) & configurable;
  assign accept_table = beat_packet & (opcode == OP_TABLE_WRITE) & configurable;
  assign accept_start = beat_packet & (opcode == OP_SWATH_START) & (state == STATE_IDLE);
  assign accept_end = beat_packet & (opcode == OP_SWATH_END) & (state == STATE_OPEN);
  assign accept_status = beat_packet & (opcode == OP_STATUS);

  assign position_end = position == 8'(LINE_PIXELS - 1);
  assign drop_event = beat_packet & ~(accept_cfg | accept_table | accept_start | accept_end | accept_status);
  assign framing_event = accept_pixel & (tap_last != position_end);
  assign overrun_event = beat_pixel & (state != STATE_OPEN);
  assign status_request = accept_status & ~status_pending;

  // ----------------------------------------------------------------------
  // Tap register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      tap_register <= tap_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      cfg_accepted <= 1'b0;
      table_accepted <= 1'b0;
    end else begin
      pixel_valid <= accept_pixel;
      cfg_accepted <= accept_cfg;
      table_accepted <= accept_table;
    end
  end

  // pixel position of the registered beat
  always_ff @(posedge clk) begin
    if (accept_pixel) begin
      pixel_address <= position;
      pixel_window <= (lines >= 16'(WINDOW - 1)) & (position >= 8'(WINDOW - 1));
      pixel_last <= position_end;
      pixel_rotation <= 7'b1 << rotation;
    end
  end

  // ----------------------------------------------------------------------
  // Swath state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept_start) begin
            state <= STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (accept_end) begin
            state <= STATE_DRAIN;
            drain_count <= DRAIN_LOAD;
          end
        end
        STATE_DRAIN: begin
          if (drain_count == '0) begin
            state <= STATE_BUSY;
          end else begin
            drain_count <= drain_count - 5'd1;
          end
        end
        default: begin
          if (statistics_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state == STATE_BUSY;
  assign turnaround = (state == STATE_DRAIN) | (state == STATE_BUSY);

  // position, line and rotation of the next pixel beat
  always_ff @(posedge clk) begin
    if (!reset_n || accept_start) begin
      position <= '0;
      lines <= '0;
      rotation <= '0;
    end else if (accept_pixel) begin
      if (position_end) begin
        position <= '0;
        if (lines != 16'hffff) begin
          lines <= lines + 16'd1;
        end
        if (rotation == 3'(ROW_BUFFERS - 1)) begin
          rotation <= '0;
        end else begin
          rotation <= rotation + 3'd1;
        end
      end else begin
        position <= position + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Packet register
  // ----------------------------------------------------------------------

  logic [7:0] tile_mask;
  logic [7:0] register_address;

  assign tile_mask = tap_register[127:120];
  assign register_address = tap_register[119:112];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= '0;
      table_write <= '0;
    end else begin
      cfg_valid <= {8{cfg_accepted & ~register_address[7]}} & tile_mask;
      table_write <= {8{table_accepted}} & tile_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_accepted || table_accepted) begin
      packet_address <= register_address;
      packet_data <= tap_register[63:0];
    end
  end

  // top registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_scale <= RESET_LIMIT_SCALE;
      limit_floor <= RESET_LIMIT_FLOOR;
    end else if (cfg_accepted) begin
      if (register_address == ADDR_LIMIT_SCALE) begin
        limit_scale <= tap_register[7:0];
      end
      if (register_address == ADDR_LIMIT_FLOOR) begin
        limit_floor <= tap_register[9:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Counters and status request
  // ----------------------------------------------------------------------

  // Events are registered first to keep the counters off the pin paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_seen <= 1'b0;
      framing_seen <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      drop_seen <= drop_event;
      framing_seen <= framing_event;
      overrun_seen <= overrun_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= '0;
      framing_count <= '0;
      overrun_count <= '0;
    end else begin
      if (drop_seen && drop_count != '1) begin
        drop_count <= drop_count + 10'd1;
      end
      if (framing_seen && framing_count != '1) begin
        framing_count <= framing_count + 10'd1;
      end
      if (overrun_seen && overrun_count != '1) begin
        overrun_count <= overrun_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_pending <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      status_fresh <= status_request;
      if (status_request) begin
        status_pending <= 1'b1;
      end else if (status_sent) begin
        status_pending <= 1'b0;
      end
    end
  end

  // The counters hold every earlier beat in the cycle after the request, so the word can leave then without the snapshot.
  always_ff @(posedge clk) begin
    if (status_fresh) begin
      status_snapshot <= {drop_count, framing_count, overrun_count};
    end
  end

  assign status_counters = status_fresh ? {drop_count, framing_count, overrun_count} : status_snapshot;

  // ----------------------------------------------------------------------
  // Clock gate enables
  // ----------------------------------------------------------------------

  // Each enable loads from the tap pins at the same edge as the tap register, so its gate passes the next edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feeder_enable <= 1'b1;
      feeder_drain <= '0;
      results_enable <= 1'b1;
      results_drain <= '0;
      statistics_enable <= 1'b1;
    end else begin
      feeder_enable <= tap_valid | (feeder_drain != '0);
      results_enable <= tap_valid | (results_drain != '0) | status_pending | turnaround;
      statistics_enable <= turnaround;
      if (tap_valid) begin
        feeder_drain <= FEEDER_DEPTH;
        results_drain <= RESULT_DEPTH;
      end else begin
        if (feeder_drain != '0) begin
          feeder_drain <= feeder_drain - 2'd1;
        end
        if (results_drain != '0) begin
          results_drain <= results_drain - 4'd1;
        end
      end
    end
  end

endmodule
