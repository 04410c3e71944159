`timescale 1ns / 1ps

module viterbi_tb;

  // CONFIGURATION
  parameter int K            = 7;
  parameter int POLY0        = 'o171;
  parameter int POLY1        = 'o133;
  parameter int METRIC_WIDTH = 8;
  parameter int BLOCK_LENGTH = 64;
  parameter int SYMBOLS      = 3000;   // symbols in each stretch of traffic
  parameter int SEED         = 1;

  localparam int STATES         = 1 << (K - 1);
  localparam int SEARCH_LATENCY = K / 2;
  localparam int W              = METRIC_WIDTH;
  localparam int MAX_STEPS      = 4 * SYMBOLS + 64;

  // DUT
  logic       clk = 0, clk_alt = 0, clk_sel = 0, rst_n;
  logic [3:0] cfg = '0;
  logic       in_valid = 0, in_ready;
  logic [2:0] in_soft0 = '0, in_soft1 = '0;
  logic       out_valid, out_ready = 0, out_bit;
  logic       bench_clk;

  viterbi_top #(
    .K            (K),
    .POLY0        (POLY0),
    .POLY1        (POLY1),
    .METRIC_WIDTH (METRIC_WIDTH),
    .BLOCK_LENGTH (BLOCK_LENGTH)
  ) dut (.*);

  always #5.0 clk     = ~clk;
  always #6.5 clk_alt = ~clk_alt;
  assign bench_clk = clk_sel ? clk_alt : clk;

  // RANDOM SOURCE
  // A seeded xorshift generator, so a run is the same in every simulator.
  logic [31:0] random_state = 32'h1234_5678 ^ SEED;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ENCODER AND CHANNEL
  // Each code bit goes out at 3.5 +/- AMPLITUDE with Gaussian noise and is
  // quantised to 3-bit offset binary.
  real amplitude = 2.0;
  real sigma     = 1.25;
  logic [K-2:0] encoder_state;

  function automatic real gaussian();
    real sum = 0.0;
    for (int i = 0; i < 12; i++) sum += (next_random() % 65536) / 65536.0;
    return sum - 6.0;
  endfunction

  function automatic logic [2:0] channel(logic code_bit, logic invert);
    real value = 3.5 + (code_bit ? amplitude : -amplitude) + sigma * gaussian();
    if (value < 0.0) value = 0.0;
    if (value > 7.0) value = 7.0;
    return 3'(int'(value)) ^ {3{invert}};
  endfunction

  function automatic logic [1:0] code_pair(logic [K-1:0] register);
    return {^(register & K'(POLY0)), ^(register & K'(POLY1))};
  endfunction

  // REFERENCE DECODER
  // The same arithmetic, start state and block schedule as the RTL, written
  // from the trellis rather than from its structure.
  int            metric [STATES];
  logic [63:0]   decision_history [MAX_STEPS];
  int            best_history [MAX_STEPS];
  int            steps;            // accepted symbols since reset
  int            blocks_decoded;
  logic          expected [MAX_STEPS];
  logic          source_bits [MAX_STEPS];
  int            expected_count, received_count, source_count;

  function automatic int branch_metric(logic [2:0] soft0, logic [2:0] soft1, logic [1:0] code);
    logic [2:0] value0 = soft0 ^ {3{cfg[0]}};
    logic [2:0] value1 = soft1 ^ {3{cfg[1]}};
    return (code[1] ? 7 - value0 : value0) + (code[0] ? 7 - value1 : value1);
  endfunction

  task automatic reference_reset();
    for (int s = 0; s < STATES; s++) metric[s] = 0;
    steps = 0;
    blocks_decoded = 0;
    expected_count = 0;
    received_count = 0;
    source_count = 0;
  endtask

  task automatic reference_step(logic [2:0] soft0, logic [2:0] soft1);
    int          next_metric [STATES];
    logic [63:0] decisions = '0;
    bit          normalize = 1;
    int          best = 0;

    for (int s = 0; s < STATES; s++) if (metric[s] < (1 << (W - 1))) normalize = 0;
    for (int s = 0; s < STATES; s++) begin
      int path [2];
      for (int x = 0; x < 2; x++) begin
        int predecessor = (2 * s + x) % STATES;
        int base = normalize ? metric[predecessor] - (1 << (W - 1)) : metric[predecessor];
        path[x] = base + branch_metric(soft0, soft1, code_pair(K'(2 * s + x)));
        if (path[x] > (1 << W) - 1) path[x] = (1 << W) - 1;
      end
      decisions[s]   = path[1] < path[0];
      next_metric[s] = decisions[s] ? path[1] : path[0];
    end
    for (int s = 0; s < STATES; s++) begin
      metric[s] = next_metric[s];
      if (metric[s] < metric[best]) best = s;
    end
    decision_history[steps] = decisions;
    best_history[steps] = best;
    steps++;

    // A pointer starts when block d+2 starts, from the best state of the step
    // SEARCH_LATENCY before the end of block d+1, and decodes block d.
    while ((blocks_decoded + 2) * BLOCK_LENGTH - SEARCH_LATENCY <= steps) begin
      int          d     = blocks_decoded;
      int          t     = (d + 2) * BLOCK_LENGTH - 1 - SEARCH_LATENCY;
      logic [K-2:0] state = (K-1)'(best_history[t]);
      for (; t >= d * BLOCK_LENGTH; t--) begin
        if (t < (d + 1) * BLOCK_LENGTH) expected[t] = state[K-2];
        state = {state[K-3:0], decision_history[t][state]};
      end
      blocks_decoded++;
    end
  endtask

  // Blocks whose last bit the RTL has written, after a given number of steps.
  function automatic int blocks_out(int step_count);
    int count = (step_count - 1 + SEARCH_LATENCY) / BLOCK_LENGTH - 3;
    return (step_count == 0 || count < 0) ? 0 : count;
  endfunction

  // INPUT DRIVER
  int          in_valid_percent = 70;
  int          out_ready_percent = 70;
  logic        pending = 0;
  logic [2:0]  pending_soft0, pending_soft1;
  logic        pending_bit;
  int          errors = 0;
  int          checked = 0;
  int          mode_bits = 0;
  int          mode_bit_errors = 0;
  int          force_valid = 0;
  bit          traffic = 0;

  task automatic make_symbol();
    logic [K-1:0] register;
    logic [1:0]   code;
    pending_bit   = next_random() % 2;
    register      = {pending_bit, encoder_state};
    code          = code_pair(register);
    encoder_state = register[K-1:1];
    pending_soft0 = channel(code[1], cfg[0]);
    pending_soft1 = channel(code[0], cfg[1]);
    pending       = 1;
  endtask

  always @(negedge bench_clk) begin
    if (traffic && !pending) make_symbol();
    in_valid  <= traffic && pending && (force_valid > 0 || random_below(100) < in_valid_percent);
    if (force_valid > 0) force_valid--;
    in_soft0  <= pending_soft0;
    in_soft1  <= pending_soft1;
    out_ready <= random_below(100) < out_ready_percent;
  end

  // MONITOR
  int cycles_since_release = 0;
  int stalled_cycles = 0;

  always @(posedge bench_clk) begin
    if (!rst_n || cycles_since_release < 2) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        errors++;
        $display("ERROR %0t: port ready or valid during reset (in_ready %b out_valid %b)",
                 $time, in_ready, out_valid);
      end
    end else if (cycles_since_release == 2 && in_ready !== 1'b1) begin
      errors++;
      $display("ERROR %0t: in_ready not asserted at the third edge after reset", $time);
    end
    if (rst_n) cycles_since_release++;
    if (rst_n && cycles_since_release > 3 && in_valid && !in_ready) stalled_cycles++;

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      source_bits[steps] = pending_bit;
      reference_step(in_soft0, in_soft1);
      pending = 0;
    end

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      logic observed;
      observed = out_bit;
`ifdef FLIP_OUTPUT
      if (checked == 100) observed = ~observed;
