// Ordering slice: per-die request queues, tile scoreboard and grant select
//
// Each die's requests wait in their own queue of QUEUE_DEPTH flop entries, and the head of every
// queue may be granted in each cycle. When a request is written (stage 5) we compare it with the
// pending requests of the other dies for the same tile and keep the result as order bits, so the
// grant select (stage 6) only reads a head's bits and clears the bits of the entries it grants.
// A head is granted once its order bits are clear, every other die's watermark is past its first
// sequence, and the merge has a grant credit for its die.
module pxa_slice
  import pxa_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic                      req_wake,
  input  logic [DIES-1:0]           req_valid,
  input  logic [DIES*TILE_W-1:0]    req_tile,
  input  logic [DIES*SEQ_W-1:0]     req_first,
  input  logic [DIES*COUNT_W-1:0]   req_count,
  output logic [DIES-1:0]           req_credit,
  input  logic [DIES-1:0]           wm_valid,
  input  logic [DIES*SEQ_W-1:0]     wm_seq,
  output logic [DIES-1:0]           gnt_valid,
  output logic [DIES*TILE_W-1:0]    gnt_tile,
  output logic [DIES*COUNT_W-1:0]   gnt_count,
  output logic [DIES*GNT_SEQ_W-1:0] gnt_first,
  output logic [DIES*DIES-1:0]      gnt_hold,
  output logic [DIES*ISSUE_W-1:0]   gnt_issued,
  input  logic [DIES-1:0]           gnt_credit
);

  localparam int CREDIT_W = $clog2(GRANT_CREDITS + 1);

  assign scan_out = '0;

  // Input register (stage 4). The valid, wake and credit bits run on the free clock.
  logic                      rst_n_q;
  logic                      req_wake_q;
  logic [DIES-1:0]           req_valid_q;
  logic [DIES*TILE_W-1:0]    req_tile_q;
  logic [DIES*SEQ_W-1:0]     req_first_q;
  logic [DIES*COUNT_W-1:0]   req_count_q;
  logic [DIES-1:0]           wm_valid_q;
  logic [DIES*SEQ_W-1:0]     wm_seq_q;
  logic [DIES-1:0]           gnt_credit_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      req_wake_q <= 1'b0;
      req_valid_q <= '0;
      wm_valid_q <= '0;
      gnt_credit_q <= '0;
    end else begin
      req_wake_q <= req_wake;
      req_valid_q <= req_valid;
      wm_valid_q <= wm_valid;
      gnt_credit_q <= gnt_credit;
    end
  end

  // A die's request fields are clocked only in the cycles whose req_valid pin brings them, by a gate
  // beside the pins, and are read only with req_valid_q, after the edge that took them.
  logic [DIES-1:0] req_clk;

  for (genvar d = 0; d < DIES; d++) begin : g_input
    pxa_clock_gate u_req_gate (
      .clk         (core_clk),
      .enable      (req_valid[d]),
      .test_enable (scan_en),
      .gated_clk   (req_clk[d])
    );

    always_ff @(posedge req_clk[d]) begin
      req_tile_q[TILE_W*d +: TILE_W] <= req_tile[TILE_W*d +: TILE_W];
      req_first_q[SEQ_W*d +: SEQ_W] <= req_first[SEQ_W*d +: SEQ_W];
      req_count_q[COUNT_W*d +: COUNT_W] <= req_count[COUNT_W*d +: COUNT_W];
    end
  end

  // Queue entries (gated clock)
  // Order bit e*QUEUE_DEPTH + j of an entry is set while it must wait for entry j of die e.
  logic                        queue_clk;
  logic [QUEUE_DEPTH-1:0]      entry_valid [DIES];
  logic [TILE_W-1:0]           entry_tile [DIES][QUEUE_DEPTH];
  logic [SEQ_W-1:0]            entry_first [DIES][QUEUE_DEPTH];
  logic [COUNT_W-1:0]          entry_count [DIES][QUEUE_DEPTH];
  logic [DIES*QUEUE_DEPTH-1:0] entry_order [DIES][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      head [DIES];
  logic [QUEUE_DEPTH-1:0]      tail [DIES];
  logic [SEQ_W-1:0]            head_first [DIES];
  logic [SEQ_W-1:0]            next_first [DIES];
  logic [DIES-1:0]             head_watermark_ok;

  // Grant register and credit counters. The valid, credit and counter bits run on the free clock,
  // and the grant's fields and issued counts on the queue clock.
  logic [DIES-1:0]           gnt_valid_q;
  logic [DIES-1:0]           req_credit_q;
  logic [DIES*TILE_W-1:0]    gnt_tile_q;
  logic [DIES*COUNT_W-1:0]   gnt_count_q;
  logic [DIES*GNT_SEQ_W-1:0] gnt_first_q;
  logic [DIES*DIES-1:0]      gnt_hold_q;
  logic [DIES*ISSUE_W-1:0]   issued_q;
  logic [CREDIT_W-1:0]       credit_q [DIES];

  // Clock gate for queues and scoreboard
  logic            gate_enable;
  logic            any_entry;
  logic [DIES-1:0] credit_away;

  always_comb begin
    any_entry = 1'b0;
    for (int d = 0; d < DIES; d++) begin
      any_entry = any_entry | (|entry_valid[d]);
      credit_away[d] = credit_q[d] != CREDIT_W'(GRANT_CREDITS);
    end
  end

  // A returning grant credit opens the gate too, so that the record of grants away, which moves
  // on a credit, never misses one, whatever the merge sends.
  assign gate_enable = !rst_n_q
                    || req_wake_q
                    || (|req_valid_q)
                    || any_entry
                    || (|gnt_valid_q)
                    || (|req_credit_q)
                    || (|credit_away)
                    || (|gnt_credit_q);

  pxa_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // The watermarks run on the queue clock. They are read only while the gate is open: for the queue's
  // heads, which hold it open, and for a new request, whose req_wake opened it at the edge that took
  // the request and its watermarks into the input register. The top's crossbar drives req_wake and
  // req_valid from the same dispatch, a cycle apart (specification, Clock gating).
  always_ff @(posedge queue_clk) begin
    wm_seq_q <= wm_seq;
  end

  logic [DIES-1:0]      grant;
  logic [DIES*DIES-1:0] head_hold;

  // Stage 5: compare new requests with pending entries of other dies
  // pending_match[d][e][j]: die d's new request has the tile of pending entry j of die e
  // pending_earlier[d][e][j]: that entry's first sequence is before the new request's
  logic [QUEUE_DEPTH-1:0] pending_match [DIES][DIES];
  logic [QUEUE_DEPTH-1:0] pending_earlier [DIES][DIES];
  logic [DIES-1:0]        new_match [DIES];
  logic [DIES-1:0]        new_earlier [DIES];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      for (int e = 0; e < DIES; e++) begin
        new_match[d][e] = (e != d) && req_valid_q[e] && (req_tile_q[TILE_W*e +: TILE_W] == req_tile_q[TILE_W*d +: TILE_W]);
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          pending_match[d][e][j] = (e != d) && entry_valid[e][j] && (entry_tile[e][j] == req_tile_q[TILE_W*d +: TILE_W]);
          pending_earlier[d][e][j] = seq_before(entry_first[e][j], req_first_q[SEQ_W*d +: SEQ_W]);
        end
      end
    end

    // One compare per pair of new requests
    for (int d = 0; d < DIES; d++) begin
      new_earlier[d][d] = 1'b0;
      for (int e = 0; e < d; e++) begin
        new_earlier[d][e] = seq_before(req_first_q[SEQ_W*e +: SEQ_W], req_first_q[SEQ_W*d +: SEQ_W]);
        new_earlier[e][d] = !new_earlier[d][e];
      end
    end
  end

  // Stage 6: grant select
  // The grant needs no reset term, because every register that it steers is reset at the same edge.
  logic [QUEUE_DEPTH-1:0] entry_ready [DIES];
  logic [QUEUE_DEPTH-1:0] release_entry [DIES];
  logic [QUEUE_DEPTH-1:0] write_entry [DIES];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_ready[d][i] = entry_valid[d][i] && !(|entry_order[d][i]);
      end
      grant[d] = head_watermark_ok[d]
              && (|(entry_ready[d] & head[d]))
              && ((credit_q[d] != '0) || gnt_credit_q[d]);
      release_entry[d] = grant[d] ? head[d] : '0;
      write_entry[d] = req_valid_q[d] ? tail[d] : '0;
    end
  end

  // Head fields
  logic [TILE_W-1:0]      head_tile [DIES];
  logic [COUNT_W-1:0]     head_count [DIES];
  logic [SEQ_W-1:0]       after_first [DIES];
  logic [QUEUE_DEPTH-1:0] next_head [DIES];
  logic [QUEUE_DEPTH-1:0] after_head [DIES];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      head_tile[d] = '0;
      head_count[d] = '0;
      after_first[d] = '0;
      next_head[d] = {head[d][QUEUE_DEPTH-2:0], head[d][QUEUE_DEPTH-1]};
      after_head[d] = {head[d][QUEUE_DEPTH-3:0], head[d][QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_tile[d] = head_tile[d] | (head[d][i] ? entry_tile[d][i] : '0);
        head_count[d] = head_count[d] | (head[d][i] ? entry_count[d][i] : '0);
        after_first[d] = after_first[d] | (after_head[d][i] ? entry_first[d][i] : '0);
      end
    end
  end

  // Order bits for the next cycle
  // A new request never waits for an entry granted at the same edge, and the requests of one
  // cycle are ordered against each other as well as against the pending entries.
  logic [DIES*QUEUE_DEPTH-1:0] order_next [DIES][QUEUE_DEPTH];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        for (int e = 0; e < DIES; e++) begin
          for (int j = 0; j < QUEUE_DEPTH; j++) begin
            if (e == d) begin
              order_next[d][i][QUEUE_DEPTH*e + j] = 1'b0;
            end else if (write_entry[d][i]) begin
              order_next[d][i][QUEUE_DEPTH*e + j] = (pending_match[d][e][j] && pending_earlier[d][e][j] && !release_entry[e][j])
                                                 || (new_match[d][e] && tail[e][j] && new_earlier[d][e]);
            end else begin
              order_next[d][i][QUEUE_DEPTH*e + j] = (entry_order[d][i][QUEUE_DEPTH*e + j] && !release_entry[e][j])
                                                 || (write_entry[e][j] && pending_match[e][d][i] && !pending_earlier[e][d][i]);
            end
          end
        end
      end
    end
  end

  // Watermark check of the next head
  // The first sequences of the head and of the entry behind it are kept in their own registers,
  // so every compare starts from a register. The grant and the queue write then pick one result.
  logic [DIES-1:0]  head_written;
  logic [DIES-1:0]  next_written;
  logic [DIES-1:0]  after_written;
  logic [DIES-1:0]  new_ok;
  logic [DIES-1:0]  head_ok;
  logic [DIES-1:0]  next_ok;
  logic [DIES-1:0]  head_watermark_next;
  logic [SEQ_W-1:0] head_first_next [DIES];
  logic [SEQ_W-1:0] next_first_next [DIES];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      head_written[d] = |(write_entry[d] & head[d]);
      next_written[d] = |(write_entry[d] & next_head[d]);
      after_written[d] = |(write_entry[d] & after_head[d]);

      new_ok[d] = 1'b1;
      head_ok[d] = 1'b1;
      next_ok[d] = 1'b1;
      for (int e = 0; e < DIES; e++) begin
        if (e != d) begin
          new_ok[d] = new_ok[d] && wm_valid_q[e] && seq_before(req_first_q[SEQ_W*d +: SEQ_W], wm_seq_q[SEQ_W*e +: SEQ_W]);
          head_ok[d] = head_ok[d] && wm_valid_q[e] && seq_before(head_first[d], wm_seq_q[SEQ_W*e +: SEQ_W]);
          next_ok[d] = next_ok[d] && wm_valid_q[e] && seq_before(next_first[d], wm_seq_q[SEQ_W*e +: SEQ_W]);
        end
      end

      if (grant[d]) begin
        head_watermark_next[d] = next_written[d] ? new_ok[d] : next_ok[d];
        head_first_next[d] = next_written[d] ? req_first_q[SEQ_W*d +: SEQ_W] : next_first[d];
        next_first_next[d] = after_written[d] ? req_first_q[SEQ_W*d +: SEQ_W] : after_first[d];
      end else begin
        head_watermark_next[d] = head_written[d] ? new_ok[d] : head_ok[d];
        head_first_next[d] = head_written[d] ? req_first_q[SEQ_W*d +: SEQ_W] : head_first[d];
        next_first_next[d] = next_written[d] ? req_first_q[SEQ_W*d +: SEQ_W] : next_first[d];
      end
    end
  end

  // Queue update
  always_ff @(posedge queue_clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (!rst_n_q) begin
        entry_valid[d] <= '0;
        head[d] <= QUEUE_DEPTH'(1);
        tail[d] <= QUEUE_DEPTH'(1);
      end else begin
        entry_valid[d] <= (entry_valid[d] & ~release_entry[d]) | write_entry[d];
        if (grant[d]) begin
          head[d] <= next_head[d];
        end
        if (req_valid_q[d]) begin
          tail[d] <= {tail[d][QUEUE_DEPTH-2:0], tail[d][QUEUE_DEPTH-1]};
        end
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    head_watermark_ok <= head_watermark_next;
    for (int d = 0; d < DIES; d++) begin
      head_first[d] <= head_first_next[d];
      next_first[d] <= next_first_next[d];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_order[d][i] <= order_next[d][i];
        if (write_entry[d][i]) begin
          entry_tile[d][i] <= req_tile_q[TILE_W*d +: TILE_W];
          entry_first[d][i] <= req_first_q[SEQ_W*d +: SEQ_W];
          entry_count[d][i] <= req_count_q[COUNT_W*d +: COUNT_W];
        end
      end
    end
  end

  // Takeover hold
  // We keep the tile of every grant whose credit is still away, in the order the merge returns the
  // credits. A grant to die d waits in the merge for die e only while an earlier grant of its tile
  // to die e may still be there, which is exactly the case where the ports could reorder them.
  // A credit comes back after its grant has left the FIFO, so the record errs only toward holding.
  // The record runs on the queue clock: it moves only on a grant, which needs a queue entry, or on
  // a returning credit, and the gate is open in both cases.
  logic [TILE_W-1:0]        away_tile [DIES][GRANT_CREDITS];
  logic [GRANT_CREDITS-1:0] away_valid [DIES];
  logic [GRANT_CREDITS-1:0] away_write [DIES];
  logic [GRANT_CREDITS-1:0] away_read [DIES];

  always_ff @(posedge queue_clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (!rst_n_q) begin
        away_write[d] <= GRANT_CREDITS'(1);
        away_read[d] <= GRANT_CREDITS'(1);
        away_valid[d] <= '0;
      end else begin
        if (grant[d]) begin
          away_write[d] <= {away_write[d][GRANT_CREDITS-2:0], away_write[d][GRANT_CREDITS-1]};
        end
        if (gnt_credit_q[d]) begin
          away_read[d] <= {away_read[d][GRANT_CREDITS-2:0], away_read[d][GRANT_CREDITS-1]};
        end
        away_valid[d] <= (away_valid[d] & ~(gnt_credit_q[d] ? away_read[d] : '0)) | (grant[d] ? away_write[d] : '0);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int d = 0; d < DIES; d++) begin
      for (int k = 0; k < GRANT_CREDITS; k++) begin
        if (grant[d] && away_write[d][k]) begin
          away_tile[d][k] <= head_tile[d];
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      for (int e = 0; e < DIES; e++) begin
        head_hold[DIES*d + e] = 1'b0;
        for (int k = 0; k < GRANT_CREDITS; k++) begin
          if (e != d && away_valid[e][k] && (away_tile[e][k] == head_tile[d])) begin
            head_hold[DIES*d + e] = 1'b1;
          end
        end
      end
    end
  end

  // Grant register and credit counters
  // A credit in the input register counts in the same cycle, so four credits cover the four-cycle
  // loop through the merge and one die can be granted every cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      gnt_valid_q <= '0;
      req_credit_q <= '0;
      for (int d = 0; d < DIES; d++) begin
        credit_q[d] <= CREDIT_W'(GRANT_CREDITS);
      end
    end else begin
      gnt_valid_q <= grant;
      req_credit_q <= grant;
      for (int d = 0; d < DIES; d++) begin
        credit_q[d] <= credit_q[d] + CREDIT_W'(gnt_credit_q[d]) - CREDIT_W'(grant[d]);
      end
    end
  end

  // The issued counts move only with gnt_valid_q, which holds the gate open, so they run on the
  // queue clock. The grant's fields run on it too: in a cycle after an edge that the gate held
  // back, gnt_valid_q is 0, since a grant needs a queue entry and so an open gate, and the merge
  // reads the fields only with gnt_valid.
  always_ff @(posedge queue_clk) begin
    if (!rst_n_q) begin
      issued_q <= '0;
    end else begin
      for (int d = 0; d < DIES; d++) begin
        issued_q[ISSUE_W*d +: ISSUE_W] <= issued_q[ISSUE_W*d +: ISSUE_W] + ISSUE_W'(gnt_valid_q[d]);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    gnt_hold_q <= head_hold;
    for (int d = 0; d < DIES; d++) begin
      gnt_tile_q[TILE_W*d +: TILE_W] <= head_tile[d];
      gnt_count_q[COUNT_W*d +: COUNT_W] <= head_count[d];
      gnt_first_q[GNT_SEQ_W*d +: GNT_SEQ_W] <= head_first[d][GNT_SEQ_W-1:0];
    end
  end

  assign gnt_valid = gnt_valid_q;
  assign gnt_tile = gnt_tile_q;
  assign gnt_count = gnt_count_q;
  assign gnt_first = gnt_first_q;
  assign gnt_hold = gnt_hold_q;
  assign gnt_issued = issued_q;
  assign req_credit = req_credit_q;

endmodule
