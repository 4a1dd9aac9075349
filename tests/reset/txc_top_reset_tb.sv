// ----------------------------------------------------------------------
// txc_top_reset_tb.sv: four-state reset check of the top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txc_top_reset_tb;

  localparam real PERIOD_NS      = 1.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 400;
  localparam int  IDLE_CYCLES    = 2000;
  localparam int  GATE_CYCLES    = 300;
  localparam int  LINE_PIXELS    = 246;
  localparam int  SWATH_LINES    = 7;
  localparam int  SEGMENTS       = 16;
  localparam int  TURNAROUND_MAX = 2500;

  localparam logic [7:0] OP_TABLE_WRITE = 8'h02;
  localparam logic [7:0] OP_SWATH_START = 8'h03;
  localparam logic [7:0] OP_SWATH_END   = 8'h04;
  localparam logic [7:0] OP_STATUS      = 8'h05;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tap_valid;
  logic         tap_pkt;
  logic         tap_last;
  logic [135:0] tap_data;
  logic         res_valid;
  logic         res_pkt;
  logic         res_last;
  logic [39:0]  res_data;
  logic [7:0]   scan_out;

  txc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .tap_pkt   (tap_pkt),
    .tap_last  (tap_last),
    .tap_data  (tap_data),
    .res_valid (res_valid),
    .res_pkt   (res_pkt),
    .res_last  (res_last),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ====================================================================
  // Output check
  // ====================================================================

  // Outputs are sampled at the falling edge, half a cycle after the
  // registers that drive them.
  int      cycle        = 0;
  int      check_from   = -1;
  int      quiet_from   = -1;
  int      quiet_to     = -1;
  int      failures     = 0;
  int      checked      = 0;
  int      pixel_words  = 0;
  int      packet_words = 0;
  int      packet_ends  = 0;
  int      status_words = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $error("RESET FAIL: cycle %0d: %s", cycle, message);
  endtask

  int unknown_control = 0;
  int unknown_data    = 0;
  int nonzero_idle    = 0;
  int valid_in_reset  = 0;

  always @(negedge clk) begin
    if (check_from >= 0 && cycle >= check_from) begin
      checked++;
      if ($isunknown({res_valid, res_pkt, res_last})) begin
        unknown_control++;
        fail($sformatf("res_valid %b res_pkt %b res_last %b", res_valid, res_pkt, res_last));
      end else if (!res_valid && $isunknown(res_data)) begin
        unknown_data++;
        fail($sformatf("res_data %h while res_valid is low", res_data));
      end else if (!res_valid && (res_pkt || res_last || res_data != '0)) begin
        nonzero_idle++;
        fail($sformatf("res_pkt %b res_last %b res_data %h while res_valid is low", res_pkt, res_last, res_data));
      end else if (cycle >= quiet_from && cycle <= quiet_to && res_valid) begin
        valid_in_reset++;
        fail("res_valid high during reset");
      end else if (res_valid) begin
        if (res_pkt) begin
          packet_words++;
          if (res_last) packet_ends++;
          if (res_last && res_data[39:36] == 4'h2) status_words++;
        end else begin
          pixel_words++;
        end
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Inputs change at the falling edge, half a cycle ahead of the edge that samples them.
  task automatic beat(logic valid, logic packet, logic last, logic [135:0] data);
    @(negedge clk);
    tap_valid <= valid;
    tap_pkt   <= packet;
    tap_last  <= last;
    tap_data  <= data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic send_packet(logic [7:0] opcode, logic [7:0] mask, logic [7:0] address, logic [63:0] payload);
    beat(1'b1, 1'b1, 1'b0, {opcode, mask, address, 48'd0, payload});
  endtask

  // rst_n is low for exactly RESET_CYCLES cycles with idle taps, and the
  // outputs are checked from the second cycle after it falls.
  task automatic reset_pulse();
    @(negedge clk);
    rst_n     <= 1'b0;
    tap_valid <= 1'b0;
    tap_pkt   <= 1'b0;
    tap_last  <= 1'b0;
    tap_data  <= '0;
    if (check_from < 0) check_from = cycle + 2;
    quiet_from = cycle + 2;
    quiet_to   = cycle + RESET_CYCLES + 1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic expect_status();
    int words_before;
    words_before = status_words;
    send_packet(OP_STATUS, 8'h00, 8'h00, '0);
    idle(20);
    if (status_words != words_before + 1) fail("no status word after reset");
  endtask

  // tables, one swath and its statistics packet
  task automatic traffic();
    int pixels_before;
    int ends_before;
    logic [135:0] data;
    for (int row = 0; row < 64; row++) begin
      send_packet(OP_TABLE_WRITE, 8'hFF, 8'(row), next_random());
    end
    send_packet(OP_SWATH_START, 8'h00, 8'h00, '0);
    pixels_before = pixel_words;
    for (int line = 0; line < SWATH_LINES; line++) begin
      for (int x = 0; x < LINE_PIXELS; x++) begin
        data = {next_random(), next_random(), next_random()};
        beat(1'b1, 1'b0, x == LINE_PIXELS - 1, data);
      end
    end
    ends_before = packet_ends;
    send_packet(OP_SWATH_END, 8'h00, 8'h00, '0);
    for (int wait_cycles = 0; wait_cycles < TURNAROUND_MAX && packet_ends == ends_before; wait_cycles++) begin
      idle(1);
    end
    if (pixel_words - pixels_before != (LINE_PIXELS - 6) * (SWATH_LINES - 6)) begin
      fail($sformatf("%0d pixel results in the swath", pixel_words - pixels_before));
    end
    if (packet_ends == ends_before) fail("no statistics packet after the swath");
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  string start = "powerup";

  initial begin
    void'($value$plusargs("start=%s", start));

    // The design's own assertions describe a design that has been reset,
    // so they are off until the first reset has ended.
    $assertoff(0, dut);
    tap_valid = 1'b0;
    tap_pkt   = 1'b0;
    tap_last  = 1'b0;
    tap_data  = '0;

    // From X, either reset at once or idle with the clock running first.
    case (start)
      "powerup": begin
        rst_n = 1'b1;
      end
      "idle": begin
        rst_n = 1'b1;
        idle(IDLE_CYCLES);
      end
      default: begin
        $fatal(1, "RESET FAIL: unknown start %s", start);
      end
    endcase
    reset_pulse();
    $asserton(0, dut);
    idle(CHECK_CYCLES);
    expect_status();

    // Every gate closes during the idle stretch, so the second reset
    // reaches registers that no clock edge has passed for a while.
    traffic();
    idle(GATE_CYCLES);
    reset_pulse();
    idle(CHECK_CYCLES);
    expect_status();

    // reset in the middle of a line
    send_packet(OP_SWATH_START, 8'h00, 8'h00, '0);
    for (int x = 0; x < 100; x++) beat(1'b1, 1'b0, 1'b0, {next_random(), next_random(), next_random()});
    reset_pulse();
    idle(CHECK_CYCLES);
    expect_status();

    if (checked == 0) fail("no cycle was checked");
    $display("RESET %s: start %s, %0d cycles checked, %0d pixel results, %0d packet words, %0d failures",
             failures == 0 ? "PASS" : "FAIL", start, checked, pixel_words, packet_words, failures);
    $display("RESET cycles with unknown control %0d, unknown idle data %0d, nonzero idle word %0d, valid in reset %0d",
             unknown_control, unknown_data, nonzero_idle, valid_in_reset);
    $finish;
  end

endmodule
