// Checks that back the timing exceptions on the FIFO and reset crossings.

module fft_fifo_checks #(
  parameter int DATA_BITS = 32,
  parameter int DEPTH     = 16,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input logic                 wr_clk,
  input logic                 wr_rst_n,
  input logic                 wr_clear,
  input logic [ADDR_BITS:0]   wr_gray,
  input logic                 rd_clk,
  input logic                 rd_rst_n,
  input logic                 rd_clear,
  input logic                 rd_pop,
  input logic                 rd_empty,
  input logic [ADDR_BITS:0]   rd_binary,
  input logic [ADDR_BITS:0]   rd_gray,
  input logic [DATA_BITS-1:0] memory [DEPTH]
);

  int violations = 0;
  int words_checked = 0;
  int samples_checked = 0;

  // EDGE HISTORY
  // Times of the last two edges of each side, updated at the end of each edge's checks.
  realtime wr_edge [2] = '{0.0, 0.0};
  realtime rd_edge [2] = '{0.0, 0.0};

  // GRAY POINTERS
  // A pointer may move more than one bit only on a reset or clear. A first stage
  // that sampled it within a cycle of such a move must then be cleared before the
  // second stage takes the value.
  logic [ADDR_BITS:0] wr_gray_seen = '0;
  logic [ADDR_BITS:0] rd_gray_seen = '0;
  realtime            wr_jump_at = -1.0;
  realtime            rd_jump_at = -1.0;
  bit                 wr_sampled = 1'b0;      // read side's first stage took wr_gray at its last edge
  bit                 rd_sampled = 1'b0;

  always @(wr_gray) begin
    if ($countones(wr_gray ^ wr_gray_seen) > 1)
      wr_jump_at = $realtime;
    wr_gray_seen = wr_gray;
  end

  always @(rd_gray) begin
    if ($countones(rd_gray ^ rd_gray_seen) > 1)
      rd_jump_at = $realtime;
    rd_gray_seen = rd_gray;
  end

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

  // Words cleared by the write side's asynchronous reset are left out, because
  // that change is not launched by the clock edge that the exception starts from.
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    always @(memory[k]) begin
      if (!wr_rst_n) begin
        unread = '{default: 1'b0};
      end else begin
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
  end

  // READ SIDE
  logic [ADDR_BITS-1:0] head;

  always @(posedge rd_clk) begin
    if (rd_rst_n && !rd_clear) begin
      if (wr_sampled) begin
        assert (wr_jump_at < rd_edge[1]) else begin
          violations++;
          $error("%m: write pointer moved more than one bit at %0t and reached the read side's second stage",
                 wr_jump_at);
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
      wr_sampled = 1'b0;
    end
    rd_edge[1] = rd_edge[0];
    rd_edge[0] = $realtime;
  end

  // WRITE SIDE
  always @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear) begin
      if (rd_sampled) begin
        assert (rd_jump_at < wr_edge[1]) else begin
          violations++;
          $error("%m: read pointer moved more than one bit at %0t and reached the write side's second stage",
                 rd_jump_at);
        end
        samples_checked++;
      end
      rd_sampled = 1'b1;
    end else begin
      unread     = '{default: 1'b0};
      rd_sampled = 1'b0;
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
  input logic io_peer_clear_n,
  input logic core_peer_clear_n
);

  int violations = 0;
  int releases_checked = 0;

  // RESET PINS
  // A pin counts as asserted from the edge after the one at which it was first seen
  // low, because a pin that falls in the same time step as an edge may not have
  // spread through its asynchronous clears yet.
  function automatic void check_cleared(bit io_held, bit core_held);
    if (io_held || core_held)
      assert (!io_peer_clear_n && !core_peer_clear_n) else begin
        violations++;
        $error("%m: a reset pin is low but a peer synchroniser is not cleared (io %b, core %b)",
               io_peer_clear_n, core_peer_clear_n);
      end
  endfunction

  // EDGES SINCE EACH PIN ROSE
  int      io_edges = 0;
  int      core_edges = 0;
  realtime io_edge_at = -1.0;
  realtime core_edge_at = -1.0;
  bit      io_low_at_io = 1'b0;
  bit      core_low_at_io = 1'b0;
  bit      io_low_at_core = 1'b0;
  bit      core_low_at_core = 1'b0;

  always @(posedge clk_io) begin
    io_edges   = rst_io_n ? io_edges + 1 : 0;
    io_edge_at = $realtime;
    check_cleared(io_low_at_io && !rst_io_n, core_low_at_io && !rst_core_n);
    io_low_at_io   = !rst_io_n;
    core_low_at_io = !rst_core_n;
  end

  always @(posedge core_clock) begin
    core_edges   = rst_core_n ? core_edges + 1 : 0;
    core_edge_at = $realtime;
    check_cleared(io_low_at_core && !rst_io_n, core_low_at_core && !rst_core_n);
    io_low_at_core   = !rst_io_n;
    core_low_at_core = !rst_core_n;
  end

  // PEER CLEAR RELEASE
  // The release must come from the second stage of a reset synchroniser at its own
  // clock edge, the start point that the max-delay exception names.
  function automatic void check_release(string peer);
    assert ((io_edge_at == $realtime || core_edge_at == $realtime) && io_edges >= 2 && core_edges >= 2)
    else begin
      violations++;
      $error("%m: %s peer clear released away from a synchronised reset (%0d io and %0d core edges since the pins rose)",
             peer, io_edges, core_edges);
    end
    releases_checked++;
  endfunction

  always @(posedge io_peer_clear_n) check_release("io");
  always @(posedge core_peer_clear_n) check_release("core");

endmodule

bind fft_async_fifo fft_fifo_checks #(.DATA_BITS (DATA_BITS), .DEPTH (DEPTH)) u_crossing_checks (.*);

bind fft_top fft_reset_checks u_crossing_checks (
  .clk_io            (clk_io),
  .core_clock        (core_clock),
  .rst_io_n          (rst_io_n),
  .rst_core_n        (rst_core_n),
  .io_peer_clear_n   (u_io_peer.arst_n),
  .core_peer_clear_n (u_core_peer.arst_n)
);
