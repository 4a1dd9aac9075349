// ----------------------------------------------------------------------
// txc_tile_reset_tb.sv: four-state reset check of the tile
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txc_tile_reset_tb;

  localparam real PERIOD_NS    = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RESET_EDGES  = 4;
  localparam int  CHECK_CYCLES = 400;
  localparam int  IDLE_CYCLES  = 2000;
  localparam int  GATE_CYCLES  = 300;
  localparam int  SEGMENTS     = 16;
  localparam int  COLUMNS      = 600;

  // ====================================================================
  // Design
  // ====================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        col_valid;
  logic        col_win;
  logic [55:0] col_pix;
  logic [8:0]  col_diff;
  logic        code_valid;
  logic [9:0]  code_value;
  logic [3:0]  seg_value;
  logic        flag_valid;
  logic        flag_value;
  logic [3:0]  flag_seg;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        stat_valid;
  logic        stat_write;
  logic [3:0]  stat_addr;
  logic [19:0] stat_wdata;
  logic [96:0] stat_rdata;
  logic [3:0]  scan_out;

  txc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_win    (col_win),
    .col_pix    (col_pix),
    .col_diff   (col_diff),
    .code_valid (code_valid),
    .code_value (code_value),
    .seg_value  (seg_value),
    .flag_valid (flag_valid),
    .flag_value (flag_value),
    .flag_seg   (flag_seg),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .stat_valid (stat_valid),
    .stat_write (stat_write),
    .stat_addr  (stat_addr),
    .stat_wdata (stat_wdata),
    .stat_rdata (stat_rdata),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ====================================================================
  // Output check
  // ====================================================================

  int cycle      = 0;
  int check_from = -1;
  int quiet_from = -1;
  int quiet_to   = -1;
  int failures   = 0;
  int checked    = 0;
  int codes      = 0;
  int flags      = 0;
  int reads      = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $error("RESET FAIL: cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    if (check_from >= 0 && cycle >= check_from) begin
      checked++;
      if ($isunknown({code_valid, flag_valid})) begin
        fail($sformatf("code_valid %b flag_valid %b", code_valid, flag_valid));
      end else if (cycle >= quiet_from && cycle <= quiet_to && (code_valid || flag_valid)) begin
        fail("code_valid or flag_valid high during reset");
      end else begin
        codes += code_valid;
        flags += flag_valid;
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Inputs change at the falling edge. The segment input always carries a
  // known classified segment, standing in for a loaded table.
  task automatic quiet_inputs();
    col_valid  <= 1'b0;
    col_win    <= 1'b0;
    col_pix    <= '0;
    col_diff   <= '0;
    cfg_valid  <= 1'b0;
    cfg_addr   <= '0;
    cfg_data   <= '0;
    stat_valid <= 1'b0;
    stat_write <= 1'b0;
    stat_addr  <= '0;
    stat_wdata <= '0;
  endtask

  always @(negedge clk) seg_value <= 4'(next_random() % SEGMENTS);

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      quiet_inputs();
    end
  endtask

  // The tile's gated registers see the reset within four edges of its pin.
  task automatic reset_pulse();
    @(negedge clk);
    quiet_inputs();
    rst_n <= 1'b0;
    if (check_from < 0) check_from = cycle + RESET_EDGES;
    quiet_from = cycle + RESET_EDGES;
    quiet_to   = cycle + RESET_CYCLES + 1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      quiet_inputs();
    end
    rst_n <= 1'b1;
  endtask

  // A read at the pins in cycle t returns the entry in cycle t+2.
  task automatic read_entries(bit expect_clear);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      @(negedge clk);
      quiet_inputs();
      stat_valid <= 1'b1;
      stat_write <= 1'b0;
      stat_addr  <= 4'(segment);
      @(negedge clk);
      quiet_inputs();
      @(negedge clk);
      reads++;
      if ($isunknown(stat_rdata)) begin
        fail($sformatf("stat_rdata of segment %0d unknown: %h", segment, stat_rdata));
      end else if (expect_clear && stat_rdata != '0) begin
        fail($sformatf("segment %0d not cleared by reset: %h", segment, stat_rdata));
      end
    end
  endtask

  task automatic publish_entries();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      @(negedge clk);
      quiet_inputs();
      stat_valid <= 1'b1;
      stat_write <= 1'b1;
      stat_addr  <= 4'(segment);
      stat_wdata <= 20'(next_random());
    end
  endtask

  // columns of random pixels, every one completing a window
  task automatic columns(int count);
    for (int column = 0; column < count; column++) begin
      @(negedge clk);
      quiet_inputs();
      col_valid <= 1'b1;
      col_win   <= 1'b1;
      col_pix   <= 56'(next_random());
      col_diff  <= 9'(next_random());
    end
  endtask

  task automatic configure();
    for (int address = 0; address < 8'h20; address++) begin
      @(negedge clk);
      quiet_inputs();
      cfg_valid <= 1'b1;
      cfg_addr  <= 8'(address);
      cfg_data  <= 32'(next_random());
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  string start = "powerup";
  int    flags_before;

  initial begin
    void'($value$plusargs("start=%s", start));

    // The design's own assertions describe a design that has been reset,
    // so they are off until the first reset has ended.
    $assertoff(0, dut);
    rst_n = 1'b1;
    quiet_inputs();

    case (start)
      "powerup": ;
      "idle":    idle(IDLE_CYCLES);
      default:   $fatal(1, "RESET FAIL: unknown start %s", start);
    endcase
    reset_pulse();
    $asserton(0, dut);
    idle(CHECK_CYCLES);
    read_entries(1'b1);

    // Traffic fills the segment file, then the gate closes during the
    // idle stretch and the reset must still clear every entry.
    configure();
    publish_entries();
    flags_before = flags;
    columns(COLUMNS);
    idle(40);
    if (flags - flags_before != COLUMNS) fail($sformatf("%0d flags for %0d columns", flags - flags_before, COLUMNS));
    read_entries(1'b0);
    columns(COLUMNS);
    idle(GATE_CYCLES);
    reset_pulse();
    idle(CHECK_CYCLES);
    read_entries(1'b1);

    // reset in the middle of a column stream
    columns(100);
    reset_pulse();
    idle(CHECK_CYCLES);
    read_entries(1'b1);

    if (checked == 0 || reads == 0) fail("nothing was checked");
    $display("RESET %s: start %s, %0d cycles checked, %0d codes, %0d flags, %0d reads, %0d failures",
             failures == 0 ? "PASS" : "FAIL", start, checked, codes, flags, reads, failures);
    $finish;
  end

endmodule
