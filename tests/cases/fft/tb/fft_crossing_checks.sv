// Checks that back the timing exceptions on the FIFO and reset crossings.

module fft_fifo_checks #(
  parameter int DATA_BITS = 32,
  parameter int DEPTH     = 16,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input logic                 wr_clk,
  input logic                 wr_rst_n,
  input logic                 wr_clear,
  input logic                 wr_peer_ready,    // read domain out of reset, seen from the write side
  input logic [ADDR_BITS:0]   wr_gray,
  input logic                 rd_clk,
  input logic                 rd_rst_n,
  input logic                 rd_clear,
  input logic                 rd_peer_ready,    // write domain out of reset, seen from the read side
  input logic                 rd_pop,
  input logic                 rd_empty,
  input logic [ADDR_BITS:0]   rd_binary,
  input logic [ADDR_BITS:0]   rd_gray,
  input logic [DATA_BITS-1:0] memory [DEPTH]
);

  int violations = 0;
  int words_checked = 0;
  int samples_checked = 0;
  int gap_jumps = 0;

  // EDGE HISTORY
  // Times of the last two edges of each side, updated at the end of each edge's checks.
  realtime wr_edge [2] = '{0.0, 0.0};
  realtime rd_edge [2] = '{0.0, 0.0};

  // GRAY POINTERS
  // A pointer may move more than one bit only on a reset or clear. Such a move
  // reaches the other side's second stage when the first stage sampled it within
  // a cycle. That is allowed only for a move made by the pointer's own reset,
  // while the other side has not yet seen that reset, and the other side must
  // then be cleared by its third edge after the move, so that it acted on the
  // value for at most two of its own cycles. Edges are counted from the first
  // one after the move, because a flop clocked in the time step of the move
  // still samples the old value.
  logic [ADDR_BITS:0] wr_gray_seen = '0;
  logic [ADDR_BITS:0] rd_gray_seen = '0;
  realtime            wr_jump_at = -1.0;
  realtime            rd_jump_at = -1.0;
  bit                 wr_jump_by_reset = 1'b0;
  bit                 rd_jump_by_reset = 1'b0;
  bit                 wr_sampled = 1'b0;      // read side's first stage took wr_gray at its last edge
  bit                 rd_sampled = 1'b0;
  bit                 rd_must_clear = 1'b0;   // read side took a reset move and must be cleared
  bit                 wr_must_clear = 1'b0;
  int                 rd_edges_after = 0;     // read edges since the move it took
  int                 wr_edges_after = 0;

  always @(wr_gray) begin
    if ($countones(wr_gray ^ wr_gray_seen) > 1) begin
      wr_jump_at       = $realtime;
      wr_jump_by_reset = !wr_rst_n;
    end
    wr_gray_seen = wr_gray;
  end

  always @(rd_gray) begin
    if ($countones(rd_gray ^ rd_gray_seen) > 1) begin
      rd_jump_at       = $realtime;
      rd_jump_by_reset = !rd_rst_n;
    end
    rd_gray_seen = rd_gray;
  end

  function automatic bit taken_in_gap(bit by_reset, bit peer_ready, realtime jump_at, string pointer,
                                      string side);
    if (by_reset && peer_ready) begin
      gap_jumps++;
      return 1'b1;
    end
    violations++;
    $error("%m: %s pointer moved more than one bit at %0t and reached the %s side's second stage (%s)",
           pointer, jump_at, side,
           by_reset ? "after that side saw the reset" : "not by its own reset");
    return 1'b0;
  endfunction

  // STORED WORDS
  // A word offered to the read side must not change after the read edge two before
  // the one that offers it: the pointer crossing plus the two read cycles that the
  // max-delay exception on the words relies on.
  realtime changed_at [DEPTH];
  realtime offered_at [DEPTH];
  bit      unread [DEPTH];

  initial
    for (int k = 0; k < DEPTH; k++) begin
      changed_at[k] = -1.0;
      offered_at[k] = -1.0;
      unread[k]     = 1'b0;
    end

  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    always @(memory[k]) begin
      assert (!unread[k]) else begin
        violations++;
        $error("%m: word %0d overwritten before the read side took it", k);
      end
      unread[k]     = 1'b1;
      changed_at[k] = $realtime;
      assert (offered_at[k] != $realtime) else begin
        violations++;
        $error("%m: word %0d written at the read edge that takes it", k);
      end
    end
  end

  // A reset read side never takes the words it left, and the write side may
  // still fill them in its own gap before it sees that reset.
  always @(negedge rd_rst_n) unread = '{default: 1'b0};

  // READ SIDE
  logic [ADDR_BITS-1:0] head;

  always @(posedge rd_clk) begin
    if (rd_rst_n && !rd_clear) begin
      if (rd_must_clear)
        rd_edges_after++;
      if (rd_must_clear && rd_edges_after >= 3) begin
        violations++;
        $error("%m: read side still running two cycles after the write pointer's reset move at %0t", wr_jump_at);
        rd_must_clear = 1'b0;
      end
      if (wr_sampled) begin
        if (wr_jump_at > rd_edge[1] && wr_jump_at <= rd_edge[0] &&
            taken_in_gap(wr_jump_by_reset, rd_peer_ready, wr_jump_at, "write", "read")) begin
          rd_must_clear  = 1'b1;
          rd_edges_after = wr_jump_at < rd_edge[0] ? 2 : 1;
        end
        samples_checked++;
      end
      wr_sampled = 1'b1;

      if (!rd_empty) begin
        head = rd_binary[ADDR_BITS-1:0];
        assert (changed_at[head] < rd_edge[1]) else begin
          violations++;
          $error("%m: word %0d offered at %0t was written at %0t, not before the read edge at %0t",
                 head, $realtime, changed_at[head], rd_edge[1]);
        end
        offered_at[head] = $realtime;
        words_checked++;
        if (rd_pop)
          unread[head] = 1'b0;
      end
    end else begin
      unread        = '{default: 1'b0};
      wr_sampled    = 1'b0;
      rd_must_clear = 1'b0;
    end
    rd_edge[1] = rd_edge[0];
    rd_edge[0] = $realtime;
  end

  // WRITE SIDE
  always @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear) begin
      if (wr_must_clear)
        wr_edges_after++;
      if (wr_must_clear && wr_edges_after >= 3) begin
        violations++;
        $error("%m: write side still running two cycles after the read pointer's reset move at %0t", rd_jump_at);
        wr_must_clear = 1'b0;
      end
      if (rd_sampled) begin
        if (rd_jump_at > wr_edge[1] && rd_jump_at <= wr_edge[0] &&
            taken_in_gap(rd_jump_by_reset, wr_peer_ready, rd_jump_at, "read", "write")) begin
          wr_must_clear  = 1'b1;
          wr_edges_after = rd_jump_at < wr_edge[0] ? 2 : 1;
        end
        samples_checked++;
      end
      rd_sampled = 1'b1;
    end else begin
      unread        = '{default: 1'b0};
      rd_sampled    = 1'b0;
      wr_must_clear = 1'b0;
    end
    wr_edge[1] = wr_edge[0];
    wr_edge[0] = $realtime;
  end

