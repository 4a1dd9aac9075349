// ----------------------------------------------------------------------
// txc_scan_shift.sv: drives and checks the scan chains in shift
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module txc_scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 1 << 16;
  localparam int MARGIN     = 64;

  int length    [CHAINS];
  bit inverted  [CHAINS];
  bit sent      [CHAINS][$];
  int compared  [CHAINS];
  int mismatches[CHAINS];
  int longest   = 0;
  int failures  = 0;

  logic [63:0] random_state [CHAINS];

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 7;
    random_state[chain] ^= random_state[chain] << 17;
    return random_state[chain][63];
  endfunction

  // Chain lengths and inversions come from the netlist's trace.
  task automatic read_chains();
    int inversions;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: no length or inversions for chain %0d", chain);
      end
      inverted[chain]     = inversions % 2;
      random_state[chain] = 64'h9E3779B97F4A7C15 + 64'(chain) * 64'hBF58476D1CE4E5B9;
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // The output is sampled at the falling edge before the next bit is
  // driven, so the bit driven at falling edge m is due at edge m + length.
  task automatic shift(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int due;
        due = sent[chain].size() - length[chain];
        if (due >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][due] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $error("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b",
                     chain, due, scan_out[chain], sent[chain][due] ^ inverted[chain]);
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] <= sent[chain][$];
      end
    end
  endtask

  // Every chain is filled from X and then shows at least a whole chain
  // of the pattern and a margin.
  task automatic run();
    read_chains();
    scan_in = '0;
    shift(2 * longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < length[chain] + MARGIN || mismatches[chain] != 0) failures++;
      $display("SCAN chain %0d: length %0d, %s, %0d bits compared, %0d mismatches",
               chain, length[chain], inverted[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
    end
    $display("SCAN %s: %0d chains, %0d failures", failures == 0 ? "PASS" : "FAIL", CHAINS, failures);
    if (failures != 0) $error("SCAN FAIL");
  endtask

endmodule
