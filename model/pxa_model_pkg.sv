// Shortwing-PXA reference model and scoreboard
package pxa_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int DIES = 4;
  localparam int SLICES = 8;
  localparam int LINK_CREDITS = 512;
  localparam int CREDIT_START_CYCLES = 8;
  localparam int BATCH_REQUESTS = 16;
  localparam int QUEUE_DEPTH = 6;
  localparam int UNCONTENDED_LATENCY = 9;
  localparam int UNCONTENDED_LATENCY_LIMIT = 10;

  typedef logic [19:0] seq_t;
  typedef logic [15:0] tile_t;

  // Link word kinds
  localparam logic [1:0] KIND_REQUEST = 2'b00;
  localparam logic [1:0] KIND_RETIRE = 2'b01;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [7:0] ADDR_ERROR_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_ERROR = 8'h10;
  localparam logic [7:0] ADDR_WATERMARK = 8'h20;
  localparam logic [7:0] ADDR_GRANTS = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h5057_A001;

  // ERROR_d flag bits
  localparam int FLAG_NO_WATERMARK = 16;
  localparam int FLAG_MARK_BEHIND = 17;
  localparam int FLAG_REQUEST_BEHIND = 18;
  localparam int FLAG_LAST_BEFORE_FIRST = 19;
  localparam int FLAG_OVERFLOW = 20;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_A0B3;

  function automatic string die_name(int die);
    case (die)
      0: return "lr";
      1: return "dd0";
      2: return "dd1";
      default: return "dd2";
    endcase
  endfunction

  // Sequence a is before b when (b - a) mod 2^20 lies in [1, 2^19)
  function automatic bit is_before(seq_t a, seq_t b);
    seq_t distance;
    distance = b - a;
    return (distance != '0) && !distance[19];
  endfunction

  function automatic int slice_of(tile_t tile);
    return int'(tile[10:8] ^ tile[2:0]);
  endfunction

  function automatic logic [63:0] request_word(tile_t tile, seq_t first, seq_t last, logic [5:0] count);
    return {KIND_REQUEST, tile, first, last, count};
  endfunction

  function automatic logic [63:0] retire_word(seq_t mark);
    return {KIND_RETIRE, 16'h0000, mark, 20'h00000, 6'h00};
  endfunction

  typedef struct {
    int die;
    tile_t tile;
    seq_t first;
    seq_t last;
    logic [5:0] count;
    longint sent;
    bit open;
    bit uncontended;
  } request_t;

  typedef struct {
    seq_t start;
    int length;
    int requests;
  } batch_t;

  class pxa_model;

    longint cycle;
    bit failed;
    bit in_reset;
    longint release_cycle;
    bit links_closed;
    bit order_relaxed;
    int latency_limit;
    bit uncontended_next[DIES];

    // Accepted requests, and the open ones by die and tile
    request_t requests[$];
    int open_ids[int][$];
    int open_total[DIES];

    // Requests accepted since core reset, per die and slice
    int slice_requests[DIES][SLICES];

    // Per-die link state as the block must see it
    bit wm_valid[DIES];
    seq_t wm[DIES];
    logic [15:0] error_count[DIES];
    logic [4:0] error_flags[DIES];
    logic [31:0] grant_count[DIES];

    // Per-die credits in the die's hand
    int credits[DIES];
    longint first_credit[DIES];
    int reset_credits_seen[DIES];

    // Batches dealt to each die, for the checks on our own stimulus
    batch_t batches[DIES][$];
    int batch_index[DIES];
    bit stimulus_mark_seen[DIES];
    bit stimulus_wm_valid[DIES];
    seq_t stimulus_wm[DIES];

    // Statistics
    longint grants_total;
    int max_latency;

    function new();
      cycle = 0;
      failed = 1'b0;
      latency_limit = 0;
      max_latency = 0;
      grants_total = 0;
      release_cycle = 0;
      for (int d = 0; d < DIES; d++) begin
        batch_index[d] = 0;
        stimulus_wm_valid[d] = 1'b0;
        stimulus_wm[d] = '0;
      end
      reset_state();
    endfunction

    // Only the first failure is printed, because the run stops at the end of its time step
    function void fail(string text);
      if (failed) return;
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      $finish;
    endfunction

    function string describe(int id);
      request_t request;
      request = requests[id];
      return $sformatf("%s request tile 0x%04h first 0x%05h last 0x%05h count %0d sent in cycle %0d",
                       die_name(request.die), request.tile, request.first, request.last, request.count, request.sent);
    endfunction

    // Core reset discards every queued request and all link state
    function void reset_state();
      foreach (requests[i]) requests[i].open = 1'b0;
      open_ids.delete();
      in_reset = 1'b1;
      links_closed = 1'b0;
      order_relaxed = 1'b0;
      for (int d = 0; d < DIES; d++) begin
        open_total[d] = 0;
        wm_valid[d] = 1'b0;
        wm[d] = '0;
        uncontended_next[d] = 1'b0;
        error_count[d] = '0;
        error_flags[d] = '0;
        grant_count[d] = '0;
        credits[d] = 0;
        first_credit[d] = -1;
        reset_credits_seen[d] = 0;
        stimulus_mark_seen[d] = 1'b0;
        for (int s = 0; s < SLICES; s++) slice_requests[d][s] = 0;
      end
    endfunction

    function void core_reset();
      if (!in_reset) reset_state();
    endfunction

    function void core_release();
      in_reset = 1'b0;
      release_cycle = cycle;
    endfunction

    // Stimulus side

    function void deal(int die, seq_t start, int length);
      batch_t batch;
      batch.start = start;
      batch.length = length;
      batch.requests = 0;
      batches[die].push_back(batch);
    endfunction

    function bit in_batch(batch_t batch, seq_t value);
      seq_t offset;
      offset = value - batch.start;
      return int'(offset) < batch.length;
    endfunction

    // Link rules 1, 2, 4, 5 and 6 on a word that we meant to keep them
    function void check_stimulus(int die, logic [63:0] word);
      seq_t first;
      seq_t last;
      int index;
      first = word[45:26];
      last = word[25:6];
      if (word[63:62] == KIND_RETIRE) begin
        if (stimulus_wm_valid[die] && is_before(first, stimulus_wm[die]))
          fail($sformatf("stimulus breaks link rule 2: %s mark 0x%05h behind 0x%05h", die_name(die), first, stimulus_wm[die]));
        stimulus_mark_seen[die] = 1'b1;
        stimulus_wm_valid[die] = 1'b1;
        stimulus_wm[die] = first;
        return;
      end
      if (word[63:62] != KIND_REQUEST) return;
      if (!stimulus_mark_seen[die])
        fail($sformatf("stimulus breaks link rule 5: %s sent a request before its first retire mark", die_name(die)));
      if (stimulus_wm_valid[die] && is_before(first, stimulus_wm[die]))
        fail($sformatf("stimulus breaks link rule 1: %s first 0x%05h behind 0x%05h", die_name(die), first, stimulus_wm[die]));
      stimulus_wm_valid[die] = 1'b1;
      stimulus_wm[die] = first;
      index = batch_index[die];
      while (index < batches[die].size() && !in_batch(batches[die][index], first)) index++;
      if (index >= batches[die].size())
        fail($sformatf("stimulus breaks link rule 4: %s first 0x%05h lies in none of its batches", die_name(die), first));
      if (!in_batch(batches[die][index], last) || is_before(last, first))
        fail($sformatf("stimulus breaks link rule 4: %s request 0x%05h to 0x%05h leaves its batch at 0x%05h",
                       die_name(die), first, last, batches[die][index].start));
      batch_index[die] = index;
      batches[die][index].requests++;
      if (batches[die][index].requests > BATCH_REQUESTS)
        fail($sformatf("stimulus breaks link rule 6: %s batch at 0x%05h holds %0d requests",
                       die_name(die), batches[die][index].start, batches[die][index].requests));
    endfunction

    // Block side

    function bit can_send(int die);
      return credits[die] > 0;
    endfunction

    function void absorb(int die, logic [63:0] word, bit deliberate);
      request_t request;
      int key;
      if (in_reset) return;
      if (!deliberate) check_stimulus(die, word);
      if (credits[die] <= 0) begin
        if (!deliberate) fail($sformatf("stimulus: %s sent a word with no credit in hand", die_name(die)));
        error_flags[die][FLAG_OVERFLOW - 16] = 1'b1;
        return;
      end
      credits[die]--;
      if (links_closed) return;
      case (word[63:62])
        KIND_RETIRE: begin
          if (!wm_valid[die]) begin
            wm_valid[die] = 1'b1;
            wm[die] = word[45:26];
          end else if (is_before(word[45:26], wm[die])) begin
            error_flags[die][FLAG_MARK_BEHIND - 16] = 1'b1;
          end else begin
            wm[die] = word[45:26];
          end
        end
        KIND_REQUEST: begin
          request.die = die;
          request.tile = word[61:46];
          request.first = word[45:26];
          request.last = word[25:6];
          request.count = word[5:0];
          request.sent = cycle;
          request.open = 1'b1;
          request.uncontended = uncontended_next[die];
          if (!wm_valid[die]) begin
            error_flags[die][FLAG_NO_WATERMARK - 16] = 1'b1;
            wm_valid[die] = 1'b1;
            wm[die] = request.first;
          end else if (is_before(request.first, wm[die])) begin
            error_flags[die][FLAG_REQUEST_BEHIND - 16] = 1'b1;
            order_relaxed = 1'b1;
          end else begin
            wm[die] = request.first;
          end
          if (is_before(request.last, request.first)) error_flags[die][FLAG_LAST_BEFORE_FIRST - 16] = 1'b1;
          requests.push_back(request);
          key = die * 65536 + int'(request.tile);
          open_ids[key].push_back(requests.size() - 1);
          open_total[die]++;
          slice_requests[die][slice_of(request.tile)]++;
        end
        default: begin
          if (error_count[die] != 16'hFFFF) error_count[die]++;
        end
      endcase
    endfunction

    function void observe_words(logic [DIES-1:0] valid, logic [DIES-1:0][63:0] data, logic [DIES-1:0] deliberate);
      for (int d = 0; d < DIES; d++) begin
        if (valid[d]) absorb(d, data[d], deliberate[d]);
      end
    endfunction

    function void observe_credits(logic [DIES-1:0] credit);
      for (int d = 0; d < DIES; d++) begin
        if (credit[d]) begin
          if (links_closed) fail($sformatf("%s credit returned while the links are closed for MBIST", die_name(d)));
          credits[d]++;
          if (credits[d] > LINK_CREDITS)
            fail($sformatf("%s holds %0d credits: the block returned a credit for a word it no longer held", die_name(d), credits[d]));
          if (first_credit[d] < 0) begin
            first_credit[d] = cycle;
            if (cycle - release_cycle > CREDIT_START_CYCLES)
              fail($sformatf("%s first credit after reset came %0d cycles after release, limit %0d",
                             die_name(d), cycle - release_cycle, CREDIT_START_CYCLES));
          end
          if (reset_credits_seen[d] < LINK_CREDITS) reset_credits_seen[d]++;
        end else if (first_credit[d] >= 0 && reset_credits_seen[d] < LINK_CREDITS) begin
          fail($sformatf("%s reset credits not one per cycle: gap after %0d of %0d", die_name(d), reset_credits_seen[d], LINK_CREDITS));
        end else if (first_credit[d] < 0 && !links_closed && cycle - release_cycle > CREDIT_START_CYCLES) begin
          fail($sformatf("%s no credit within %0d cycles of core reset release", die_name(d), CREDIT_START_CYCLES));
        end
      end
    endfunction

    // Grant checks

    function int match_grant(int die, logic [31:0] data);
      int key;
      int id;
      int ids[$];
      key = die * 65536 + int'(data[31:16]);
      if (!open_ids.exists(key) || open_ids[key].size() == 0)
        fail($sformatf("%s grant 0x%08h (tile 0x%04h count %0d first[9:0] 0x%03h) matches no open request of that die: duplicate or spurious",
                       die_name(die), data, data[31:16], data[15:10], data[9:0]));
      if (!order_relaxed) begin
        id = open_ids[key][0];
        if (requests[id].count != data[15:10] || requests[id].first[9:0] != data[9:0])
          fail($sformatf("%s grant 0x%08h out of order or wrong fields: expected tile 0x%04h count %0d first[9:0] 0x%03h for the %s",
                         die_name(die), data, requests[id].tile, requests[id].count, requests[id].first[9:0], describe(id)));
        return 0;
      end
      ids = open_ids[key];
      foreach (ids[i]) begin
        if (requests[ids[i]].count == data[15:10] && requests[ids[i]].first[9:0] == data[9:0]) return i;
      end
      fail($sformatf("%s grant 0x%08h has fields of no open request of that die for its tile", die_name(die), data));
      return 0;
    endfunction

    // Ordering rule, judged against the state before this cycle's grants
    function void check_order(int die, int id);
      request_t request;
      int key;
      int ids[$];
      request = requests[id];
      for (int e = 0; e < DIES; e++) begin
        if (e == die) continue;
        key = e * 65536 + int'(request.tile);
        if (open_ids.exists(key)) begin
          ids = open_ids[key];
          foreach (ids[i]) begin
            if (is_before(requests[ids[i]].first, request.first))
              fail($sformatf("tile order: grant of the %s while the earlier %s is ungranted", describe(id), describe(ids[i])));
          end
        end
        if (!wm_valid[e])
          fail($sformatf("early grant: %s while %s watermark is not valid", describe(id), die_name(e)));
        if (!is_before(request.first, wm[e]))
          fail($sformatf("early grant: %s while %s watermark 0x%05h is not past it", describe(id), die_name(e), wm[e]));
      end
    endfunction

    function void observe_grants(logic [DIES-1:0] valid, logic [DIES-1:0][31:0] data);
      int position[DIES];
      int id[DIES];
      int key;
      int latency;
      for (int d = 0; d < DIES; d++) begin
        id[d] = -1;
        if (!valid[d]) continue;
        if (links_closed) fail($sformatf("%s grant 0x%08h while the links are closed for MBIST", die_name(d), data[d]));
        position[d] = match_grant(d, data[d]);
        if (failed) return;
        key = d * 65536 + int'(data[d][31:16]);
        id[d] = open_ids[key][position[d]];
      end
      if (!order_relaxed) begin
        for (int d = 0; d < DIES; d++) begin
          if (id[d] >= 0) check_order(d, id[d]);
        end
      end
      if (failed) return;
      for (int d = 0; d < DIES; d++) begin
        if (id[d] < 0) continue;
        key = d * 65536 + int'(data[d][31:16]);
        open_ids[key].delete(position[d]);
        if (open_ids[key].size() == 0) open_ids.delete(key);
        requests[id[d]].open = 1'b0;
        open_total[d]--;
        grant_count[d]++;
        grants_total++;
        latency = int'(cycle - requests[id[d]].sent);
        if (latency > max_latency) max_latency = latency;
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("latency %0d cycles, limit %0d, for the %s", latency, latency_limit, describe(id[d])));
        if (requests[id[d]].uncontended && latency != UNCONTENDED_LATENCY)
          fail($sformatf("latency %0d cycles without contention, expected %0d, for the %s", latency, UNCONTENDED_LATENCY, describe(id[d])));
      end
    endfunction

    // Drain and registers

    function bit drained();
      for (int d = 0; d < DIES; d++) begin
        if (open_total[d] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit credits_home();
      for (int d = 0; d < DIES; d++) begin
        if (credits[d] != LINK_CREDITS) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void report_lost();
      foreach (requests[i]) begin
        if (requests[i].open) fail($sformatf("lost grant: no grant for the %s", describe(i)));
      end
      for (int d = 0; d < DIES; d++) begin
        if (credits[d] != LINK_CREDITS)
          fail($sformatf("%s holds %0d credits when idle, expected %0d", die_name(d), credits[d], LINK_CREDITS));
      end
    endfunction

    function void clear_errors(logic [DIES-1:0] mask);
      for (int d = 0; d < DIES; d++) begin
        if (mask[d]) begin
          error_count[d] = '0;
          error_flags[d] = '0;
        end
      end
    endfunction

    function logic [31:0] error_value(int die);
      return {11'b0, error_flags[die], error_count[die]};
    endfunction

    function logic [31:0] watermark_value(int die);
      return {wm_valid[die], 11'b0, wm[die]};
    endfunction

    function logic [3:0] valid_mask();
      logic [3:0] mask;
      for (int d = 0; d < DIES; d++) mask[d] = wm_valid[d];
      return mask;
    endfunction

  endclass

endpackage
