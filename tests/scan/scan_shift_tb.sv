// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // Written from the chain list: CHAINS, MAX_LENGTH, CHAIN_LENGTH and the
  // task sample_chains, which reads every listed flop
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * MAX_LENGTH + 64;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // One 40 ns test clock drives both clock pins, and the resets stay
  // released, as the shift constraints assume.
  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  npd dut (
    .clk_core       (test_clock),
    .clk_cfg        (test_clock),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .replay_data    ('0),
    .replay_sop     (1'b0),
    .replay_carrier ('0),
    .replay_valid   (1'b0),
    .replay_ready   (),
    .report_data    (),
    .report_valid   (),
    .report_ready   (1'b0),
    .s_axi_awaddr   ('0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   ('0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #20 test_clock = ~test_clock;

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own pseudo-random sequence, so that a swapped chain
  // shows up as well as a broken one.
  bit pattern  [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS];
  bit probe    [CHAINS][MAX_LENGTH];

  function automatic int unsigned next_state(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic make_patterns(input int seed);
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1) + seed;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = next_state(state);
        pattern[chain][shift] = state[16];
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A bit driven before edge t sits in the last flop of a chain of length L
  // after edge t + L - 1, so it is observed before edge t + L.
  function automatic bit arrives(input int chain, input int source, input int length);
    for (int shift = length; shift < SHIFTS; shift++)
      if (observed[chain][shift] != pattern[source][shift - length])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_mismatch(input int chain, input int length);
    for (int shift = length; shift < SHIFTS; shift++)
      if (observed[chain][shift] != pattern[chain][shift - length])
        return shift - length;
    return -1;
  endfunction

  int failures = 0;

  task automatic check_outputs();
    int  source;
    int  length;
    int  bad_bit;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrives(chain, chain, CHAIN_LENGTH[chain])) begin
        $display("SCAN chain %0d length %0d as listed, %0d bits intact", chain,
                 CHAIN_LENGTH[chain], SHIFTS - CHAIN_LENGTH[chain]);
        continue;
      end
      failures++;
      bad_bit = first_mismatch(chain, CHAIN_LENGTH[chain]);

      // Delay and input that explain what came out, if any does
      source = -1;
      length = -1;
      for (int delay = 1; delay <= SHIFTS - 64 && source < 0; delay++)
        for (int input_chain = 0; input_chain < CHAINS; input_chain++)
          if (arrives(chain, input_chain, delay)) begin
            source = input_chain;
            length = delay;
            break;
          end
      if (source < 0)
        $display("SCAN chain %0d FAIL: listed length %0d, first bad bit %0d, output matches no input at any length",
                 chain, CHAIN_LENGTH[chain], bad_bit);
      else
        $display("SCAN chain %0d FAIL: listed length %0d, output is scan_in[%0d] after %0d stages",
                 chain, CHAIN_LENGTH[chain], source, length);
    end
  endtask

  // After the last edge, position k holds the bit driven k edges earlier.
  task automatic check_flops();
    int wrong;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (probe[chain][position] != pattern[chain][SHIFTS - 1 - position]) begin
          if (wrong < 4)
            $display("SCAN chain %0d position %0d FAIL: flop holds %0b, expected %0b", chain,
                     position, probe[chain][position], pattern[chain][SHIFTS - 1 - position]);
          wrong++;
        end
      if (wrong > 0) begin
        $display("SCAN chain %0d FAIL: %0d of %0d flops do not hold their bit", chain, wrong,
                 CHAIN_LENGTH[chain]);
        failures++;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the shifting edge.
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    make_patterns(seed);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain]         = pattern[chain][shift];
      end
    end
    @(negedge test_clock);
    sample_chains(probe);

    check_outputs();
    check_flops();
    $display("SCAN %0d chains, %0d shifts at 40 ns, %0.1f us", CHAINS, SHIFTS, $realtime / 1000.0);
    if (failures == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("%0d scan checks failed", failures);
    end
    $finish;
  end

endmodule
