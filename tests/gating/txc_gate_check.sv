// ----------------------------------------------------------------------
// txc_gate_check.sv: clock gate edges of the top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// Gate table
// ======================================================================

// Every instance of the kit's clock gate cell enters itself here under
// its instance path. Escape characters and spaces are removed, so a gate
// reads the same in the RTL and in flattened or hierarchical netlists.
package txc_gate_table_pkg;

  string  gate_path         [$];
  longint gate_rises        [$];
  logic   gate_level        [$];
  logic   gate_enable       [$];
  logic   gate_test_enable  [$];

  function automatic int add_gate(string probe_path);
    string path;
    int    last_dot;

    path     = "";
    last_dot = -1;
    for (int i = 0; i < probe_path.len(); i++) begin
      if (probe_path[i] == "\\" || probe_path[i] == " ") continue;
      if (probe_path[i] == ".") last_dot = path.len();
      path = {path, probe_path.substr(i, i)};
    end
    if (last_dot > 0) path = path.substr(0, last_dot - 1);

    gate_path.push_back(path);
    gate_rises.push_back(0);
    gate_level.push_back(1'bx);
    gate_enable.push_back(1'bx);
    gate_test_enable.push_back(1'bx);
    return gate_path.size() - 1;
  endfunction

endpackage

module txc_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int index = -1;

  initial index = txc_gate_table_pkg::add_gate($sformatf("%m"));

  always @(posedge CLK) begin
    if (index >= 0) begin
      txc_gate_table_pkg::gate_enable[index]      = ENA;
      txc_gate_table_pkg::gate_test_enable[index] = SE;
    end
  end

  always @(posedge GCLK) begin
    if (index >= 0) txc_gate_table_pkg::gate_rises[index]++;
  end

  always @(GCLK) begin
    if (index >= 0) txc_gate_table_pkg::gate_level[index] = GCLK;
  end

endmodule

bind ICGx2_ASAP7_75t_L txc_gate_probe u_gate_probe (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

// ======================================================================
// Check
// ======================================================================

module txc_gate_check
  import txc_model_pkg::*;
  import txc_gate_table_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic tap_valid
);

  localparam int     GATES   = 3 + TAPS;
  localparam int     HISTORY = 32;
  localparam longint NEVER   = 64'sh7FFF_FFFF_FFFF_FFFF;

  localparam int FEEDER     = 0;
  localparam int RESULTS    = 1;
  localparam int STATISTICS = 2;
  localparam int FIRST_TILE = 3;

  // edges passed after a beat, counted from its cycle at the tap pins
  localparam int FEEDER_FIRST = 2;
  localparam int FEEDER_LAST  = 4;
  localparam int RESULT_FIRST = 2;
  localparam int RESULT_LAST  = 17;
  localparam int PIXEL_FIRST  = 5;
  localparam int PIXEL_LAST   = 17;
  localparam int CONFIG_FIRST = 4;
  localparam int CONFIG_LAST  = 16;

  // windows after SWATH_END, STATUS and reset, from the edges that end them
  localparam int TURNAROUND_FIRST = 3;
  localparam int TURNAROUND_LAST  = 2;
  localparam int TILE_FREE_LAST   = 16;
  localparam int STATUS_FIRST     = 3;
  localparam int STATUS_LAST      = 1;
  localparam int RESET_QUIET      = 16;

  // ====================================================================
  // Gates by instance path
  // ====================================================================

  string  gate_instance [GATES];
  int     gate_entry    [GATES];
  longint rises_seen    [GATES];
  bit     gates_found = 1'b0;

  initial begin
    gate_instance[FEEDER]     = "u_feeder_gate.u_icg";
    gate_instance[RESULTS]    = "u_results_gate.u_icg";
    gate_instance[STATISTICS] = "u_statistics_gate.u_icg";
    for (int k = 0; k < TAPS; k++) begin
      gate_instance[FIRST_TILE + k] = $sformatf("u_tile%0d.u_clock_gate.u_icg", k);
    end
  end

  function automatic string gate_name(int gate);
    case (gate)
      FEEDER:     return "feeder gate";
      RESULTS:    return "result path gate";
      STATISTICS: return "statistics gate";
      default:    return $sformatf("tile %0d gate", gate - FIRST_TILE);
    endcase
  endfunction

  // ====================================================================
  // Activity of recent beats
  // ====================================================================

  longint      beat_tag    [HISTORY];
  bit          beat_valid  [HISTORY];
  bit          beat_pixel  [HISTORY];
  logic [7:0]  beat_config [HISTORY];

  longint edge_number      = 0;
  longint quiet_until      = 0;
  longint turnaround_from  = NEVER;
  longint turnaround_to    = NEVER;
  longint tile_free_from   = NEVER;
  longint tile_free_to     = NEVER;
  longint status_from      = NEVER;
  longint status_to        = NEVER;
  longint stats_last_seen  = -1;
  longint status_left_seen = -10;
  longint gate_checks      = 0;

  function automatic void report(string message);
    txc_tb.bench.fail($sformatf("gating: edge %0d: %s", edge_number, message));
  endfunction

  function automatic bit known(longint cycle);
    return cycle >= 0 && beat_tag[cycle % HISTORY] == cycle;
  endfunction

  // The design under the check is the bench's dut, beside this instance.
  string check_path;

  initial check_path = $sformatf("%m");

  function automatic string design_prefix();
    int last_dot;
    last_dot = 0;
    for (int i = 0; i < check_path.len(); i++) begin
      if (check_path[i] == ".") last_dot = i;
    end
    return {check_path.substr(0, last_dot), "dut."};
  endfunction

  // Every gate of the list must be in the table once, and nothing else.
  function automatic void find_gates();
    string prefix;
    string path;
    int    found;

    prefix = design_prefix();
    foreach (gate_entry[gate]) gate_entry[gate] = -1;
    for (int entry = 0; entry < gate_path.size(); entry++) begin
      path = gate_path[entry];
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) begin
        path = path.substr(prefix.len(), path.len() - 1);
      end
      found = -1;
      foreach (gate_instance[gate]) begin
        if (gate_instance[gate] == path && gate_entry[gate] < 0) found = gate;
      end
      if (found < 0) begin
        report($sformatf("unexpected clock gate %s", gate_path[entry]));
      end else begin
        gate_entry[found] = entry;
        rises_seen[found] = gate_rises[entry];
      end
    end
    foreach (gate_entry[gate]) begin
      if (gate_entry[gate] < 0) report($sformatf("%s (%s%s) not found", gate_name(gate), prefix, gate_instance[gate]));
    end
    gates_found = 1'b1;
  endfunction

  // Each edge records the beat that it sampled, from the pins and from
  // the model's step of the same cycle.
  function automatic void record_beat(longint cycle);
    int slot;
    slot = int'(cycle % HISTORY);
    beat_tag[slot]    = cycle;
    beat_valid[slot]  = tap_valid;
    beat_pixel[slot]  = 1'b0;
    beat_config[slot] = '0;

    // Gates are unspecified from the edge that samples rst_n low until 16
    // edges after the first edge that samples it high.
    if (!rst_n) begin
      quiet_until     = cycle + 1 + 1 + RESET_QUIET;
      turnaround_from = NEVER;
      turnaround_to   = NEVER;
      tile_free_from  = NEVER;
      tile_free_to    = NEVER;
      status_from     = NEVER;
      status_to       = NEVER;
    end

    // end of the turnaround and departure of the status word
    if (txc_tb.bench.stats_last_cycle != stats_last_seen) begin
      stats_last_seen = txc_tb.bench.stats_last_cycle;
      if (turnaround_from != NEVER) begin
        turnaround_to = stats_last_seen + TURNAROUND_LAST;
        tile_free_to  = stats_last_seen + TILE_FREE_LAST;
      end
    end
    if (txc_tb.bench.status_left_cycle != status_left_seen) begin
      status_left_seen = txc_tb.bench.status_left_cycle;
      if (status_from != NEVER) status_to = status_left_seen + STATUS_LAST;
    end

    // beats accepted by the model
    if (txc_tb.bench.model.beat_cycle != cycle || !rst_n) return;

    beat_pixel[slot]  = txc_tb.bench.model.beat_pixel;
    beat_config[slot] = txc_tb.bench.model.beat_config;

    // A swath without lines can end while the tiles' free window of the
    // last turnaround still runs, and the two windows then join.
    if (txc_tb.bench.model.beat_swath_end) begin
      turnaround_from = cycle + TURNAROUND_FIRST;
      turnaround_to   = NEVER;
      if (!(tile_free_from != NEVER && tile_free_to >= cycle + 1)) tile_free_from = cycle + 1;
      tile_free_to = NEVER;
    end
    if (txc_tb.bench.model.beat_status) begin
      status_from = cycle + STATUS_FIRST;
      status_to   = NEVER;
    end
  endfunction

  // ====================================================================
  // Expected edges
  // ====================================================================

  function automatic bit any_valid(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (known(cycle) && beat_valid[cycle % HISTORY]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit any_pixel(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (known(cycle) && beat_pixel[cycle % HISTORY]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit any_config(int k, longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (known(cycle) && beat_config[cycle % HISTORY][k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_window(longint point, longint first, longint last);
    return first != NEVER && point >= first && point <= last;
  endfunction

  // Rising edges of each gated clock since the last edge, which must be
  // exactly one where the gate passes and none where it blocks.
  function automatic void check_gates(longint e, bit quiet);
    bit     needed [GATES];
    bit     free   [GATES];
    bit     turnaround;
    longint rises;
    int     entry;
    string  seen;

    turnaround = in_window(e, turnaround_from, turnaround_to);

    needed[FEEDER]     = any_valid(e - FEEDER_LAST, e - FEEDER_FIRST);
    needed[RESULTS]    = any_valid(e - RESULT_LAST, e - RESULT_FIRST) || turnaround || in_window(e, status_from, status_to);
    needed[STATISTICS] = turnaround;
    free[FEEDER]       = 1'b0;
    free[RESULTS]      = 1'b0;
    free[STATISTICS]   = 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      needed[FIRST_TILE + k] = any_pixel(e - PIXEL_LAST, e - PIXEL_FIRST)
                             || any_config(k, e - CONFIG_LAST, e - CONFIG_FIRST);
      free[FIRST_TILE + k]   = in_window(e, tile_free_from, tile_free_to);
    end

    for (int gate = 0; gate < GATES; gate++) begin
      entry = gate_entry[gate];
      if (entry < 0) continue;
      rises            = gate_rises[entry] - rises_seen[gate];
      rises_seen[gate] = gate_rises[entry];
      if (quiet) continue;

      seen = $sformatf("%0d rising edges, level %b, enable %b, test enable %b", rises, gate_level[entry],
                       gate_enable[entry], gate_test_enable[entry]);
      if (rises > 1 || $isunknown(gate_level[entry])) begin
        report($sformatf("%s gave %s", gate_name(gate), seen));
      end else if (needed[gate] && rises == 0) begin
        report($sformatf("%s blocked the edge, expected to pass it (%s)", gate_name(gate), seen));
      end else if (!needed[gate] && !free[gate] && rises != 0) begin
        report($sformatf("%s passed the edge, expected to block it (%s)", gate_name(gate), seen));
      end
    end
    if (!quiet) gate_checks++;
  endfunction

  // ====================================================================
  // Sequence
  // ====================================================================

  // Gated clocks are read a quarter period after each rising edge, when
  // the bench has stepped the model for the beat that the edge sampled.
  // Edges are numbered from the bench's cycle count, because a random
  // start of the clock variables can add a falling edge at time zero.
  initial begin
    for (int slot = 0; slot < HISTORY; slot++) beat_tag[slot] = -1;
  end

  always @(posedge clk) begin
    #(txc_tb.period_ns / 4.0);
    edge_number = txc_tb.bench.cycle + 1;
    if (!gates_found) find_gates();
    record_beat(edge_number - 1);
    check_gates(edge_number, edge_number <= quiet_until);
  end

  // A run that ends without having checked a gate has not tested them.
  final begin
    if (gate_checks == 0) begin
      $error("BENCH FAIL: gate check saw no edge outside reset");
    end
  end

endmodule

bind txc_tb txc_gate_check u_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .tap_valid (tap_valid)
);