`endif
      if (received_count >= blocks_decoded * BLOCK_LENGTH) begin
        errors++;
        $display("ERROR %0t: output bit %0d before the model decoded it", $time, received_count);
      end else if (observed !== expected[received_count]) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t: output bit %0d is %b, expected %b", $time, received_count,
                   observed, expected[received_count]);
      end
      if (observed !== source_bits[received_count]) mode_bit_errors++;
      mode_bits++;
      received_count++;
      checked++;
    end
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic apply_reset(int hold_cycles, real offset);
    #(offset);
    rst_n = 0;
    #0.1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      errors++;
      $display("ERROR %0t: reset did not clear in_ready and out_valid at once", $time);
    end
    traffic = 0;
    pending = 0;
    reference_reset();
    encoder_state = '0;
    wait_cycles(hold_cycles);
  endtask

  // The driver offers a symbol one edge before the release and keeps it
  // offered, so a transfer is attempted in reset and in the first cycle after.
  task automatic release_reset();
    @(posedge bench_clk);
    traffic = 1;
    force_valid = 4;
    @(negedge bench_clk);
    @(negedge bench_clk);
    cycles_since_release = 0;
    rst_n = 1;
  endtask

  task automatic run_traffic(int symbol_count);
    wait (steps >= symbol_count);
  endtask

  task automatic drain();
    int waited = 0;
    traffic = 0;
    while (received_count < blocks_out(steps) * BLOCK_LENGTH && waited < 20 * BLOCK_LENGTH) begin
      @(posedge bench_clk);
      waited++;
    end
    wait_cycles(4 * BLOCK_LENGTH);
    if (received_count != blocks_out(steps) * BLOCK_LENGTH) begin
      errors++;
      $display("ERROR %0t: %0d output bits, expected %0d", $time, received_count,
               blocks_out(steps) * BLOCK_LENGTH);
    end
  endtask

  // More than 2% of decoded bits away from the source means the decoder does not
  // decode, whatever the model says.
  task automatic report_mode(string name);
    $display("%s: %0d bits checked, %0d differ from the source", name, mode_bits, mode_bit_errors);
    if (mode_bits < SYMBOLS / 2 || mode_bit_errors * 50 > mode_bits) begin
      errors++;
      $display("ERROR: too few bits or too many decoding errors on %s", name);
    end
    mode_bits = 0;
    mode_bit_errors = 0;
  endtask

  initial begin
    reference_reset();
    encoder_state = '0;

    // main clock, reset in mid-traffic
    clk_sel = 0;
    apply_reset(4, 0.0);
    release_reset();
    run_traffic(SYMBOLS / 3);
    apply_reset(3, 2.3);
    release_reset();
    run_traffic(SYMBOLS);
    drain();
    report_mode("clk");

    // alternate clock, inverted second symbol, back-pressure heavy
    apply_reset(2, 1.7);
    clk_sel = 1;
    cfg = 4'b0010;
    out_ready_percent = 40;
    in_valid_percent = 90;
    wait_cycles(3);
    release_reset();
    run_traffic(SYMBOLS / 2);
    apply_reset(5, 3.1);
    release_reset();
    out_ready_percent = 95;
    run_traffic(SYMBOLS);
    drain();
    report_mode("clk_alt");

    // MEMORY AND COVERAGE
    for (int bank = 0; bank < 4; bank++) begin
      int count;
      case (bank)
        0: count = dut.g_bank[0].u_bank.u_sram.violations;
        1: count = dut.g_bank[1].u_bank.u_sram.violations;
        2: count = dut.g_bank[2].u_bank.u_sram.violations;
        default: count = dut.g_bank[3].u_bank.u_sram.violations;
      endcase
      if (count != 0) begin
        errors++;
        $display("ERROR: %0d bad accesses to survivor bank %0d", count, bank);
      end
    end
    $display("input stalled by the decoder on %0d cycles", stalled_cycles);
    if (stalled_cycles == 0) begin
      errors++;
      $display("ERROR: back-pressure from the output never reached the input");
    end

    if (errors == 0) begin
      $display("PASS: %0d output bits checked", checked);
      $finish;
    end
    $display("FAIL: %0d errors in %0d output bits", errors, checked);
    $fatal(1);
  end

  initial begin
    #200_000_000;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
