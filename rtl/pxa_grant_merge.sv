// Grant merge from the eight slices to the four egress ports. Each slice's grants are captured
// straight into a four-entry FIFO per slice and die, and each die's round robin picks one FIFO
// head a cycle. The pick is registered and the grant is read out of the picked entry in the next
// cycle into the egress port register, so an uncontended grant leaves two cycles after capture.
// A grant that takes its tile over from other dies waits at its FIFO head until every grant that
// the same slice issued to those dies before it has been picked.
module pxa_grant_merge
  import pxa_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,
  input  logic                                       links_closed,

  // Slice grant ports
  input  logic [SLICES-1:0][DIES-1:0]                gnt_valid,
  input  logic [SLICES-1:0][DIES-1:0][TILE_W-1:0]    gnt_tile,
  input  logic [SLICES-1:0][DIES-1:0][COUNT_W-1:0]   gnt_count,
  input  logic [SLICES-1:0][DIES-1:0][GNT_SEQ_W-1:0] gnt_first,
  input  logic [SLICES-1:0][DIES-1:0][DIES-1:0]      gnt_hold,
  input  logic [SLICES-1:0][DIES-1:0][ISSUE_W-1:0]   gnt_issued,
  output logic [SLICES-1:0][DIES-1:0]                gnt_credit,

  // Egress port registers
  output logic [DIES-1:0]                            port_valid,
  output logic [DIES-1:0][31:0]                      port_data,
  output logic [DIES-1:0]                            grant_sent
);

  localparam int OTHERS = DIES - 1;
  localparam int INDEX_W = $clog2(GRANT_CREDITS);
  localparam int POINTER_W = INDEX_W + 1;

  // A slice only ever sees tiles whose hash is its own number, so tile bits 10:8 are not stored
  // and are rebuilt from bits 2:0 and the slice number on the way out.
  typedef struct packed {
    logic [TILE_W-1:11]    tile_high;
    logic [7:0]            tile_low;
    logic [COUNT_W-1:0]    count;
    logic [GNT_SEQ_W-1:0]  first;
  } stored_t;

  // Lowest set bit, one-hot
  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // Clocks of the merge's control. Each slice's FIFO control has a gate of its own, running while
  // that slice sends a grant or holds one, since its counts, readiness and clear flags change only
  // then: a read needs a ready head, which needs a held grant, and while none is held every entry
  // is written before it is read again. The pick state runs while any head is ready, since a pick
  // needs one, and the pick register is read only in the cycle after a pick. One gate over all
  // eight slices' terms missed setup at its enable (-60.1 ps at SS, extracted, run 018): the OR
  // spanned the spine, and the gate stood above a tree that spanned it too.
  logic                        merge_clk;
  logic [SLICES-1:0]           fifo_clk;
  logic [SLICES-1:0][DIES-1:0] fifo_busy;
  logic [SLICES-1:0][DIES-1:0] head_ready;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo_gate
    pxa_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((|gnt_valid[slice]) || (|fifo_busy[slice]) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[slice])
    );
  end

  pxa_clock_gate u_gate (
    .clk         (core_clk),
    .enable      ((|head_ready) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Grant FIFOs. The read count of each FIFO is the number of its grants that have left, modulo
  // eight, and since every grant a slice issues is written here, the low bits of gnt_issued are
  // the other FIFOs' write counts.
  logic [SLICES-1:0][DIES-1:0]                     sent;
  logic [SLICES-1:0][DIES-1:0][POINTER_W-1:0]      read_count;
  logic [SLICES-1:0][DIES-1:0][GRANT_CREDITS-1:0]  head_select;
  stored_t [SLICES-1:0][DIES-1:0][GRANT_CREDITS-1:0] stored_grant;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    for (genvar die = 0; die < DIES; die++) begin : g_die
      stored_t [GRANT_CREDITS-1:0]                           entry_grant;
      logic [GRANT_CREDITS-1:0][OTHERS-1:0][POINTER_W-1:0]   entry_mark;
      logic [GRANT_CREDITS-1:0][OTHERS-1:0]                  entry_clear;
      logic [GRANT_CREDITS-1:0][OTHERS-1:0]                  clear_now;
      logic [POINTER_W-1:0]                                  write_count;
      logic [INDEX_W-1:0]                                    read_index;
      logic [OTHERS-1:0][POINTER_W-1:0]                      new_mark;
      logic [OTHERS-1:0]                                     new_clear;
      logic [OTHERS-1:0][POINTER_W-1:0]                      other_read;
      logic [OTHERS-1:0]                                     other_sent;
      logic [GRANT_CREDITS-1:0][OTHERS-1:0]                  reached_next;
      logic [GRANT_CREDITS-1:0][OTHERS-1:0]                  clear_next;
      logic [INDEX_W-1:0]                                    next_index;
      logic                                                  busy_stay;
      logic                                                  busy_pop;
      logic                                                  ready_stay;
      logic                                                  ready_pop;
      logic                                                  head_ready_q;

      // Takeover marks, one for each other die in order. A held grant waits until the read count
      // of die e's FIFO reaches its mark. The count wraps, so the clear flag is set the cycle it
      // matches and kept, and the count never skips a value.
      for (genvar other = 0; other < OTHERS; other++) begin : g_other
        localparam int OTHER_DIE = (other < die) ? other : other + 1;

        assign other_read[other] = read_count[slice][OTHER_DIE];
        assign other_sent[other] = sent[slice][OTHER_DIE];
        assign new_mark[other] = gnt_issued[slice][OTHER_DIE][POINTER_W-1:0];
        assign new_clear[other] = !gnt_hold[slice][die][OTHER_DIE] || (new_mark[other] == other_read[other] + POINTER_W'(other_sent[other]));
      end

      // Entries, the grant clocked only when written
      for (genvar entry = 0; entry < GRANT_CREDITS; entry++) begin : g_entry
        logic                              write_here;
        logic                              entry_clk;
        stored_t                           grant_q;
        logic [OTHERS-1:0][POINTER_W-1:0]  mark_q;

        assign write_here = gnt_valid[slice][die] && (write_count[INDEX_W-1:0] == INDEX_W'(entry));

        pxa_clock_gate u_entry_gate (
          .clk         (core_clk),
          .enable      (write_here),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          grant_q <= {gnt_tile[slice][die][TILE_W-1:11], gnt_tile[slice][die][7:0], gnt_count[slice][die], gnt_first[slice][die]};
          mark_q <= new_mark;
        end

        assign entry_grant[entry] = grant_q;
        assign entry_mark[entry] = mark_q;

        // The clear flags as they will read next cycle, with the other dies' picks of this cycle
        for (genvar other = 0; other < OTHERS; other++) begin : g_clear
          assign clear_now[entry][other] = entry_clear[entry][other] || (entry_mark[entry][other] == other_read[other]);
          assign reached_next[entry][other] = (entry_mark[entry][other] == other_read[other] + 1'b1);
          assign clear_next[entry][other] = write_here ? new_clear[other] : (clear_now[entry][other] || (other_sent[other] && reached_next[entry][other]));
        end

        always_ff @(posedge fifo_clk[slice]) begin
          if (write_here) begin
            entry_clear[entry] <= new_clear;
          end else begin
            entry_clear[entry] <= clear_now[entry];
          end
        end
      end

      // Head
      assign read_index = read_count[slice][die][INDEX_W-1:0];
      assign fifo_busy[slice][die] = (write_count != read_count[slice][die]);
      assign head_select[slice][die] = GRANT_CREDITS'(1) << read_index;
      assign stored_grant[slice][die] = entry_grant;

      // Head readiness for the next cycle, for either outcome of this cycle's pick, so that the
      // round robin starts from a register. The head is ready when the FIFO holds a grant and
      // every takeover mark of the head entry has been reached.
      assign next_index = read_index + 1'b1;
      assign busy_stay = (write_count + POINTER_W'(gnt_valid[slice][die])) != read_count[slice][die];
      assign busy_pop = (write_count + POINTER_W'(gnt_valid[slice][die])) != (read_count[slice][die] + 1'b1);
      assign ready_stay = busy_stay && (&clear_next[read_index]);
      assign ready_pop = busy_pop && (&clear_next[next_index]);
      assign head_ready[slice][die] = head_ready_q;

      always_ff @(posedge fifo_clk[slice]) begin
        if (!core_rst_n) begin
          write_count <= '0;
          read_count[slice][die] <= '0;
          head_ready_q <= 1'b0;
        end else begin
          write_count <= write_count + POINTER_W'(gnt_valid[slice][die]);
          read_count[slice][die] <= read_count[slice][die] + POINTER_W'(sent[slice][die]);
          head_ready_q <= sent[slice][die] ? ready_pop : ready_stay;
        end
      end
    end
  end

  // Round robin per die over the slices
  logic [DIES-1:0][2:0]  last_slice;
  logic [DIES-1:0]       egress_valid;

  for (genvar die = 0; die < DIES; die++) begin : g_port
    logic [SLICES-1:0]  eligible;
    logic [SLICES-1:0]  after_last;
    logic [SLICES-1:0]  pick;
    logic [2:0]         pick_index;
    stored_t            pick_grant;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign eligible[slice] = head_ready[slice][die] && !links_closed;
      assign sent[slice][die] = pick[slice];
    end

    assign after_last = ~((SLICES'(2) << last_slice[die]) - 1'b1);
    assign pick = ((eligible & after_last) != '0) ? lowest(eligible & after_last) : lowest(eligible);

    always_comb begin
      pick_index = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (pick[slice]) begin
          pick_index = 3'(slice);
        end
      end
    end

    always_ff @(posedge merge_clk) begin
      if (!core_rst_n) begin
        last_slice[die] <= '0;
      end else if (pick != '0) begin
        last_slice[die] <= pick_index;
      end
    end

    // Pick register, one select per FIFO entry
    logic [SLICES*GRANT_CREDITS-1:0]  select_q;
    logic [2:0]                       pick_index_q;
    logic                             pick_valid_q;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick
      for (genvar entry = 0; entry < GRANT_CREDITS; entry++) begin : g_entry
        always_ff @(posedge merge_clk) begin
          select_q[slice * GRANT_CREDITS + entry] <= pick[slice] && head_select[slice][die][entry];
        end
      end
    end

    always_ff @(posedge merge_clk) begin
      pick_index_q <= pick_index;
    end

    // The picked entry holds its grant through the next cycle, because its credit reaches the
    // slice through two registers before the slice can write the entry again.
    stored_t [SLICES*GRANT_CREDITS:0] partial_grant;

    assign partial_grant[0] = '0;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
      for (genvar entry = 0; entry < GRANT_CREDITS; entry++) begin : g_entry
        localparam int TERM = slice * GRANT_CREDITS + entry;

        assign partial_grant[TERM + 1] = partial_grant[TERM] | (select_q[TERM] ? stored_grant[slice][die][entry] : '0);
      end
    end

    assign pick_grant = partial_grant[SLICES*GRANT_CREDITS];

    // Egress port register
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pick_valid_q <= 1'b0;
        egress_valid[die] <= 1'b0;
      end else begin
        pick_valid_q <= (pick != '0);
        egress_valid[die] <= pick_valid_q;
      end
    end

    // The data bits are clocked only in the cycle after a pick
    logic port_clk;

    pxa_clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (pick_valid_q),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data[die] <= {pick_grant.tile_high, pick_grant.tile_low[2:0] ^ pick_index_q, pick_grant.tile_low, pick_grant.count, pick_grant.first};
    end
  end

  // Grant credits back to the slices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gnt_credit <= '0;
    end else begin
      gnt_credit <= sent;
    end
  end

  // Masked by the synchronizer's asynchronous assertion, so no grant shows during reset
  assign port_valid = egress_valid & {DIES{core_rst_n}};
  assign grant_sent = egress_valid;

endmodule
