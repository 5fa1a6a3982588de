// Shortwing-PXA top-level testbench
module shortwing_pxa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pxa_model_pkg::*;

  // Run controls
  string test_name;
  string tests[$];
  int name_start;
  real core_period_ns;
  int unsigned seed;
  int break_rule;
  pxa_model model;

  // Clocks and resets
  logic core_clk;
  logic reg_clk;
  logic tck;
  logic tck_enable;
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;

  // Die links, indexed by die
  logic [DIES-1:0] req_valid;
  logic [DIES-1:0][63:0] req_data;
  logic [DIES-1:0] req_credit;
  logic [DIES-1:0] gnt_valid;
  logic [DIES-1:0][31:0] gnt_data;

  // Register port
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // TAP and scan
  logic tms;
  logic tdi;
  logic tdo;
  logic [31:0] scan_out;

  shortwing_pxa dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lr_req_valid(req_valid[0]),
    .lr_req_data(req_data[0]),
    .lr_req_credit(req_credit[0]),
    .lr_gnt_valid(gnt_valid[0]),
    .lr_gnt_data(gnt_data[0]),
    .dd0_req_valid(req_valid[1]),
    .dd0_req_data(req_data[1]),
    .dd0_req_credit(req_credit[1]),
    .dd0_gnt_valid(gnt_valid[1]),
    .dd0_gnt_data(gnt_data[1]),
    .dd1_req_valid(req_valid[2]),
    .dd1_req_data(req_data[2]),
    .dd1_req_credit(req_credit[2]),
    .dd1_gnt_valid(gnt_valid[2]),
    .dd1_gnt_data(gnt_data[2]),
    .dd2_req_valid(req_valid[3]),
    .dd2_req_data(req_data[3]),
    .dd2_req_credit(req_credit[3]),
    .dd2_gnt_valid(gnt_valid[3]),
    .dd2_gnt_data(gnt_data[3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(32'h0000_0000),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // Random numbers of our own, so that a run repeats whatever the simulator seeds
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Link driver state
  typedef struct {
    logic [63:0] word;
    longint at_cycle;
    int gap;
    bit deliberate;
    bit no_credit;
    bit uncontended;
  } entry_t;

  entry_t to_send[DIES][$];
  int idle_cycles[DIES];
  logic [DIES-1:0] deliberate;
  seq_t sent_mark[DIES];
  seq_t next_seq;

  // Cycle bookkeeping
  longint cycle;
  int core_reset_edges;
  int reg_reset_edges;
  bit core_reset_seen;
  bit reg_reset_seen;
  longint grants_seen;
  int same_tile_collisions;
  longint watchdog_cycles;
  real reg_clock_delay;

  // Register port handshake, judged in every test
  int reg_ack_rises;
  int reg_edges_after_core_fall;
  int reg_ack_rise_edge;
  realtime reg_ack_rise_time;
  realtime core_reset_change_time;
  realtime core_fall_time;
  realtime reg_reset_change_time;
  int reg_rise_edges_worst;
  int reg_fall_edges_worst;
  int reg_timed_accesses;
  int reg_ack_in_reset_latest;

  // Core clock at +period_ns, register clock at 5 ns and TCK at 20 ns, offset so that edges rarely meet.
  // A test moves the register clock's phase by setting reg_clock_delay, which stretches one low phase.
  task automatic run_clocks();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever begin
          #2.5;
          reg_clk = ~reg_clk;
          if (!reg_clk && reg_clock_delay != 0.0) begin
            #(reg_clock_delay);
            reg_clock_delay = 0.0;
          end
        end
      end
      begin
        #0.71;
        forever begin
          #10.0;
          tck = tck_enable ? ~tck : 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges = reg_reset_edges + 1;
    else reg_reset_edges = 0;
  end

  // Outputs are judged mid-cycle and inputs change there, away from every core clock edge
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    if (cycle > watchdog_cycles) model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));

    if (!core_rst_n && core_reset_edges >= (core_reset_seen ? 1 : 3)) begin
      core_reset_seen = 1'b1;
      if (gnt_valid != '0) model.fail($sformatf("grant valid 0x%0h during core reset", gnt_valid));
      if (req_credit != '0) model.fail($sformatf("credit 0x%0h returned during core reset", req_credit));
      model.core_reset();
      drive_idle();
    end else if (!core_reset_seen || !core_rst_n) begin
      drive_idle();
    end else begin
      if (model.in_reset) model.core_release();
      model.observe_grants(gnt_valid, gnt_data);
      for (int d = 0; d < DIES; d++) grants_seen += longint'(gnt_valid[d]);
      model.observe_credits(req_credit);
      drive_words();
      count_collisions();
      model.observe_words(req_valid, req_data, deliberate);
    end
  end

  function automatic void drive_idle();
    for (int d = 0; d < DIES; d++) begin
      req_valid[d] = 1'b0;
      req_data[d] = {random32(), random32()};
      deliberate[d] = 1'b0;
    end
  endfunction

  // Each die sends its next word when its gap and start cycle have passed and it holds a credit
  function automatic void drive_words();
    entry_t entry;
    bit send;
    for (int d = 0; d < DIES; d++) begin
      send = 1'b0;
      if (to_send[d].size() != 0) begin
        entry = to_send[d][0];
        if (cycle >= entry.at_cycle && idle_cycles[d] >= entry.gap) begin
          if (entry.no_credit) send = model.credits[d] == 0;
          else send = model.can_send(d);
        end
      end
      if (send) begin
        void'(to_send[d].pop_front());
        req_valid[d] = 1'b1;
        req_data[d] = entry.word;
        deliberate[d] = entry.deliberate || entry.no_credit;
        model.uncontended_next[d] = entry.uncontended;
        idle_cycles[d] = 0;
        if (!entry.deliberate && entry.word[63] == 1'b0) sent_mark[d] = entry.word[45:26];
      end else begin
        req_valid[d] = 1'b0;
        req_data[d] = {random32(), random32()};
        deliberate[d] = 1'b0;
        idle_cycles[d]++;
      end
    end
  endfunction

  function automatic void count_collisions();
    for (int a = 0; a < DIES; a++) begin
      for (int b = a + 1; b < DIES; b++) begin
        if (req_valid[a] && req_valid[b] && req_data[a][63:62] == KIND_REQUEST && req_data[b][63:62] == KIND_REQUEST
            && req_data[a][61:46] == req_data[b][61:46])
          same_tile_collisions++;
      end
    end
  endfunction

  // Register port handshake: reg_ack rises once for each request and falls only after reg_req has fallen.
  // From the fourth rising edge of reg_clk after core_rst_n falls, reg_ack is withheld until the core is out of reset.
  always @(negedge core_rst_n) begin
    reg_edges_after_core_fall = 0;
    core_reset_change_time = $realtime;
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n) core_reset_change_time = $realtime;

  always @(posedge reg_rst_n or negedge reg_rst_n) reg_reset_change_time = $realtime;

  // An edge at the same instant as the fall does not count as after it
  always @(posedge reg_clk) begin
    if (reg_edges_after_core_fall < 1000 && $realtime > core_fall_time) reg_edges_after_core_fall++;
  end

  always @(posedge reg_req) reg_ack_rises = 0;

  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    reg_ack_rise_edge = reg_edges_after_core_fall;
    if (reg_rst_n) begin
      if (!reg_req) model.fail("reg_ack rose with no request");
      if (reg_req && reg_ack_rises != 0) model.fail($sformatf("reg_ack rose %0d times for one request", reg_ack_rises + 1));
      reg_ack_rises++;
      if (!core_rst_n) begin
        if (reg_edges_after_core_fall > reg_ack_in_reset_latest) reg_ack_in_reset_latest = reg_edges_after_core_fall;
        if (reg_edges_after_core_fall >= 4)
          model.fail($sformatf("reg_ack rose on rising edge %0d of reg_clk after core_rst_n fell, with the core still in reset",
                               reg_edges_after_core_fall));
      end
    end
  end

  always @(negedge reg_ack) begin
    if (reg_rst_n && reg_req) model.fail("reg_ack fell while reg_req was still high");
  end

  // Register port reset: acknowledge and read data stay low
  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges >= (reg_reset_seen ? 1 : 3)) begin
      reg_reset_seen = 1'b1;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        model.fail($sformatf("reg_ack %b reg_rdata 0x%08h during register port reset", reg_ack, reg_rdata));
    end
  end

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (to_send[0].size() + to_send[1].size() + to_send[2].size() + to_send[3].size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int d = 0; d < DIES; d++) begin
          if (to_send[d].size() != 0)
            model.fail($sformatf("%s still has %0d words to send after %0d cycles, holding %0d credits",
                                 die_name(d), to_send[d].size(), limit, model.credits[d]));
        end
      end
    end
  endtask

  // Every word sent, every request granted and, when asked, every credit home
  task automatic drain(int limit, bit credits_expected);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (!model.drained() || (credits_expected && !model.credits_home())) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) model.report_lost();
    end
  endtask

  // A die is starved once it has words to send and has had no credit for 50 cycles
  task automatic wait_starved(int die);
    int starved;
    starved = 0;
    while (starved < 50) begin
      @(negedge core_clk);
      if (!req_credit[die] && model.credits[die] == 0 && to_send[die].size() != 0) starved++;
      else starved = 0;
    end
  endtask

  // Stimulus

  function automatic void push(int die, logic [63:0] word, int gap = 0, longint at_cycle = 0, bit deliberate_word = 1'b0,
                               bit no_credit = 1'b0, bit uncontended = 1'b0);
    entry_t entry;
    entry.word = word;
    entry.gap = gap;
    entry.at_cycle = at_cycle;
    entry.deliberate = deliberate_word;
    entry.no_credit = no_credit;
    entry.uncontended = uncontended;
    to_send[die].push_back(entry);
  endfunction

  function automatic void push_request(int die, tile_t tile, seq_t first, seq_t last, int gap = 0, longint at_cycle = 0);
    push(die, request_word(tile, first, last, 6'(random32())), gap, at_cycle);
  endfunction

  // A request that the bench knows to be without contention, so its grant must come after exactly the stated latency
  function automatic void push_uncontended(int die, tile_t tile, seq_t first, seq_t last, longint at_cycle = 0);
    push(die, request_word(tile, first, last, 6'(random32())), 0, at_cycle, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void push_mark(int die, seq_t mark, int gap = 0, longint at_cycle = 0);
    push(die, retire_word(mark), gap, at_cycle);
  endfunction

  function automatic seq_t deal(int die, int length);
    seq_t start;
    start = next_seq;
    model.deal(die, start, length);
    next_seq = next_seq + seq_t'(length);
    return start;
  endfunction

  // Every die says it has sent everything before the next sequence to be dealt
  function automatic void mark_all();
    for (int d = 0; d < DIES; d++) push_mark(d, next_seq);
  endfunction

  function automatic tile_t tile_in_slice(int slice);
    logic [7:0] x;
    logic [7:0] y;
    x = 8'(random32());
    y = 8'(random32());
    y[2:0] = x[2:0] ^ 3'(slice);
    return {x, y};
  endfunction

  tile_t tile_pool[SLICES][$];
  int slice_order[DIES][$];

  function automatic void make_pools(int per_slice);
    for (int s = 0; s < SLICES; s++) begin
      tile_pool[s].delete();
      for (int i = 0; i < per_slice; i++) tile_pool[s].push_back(tile_in_slice(s));
    end
  endfunction

  typedef struct {
    int batches;
    int min_requests;
    int max_requests;
    int length;
    bit round_robin;
    logic [SLICES-1:0] slices;
    bit shared_tiles;
    bit spread;
    bit uneven;
    int gap_percent;
    int max_gap;
    int mark_percent;
  } traffic_t;

  function automatic traffic_t full_rate(int batches);
    traffic_t traffic;
    traffic.batches = batches;
    traffic.min_requests = BATCH_REQUESTS;
    traffic.max_requests = BATCH_REQUESTS;
    traffic.length = 64;
    traffic.round_robin = 1'b1;
    traffic.slices = '1;
    traffic.shared_tiles = 1'b1;
    traffic.spread = 1'b1;
    traffic.uneven = 1'b0;
    traffic.gap_percent = 0;
    traffic.max_gap = 0;
    traffic.mark_percent = 0;
    return traffic;
  endfunction

  function automatic traffic_t random_traffic(int batches);
    traffic_t traffic;
    traffic = full_rate(batches);
    traffic.min_requests = 0;
    traffic.length = 24;
    traffic.round_robin = 1'b0;
    traffic.spread = 1'b0;
    traffic.gap_percent = 20;
    traffic.max_gap = 6;
    traffic.mark_percent = 30;
    return traffic;
  endfunction

  // Uneven hash: slice 0 takes four shares, slice 1 three, slice 2 two, the rest one each
  function automatic int choose_slice(int die, traffic_t traffic);
    int pick;
    int shuffle;
    int held;
    if (traffic.uneven) begin
      pick = random_below(14);
      if (pick < 4) return 0;
      if (pick < 7) return 1;
      if (pick < 9) return 2;
      return pick - 6;
    end
    if (traffic.spread) begin
      if (slice_order[die].size() == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          if (traffic.slices[s]) slice_order[die].push_back(s);
        end
        for (int i = slice_order[die].size() - 1; i > 0; i--) begin
          shuffle = random_below(i + 1);
          held = slice_order[die][i];
          slice_order[die][i] = slice_order[die][shuffle];
          slice_order[die][shuffle] = held;
        end
      end
      return slice_order[die].pop_front();
    end
    do pick = random_below(SLICES); while (!traffic.slices[pick]);
    return pick;
  endfunction

  function automatic tile_t choose_tile(int die, traffic_t traffic);
    int slice;
    slice = choose_slice(die, traffic);
    if (!traffic.shared_tiles) return tile_in_slice(slice);
    return tile_pool[slice][random_below(tile_pool[slice].size())];
  endfunction

  // Batches dealt in turn or at random, then a closing mark from every die
  function automatic void generate_traffic(traffic_t traffic);
    int die;
    int requests;
    seq_t start;
    int offsets[$];
    seq_t first;
    seq_t last;
    int gap;
    for (int b = 0; b < traffic.batches; b++) begin
      die = traffic.round_robin ? b % DIES : random_below(DIES);
      requests = random_range(traffic.min_requests, traffic.max_requests);
      start = deal(die, traffic.length);
      offsets.delete();
      for (int i = 0; i < requests; i++) offsets.push_back(random_below(traffic.length));
      offsets.sort();
      for (int i = 0; i < requests; i++) begin
        first = start + seq_t'(offsets[i]);
        last = first + seq_t'(random_below((traffic.length - offsets[i] < 4) ? traffic.length - offsets[i] : 4));
        // +break_rule=4 stretches one request into the next batch, to show the rule 4 check firing
        if (break_rule == 4 && b == 10 && i == 0) last = start + seq_t'(traffic.length + 2);
        gap = (random_below(100) < traffic.gap_percent) ? random_range(1, traffic.max_gap) : 0;
        push_request(die, choose_tile(die, traffic), first, last, gap);
      end
      if (requests == 0 || random_below(100) < traffic.mark_percent) push_mark(die, start + seq_t'(traffic.length));
      if (!traffic.round_robin) begin
        for (int d = 0; d < DIES; d++) begin
          if (d != die && random_below(100) < traffic.mark_percent) push_mark(d, next_seq);
        end
      end
    end
    mark_all();
  endfunction

  // Resets

  task automatic assert_core_reset();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    for (int d = 0; d < DIES; d++) to_send[d].delete();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // Rule 5: every die's current watermark first, sent in the cycle its first credit arrives
  function automatic void rule5_marks();
    for (int d = 0; d < DIES; d++) push_mark(d, sent_mark[d]);
  endfunction

  task automatic core_reset_pulse(int cycles);
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  task automatic start_run(bit park_tck);
    tck_enable = !park_tck;
    wait_cycles(30);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (!park_tck) begin
      @(negedge tck);
      trst_n = 1'b1;
    end
    release_core_reset();
    next_seq = seq_t'(random32());
    for (int d = 0; d < DIES; d++) sent_mark[d] = next_seq;
  endtask

  // Register port

  // Edges are counted as rising edges of reg_clk, from the change of reg_req to the one at which reg_ack follows.
  // The bounds hold for an access that starts with both resets released at least 30 ns before and runs with
  // the core out of reset.
  localparam int REG_ACK_RISE_EDGES = 4;
  localparam int REG_ACK_FALL_EDGES = 3;

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata, input bit start_now = 1'b0);
    int waited;
    int rise_edges;
    bit started_in_reset;
    bit timed;
    realtime start_time;
    if (!start_now) @(negedge reg_clk);
    start_time = $realtime;
    started_in_reset = !core_rst_n;
    timed = core_rst_n && reg_rst_n && $realtime - core_reset_change_time >= 30.0 && $realtime - reg_reset_change_time >= 30.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) model.fail($sformatf("register access to 0x%02h: no reg_ack after %0d reg_clk cycles", address, waited));
      if (reg_ack && started_in_reset && !core_rst_n) model.fail($sformatf("reg_ack for 0x%02h while the core is in reset", address));
    end while (!reg_ack);
    rise_edges = waited;
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) model.fail($sformatf("register access to 0x%02h: reg_ack still high after reg_req fell", address));
    end while (reg_ack);
    if (reg_ack_rises != 1) model.fail($sformatf("register access to 0x%02h: reg_ack rose %0d times", address, reg_ack_rises));

    timed = timed && core_reset_change_time < start_time && reg_reset_change_time < start_time;
    if (timed) begin
      reg_timed_accesses++;
      if (rise_edges > reg_rise_edges_worst) reg_rise_edges_worst = rise_edges;
      if (waited > reg_fall_edges_worst) reg_fall_edges_worst = waited;
      if (rise_edges > REG_ACK_RISE_EDGES)
        model.fail($sformatf("register access to 0x%02h: reg_ack rose %0d reg_clk edges after reg_req rose, limit %0d",
                             address, rise_edges, REG_ACK_RISE_EDGES));
      if (waited > REG_ACK_FALL_EDGES)
        model.fail($sformatf("register access to 0x%02h: reg_ack fell %0d reg_clk edges after reg_req fell, limit %0d",
                             address, waited, REG_ACK_FALL_EDGES));
    end
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect_masked(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask))
      model.fail($sformatf("register %s (0x%02h) read 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value, expected, mask));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string name);
    reg_expect_masked(address, expected, 32'hFFFF_FFFF, name);
  endtask

  // A register whose value is fixed by the case, so both the block and the model must give it
  task automatic reg_expect_exact(logic [7:0] address, logic [31:0] expected, logic [31:0] modelled, string name);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected || modelled !== expected)
      model.fail($sformatf("register %s (0x%02h) read 0x%08h, model 0x%08h, expected 0x%08h",
                           name, address, value, modelled, expected));
  endtask

  // Registers that move with traffic read as some value between the access's start and end
  task automatic reg_expect_grants_during_traffic(int die);
    logic [31:0] low;
    logic [31:0] value;
    low = model.grant_count[die];
    reg_access(1'b0, ADDR_GRANTS + 8'(4 * die), 32'h0, value);
    if (value - low > model.grant_count[die] - low)
      model.fail($sformatf("GRANTS_%0d read %0d during traffic, outside %0d to %0d", die, value, low, model.grant_count[die]));
  endtask

  task automatic check_link_registers();
    reg_expect(ADDR_STATUS, {28'h0, model.valid_mask()}, "STATUS");
    for (int d = 0; d < DIES; d++) begin
      reg_expect(ADDR_ERROR + 8'(4 * d), model.error_value(d), $sformatf("ERROR_%0d", d));
      reg_expect(ADDR_WATERMARK + 8'(4 * d), model.watermark_value(d), $sformatf("WATERMARK_%0d", d));
      reg_expect(ADDR_GRANTS + 8'(4 * d), model.grant_count[d], $sformatf("GRANTS_%0d", d));
    end
  endtask

  // TAP: inputs change on the falling edge of TCK, TDO is sampled on the rising edge

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_quiet_step(bit tms_value, string where);
    bit value;
    tap_step(tms_value, 1'b0, value);
    if (value !== 1'b0) model.fail($sformatf("tdo is %b in %s, expected 0 when not shifting", value, where));
  endtask

  task automatic tap_shift(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit value;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_quiet_step(1'b1, "Exit1");
    tap_quiet_step(1'b0, "Update");
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] data_out;
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b1, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Select-IR-Scan");
    tap_quiet_step(1'b0, "Capture-IR");
    tap_shift(4, {28'h0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Capture-DR");
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== IR_IDCODE) model.fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode();
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) model.fail($sformatf("IDCODE shifted out 0x%08h, expected 0x%08h", value, IDCODE_VALUE));
  endtask

  task automatic tap_expect_bypass(logic [3:0] instruction);
    logic [31:0] value;
    tap_instruction(instruction);
    tap_dr(9, 32'h0000_01A5, value);
    if (value[8:0] !== 9'h14A) model.fail($sformatf("instruction %b: 9 bits through BYPASS gave 0x%03h, expected 0x14A", instruction, value[8:0]));
  endtask

  // Shift count bits from bit offset on, leaving Shift for Exit1 with the last one
  task automatic tap_shift_part(int count, int offset, logic [31:0] data_in, inout logic [31:0] data_out);
    bit value;
    for (int i = offset; i < offset + count; i++) begin
      tap_step(i == offset + count - 1, data_in[i], value);
      data_out[i] = value;
    end
  endtask

  // From Exit1 through Pause and Exit2 back to Shift
  task automatic tap_pause(string column);
    tap_quiet_step(1'b0, {"Exit1-", column});
    tap_quiet_step(1'b0, {"Pause-", column});
    tap_quiet_step(1'b1, {"Pause-", column});
    tap_quiet_step(1'b0, {"Exit2-", column});
  endtask

  // From Exit1 through Pause, Exit2 and Update to Run-Test/Idle
  task automatic tap_update_after_pause(string column);
    tap_quiet_step(1'b0, {"Exit1-", column});
    tap_quiet_step(1'b1, {"Pause-", column});
    tap_quiet_step(1'b1, {"Exit2-", column});
    tap_quiet_step(1'b0, {"Update-", column});
  endtask

  // Shifts split by a pause in both columns, and Capture straight to Exit1
  task automatic tap_pause_walk();
    logic [31:0] value;

    // IDCODE in two halves
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Capture-DR");
    value = '0;
    tap_shift_part(16, 0, 32'h0, value);
    tap_pause("DR");
    tap_shift_part(16, 16, 32'h0, value);
    tap_update_after_pause("DR");
    if (value !== IDCODE_VALUE) model.fail($sformatf("IDCODE shifted out around a pause 0x%08h, expected 0x%08h", value, IDCODE_VALUE));

    // BYPASS loaded in two halves
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b1, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Select-IR-Scan");
    tap_quiet_step(1'b0, "Capture-IR");
    value = '0;
    tap_shift_part(2, 0, {28'h0, IR_BYPASS}, value);
    tap_pause("IR");
    tap_shift_part(2, 2, {28'h0, IR_BYPASS}, value);
    tap_update_after_pause("IR");
    if (value[3:0] !== IR_IDCODE) model.fail($sformatf("Capture-IR shifted out %b around a pause, expected 0001", value[3:0]));
    tap_dr(9, 32'h0000_01A5, value);
    if (value[8:0] !== 9'h14A) model.fail($sformatf("BYPASS loaded around a pause gave 0x%03h through 9 bits, expected 0x14A", value[8:0]));

    // Update-IR straight after Capture-IR loads the captured 0001
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b1, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Select-IR-Scan");
    tap_quiet_step(1'b1, "Capture-IR");
    tap_quiet_step(1'b1, "Exit1-IR");
    tap_quiet_step(1'b0, "Update-IR");
    tap_expect_idcode();

    // Capture-DR straight to Update-DR
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b1, "Capture-DR");
    tap_quiet_step(1'b1, "Exit1-DR");
    tap_quiet_step(1'b0, "Update-DR");
    tap_expect_idcode();
  endtask

  // Tests

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint grants_start;
    longint idle_start;
    real rate;
    watchdog_cycles = 9000;
    make_pools(16);
    mark_all();
    generate_traffic(full_rate(4 * 190));
    wait (grants_seen > 0);
    wait_cycles(300);
    window_start = cycle;
    grants_start = grants_seen;
    fork
      for (int d = 0; d < DIES; d++) reg_expect_grants_during_traffic(d);
    join_none
    wait (to_send[0].size() == 0 || to_send[1].size() == 0 || to_send[2].size() == 0 || to_send[3].size() == 0);
    window_end = cycle;
    rate = real'(grants_seen - grants_start) / real'(window_end - window_start);
    $display("workload: %0d grants in %0d cycles", grants_seen - grants_start, window_end - window_start);
    $display("FIGURE grants_per_cycle %.3f", rate);
    $display("FIGURE window_start_ns %.1f", real'(window_start) * core_period_ns);
    $display("FIGURE window_end_ns %.1f", real'(window_end) * core_period_ns);
    drain(2000, 1'b1);
    check_link_registers();
    wait_cycles(50);
    idle_start = cycle;
    wait_cycles(500);
    $display("FIGURE idle_start_ns %.1f", real'(idle_start) * core_period_ns);
    $display("FIGURE idle_end_ns %.1f", real'(cycle) * core_period_ns);
  endtask

  // Lone requests, one at a time. In every slice each die's grant of a tile is followed by another
  // die's request for the same tile, which must not wait for the earlier grant's record.
  task automatic test_latency();
    int die;
    seq_t start;
    tile_t tile;
    watchdog_cycles = 6000;
    mark_all();
    wait_sent(100);
    model.latency_limit = UNCONTENDED_LATENCY_LIMIT;
    for (int slice = 0; slice < SLICES; slice++) begin
      tile = tile_in_slice(slice);
      for (int turn = 0; turn <= DIES; turn++) begin
        die = (slice + turn) % DIES;
        start = deal(die, 16);
        for (int e = 0; e < DIES; e++) begin
          if (e != die) push_mark(e, start + 20'd16);
        end
        wait_sent(100);
        wait_cycles(3);
        push_uncontended(die, tile, start + 20'd5, start + 20'd9);
        drain(100, 1'b0);
        wait_cycles(random_range(4, 120));
      end
    end
    mark_all();
    drain(1000, 1'b1);
    $display("FIGURE uncontended_latency_cycles %0d", model.max_latency);
  endtask

  // One die sends 64 requests for one tile in 64 cycles, and its port must grant in 64 consecutive cycles
  task automatic stream_one(int die, int slice);
    tile_t tile;
    seq_t start[4];
    int granted;
    tile = tile_in_slice(slice);
    for (int b = 0; b < 4; b++) begin
      start[b] = deal(die, 32);
      void'(deal((die + 1) % DIES, 8));
    end
    for (int e = 0; e < DIES; e++) begin
      if (e != die) push_mark(e, next_seq);
    end
    wait_sent(100);
    wait_cycles(3);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < BATCH_REQUESTS; i++) push_request(die, tile, start[b] + seq_t'(2 * i), start[b] + seq_t'(2 * i + 1));
    end
    push_mark(die, next_seq);
    while (!gnt_valid[die]) @(negedge core_clk);
    granted = 1;
    while (granted < 4 * BATCH_REQUESTS) begin
      @(negedge core_clk);
      if (!gnt_valid[die])
        model.fail($sformatf("stream: %s port gave no grant in cycle %0d, after %0d of %0d", die_name(die), cycle, granted, 4 * BATCH_REQUESTS));
      granted++;
    end
    drain(200, 1'b0);
  endtask

  task automatic test_stream();
    watchdog_cycles = 3000;
    mark_all();
    wait_cycles(600);
    model.latency_limit = UNCONTENDED_LATENCY_LIMIT;
    stream_one(0, 3);
    stream_one(2, 6);
    stream_one(3, 0);
    drain(600, 1'b1);
    $display("stream: longest latency %0d cycles", model.max_latency);
  endtask

  // dd1 sends only retire marks; the others send single requests to slice 5 between long idle periods
  task automatic test_idle();
    int die;
    seq_t start;
    watchdog_cycles = 9000;
    mark_all();
    wait_cycles(600);
    if (!model.credits_home()) model.fail("credits after reset: not all 512 credits returned to every die");
    for (int trial = 0; trial < 18; trial++) begin
      die = (trial % 3 == 2) ? 3 : trial % 3;
      start = deal(die, 16);
      for (int e = 0; e < DIES; e++) begin
        if (e != die) push_mark(e, start + 20'd16);
      end
      wait_sent(100);
      wait_cycles(3);
      push_uncontended(die, tile_in_slice(5), start + 20'd2, start + 20'd4);
      drain(100, 1'b0);
      wait_cycles(random_range(100, 400));
    end
    mark_all();
    drain(1000, 1'b1);
    check_link_registers();
  endtask

  // One die sends over 600 requests while another die's watermark holds them all back
  task automatic backlog_round(int holder, int sender, int requests, int slice);
    seq_t start[$];
    traffic_t traffic;
    traffic = full_rate(1);
    for (int r = 0; r < requests; r += BATCH_REQUESTS) start.push_back(deal(sender, 64));
    for (int e = 0; e < DIES; e++) begin
      if (e != holder && e != sender) push_mark(e, next_seq);
    end
    for (int r = 0; r < requests; r++) begin
      push_request(sender, (slice < 0) ? choose_tile(sender, traffic) : tile_pool[slice][random_below(4)],
                   start[r / BATCH_REQUESTS] + seq_t'(4 * (r % BATCH_REQUESTS)), start[r / BATCH_REQUESTS] + seq_t'(4 * (r % BATCH_REQUESTS) + 2));
    end
    wait_starved(sender);
    $display("backlog: %s holds %0d requests and %0d words still to send, %0d credits in hand",
             die_name(sender), model.open_total[sender], to_send[sender].size(), model.credits[sender]);
    push_mark(holder, next_seq);
    push_mark(sender, next_seq);
    drain(3000, 1'b1);
  endtask

  task automatic test_backlog();
    watchdog_cycles = 5000;
    make_pools(4);
    mark_all();
    wait_sent(100);
    backlog_round(0, 1, 650, -1);
    reg_expect(ADDR_GRANTS + 8'h4, 32'd650, "GRANTS_1");
    backlog_round(2, 3, 620, 4);
    reg_expect(ADDR_GRANTS + 8'hC, 32'd620, "GRANTS_3");
  endtask

  // Every slice grants busy one lone request first, whose grant credit comes home while the slice
  // holds nothing else. Then busy's four requests in every slice are released at once. While they
  // wait in the merge, the taker takes over the tile of the last one in every slice, and the spare
  // die asks again for the lone tiles, which nothing may hold.
  task automatic handoff_every_slice(int busy, int taker);
    tile_t lone[SLICES];
    tile_t tiles[SLICES];
    int spare;
    seq_t start;
    seq_t spare_start;
    seq_t taker_start;
    seq_t end_mark;
    spare = (taker + 1) % DIES;
    if (spare == busy) spare = (spare + 1) % DIES;
    start = deal(busy, 16);
    for (int e = 0; e < DIES; e++) begin
      if (e != busy) push_mark(e, next_seq);
    end
    push_mark(busy, start);
    for (int s = 0; s < SLICES; s++) begin
      lone[s] = tile_in_slice(s);
      push_request(busy, lone[s], start + seq_t'(s), start + seq_t'(s), 12);
    end
    drain(300, 1'b0);

    for (int s = 0; s < SLICES; s++) tiles[s] = tile_in_slice(s);
    for (int b = 0; b < 2; b++) begin
      start = deal(busy, 64);
      for (int i = 0; i < 2 * SLICES; i++) begin
        push_request(busy, (b == 1 && i >= SLICES) ? tiles[i % SLICES] : tile_in_slice(i % SLICES),
                     start + seq_t'(2 * i), start + seq_t'(2 * i));
      end
    end
    spare_start = deal(spare, 16);
    taker_start = deal(taker, 16);
    end_mark = next_seq;
    push_mark(busy, end_mark);
    push_mark(spare, spare_start);
    for (int e = 0; e < DIES; e++) begin
      if (e != busy && e != taker && e != spare) push_mark(e, end_mark);
    end
    wait_sent(200);
    wait_cycles(10);
    push_mark(taker, taker_start);
    for (int s = 0; s < SLICES; s++) push_request(taker, tiles[s], taker_start + seq_t'(s), taker_start + seq_t'(s), 0, cycle + 18);
    push_mark(taker, end_mark);
    for (int s = 0; s < SLICES; s++) push_uncontended(spare, lone[s], spare_start + seq_t'(s), spare_start + seq_t'(s), cycle + 8);
    push_mark(spare, end_mark);
    drain(400, 1'b0);
  endtask

  // A busy die's 42 requests over all slices are released at once, and another die takes over one tile
  task automatic test_handoff();
    int busy;
    int taker;
    int third;
    bit reuse;
    tile_t tile;
    tile_t held_tile;
    seq_t start;
    seq_t taker_start;
    seq_t third_start;
    seq_t end_mark;
    traffic_t traffic;
    int delays[8] = '{0, 2, 4, 8, 12, 20, 30, 40};
    watchdog_cycles = 4000;
    traffic = full_rate(1);
    traffic.shared_tiles = 1'b0;
    mark_all();
    wait_sent(100);
    for (int trial = 0; trial < 8; trial++) begin
      busy = trial % DIES;
      taker = (busy + 1 + trial / DIES) % DIES;
      third = (taker + 1) % DIES;
      if (third == busy) third = (third + 1) % DIES;
      reuse = trial % 2 == 0;
      tile = tile_in_slice(trial);
      for (int b = 0; b < 3; b++) begin
        start = deal(busy, 64);
        for (int i = 0; i < 14; i++) begin
          held_tile = choose_tile(busy, traffic);
          if ((b == 0 && i == 3) || (!reuse && b == 2 && i == 10)) held_tile = tile;
          push_request(busy, held_tile, start + seq_t'(4 * i), start + seq_t'(4 * i + 1));
        end
      end
      taker_start = deal(taker, 16);
      third_start = deal(third, 16);
      end_mark = next_seq;
      push_mark(busy, end_mark);
      push_mark(third, third_start);
      for (int e = 0; e < DIES; e++) begin
        if (e != busy && e != taker && e != third) push_mark(e, end_mark);
      end
      wait_sent(200);
      wait_cycles(15);
      push_mark(taker, taker_start);
      push_request(taker, tile, taker_start + 20'd2, taker_start + 20'd3, 0, cycle + 2 + delays[trial]);
      push_mark(taker, end_mark);
      if (!reuse) push_request(third, tile, third_start + 20'd1, third_start + 20'd1, 0, cycle + 2 + delays[7 - trial]);
      push_mark(third, end_mark);
      drain(400, 1'b0);
    end
    for (int die = 0; die < DIES; die++) handoff_every_slice(die, (die + 1) % DIES);
    drain(600, 1'b1);
  endtask

  // Two requests for one tile, or for two tiles of one slice, sent a chosen number of cycles apart
  task automatic order_pair(int offset, bit same_tile);
    int early;
    int late;
    int slice;
    seq_t early_start;
    seq_t late_start;
    longint at_cycle;
    tile_t tile;
    early = random_below(DIES);
    late = (early + random_range(1, DIES - 1)) % DIES;
    slice = random_below(SLICES);
    early_start = deal(early, 8);
    late_start = deal(late, 8);
    for (int e = 0; e < DIES; e++) begin
      if (e != early && e != late) push_mark(e, next_seq);
    end
    push_mark(late, late_start);
    wait_sent(100);
    at_cycle = cycle + 12;
    tile = tile_in_slice(slice);
    push_request(early, tile, early_start + 20'd1, early_start + 20'd2, 0, (offset >= 0) ? at_cycle : at_cycle - offset);
    push_mark(early, next_seq);
    push_request(late, same_tile ? tile : tile_in_slice(slice), late_start + 20'd3, late_start + 20'd3, 0,
                 (offset >= 0) ? at_cycle + offset : at_cycle);
    push_mark(late, next_seq);
    drain(200, 1'b0);
  endtask

  // All four dies send a request for one tile, dealt in a random order, within skew cycles. Each die
  // first sends up to three requests of other tiles to the slice, so that the queue tails differ.
  task automatic order_collision(int slice, int skew);
    int order[DIES];
    int extra;
    int shuffle;
    int held;
    seq_t start[DIES];
    tile_t tile;
    longint at_cycle;
    for (int d = 0; d < DIES; d++) order[d] = d;
    for (int i = DIES - 1; i > 0; i--) begin
      shuffle = random_below(i + 1);
      held = order[i];
      order[i] = order[shuffle];
      order[shuffle] = held;
    end
    for (int i = 0; i < DIES; i++) start[order[i]] = deal(order[i], 8);
    tile = tile_in_slice(slice);
    for (int d = 0; d < DIES; d++) begin
      push_mark(d, start[d]);
      extra = random_below(4);
      for (int i = 0; i < extra; i++) push_request(d, tile_in_slice(slice), start[d] + seq_t'(i), start[d] + seq_t'(i));
    end
    wait_sent(100);
    at_cycle = cycle + 12;
    for (int d = 0; d < DIES; d++) begin
      push_request(d, tile, start[d] + 20'd4, start[d] + 20'd5, 0, at_cycle + random_range(0, skew));
      push_mark(d, next_seq);
    end
    drain(200, 1'b0);
  endtask

  // The waiting die's request for a tile is pending when the newcomer's request for it arrives.
  // Holder's watermark then releases both at once, so only the order bits keep them apart. A few
  // requests of the newcomer go through the slice first, so that the dies' queue tails differ.
  task automatic order_held_pair(int slice, int newcomer, bit newcomer_early);
    int pick;
    int holder;
    int waiting;
    int spare;
    int extra;
    seq_t extra_start;
    seq_t holder_start;
    seq_t newcomer_start;
    seq_t waiting_start;
    tile_t tile;
    pick = random_below(3);
    holder = (newcomer + 1 + pick) % DIES;
    waiting = (newcomer + 1 + (pick + 1) % 3) % DIES;
    spare = (newcomer + 1 + (pick + 2) % 3) % DIES;

    extra_start = deal(newcomer, 8);
    for (int e = 0; e < DIES; e++) begin
      if (e != newcomer) push_mark(e, next_seq);
    end
    push_mark(newcomer, extra_start);
    extra = random_below(8);
    for (int i = 0; i < extra; i++) push_request(newcomer, tile_in_slice(slice), extra_start + seq_t'(i), extra_start + seq_t'(i));
    drain(100, 1'b0);

    holder_start = deal(holder, 16);
    if (newcomer_early) begin
      newcomer_start = deal(newcomer, 16);
      waiting_start = deal(waiting, 16);
    end else begin
      waiting_start = deal(waiting, 16);
      newcomer_start = deal(newcomer, 16);
    end
    tile = tile_in_slice(slice);
    push_mark(holder, holder_start);
    push_mark(spare, next_seq);
    push_mark(newcomer, newcomer_start);
    push_mark(waiting, waiting_start);
    push_request(waiting, tile, waiting_start + 20'd1, waiting_start + 20'd1);
    push_mark(waiting, next_seq);
    wait_sent(100);
    wait_cycles(8);
    push_request(newcomer, tile, newcomer_start + 20'd8, newcomer_start + 20'd9);
    push_mark(newcomer, next_seq);
    wait_sent(100);
    wait_cycles(10);
    push_mark(holder, next_seq);
    drain(200, 1'b0);
  endtask

  // Two requests of die in every slice wait for other, whose mark then moves between them, when
  // asked, and onto the second request's first sequence. Neither is past that request, so only the
  // first request in each slice may go.
  task automatic order_equal_mark(int die, int other, bit step_between);
    seq_t start;
    start = deal(die, 8);
    for (int e = 0; e < DIES; e++) begin
      if (e != die && e != other) push_mark(e, next_seq);
    end
    push_mark(die, start);
    for (int s = 0; s < SLICES; s++) push_request(die, tile_in_slice(s), start + 20'd1, start + 20'd2);
    for (int s = 0; s < SLICES; s++) push_request(die, tile_in_slice(s), start + 20'd3, start + 20'd4);
    wait_sent(100);
    wait_cycles(12);
    if (step_between) push_mark(other, start + 20'd2);
    push_mark(other, start + 20'd3, step_between ? 20 : 0);
    wait_sent(100);
    wait_cycles(20);
    push_mark(other, start + 20'd3);
    wait_sent(100);
    wait_cycles(10);
    if (model.open_total[die] != SLICES)
      model.fail($sformatf("equal watermark: %s has %0d requests open, expected %0d behind %s watermark",
                           die_name(die), model.open_total[die], SLICES, die_name(other)));
    push_mark(other, next_seq);
    push_mark(die, next_seq);
    drain(200, 1'b0);
  endtask

  // The waiting die's requests for one tile in every slice are in their queues when the newcomer
  // sends earlier ones for the same tiles, or arrive in the same cycles as those. Holder's watermark
  // then releases both at once, so only the order bits keep them apart. Fillers first bring each
  // die's count of requests in every slice to the wanted queue entry.
  task automatic order_entry_round(int waiting, int newcomer, int waiting_entry, int newcomer_entry, bit same_cycle);
    int holder;
    int spare;
    int fill;
    seq_t start;
    seq_t hold_mark;
    seq_t newcomer_start;
    seq_t waiting_start;
    tile_t tiles[SLICES];
    holder = (waiting + 1) % DIES;
    if (holder == newcomer) holder = (holder + 1) % DIES;
    spare = 6 - waiting - newcomer - holder;

    for (int s = 0; s < SLICES; s++) begin
      fill = (waiting_entry - model.slice_requests[waiting][s] % QUEUE_DEPTH + QUEUE_DEPTH) % QUEUE_DEPTH;
      if (fill != 0) start = deal(waiting, QUEUE_DEPTH);
      for (int i = 0; i < fill; i++) push_request(waiting, tile_in_slice(s), start + seq_t'(i), start + seq_t'(i));
    end
    for (int s = 0; s < SLICES; s++) begin
      fill = (newcomer_entry - model.slice_requests[newcomer][s] % QUEUE_DEPTH + QUEUE_DEPTH) % QUEUE_DEPTH;
      if (fill != 0) start = deal(newcomer, QUEUE_DEPTH);
      for (int i = 0; i < fill; i++) push_request(newcomer, tile_in_slice(s), start + seq_t'(i), start + seq_t'(i));
    end

    hold_mark = next_seq;
    newcomer_start = deal(newcomer, SLICES);
    waiting_start = deal(waiting, SLICES);
    push_mark(holder, hold_mark);
    push_mark(spare, next_seq);
    push_mark(newcomer, hold_mark);
    wait_sent(100);
    for (int s = 0; s < SLICES; s++) begin
      tiles[s] = tile_in_slice(s);
      push_request(waiting, tiles[s], waiting_start + seq_t'(s), waiting_start + seq_t'(s));
    end
    if (!same_cycle) begin
      wait_sent(100);
      wait_cycles(8);
    end
    for (int s = 0; s < SLICES; s++) push_request(newcomer, tiles[s], newcomer_start + seq_t'(s), newcomer_start + seq_t'(s));
    push_mark(newcomer, next_seq);
    push_mark(waiting, next_seq);
    wait_sent(100);
    wait_cycles(10);
    push_mark(holder, next_seq);
    drain(200, 1'b0);
  endtask

  // Every ordered pair of dies, at every pair of queue entries
  task automatic order_entry_sweep(bit same_cycle);
    int waiting_entry;
    for (int waiting = 0; waiting < DIES; waiting++) begin
      for (int newcomer = 0; newcomer < DIES; newcomer++) begin
        if (newcomer == waiting) continue;
        for (int round = 0; round < QUEUE_DEPTH * QUEUE_DEPTH; round++) begin
          waiting_entry = round % QUEUE_DEPTH;
          order_entry_round(waiting, newcomer, waiting_entry, (waiting_entry + round / QUEUE_DEPTH) % QUEUE_DEPTH, same_cycle);
        end
      end
    end
  endtask

  task automatic test_order();
    traffic_t traffic;
    watchdog_cycles = 56000;
    next_seq = 20'hFF000;
    for (int d = 0; d < DIES; d++) sent_mark[d] = next_seq;
    mark_all();
    wait_sent(100);
    order_entry_sweep(1'b0);
    order_entry_sweep(1'b1);
    $display("order: entry sweeps done in cycle %0d", cycle);
    for (int offset = -3; offset <= 9; offset++) begin
      order_pair(offset, 1'b1);
      order_pair(offset, 1'b0);
    end
    for (int i = 0; i < 3 * SLICES; i++) order_collision(i % SLICES, (i < SLICES) ? 0 : 5);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int newcomer = 0; newcomer < DIES; newcomer++) begin
        order_held_pair(slice, newcomer, 1'b1);
        order_held_pair(slice, newcomer, 1'b0);
      end
    end
    for (int die = 0; die < DIES; die++) begin
      for (int other = 0; other < DIES; other++) begin
        if (other != die) begin
          order_equal_mark(die, other, 1'b0);
          order_equal_mark(die, other, 1'b1);
        end
      end
    end
    make_pools(2);
    traffic = random_traffic(170);
    traffic.slices = 8'b0100_0110;
    generate_traffic(traffic);
    drain(4000, 1'b1);
    $display("order: %0d same-cycle request pairs on one tile, sequences now at 0x%05h", same_tile_collisions, next_seq);
    check_link_registers();
  endtask

  task automatic reset_register_port_mid_access();
    logic [31:0] value;
    reg_write_word(ADDR_SCRATCH, 32'h1234_5678);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_SCRATCH;
    reg_wdata = 32'hCAFE_F00D;
    reg_req = 1'b1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    #0.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_ID, 32'h0, value, 1'b1);
    if (value !== ID_VALUE) model.fail($sformatf("first access after register port reset read ID 0x%08h", value));
    reg_access(1'b0, ADDR_SCRATCH, 32'h0, value);
    if (value !== 32'h1234_5678 && value !== 32'hCAFE_F00D)
      model.fail($sformatf("SCRATCH read 0x%08h after a write cut by register port reset", value));
  endtask

  task automatic reset_tap_mid_shift();
    bit value;
    tap_quiet_step(1'b0, "Run-Test/Idle");
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Capture-DR");
    for (int i = 0; i < 11; i++) tap_step(1'b0, 1'b1, value);
    #3.0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_quiet_step(1'b0, "Test-Logic-Reset");
    tap_expect_idcode();
  endtask

  // Core reset while busy's four grants of every slice wait in the merge. After the reset busy has
  // two grants of every slice waiting again, and the asker asks for the tile of busy's last grant
  // before the reset in every slice. Nothing from before the reset may hold those requests. Fillers
  // first make busy's count of requests in every slice a multiple of four, so that the last grant
  // before the reset takes the place among the grant credits that the two after it leave alone.
  task automatic reset_record_round(int busy);
    int asker;
    int holder;
    int spare;
    int fill;
    int which;
    seq_t filler_start;
    seq_t busy_start[2];
    seq_t asker_start;
    tile_t last_tiles[SLICES];
    asker = busy ^ 1;
    holder = busy ^ 2;
    spare = busy ^ 3;

    for (int s = 0; s < SLICES; s++) begin
      fill = (4 - model.slice_requests[busy][s] % 4) % 4;
      if (fill != 0) filler_start = deal(busy, 4);
      for (int i = 0; i < fill; i++) push_request(busy, tile_in_slice(s), filler_start + seq_t'(i), filler_start + seq_t'(i));
    end
    busy_start[0] = deal(busy, 64);
    busy_start[1] = deal(busy, 64);
    push_mark(holder, busy_start[0]);
    for (int e = 0; e < DIES; e++) begin
      if (e != busy && e != holder) push_mark(e, next_seq);
    end
    for (int i = 0; i < 4 * SLICES; i++) begin
      which = i % SLICES;
      last_tiles[which] = tile_in_slice(which);
      push_request(busy, last_tiles[which], busy_start[i / 16] + seq_t'(4 * (i % 16)), busy_start[i / 16] + seq_t'(4 * (i % 16)));
    end
    push_mark(busy, next_seq);
    wait_sent(100);
    wait_cycles(8);
    push_mark(holder, next_seq);
    wait_cycles(10);
    core_reset_pulse(10);

    rule5_marks();
    busy_start[0] = deal(busy, 64);
    asker_start = deal(asker, SLICES);
    push_mark(holder, busy_start[0]);
    push_mark(asker, asker_start);
    push_mark(spare, next_seq);
    for (int i = 0; i < 2 * SLICES; i++) push_request(busy, tile_in_slice(i % SLICES), busy_start[0] + seq_t'(4 * i), busy_start[0] + seq_t'(4 * i));
    push_mark(busy, next_seq);
    wait_sent(600);
    wait_cycles(8);
    push_mark(holder, next_seq);
    for (int s = 0; s < SLICES; s++) push_uncontended(asker, last_tiles[s], asker_start + seq_t'(s), asker_start + seq_t'(s), cycle + 2);
    push_mark(asker, next_seq);
    drain(300, 1'b0);
  endtask

  task automatic test_resets();
    traffic_t traffic;
    logic [31:0] value;
    watchdog_cycles = 9000;
    next_seq = 20'hFF000;
    for (int d = 0; d < DIES; d++) sent_mark[d] = next_seq;
    mark_all();
    traffic = random_traffic(120);
    traffic.slices = 8'b0000_1111;
    make_pools(3);
    generate_traffic(traffic);
    wait_cycles(300);
    while (model.open_total[0] + model.open_total[1] + model.open_total[2] + model.open_total[3] < 8) begin
      @(negedge core_clk);
      if (cycle > 1500) model.fail("resets: traffic never had 8 requests pending for the core reset");
    end
    $display("resets: core reset with %0d requests pending, sequences near 0x%05h", model.open_total[0] + model.open_total[1] +
             model.open_total[2] + model.open_total[3], sent_mark[0]);
    assert_core_reset();
    fork
      begin
        wait_cycles(3);
        reg_access(1'b0, ADDR_ID, 32'h0, value);
        if (value !== ID_VALUE) model.fail($sformatf("register read held over core reset gave 0x%08h", value));
      end
      begin
        wait_cycles(12);
        release_core_reset();
      end
    join
    for (int d = 0; d < DIES; d++) push_mark(d, sent_mark[d], 0, (d == 3) ? cycle + 200 : 0);
    traffic = random_traffic(110);
    traffic.slices = '1;
    make_pools(2);
    generate_traffic(traffic);
    wait_cycles(300);
    reset_register_port_mid_access();
    reset_tap_mid_shift();
    drain(4000, 1'b1);
    for (int busy = 0; busy < DIES; busy++) reset_record_round(busy);
    drain(1000, 1'b1);
    check_link_registers();
  endtask

  // Instance name of SRAM n, which is bank n % 2 of die n / 2's pending queue and owns fail flag n
  function automatic string sram_path(int sram);
    return $sformatf("g_lane[%0d].u_queue.g_bank[%0d].", sram / 2, sram % 2);
  endfunction

  // A second MBIST after a core reset, with one stuck bit in each SRAM of the mask
  task automatic mbist_with_faults(logic [7:0] faulty, int address, int bit_index, logic value);
    logic [31:0] data_out;
    longint start_cycle;
    int polls;
    fakeram_fault_pkg::stuck_paths.delete();
    for (int sram = 0; sram < 8; sram++) begin
      if (faulty[sram]) fakeram_fault_pkg::stuck_paths.push_back(sram_path(sram));
    end
    fakeram_fault_pkg::stuck_address = address;
    fakeram_fault_pkg::stuck_bit = bit_index;
    fakeram_fault_pkg::stuck_value = value;
    fakeram_fault_pkg::stuck_read = 1'b0;

    // The start bit must rise again after the core reset
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 32'h0, data_out);
    core_reset_pulse(10);
    wait_cycles(LINK_CREDITS + 40);
    tap_dr(1, 32'h1, data_out);
    wait_cycles(20);
    model.links_closed = 1'b1;
    start_cycle = cycle;

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(10, 32'h0, data_out);
      polls++;
      if (polls > 40) model.fail($sformatf("MBIST with faults in 0x%02h not done after 40 polls", faulty));
    end while (data_out[1] !== 1'b1);
    if (!fakeram_fault_pkg::stuck_read) model.fail($sformatf("MBIST never read the stuck bit placed in SRAMs 0x%02h", faulty));
    if (data_out[9:0] !== {faulty, 2'b10})
      model.fail($sformatf("MBIST_STATUS 0x%03h with stuck-at-%b faults in SRAMs 0x%02h, expected 0x%03h",
                           data_out[9:0], value, faulty, {faulty, 2'b10}));
    reg_expect(ADDR_STATUS, {16'h0, faulty, 8'hE0}, $sformatf("STATUS after MBIST with faults in SRAMs 0x%02h", faulty));
    $display("tap: MBIST with stuck-at-%b faults in SRAMs 0x%02h done within %0d cycles", value, faulty, cycle - start_cycle + 20);

    // A clean core reset clears the flags and reopens the links
    fakeram_fault_pkg::stuck_paths.delete();
    core_reset_pulse(10);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after the core reset that follows MBIST with faults");
    tap_dr(10, 32'h0, data_out);
    if (data_out[9:0] !== 10'h000) model.fail($sformatf("MBIST_STATUS 0x%03h after core reset, expected 0", data_out[9:0]));
  endtask

  task automatic test_tap();
    traffic_t traffic;
    logic [31:0] value;
    longint closed_cycle;
    int polls;
    seq_t start;
    watchdog_cycles = 28000;
    mark_all();
    generate_traffic(random_traffic(40));
    drain(2000, 1'b1);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "STATUS with trst_n low and tck parked");

    // TAP out of reset, instruction register and BYPASS
    tck_enable = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_quiet_step(1'b0, "Test-Logic-Reset");
    tap_expect_idcode();
    tap_expect_bypass(IR_BYPASS);
    tap_expect_bypass(4'b0101);
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();
    tap_pause_walk();
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(10, 32'h0, value);
    if (value[9:0] !== 10'h000) model.fail($sformatf("MBIST_STATUS 0x%03h before MBIST, expected 0", value[9:0]));

    // MBIST on all eight SRAMs
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 32'h1, value);
    wait_cycles(20);
    model.links_closed = 1'b1;
    closed_cycle = cycle;
    reg_expect_masked(ADDR_STATUS, 32'h0000_001F, 32'hFFFF_FF7F, "STATUS while MBIST runs");
    start = deal(1, 8);
    push_mark(0, next_seq);
    push_request(1, tile_in_slice(2), start, start);
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(10, 32'h0, value);
      polls++;
      if (polls > 40) model.fail("MBIST not done after 40 polls");
    end while (value[1] !== 1'b1);
    $display("tap: MBIST done within %0d cycles of start", cycle - closed_cycle + 20);
    if (value[9:0] !== 10'h002) model.fail($sformatf("MBIST_STATUS 0x%03h after MBIST, expected done and no failure (0x002)", value[9:0]));
    reg_expect(ADDR_STATUS, 32'h0000_00AF, "STATUS after MBIST");
    push_mark(2, next_seq);
    wait_cycles(50);

    // Core reset reopens the links; the start bit is still 1 and must not start MBIST again
    core_reset_pulse(10);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after the core reset that follows MBIST");
    rule5_marks();
    traffic = random_traffic(60);
    generate_traffic(traffic);
    drain(3000, 1'b1);
    reg_expect(ADDR_STATUS, 32'h0000_000F, "STATUS after traffic");
    tap_dr(10, 32'h0, value);
    if (value[9:0] !== 10'h000) model.fail($sformatf("MBIST_STATUS 0x%03h after core reset, expected 0", value[9:0]));

    // Stuck bits in two complementary sets of SRAMs
    mbist_with_faults(8'b0110_1001, 8'h5A, 37, 1'b1);
    mbist_with_faults(8'b1001_0110, 8'hC3, 2, 1'b0);
  endtask

  // A different number of error words on every die, so that each count is read exactly
  function automatic void push_error_words(int counts[DIES]);
    for (int d = 0; d < DIES; d++) begin
      for (int i = 0; i < counts[d]; i++) push(d, {(i % 2 == 0) ? 2'b10 : 2'b11, 62'(random32())}, 1, 0, 1'b1);
    end
  endfunction

  // After a core reset, dd0 opens with a request and dd1 with an error word and then a request.
  // Bit 16 follows the watermark and not the first word, so dd1's request is flagged, and dd0's
  // second request, made after its first had made the watermark valid, is not.
  task automatic regs_requests_before_mark();
    seq_t start;
    seq_t first;

    core_reset_pulse(8);
    wait_cycles(10);
    check_link_registers();

    // dd0 opens with a request
    start = deal(1, 16);
    first = start + 20'd3;
    push(1, request_word(tile_in_slice(4), first, first + 20'd1, 6'd2), 0, 0, 1'b1);
    wait_sent(100);
    wait_cycles(4);
    reg_expect_exact(ADDR_ERROR + 8'h4, 32'h0001_0000, model.error_value(1), "ERROR_1 after a request as dd0's first word");
    reg_expect_exact(ADDR_WATERMARK + 8'h4, {12'h800, first}, model.watermark_value(1), "WATERMARK_1 after dd0's first request");
    reg_write_word(ADDR_ERROR_CLEAR, 32'h0000_0002);
    model.clear_errors(4'b0010);
    reg_expect_exact(ADDR_ERROR + 8'h4, 32'h0, model.error_value(1), "ERROR_1 after its clear");
    push(1, request_word(tile_in_slice(5), first + 20'd1, first + 20'd2, 6'd4), 0, 0, 1'b1);
    wait_sent(100);
    wait_cycles(4);
    reg_expect_exact(ADDR_ERROR + 8'h4, 32'h0, model.error_value(1), "ERROR_1 after dd0's second request");
    reg_expect_exact(ADDR_WATERMARK + 8'h4, {12'h800, first + 20'd1}, model.watermark_value(1), "WATERMARK_1 after dd0's second request");

    // dd1 opens with an error word
    start = deal(2, 16);
    push(2, {2'b10, 62'(random32())}, 0, 0, 1'b1);
    wait_sent(100);
    wait_cycles(4);
    reg_expect_exact(ADDR_ERROR + 8'h8, 32'h0000_0001, model.error_value(2), "ERROR_2 after an error word as dd1's first word");
    reg_expect_exact(ADDR_WATERMARK + 8'h8, 32'h0, model.watermark_value(2), "WATERMARK_2 after dd1's error word");
    push(2, request_word(tile_in_slice(6), start + 20'd2, start + 20'd3, 6'd1), 0, 0, 1'b1);
    wait_sent(100);
    wait_cycles(4);
    reg_expect_exact(ADDR_ERROR + 8'h8, 32'h0001_0001, model.error_value(2), "ERROR_2 after dd1's request behind its error word");
    reg_expect_exact(ADDR_WATERMARK + 8'h8, {12'h800, start + 20'd2}, model.watermark_value(2), "WATERMARK_2 after dd1's request");

    mark_all();
    drain(2000, 1'b1);
    check_link_registers();
  endtask

  // Retire marks and error words from a die whose credits are all home: single words, a pair one
  // cycle apart and bursts. Each word's credit must be on the die's credit pin in exactly the third
  // cycle after the word is on the pins, with no credit in any other cycle on any die.
  localparam int CREDIT_DELAY = 3;
  localparam int CREDIT_WORDS = 12;

  task automatic credit_return_timing(int die);
    int offsets[CREDIT_WORDS] = '{0, 6, 12, 16, 18, 24, 25, 26, 27, 34, 35, 40};
    bit sent_in[$];
    logic [DIES-1:0] credit_in[$];
    bit expected;
    int next;
    longint base;
    longint first_cycle;
    longint last_cycle;
    longint at;

    // Inputs and credits are read once they have settled after the falling edge
    wait_sent(100);
    wait_cycles(20);
    #(core_period_ns / 4.0);
    if (!model.credits_home() || req_credit != '0)
      model.fail($sformatf("credit timing on %s: credits not all home before the first word", die_name(die)));

    // Marks and the two error kinds in turn
    base = cycle + 10;
    foreach (offsets[i]) begin
      case (i % 3)
        0: push(die, retire_word(sent_mark[die]), 0, base + offsets[i]);
        1: push(die, {2'b10, 62'(random32())}, 0, base + offsets[i], 1'b1);
        default: push(die, {2'b11, 62'(random32())}, 0, base + offsets[i], 1'b1);
      endcase
    end

    // From three cycles before the first word to six after the last word's credit
    first_cycle = base - CREDIT_DELAY;
    last_cycle = base + offsets[CREDIT_WORDS - 1] + CREDIT_DELAY + 6;
    while (cycle < last_cycle) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (cycle >= first_cycle) begin
        sent_in.push_back(req_valid[die]);
        credit_in.push_back(req_credit);
      end
    end

    next = 0;
    foreach (sent_in[k]) begin
      at = first_cycle + k;
      expected = next < CREDIT_WORDS && at == base + offsets[next];
      if (expected) next++;
      if (sent_in[k] !== expected)
        model.fail($sformatf("credit timing on %s: req_valid %b in cycle %0d, scheduled %b",
                             die_name(die), sent_in[k], at, expected));
    end
    foreach (credit_in[k]) begin
      at = first_cycle + k;
      expected = k >= CREDIT_DELAY && sent_in[k - CREDIT_DELAY];
      if (credit_in[k][die] !== expected)
        model.fail($sformatf("credit timing on %s: credit %b in cycle %0d, expected %b (req_valid %b in cycle %0d)",
                             die_name(die), credit_in[k][die], at, expected, expected, at - CREDIT_DELAY));
      for (int e = 0; e < DIES; e++) begin
        if (e != die && credit_in[k][e] !== 1'b0)
          model.fail($sformatf("credit timing on %s: %s credit in cycle %0d with nothing owed to it",
                               die_name(die), die_name(e), at));
      end
    end
    if (sent_in.size() != last_cycle - first_cycle + 1 || next != CREDIT_WORDS)
      model.fail($sformatf("credit timing on %s: %0d cycles sampled and %0d of %0d words seen",
                           die_name(die), sent_in.size(), next, CREDIT_WORDS));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    seq_t start;
    tile_t lone_tile;
    int sent;
    int starved;
    watchdog_cycles = 10000;

    // Map, scratch and unmapped addresses
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    reg_write_word(ADDR_SCRATCH, 32'hA5C3_0F96);
    reg_expect(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    reg_write_word(8'h44, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_WATERMARK, 32'hFFFF_FFFF);
    reg_expect(8'h44, 32'h0, "unmapped 0x44");
    reg_expect(8'hFC, 32'h0, "unmapped 0xFC");
    reg_expect(8'h40, 32'h0, "unmapped 0x40");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_WATERMARK, 32'h0, "WATERMARK_0 after a write");
    reg_expect(8'h0B, 32'hA5C3_0F96, "SCRATCH at 0x0B");
    reg_write_word(8'h09, 32'h0F0F_1234);
    reg_expect(ADDR_SCRATCH, 32'h0F0F_1234, "SCRATCH written at 0x09");
    for (int d = 0; d < DIES; d++) begin
      reg_expect(ADDR_ERROR + 8'(4 * d), 32'h0, $sformatf("ERROR_%0d", d));
      reg_expect(ADDR_WATERMARK + 8'(4 * d), 32'h0, $sformatf("WATERMARK_%0d", d));
      reg_expect(ADDR_GRANTS + 8'(4 * d), 32'h0, $sformatf("GRANTS_%0d", d));
    end

    // Breaches: lr opens with a request, dd0 moves its mark back, dd1 sends a request behind its watermark,
    // dd2 sends last before first, and lr sends error words
    start = deal(0, 16);
    void'(deal(1, 16));
    for (int d = 1; d < DIES; d++) push_mark(d, next_seq);
    wait_sent(100);
    wait_cycles(4);
    push(0, request_word(tile_in_slice(1), start + 20'd1, start + 20'd2, 6'd3), 0, 0, 1'b1);
    push(1, retire_word(next_seq - 20'd40), 0, 0, 1'b1);
    wait_sent(100);
    drain(100, 1'b0);
    start = deal(2, 16);
    push(2, request_word(tile_in_slice(2), next_seq - 20'd100, next_seq - 20'd99, 6'd5), 0, 0, 1'b1);
    push(3, request_word(tile_in_slice(3), start + 20'd8, start + 20'd4, 6'd7), 0, 0, 1'b1);
    push_mark(0, next_seq);
    push_mark(1, next_seq);
    push_mark(2, next_seq);
    push(3, retire_word(next_seq), 0, 0, 1'b1);
    push_error_words('{5, 3, 1, 6});
    drain(1000, 1'b1);
    check_link_registers();
    reg_write_word(ADDR_ERROR_CLEAR, 32'h0000_0005);
    model.clear_errors(4'b0101);
    check_link_registers();
    reg_write_word(ADDR_ERROR_CLEAR, 32'h0000_000F);
    model.clear_errors(4'b1111);
    check_link_registers();
    push_error_words('{2, 7, 4, 1});
    drain(1000, 1'b1);
    check_link_registers();

    // Overflow: dd0's requests wait for dd2's first mark until its credits run out, then one more word arrives
    core_reset_pulse(8);
    wait_cycles(10);
    check_link_registers();
    make_pools(4);
    for (int d = 0; d < 3; d++) push_mark(d, sent_mark[d]);
    sent = 0;
    starved = 0;
    while (starved < 50) begin
      if (to_send[1].size() == 0) begin
        if (sent % BATCH_REQUESTS == 0) start = deal(1, 64);
        push_request(1, tile_pool[6][random_below(4)], start + seq_t'(4 * (sent % BATCH_REQUESTS)), start + seq_t'(4 * (sent % BATCH_REQUESTS) + 3));
        sent++;
      end
      @(negedge core_clk);
      if (!req_credit[1] && model.credits[1] == 0) starved++;
      else starved = 0;
    end
    void'(to_send[1].pop_back());
    $display("regs: dd0 out of credits with %0d requests held", model.open_total[1]);
    lone_tile = tile_in_slice(7);
    start = deal(1, 8);
    push(1, request_word(lone_tile, start, start, 6'd9), 0, 0, 1'b0, 1'b1);
    wait_sent(100);
    if (model.error_flags[1][FLAG_OVERFLOW - 16] !== 1'b1) model.fail("overflow word was not sent without credit");
    wait_cycles(20);
    reg_expect(ADDR_ERROR + 8'h4, model.error_value(1), "ERROR_1 after overflow");
    reg_expect(ADDR_STATUS, 32'h0000_0007, "STATUS with dd2's watermark not valid");
    push_mark(3, sent_mark[3]);
    push_mark(3, next_seq);
    for (int d = 0; d < 3; d++) push_mark(d, next_seq);
    drain(2000, 1'b1);
    check_link_registers();

    // Requests while the watermark is not valid
    regs_requests_before_mark();

    // Credit return of marks and error words, on every die
    for (int d = 0; d < DIES; d++) credit_return_timing(d);
    check_link_registers();
  endtask

  // Power-virus load: three dies fill their queues behind dd2's watermark, then all four stream at once
  task automatic test_virus();
    traffic_t traffic;
    longint start_cycle;
    longint full_cycles;
    longint all_busy;
    watchdog_cycles = 8000;
    make_pools(8);
    for (int d = 0; d < 3; d++) push_mark(d, next_seq);
    push_mark(3, next_seq);
    traffic = full_rate(3 * 36);
    for (int b = 0; b < traffic.batches; b++) begin
      seq_t start;
      seq_t first;
      start = deal(b % 3, 64);
      for (int i = 0; i < BATCH_REQUESTS; i++) begin
        first = start + seq_t'(4 * i);
        push_request(b % 3, choose_tile(b % 3, traffic), first, first + 20'd2);
      end
    end
    wait_cycles(900);
    $display("virus: %0d, %0d and %0d requests held", model.open_total[0], model.open_total[1], model.open_total[2]);
    push_mark(3, next_seq);
    generate_traffic(full_rate(4 * 100));
    wait_cycles(20);
    start_cycle = cycle;
    full_cycles = 0;
    all_busy = 0;
    while (to_send[0].size() != 0 && to_send[1].size() != 0 && to_send[2].size() != 0 && to_send[3].size() != 0) begin
      @(negedge core_clk);
      full_cycles++;
      if (gnt_valid == '1) all_busy++;
    end
    $display("virus: all four ports granting in %0d of %0d cycles", all_busy, full_cycles);
    $display("FIGURE virus_start_ns %.1f", real'(start_cycle) * core_period_ns);
    $display("FIGURE virus_end_ns %.1f", real'(cycle) * core_period_ns);
    drain(3000, 1'b1);
  endtask

  task automatic test_batch();
    traffic_t traffic;
    longint window_start;
    longint grants_start;
    real rate;
    watchdog_cycles = 5000;
    make_pools(8);
    mark_all();
    traffic = full_rate(4 * 120);
    traffic.uneven = 1'b1;
    generate_traffic(traffic);
    wait (grants_seen > 0);
    wait_cycles(200);
    window_start = cycle;
    grants_start = grants_seen;
    wait (to_send[0].size() == 0 || to_send[1].size() == 0 || to_send[2].size() == 0 || to_send[3].size() == 0);
    rate = real'(grants_seen - grants_start) / real'(cycle - window_start);
    $display("FIGURE batch_grants_per_cycle %.3f", rate);
    drain(2000, 1'b1);
    check_link_registers();
  endtask

  // TAP update edges

  // From Run-Test/Idle through a one-bit DR scan to the falling edge of TCK in Update-DR
  task automatic tap_dr_to_update_fall(bit data_in, output realtime update_fall);
    bit value;
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Capture-DR");
    tap_step(1'b1, data_in, value);
    if (value !== 1'b0) model.fail("MBIST_CTRL captured a start bit of 1 before the start");
    tap_quiet_step(1'b1, "Exit1-DR");
    @(negedge tck);
    update_fall = $realtime;
  endtask

  // Update-IR straight to Select-DR-Scan, so the first Capture-DR comes two rising edges after the update
  task automatic tap_ir_then_dr(logic [3:0] instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic [31:0] captured;
    captured = '0;
    tap_quiet_step(1'b1, "Run-Test/Idle");
    tap_quiet_step(1'b1, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Select-IR-Scan");
    tap_quiet_step(1'b0, "Capture-IR");
    tap_shift_part(4, 0, {28'h0, instruction}, captured);
    if (captured[3:0] !== IR_IDCODE) model.fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    tap_quiet_step(1'b1, "Exit1-IR");
    tap_quiet_step(1'b1, "Update-IR");
    tap_quiet_step(1'b0, "Select-DR-Scan");
    tap_quiet_step(1'b0, "Capture-DR");
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_instruction_in_update();
    logic [31:0] value;
    tap_ir_then_dr(IR_BYPASS, 9, 32'h0000_01A5, value);
    if (value[8:0] !== 9'h14A) model.fail($sformatf("BYPASS scanned straight after Update-IR gave 0x%03h, expected 0x14A", value[8:0]));
    tap_ir_then_dr(IR_IDCODE, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) model.fail($sformatf("IDCODE scanned straight after Update-IR gave 0x%08h", value));
    tap_ir_then_dr(IR_MBIST_STATUS, 10, 32'h0, value);
    if (value[9:0] !== 10'h000) model.fail($sformatf("MBIST_STATUS scanned straight after Update-IR gave 0x%03h, expected 0", value[9:0]));
    tap_ir_then_dr(IR_MBIST_CTRL, 1, 32'h0, value);
    if (value[0] !== 1'b0) model.fail("MBIST_CTRL scanned straight after Update-IR captured 1, expected 0");
  endtask

  // One MBIST start through Update-DR after a core reset. Either trst_n falls trst_delay ns after the falling
  // edge of TCK in Update-DR and is held 40 ns, or TCK stops low in Update-DR until MBIST is done.
  task automatic tap_update_round(real trst_delay, bit stop_tck);
    realtime update_fall;
    longint start_cycle;
    logic [31:0] value;
    string label;
    label = stop_tck ? "TCK stopped low in Update-DR" : $sformatf("trst_n %.1f ns after the falling edge in Update-DR", trst_delay);

    // Links open after a core reset, TAP from Test-Logic-Reset
    core_reset_pulse(10);
    wait_cycles(LINK_CREDITS + 40);
    reg_expect(ADDR_STATUS, 32'h0, {"STATUS after core reset, ", label});
    for (int i = 0; i < 5; i++) tap_quiet_step(1'b1, "the way to Test-Logic-Reset");
    tap_quiet_step(1'b0, "Test-Logic-Reset");
    tap_instruction(IR_MBIST_CTRL);

    // Start bit through Update-DR
    tap_dr_to_update_fall(1'b1, update_fall);
    start_cycle = cycle;
    tms = 1'b1;
    if (stop_tck) begin
      tck_enable = 1'b0;
    end else begin
      #(trst_delay);
      trst_n = 1'b0;
      #40.0;
      trst_n = 1'b1;
    end

    // Running, then done through the TAP reset or the stopped TCK
    reg_expect_masked(ADDR_STATUS, 32'h0000_0090, 32'h0000_FFFF, {"STATUS once the start bit is updated, ", label});
    model.links_closed = 1'b1;
    do begin
      wait_cycles(100);
      reg_access(1'b0, ADDR_STATUS, 32'h0, value);
      if (cycle - start_cycle > 3500) model.fail($sformatf("MBIST not done 3500 cycles after the start bit's update, %s", label));
    end while (value[5] !== 1'b1);
    if (cycle - start_cycle < 2560)
      model.fail($sformatf("MBIST done %0d cycles after its start, shorter than March C- on 256 words, %s", cycle - start_cycle, label));
    if (value !== 32'h0000_00A0) model.fail($sformatf("STATUS 0x%08h after MBIST, expected 0x000000A0, %s", value, label));
    $display("tap_update: MBIST done, seen by a STATUS read %0d cycles after the start bit's update, %s", cycle - start_cycle, label);

    // The TAP afterwards: reset to IDCODE with the start bit at 0, or still in Update-DR with the start bit at 1
    if (stop_tck) begin
      tms = 1'b0;
      tck_enable = 1'b1;
      @(posedge tck);
      tap_dr(1, 32'h1, value);
      if (value[0] !== 1'b1) model.fail("MBIST_CTRL captured 0 after its update with TCK stopped, expected the start bit at 1");
    end else begin
      tap_quiet_step(1'b0, "Test-Logic-Reset");
      tap_expect_idcode();
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 32'h0, value);
      if (value[0] !== 1'b0) model.fail($sformatf("MBIST_CTRL captured 1 after the TAP reset, %s", label));
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(10, 32'h0, value);
    if (value[9:0] !== 10'h002) model.fail($sformatf("MBIST_STATUS 0x%03h after MBIST, expected 0x002, %s", value[9:0], label));
  endtask

  task automatic test_tap_update();
    watchdog_cycles = cycle + 40000;
    tck_enable = 1'b1;
    trst_n = 1'b0;
    #45.0;
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
    tap_quiet_step(1'b0, "Test-Logic-Reset");
    tap_instruction_in_update();
    tap_update_round(6.0, 1'b0);
    tap_update_round(7.5, 1'b0);
    tap_update_round(8.8, 1'b0);
    tap_update_round(10.0, 1'b0);
    tap_update_round(0.0, 1'b1);
    core_reset_pulse(10);
    wait_cycles(LINK_CREDITS + 40);
  endtask

  // Register port across a core reset

  localparam int CUT_READ_ID = 0;
  localparam int CUT_READ_SCRATCH = 1;
  localparam int CUT_WRITE_SCRATCH = 2;

  int cut_ack_before_reset;
  int cut_ack_early_in_reset;
  int cut_ack_after_reset;
  int cut_scratch_kept;
  int cut_scratch_cleared;

  // Time from reg_req rising at a falling edge of reg_clk to reg_ack rising, in this phase of the clocks
  task automatic reg_ack_time(output real ack_ns);
    logic [31:0] value;
    realtime start;
    @(negedge reg_clk);
    start = $realtime;
    reg_access(1'b0, ADDR_ID, 32'h0, value, 1'b1);
    ack_ns = reg_ack_rise_time - start;
    if (value !== ID_VALUE) model.fail($sformatf("ID read 0x%08h", value));
  endtask

  // One access with core_rst_n falling reset_ns after reg_req rises and held at least hold_ns. The access
  // must end with one reg_ack, and a write and a read after it must work with their own data.
  task automatic reg_access_cut(int kind, real reset_ns, real hold_ns);
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] fresh;
    realtime fall_time;
    int ack_edge;
    bit ack_before;
    string label;
    known = random32() | 32'h0000_0001;
    fresh = random32() | 32'h0000_0001;
    if (fresh == known) fresh = ~known;
    if (kind == CUT_READ_SCRATCH) reg_write_word(ADDR_SCRATCH, known);
    wait_cycles(10);

    @(negedge reg_clk);
    fork
      reg_access(kind == CUT_WRITE_SCRATCH, (kind == CUT_READ_ID) ? ADDR_ID : ADDR_SCRATCH, known, value, 1'b1);
      begin
        #(reset_ns);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        #(hold_ns);
        release_core_reset();
      end
    join
    ack_before = reg_ack_rise_time < fall_time;
    ack_edge = ack_before ? 0 : reg_ack_rise_edge;
    if (ack_before) cut_ack_before_reset++;
    else if (ack_edge < 4) cut_ack_early_in_reset++;
    else cut_ack_after_reset++;
    label = $sformatf("%s with core_rst_n falling %.3f ns after reg_req and held %.1f ns (reg_ack %s)",
                      (kind == CUT_READ_ID) ? "ID read" : (kind == CUT_READ_SCRATCH) ? "SCRATCH read" : "SCRATCH write",
                      reset_ns, hold_ns, ack_before ? "before the reset" : $sformatf("on edge %0d after its fall", ack_edge));

    // A read gives the value at some cycle of the access, and SCRATCH is 0 from the reset on. An access whose
    // reg_ack rose before the reset was done before it. One whose reg_ack rose from the fourth edge after the
    // fall on was done after the reset, so a write of it must still be in SCRATCH.
    case (kind)
      CUT_READ_ID: begin
        if (value !== ID_VALUE) model.fail($sformatf("%s gave 0x%08h", label, value));
      end
      CUT_READ_SCRATCH: begin
        if (value !== known && (value !== 32'h0 || ack_before))
          model.fail($sformatf("%s gave 0x%08h, expected 0x%08h%s", label, value, known, ack_before ? "" : " or 0"));
        if (value === known) cut_scratch_kept++;
        else cut_scratch_cleared++;
      end
      default: begin
        reg_access(1'b0, ADDR_SCRATCH, 32'h0, value);
        if (ack_before && value !== 32'h0)
          model.fail($sformatf("SCRATCH read 0x%08h after a %s, expected 0", value, label));
        if (!ack_before && ack_edge >= 4 && value !== known)
          model.fail($sformatf("SCRATCH read 0x%08h after a %s, expected 0x%08h", value, label, known));
        if (value !== known && value !== 32'h0)
          model.fail($sformatf("SCRATCH read 0x%08h after a %s, expected 0x%08h or 0", value, label, known));
        if (value === known) cut_scratch_kept++;
        else cut_scratch_cleared++;
      end
    endcase

    // The next accesses carry their own data
    reg_write_word(ADDR_SCRATCH, fresh);
    reg_access(1'b0, ADDR_SCRATCH, 32'h0, value);
    if (value !== fresh) model.fail($sformatf("SCRATCH read 0x%08h after writing 0x%08h, following a %s", value, fresh, label));
  endtask

  // Core reset at every 0.5 ns from the request to 10 ns after the ack edge, and a few ps around that edge
  task automatic reg_reset_sweep(real hold_ns);
    real ack_ns;
    real offset;
    real close[5] = '{-0.020, -0.005, -0.001, 0.001, 0.005};
    reg_ack_time(ack_ns);
    $display("reg_reset_phase: reg_ack %.3f ns after reg_req, core_rst_n held %.1f ns", ack_ns, hold_ns);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = -40; step <= 20; step++) begin
        offset = 0.5 * step;
        if (ack_ns + offset > 0.0) reg_access_cut(kind, ack_ns + offset, hold_ns);
      end
      foreach (close[i]) reg_access_cut(kind, ack_ns + close[i], hold_ns);
    end
  endtask

  task automatic test_reg_reset_phase();
    logic [31:0] value;
    logic [31:0] written;
    watchdog_cycles = cycle + 400000;
    cut_ack_before_reset = 0;
    cut_ack_early_in_reset = 0;
    cut_ack_after_reset = 0;
    cut_scratch_kept = 0;
    cut_scratch_cleared = 0;

    // Register clock in random phase to the core clock, for the handshake bounds
    for (int i = 0; i < 300; i++) begin
      reg_clock_delay = 0.001 * real'(random_below(5000));
      @(negedge reg_clk);
      @(negedge reg_clk);
      written = random32();
      case (i % 3)
        0: reg_expect(ADDR_ID, ID_VALUE, "ID");
        1: reg_write_word(ADDR_SCRATCH, written);
        default: begin
          reg_access(1'b0, ADDR_SCRATCH, 32'h0, value);
          reg_write_word(ADDR_SCRATCH, written);
          reg_expect(ADDR_SCRATCH, written, "SCRATCH");
        end
      endcase
    end

    // Core reset sweeps in two phases, with the shortest reset and one that spans many reg_clk edges
    reg_reset_sweep(8.0 * core_period_ns);
    reg_reset_sweep(60.0);
    reg_clock_delay = 0.001 * real'(1000 + random_below(3000));
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_reset_sweep(8.0 * core_period_ns);
    $display("reg_reset_phase: reg_ack before the reset %0d, within three reg_clk edges of its fall %0d, later %0d",
             cut_ack_before_reset, cut_ack_early_in_reset, cut_ack_after_reset);
    $display("reg_reset_phase: SCRATCH kept %0d, cleared by the reset %0d", cut_scratch_kept, cut_scratch_cleared);
    $display("reg_reset_phase: latest reg_ack rise with core_rst_n low on edge %0d after its fall", reg_ack_in_reset_latest);
  endtask

  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    tck = 1'b0;
    tck_enable = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    req_valid = '0;
    req_data = '0;
    deliberate = '0;
    cycle = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    core_reset_seen = 1'b0;
    reg_reset_seen = 1'b0;
    grants_seen = 0;
    same_tile_collisions = 0;
    watchdog_cycles = 2000;
    reg_clock_delay = 0.0;
    reg_ack_rises = 0;
    reg_edges_after_core_fall = 1000;
    reg_ack_rise_edge = 0;
    reg_ack_rise_time = 0.0;
    core_reset_change_time = 0.0;
    core_fall_time = 0.0;
    reg_reset_change_time = 0.0;
    reg_rise_edges_worst = 0;
    reg_fall_edges_worst = 0;
    reg_timed_accesses = 0;
    reg_ack_in_reset_latest = 0;
    for (int d = 0; d < DIES; d++) idle_cycles[d] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    break_rule = 0;
    void'($value$plusargs("break_rule=%d", break_rule));
    random_state = (seed * 32'h9E37_79B9) ^ 32'h6A09_E667;
    model = new();

    // +test takes one name or several joined by commas, which run one after another
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    make_pools(4);
    run_clocks();
    start_run(tests[0] == "tap");
    foreach (tests[i]) begin
      case (tests[i])
        "workload": test_workload();
        "latency": test_latency();
        "stream": test_stream();
        "idle": test_idle();
        "backlog": test_backlog();
        "handoff": test_handoff();
        "order": test_order();
        "resets": test_resets();
        "tap": test_tap();
        "regs": test_regs();
        "virus": test_virus();
        "batch": test_batch();
        "tap_update": test_tap_update();
        "reg_reset_phase": test_reg_reset_phase();
        default: model.fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    wait_cycles(2);
    if (!model.failed) begin
      $display("register port: reg_ack at most %0d reg_clk edges after reg_req rose and %0d after it fell, over %0d accesses",
               reg_rise_edges_worst, reg_fall_edges_worst, reg_timed_accesses);
      $display("test %s: %0d grants checked in %0d cycles", test_name, model.grants_total, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