endmodule

module fft_reset_checks (
  input logic clk_io,
  input logic core_clock,
  input logic rst_io_n,
  input logic rst_core_n,
  input logic core_rst_n,               // synchronised core reset
  input logic io_peer_rst_n,            // clear of each peer synchroniser
  input logic io_peer_data,
  input logic io_peer_ready,
  input logic core_peer_rst_n,
  input logic core_peer_data,
  input logic core_peer_ready,
  input logic in_ready,
  input logic out_valid,
  input logic cfg_ready
);

  int violations = 0;
  int releases_checked = 0;
  int falls_checked = 0;
  int core_releases_checked = 0;
  int peer_samples_checked = 0;
  int port_samples_checked = 0;

  function automatic void fail(string message);
    violations++;
    $error("%s", message);
  endfunction

  // EDGES SINCE EACH PIN ROSE
  int      io_high_edges = 0;
  int      core_high_edges = 0;
  realtime io_edge_at = -1.0;
  realtime core_edge_at = -1.0;

  always @(negedge rst_io_n) io_high_edges = 0;
  always @(negedge rst_core_n) core_high_edges = 0;

  // PEER DATA
  // Each peer synchroniser samples the other domain's synchronised reset. A rise
  // must be launched by that domain's clock from the second stage of its reset
  // synchroniser, the start point of the max-delay exception. A fall comes only
  // from the reset pin through the asynchronous clear, which the pins' own bound
  // covers.
  function automatic void check_release(string peer, string domain, realtime edge_at, int high_edges);
    if (edge_at != $realtime || high_edges < 2)
      fail($sformatf("%s peer synchroniser data released away from the second stage of the %s reset synchroniser (%0d %s edges with the pin high, last at %0t)",
                     peer, domain, high_edges, domain, edge_at));
    releases_checked++;
  endfunction

  function automatic void check_fall(string peer, string domain, logic pin);
    if (pin !== 1'b0)
      fail($sformatf("%s peer synchroniser data fell while the %s reset pin was high", peer, domain));
    falls_checked++;
  endfunction

  always @(posedge io_peer_data) check_release("io", "core", core_edge_at, core_high_edges);
  always @(posedge core_peer_data) check_release("core", "io", io_edge_at, io_high_edges);
  always @(negedge io_peer_data) check_fall("io", "core", rst_core_n);
  always @(negedge core_peer_data) check_fall("core", "io", rst_io_n);

  // CORE RESET INTO THE READY PORTS
  // The false path from the core reset synchroniser to the ports holds only if
  // the io peer synchroniser is low whenever the core reset rises, and the ports
  // are low while it is.
  always @(posedge core_rst_n) begin
    if (io_peer_ready !== 1'b0)
      fail("core reset released while the io peer synchroniser was high, so the release reaches the ready ports");
    core_releases_checked++;
  end

  // PEER SYNCHRONISERS
  // Each must be two flip-flops of its own clock, so its output is its data input
  // delayed by exactly two of its own edges.
  bit [1:0] io_model = 2'b00;
  bit [1:0] core_model = 2'b00;

  always @(negedge io_peer_rst_n) io_model = 2'b00;
  always @(negedge core_peer_rst_n) core_model = 2'b00;

  always @(posedge clk_io) begin
    io_high_edges = rst_io_n ? io_high_edges + 1 : 0;
    io_edge_at    = $realtime;

    if (io_peer_ready !== io_model[1])
      fail($sformatf("io peer synchroniser output %b is not its data input of two clk_io edges before (%b)",
                     io_peer_ready, io_model[1]));
    io_model = io_peer_rst_n ? {io_model[0], io_peer_data} : 2'b00;
    peer_samples_checked++;

    // Ports, sampled before the edge as the receiver sees them.
    if ((!io_peer_ready || !core_rst_n) && (in_ready || out_valid || cfg_ready))
      fail($sformatf("ready port high while the io peer synchroniser (%b) or the core reset (%b) is low: in_ready %b out_valid %b cfg_ready %b",
                     io_peer_ready, core_rst_n, in_ready, out_valid, cfg_ready));
    port_samples_checked++;
  end

  always @(posedge core_clock) begin
    core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
    core_edge_at    = $realtime;

    if (core_peer_ready !== core_model[1])
      fail($sformatf("core peer synchroniser output %b is not its data input of two core clock edges before (%b)",
                     core_peer_ready, core_model[1]));
    core_model = core_peer_rst_n ? {core_model[0], core_peer_data} : 2'b00;
    peer_samples_checked++;
  end

endmodule

// Both FIFO checkers sit in fft_top, because the gap rule needs the peer synchroniser of each side.
bind fft_top fft_fifo_checks #(.DATA_BITS (IN_BITS), .DEPTH (FIFO_DEPTH)) u_in_checks (
  .wr_clk        (u_in_fifo.wr_clk),
  .wr_rst_n      (u_in_fifo.wr_rst_n),
  .wr_clear      (u_in_fifo.wr_clear),
  .wr_peer_ready (io_peer_ready),
  .wr_gray       (u_in_fifo.wr_gray),
  .rd_clk        (u_in_fifo.rd_clk),
  .rd_rst_n      (u_in_fifo.rd_rst_n),
  .rd_clear      (u_in_fifo.rd_clear),
  .rd_peer_ready (core_peer_ready),
  .rd_pop        (u_in_fifo.rd_pop),
  .rd_empty      (u_in_fifo.rd_empty),
  .rd_binary     (u_in_fifo.rd_binary),
  .rd_gray       (u_in_fifo.rd_gray),
  .memory        (u_in_fifo.memory)
);

bind fft_top fft_fifo_checks #(.DATA_BITS (OUT_BITS), .DEPTH (FIFO_DEPTH)) u_out_checks (
  .wr_clk        (u_out_fifo.wr_clk),
  .wr_rst_n      (u_out_fifo.wr_rst_n),
  .wr_clear      (u_out_fifo.wr_clear),
  .wr_peer_ready (core_peer_ready),
  .wr_gray       (u_out_fifo.wr_gray),
  .rd_clk        (u_out_fifo.rd_clk),
  .rd_rst_n      (u_out_fifo.rd_rst_n),
  .rd_clear      (u_out_fifo.rd_clear),
  .rd_peer_ready (io_peer_ready),
  .rd_pop        (u_out_fifo.rd_pop),
  .rd_empty      (u_out_fifo.rd_empty),
  .rd_binary     (u_out_fifo.rd_binary),
  .rd_gray       (u_out_fifo.rd_gray),
  .memory        (u_out_fifo.memory)
);

bind fft_top fft_reset_checks u_reset_checks (
  .clk_io          (clk_io),
  .core_clock      (u_clock_mux.clock),
  .rst_io_n        (rst_io_n),
  .rst_core_n      (rst_core_n),
  .core_rst_n      (u_core_reset.ready),
  .io_peer_rst_n   (u_io_peer.rst_n),
  .io_peer_data    (u_io_peer.peer_rst_n),
  .io_peer_ready   (io_peer_ready),
  .core_peer_rst_n (u_core_peer.rst_n),
  .core_peer_data  (u_core_peer.peer_rst_n),
  .core_peer_ready (core_peer_ready),
  .in_ready        (in_ready),
  .out_valid       (out_valid),
  .cfg_ready       (cfg_ready)
);
