// Self-checking smoke testbench for fft_top against the frame model.
`timescale 1ns / 1ps

module fft_tb;

  parameter int CHANNELS       = 2;
  parameter int POINTS         = 16;
  parameter int WIDTH          = 8;
  parameter int FIFO_DEPTH     = 4;
  parameter int SRAM_MIN_DELAY = 32;
  parameter int REORDER_SRAM   = 1;
  parameter int FRAMES         = 40;        // frames sent in each clock mode
  parameter int GAP_ROUNDS     = 2;         // directed resets at each phase, per domain and mode

  localparam int LOG_C = $clog2(CHANNELS);
  localparam int LOG_N = $clog2(POINTS);
  localparam int FRAME = CHANNELS * POINTS;
  localparam int SLOTS = 8;                 // expected frames in flight

  `include "fft_model.svh"

  // CLOCKS
  // clk_core runs faster than clk_io and drifts between 58% and 72% of the clk_io period.
  logic clk_io = 1'b0;
  logic clk_core = 1'b0;
  real  core_half = 3.1;

  always #5.0 clk_io = ~clk_io;

  wire core_clock = core_clk_sel ? clk_io : clk_core;

  initial forever begin
    repeat (400) #(core_half) clk_core = ~clk_core;
    core_half = 2.9 + 0.1 * (random() % 8);
  end

  // DEVICE UNDER TEST
  logic               rst_io_n = 1'b0;
  logic               rst_core_n = 1'b0;
  logic               core_clk_sel = 1'b0;
  logic               cfg_valid = 1'b0;
  logic [1:0]         cfg_addr = 2'd0;
  logic [15:0]        cfg_data = 16'd0;
  logic               in_valid = 1'b0;
  logic [WIDTH-1:0]   in_re = '0;
  logic [WIDTH-1:0]   in_im = '0;
  logic               in_last = 1'b0;
  logic               out_ready = 1'b0;
  wire                cfg_ready;
  wire                in_ready;
  wire                out_valid;
  wire  [WIDTH-1:0]   out_re;
  wire  [WIDTH-1:0]   out_im;
  wire  [LOG_C-1:0]   out_channel;
  wire  [LOG_N-1:0]   out_index;
  wire                out_last;

  fft_top #(
    .CHANNELS       (CHANNELS),
    .POINTS         (POINTS),
    .WIDTH          (WIDTH),
    .FIFO_DEPTH     (FIFO_DEPTH),
    .SRAM_MIN_DELAY (SRAM_MIN_DELAY),
    .REORDER_SRAM   (REORDER_SRAM)
  ) dut (.*);

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random() % 100) < percent;
  endfunction

  // SCOREBOARD
  int expected_re [SLOTS][FRAME];
  int expected_im [SLOTS][FRAME];
  int expected_id [SLOTS];
  int head = 0;
  int tail = 0;
  int out_position = 0;
  int errors = 0;
  int frames_checked = 0;
  int samples_checked = 0;
  int frames_lost = 0;
  int fault_at = -1;
  bit verbose = 1'b0;
  int short_percent = 10;
  int cfg_percent = 30;

  function automatic int held();
    return tail - head;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  // STIMULUS STATE
  int  drive_re [FRAME];
  int  drive_im [FRAME];
  int  drive_position = 0;
  int  drive_length = FRAME;
  bit  drive_drop_last = 1'b0;
  int  frame_id = 0;
  bit  frame_inverse, frame_truncate;
  int  frame_scale;
  bit  cfg_inverse = 1'b0;
  bit  cfg_truncate = 1'b0;
  int  cfg_scale = (1 << LOG_N) - 1;
  int  in_stall = 20;
  int  out_stall = 20;
  bit  sending = 1'b0;
  bit  streaming = 1'b0;                    // start each frame as soon as the last one ends

  function automatic void new_frame();
    int amplitude = chance(25) ? (1 << (WIDTH - 3)) : (1 << (WIDTH - 1));
    for (int s = 0; s < FRAME; s++) begin
      drive_re[s] = int'(random() % (2 * amplitude)) - amplitude;
      drive_im[s] = int'(random() % (2 * amplitude)) - amplitude;
    end
    drive_position  = 0;
    drive_length    = chance(short_percent) ? 1 + int'(random() % (FRAME - 1)) : FRAME;
    drive_drop_last = drive_length == FRAME && chance(5);
  endfunction

  function automatic void finish_frame();
    if (held() >= SLOTS) begin
      fail("scoreboard overflow");
      return;
    end
    for (int s = 0; s < FRAME; s++) begin
      model_re[s] = s < drive_length ? drive_re[s] : 0;
      model_im[s] = s < drive_length ? drive_im[s] : 0;
    end
    model_frame(frame_inverse, frame_truncate, frame_scale);
    if (verbose)
      $display("%t frame %0d length %0d inverse %b truncate %b scale %b", $realtime, frame_id,
               drive_length, frame_inverse, frame_truncate, frame_scale[LOG_N-1:0]);
    for (int s = 0; s < FRAME; s++) begin
      expected_re[tail % SLOTS][s] = model_re[s];
      expected_im[tail % SLOTS][s] = model_im[s];
    end
    expected_id[tail % SLOTS] = frame_id;
    tail++;
    frame_id++;
  endfunction

  // Configuration writes are only requested here and driven after the next edge.
  bit cfg_request = 1'b0;
  bit cfg_accepted = 1'b0;

  function automatic void random_cfg();
    if (chance(50)) begin
      cfg_addr = 2'd0;
      cfg_data = 16'(random() % 4);
    end else begin
      cfg_addr = chance(80) ? 2'd1 : 2'(2 + random() % 2);
      cfg_data = chance(70) ? 16'((1 << LOG_N) - 1) : 16'(random());
    end
  endfunction

  // RESET OF ONE DOMAIN
  // Every frame whose out_last has not been transferred is lost, and the source
  // starts a new frame once in_ready returns.
  typedef enum {NONE, CORE, IO} reset_kind_t;

  reset_kind_t reset_request = NONE;
  bit          rst_io_want = 1'b0;
  bit          rst_core_want = 1'b0;
  reset_kind_t reset_kind = NONE;
  bit          pins_held = 1'b0;            // a directed case drives the reset pins itself
  bit          cfg_check_due = 1'b0;
  int          reset_edges_checked = 0;
  int          cfg_checks = 0;
  int          reset_cycles = 0;
  int          recovery_cycles = -1;

  function automatic void start_reset(reset_kind_t kind);
    int lost = held() + (drive_position != 0 ? 1 : 0);
    reset_kind   = kind;
    reset_cycles = 4 + int'(random() % 8);
    if (kind == CORE) rst_core_want = 1'b0;
    else              rst_io_want   = 1'b0;
    frames_lost += lost;
    head = tail;
    out_position = 0;
    if (kind == IO) begin
      cfg_inverse  = 1'b0;
      cfg_truncate = 1'b0;
      cfg_scale    = (1 << LOG_N) - 1;
    end
    new_frame();
    cfg_request = 1'b1;
    cfg_check_due = 1'b1;
    $display("%t %s reset asserted, %0d frames dropped", $realtime,
             kind == CORE ? "core" : "io", lost);
  endfunction

  // CLOCKED CHECKS
  // Inputs change only after the clk_io edge, so the values read here are the ones
  // that the design sampled on this edge.
  logic [WIDTH-1:0] seen_re;
  int               slot;
  int               want_re;
  int               want_im;

  always @(posedge clk_io) begin
    if (!rst_io_n || !rst_core_n) begin
      if (in_ready || out_valid || cfg_ready)
        fail($sformatf("port ready while in reset: in_ready %b out_valid %b cfg_ready %b",
                       in_ready, out_valid, cfg_ready));
      reset_edges_checked++;
    end

    // The registers must hold the values from before the reset (or their reset
    // values after an io reset) when cfg_ready first returns, whatever the io side
    // took while the ports refused it.
    if (cfg_check_due && cfg_ready) begin
      if (dut.cfg_inverse !== cfg_inverse || dut.cfg_truncate !== cfg_truncate ||
          dut.cfg_scale !== LOG_N'(cfg_scale))
        fail($sformatf("configuration after the reset is inverse %b truncate %b scale %b, want %b %b %b",
                       dut.cfg_inverse, dut.cfg_truncate, dut.cfg_scale,
                       cfg_inverse, cfg_truncate, LOG_N'(cfg_scale)));
      cfg_check_due = 1'b0;
      cfg_checks++;
    end

    // OUTPUT
    if (out_valid && out_ready) begin
      seen_re = out_re;
      if (samples_checked == fault_at)
        seen_re[0] = ~seen_re[0];
      if (held() == 0) begin
        fail("output with no frame expected");
      end else begin
        slot    = head % SLOTS;
        want_re = expected_re[slot][out_position];
        want_im = expected_im[slot][out_position];
        if (seen_re !== WIDTH'(want_re) || out_im !== WIDTH'(want_im) ||
            out_channel !== LOG_C'(out_position % CHANNELS) ||
            out_index !== LOG_N'(out_position / CHANNELS) ||
            out_last !== (out_position == FRAME - 1))
          fail($sformatf("frame %0d sample %0d: got re %0d im %0d ch %0d idx %0d last %b, want re %0d im %0d ch %0d idx %0d last %b",
                         expected_id[slot], out_position, $signed(seen_re), $signed(out_im), out_channel,
                         out_index, out_last, want_re, want_im, out_position % CHANNELS,
                         out_position / CHANNELS, out_position == FRAME - 1));
        samples_checked++;
        out_position++;
        if (out_position == FRAME) begin
          out_position = 0;
          head++;
          frames_checked++;
        end
      end
    end

    // INPUT
    if (in_valid && in_ready) begin
      if (drive_position == 0) begin
        frame_inverse  = cfg_inverse;
        frame_truncate = cfg_truncate;
        frame_scale    = cfg_scale;
      end
      if (in_last || drive_position == FRAME - 1) begin
        finish_frame();
        new_frame();
        sending = streaming;
      end else begin
        drive_position++;
      end
    end

    // CONFIGURATION
    if (cfg_valid && cfg_ready) begin
      if (cfg_addr == 2'd0) begin
        cfg_inverse  = cfg_data[0];
        cfg_truncate = cfg_data[1];
      end else if (cfg_addr == 2'd1) begin
        cfg_scale = int'(cfg_data[LOG_N-1:0]);
      end
      cfg_accepted = 1'b1;
    end

    // RESET SEQUENCING
    if (reset_request != NONE) begin
      start_reset(reset_request);
      reset_request = NONE;
    end else if (reset_kind != NONE) begin
      if (reset_cycles > 0) begin
        reset_cycles--;
        if (reset_cycles == 0) begin
          rst_core_want = 1'b1;
          rst_io_want   = 1'b1;
          recovery_cycles = 0;
        end
      end else if (in_ready) begin
        $display("%t in_ready returned %0d cycles after the reset ended", $realtime, recovery_cycles);
        if (recovery_cycles > 8)
          fail("in_ready took too long to return after reset");
        reset_kind = NONE;
        recovery_cycles = -1;
      end else begin
        recovery_cycles++;
        if (recovery_cycles > 50) begin
          fail("in_ready never returned after reset");
          reset_kind = NONE;
          recovery_cycles = -1;
        end
      end
    end
  end

  // DRIVE NEXT CYCLE
  // During a reset and in the first cycle after it, a sample and a configuration
  // write are already offered, so that acceptance at the earliest legal cycle is tested.
  always @(posedge clk_io) begin
    #1;
    if (!pins_held) begin
      rst_io_n   = rst_io_want;
      rst_core_n = rst_core_want;
    end
    if (cfg_accepted) begin
      cfg_valid    = 1'b0;
      cfg_accepted = 1'b0;
    end
    if (cfg_request && !cfg_valid) begin
      random_cfg();
      cfg_valid   = 1'b1;
      cfg_request = 1'b0;
    end
    if (reset_kind != NONE) begin
      in_valid  = 1'b1;
      out_ready = 1'b1;
    end else begin
      in_valid  = sending && !chance(in_stall);
      out_ready = !chance(out_stall);
    end
    in_re   = WIDTH'(drive_re[drive_position]);
    in_im   = WIDTH'(drive_im[drive_position]);
    in_last = drive_position == drive_length - 1 && !drive_drop_last;
    if (!in_valid) begin
      in_re = WIDTH'(random());
      in_im = WIDTH'(random());
      in_last = random() % 2 == 1;
    end
  end

  // SEQUENCE
  // A reset lands in every RESET_PERIOD-th frame, alternating between the domains.
  localparam int RESET_PERIOD = FRAMES / 8 > 5 ? FRAMES / 8 : 5;

  task automatic run_frames(int count, reset_kind_t first_reset);
    reset_kind_t next_reset = first_reset;

    for (int n = 0; n < count; n++) begin
      if (chance(cfg_percent)) begin
        cfg_request = 1'b1;
        wait (!cfg_request && !cfg_valid);
      end
      sending = 1'b1;
      if (n % RESET_PERIOD == RESET_PERIOD - 1) begin
        wait (drive_position >= FRAME / 2 || !sending);
        reset_request = next_reset;
        next_reset = next_reset == CORE ? IO : CORE;
        wait (reset_request == NONE);
        wait (reset_kind == NONE);
        sending = 1'b1;
      end
      if (chance(10)) begin
        wait (drive_position >= FRAME / 3 || !sending);
        cfg_request = 1'b1;
      end
      wait (!sending);
      if (chance(10))
        repeat (int'(random() % (2 * FRAME))) @(posedge clk_io);
    end
  endtask

  // RESETS IN THE GAP
  // A reset of one domain is seen by the other only one or two of its cycles
  // later. Each case asserts one reset at a chosen phase of the clock on the
  // side that keeps running, while a configuration write with a new value,
  // a sample and a bin with out_ready are all offered. The write is withdrawn
  // when the reset ends, so the frames and registers after it show whether
  // the io side took it back.
  realtime core_edge_at = 0.0;
  realtime core_step_at = -1.0;
  int      gap_cases_run [2] = '{0, 0};
  int      io_gap_offers = 0;
  int      core_gap_steps = 0;

  always @(posedge core_clock) begin
    core_edge_at = $realtime;
    if (dut.u_core.step)
      core_step_at = $realtime;
    if (!rst_io_n && rst_core_n && dut.core_peer_ready && dut.u_core.step)
      core_gap_steps++;
  end

  always @(posedge clk_io)
    if (!rst_core_n && rst_io_n && dut.io_peer_ready && cfg_valid && in_valid && out_ready)
      io_gap_offers++;

  function automatic realtime core_period();
    return core_clk_sel ? 10.0 : 2.0 * core_half;
  endfunction

  // Phases are kept off the 0.1 ns grid of the core clock, so a pin never moves
  // in the time step of a clock edge.
  function automatic realtime phase_after(int phase, realtime period);
    case (phase)
      0:       return 0.15;
      1:       return period / 2.0 + 0.05;
      default: return period - 0.15;
    endcase
  endfunction

  task automatic gap_case(reset_kind_t kind, int phase, int round);
    string   names [3] = '{"at the start of", "in the middle of", "at the end of"};
    realtime edge_at;
    realtime fall_at;
    int      waited = 0;

    forever begin
      @(posedge clk_io);
      edge_at = $realtime;
      #0.05;
      if (kind == CORE)
        fall_at = edge_at + phase_after(phase, 10.0);
      else begin
        fall_at = core_edge_at + phase_after(phase, core_period());
        if (fall_at <= $realtime)
          fall_at += core_period();
      end
      if (reset_kind == NONE && !cfg_valid && !cfg_request && held() > 0 &&
          in_valid && in_ready && out_valid && out_ready && cfg_ready &&
          (kind == CORE || core_step_at == core_edge_at) &&
          fall_at > $realtime && fall_at < edge_at + 9.9)
        break;
      waited++;
      if (waited > 40 * FRAME) begin
        fail("a directed reset found no cycle with traffic on every port");
        return;
      end
    end

    // Offer a write that changes the register it addresses.
    cfg_valid = 1'b1;
    cfg_addr  = 2'(round % 2);
    cfg_data  = cfg_addr == 2'd0 ? 16'({~cfg_truncate, ~cfg_inverse}) : 16'(~cfg_scale);

    start_reset(kind);
    cfg_request  = 1'b0;
    reset_cycles = 5 + int'(random() % 4);
    pins_held    = 1'b1;
    #(fall_at - $realtime);
    if (kind == CORE) rst_core_n = 1'b0;
    else              rst_io_n   = 1'b0;
    if (kind == CORE)
      $display("%t core reset pin asserted %s the clk_io cycle", $realtime, names[phase]);
    else
      $display("%t io reset pin asserted %s the core clock cycle", $realtime, names[phase]);
    gap_cases_run[kind == CORE ? 0 : 1]++;

    wait (rst_core_want && rst_io_want);
    #(phase_after(int'(random() % 3), 10.0));
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    pins_held  = 1'b0;
    cfg_valid  = 1'b0;
    wait (reset_kind == NONE);
  endtask

  task automatic gap_cases();
    int saved_in_stall  = in_stall;
    int saved_out_stall = out_stall;

    if (GAP_ROUNDS == 0)
      return;
    in_stall  = 0;
    out_stall = 0;
    streaming = 1'b1;
    sending   = 1'b1;
    for (int round = 0; round < GAP_ROUNDS; round++)
      for (int phase = 0; phase < 3; phase++) begin
        gap_case(CORE, phase, round);
        gap_case(IO, phase, round);
      end
    streaming = 1'b0;
    wait (!sending);
    in_stall  = saved_in_stall;
    out_stall = saved_out_stall;
  endtask

  // CROSSING CHECKS
  // The checkers in fft_crossing_checks.sv stop the run at their first violation.
  // Their counts are read here as well, so that a run with a raised error limit
  // still fails and a checker with nothing to check is noticed.
  function automatic void check_crossings();
    int violations = dut.u_in_checks.violations + dut.u_out_checks.violations +
                     dut.u_reset_checks.violations;

    $display("crossing checks: %0d and %0d words, %0d and %0d pointer samples, %0d and %0d pointer reset moves taken in a gap",
             dut.u_in_checks.words_checked, dut.u_out_checks.words_checked,
             dut.u_in_checks.samples_checked, dut.u_out_checks.samples_checked,
             dut.u_in_checks.gap_jumps, dut.u_out_checks.gap_jumps);
    $display("reset checks: %0d peer data releases, %0d peer data falls, %0d core releases, %0d peer samples, %0d port samples, %0d violations",
             dut.u_reset_checks.releases_checked, dut.u_reset_checks.falls_checked,
             dut.u_reset_checks.core_releases_checked, dut.u_reset_checks.peer_samples_checked,
             dut.u_reset_checks.port_samples_checked, violations);
    $display("gap cases: %0d core and %0d io resets, %0d io edges with every port offered before the io side saw a core reset, %0d core steps before the core saw an io reset",
             gap_cases_run[0], gap_cases_run[1], io_gap_offers, core_gap_steps);
    $display("bench reset checks: %0d edges with a reset pin low, %0d configuration checks",
             reset_edges_checked, cfg_checks);
    if (violations != 0)
      fail("crossing checks failed");
    if (dut.u_in_checks.words_checked == 0 || dut.u_out_checks.words_checked == 0 ||
        dut.u_in_checks.samples_checked == 0 || dut.u_out_checks.samples_checked == 0 ||
        dut.u_in_checks.gap_jumps + dut.u_out_checks.gap_jumps == 0 ||
        dut.u_reset_checks.releases_checked == 0 || dut.u_reset_checks.falls_checked == 0 ||
        dut.u_reset_checks.core_releases_checked == 0 || dut.u_reset_checks.peer_samples_checked == 0 ||
        dut.u_reset_checks.port_samples_checked == 0 || reset_edges_checked == 0 || cfg_checks == 0)
      fail("a crossing checker saw nothing to check");
    if (gap_cases_run[0] != 2 * 3 * GAP_ROUNDS || gap_cases_run[1] != 2 * 3 * GAP_ROUNDS ||
        GAP_ROUNDS > 0 && (io_gap_offers == 0 || core_gap_steps == 0))
      fail("a directed reset case did not run or had nothing in its gap");
  endfunction

  task automatic drain();
    int timeout = 0;
    while (held() != 0 && timeout < 40 * FRAME + 2000) begin
      @(posedge clk_io);
      timeout++;
    end
    if (held() != 0)
      fail($sformatf("%0d frames never came out", held()));
  endtask

  initial begin
    int seed;
    int model_worst;

    if ($value$plusargs("seed=%d", seed)) random_state = seed == 0 ? 1 : seed;
    if ($test$plusargs("inject_fault")) fault_at = 50;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($value$plusargs("short_percent=%d", short_percent));
    void'($value$plusargs("cfg_percent=%d", cfg_percent));

    model_worst = model_error(1'b0, 7);
    if (model_error(1'b1, 11) > model_worst) model_worst = model_error(1'b1, 11);
    $display("model against floating-point DFT/N: worst error %0d LSB", model_worst);
    if (model_worst > LOG_N + 2)
      fail("model is not a DFT");

    new_frame();
    repeat (6) @(posedge clk_io);
    rst_io_want   = 1'b1;
    rst_core_want = 1'b1;
    repeat (6) @(posedge clk_io);

    // Functional clock, core faster than the streams.
    $display("%t mode func", $realtime);
    run_frames(FRAMES, CORE);
    drain();
    gap_cases();
    drain();

    // Core on the stream clock. The select changes only while the core is in reset.
    $display("%t mode io", $realtime);
    rst_core_want = 1'b0;
    repeat (3) @(posedge clk_io);
    #2 core_clk_sel = 1'b1;
    repeat (3) @(posedge clk_io);
    rst_core_want = 1'b1;
    repeat (6) @(posedge clk_io);
    in_stall  = 5;
    out_stall = 5;
    run_frames(FRAMES, IO);
    drain();
    gap_cases();
    drain();

    $display("%0d frames and %0d samples checked, %0d frames dropped by resets",
             frames_checked, samples_checked, frames_lost);
    if (frames_checked < FRAMES / 2)
      fail("too few frames checked");
    check_crossings();
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "FAIL");
    end
  end

  initial begin
    #(200ms);
    $display("FAIL (timeout)");
    $fatal(1, "timeout");
  end

endmodule
