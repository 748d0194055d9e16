// Self-checking testbench of one partition, with the top's side modelled here.
`timescale 1ns/1ps

module pf_part_tb;
  import pf_ref_pkg::*;
  import pf_tb_pkg::*;

  localparam int RESULT_LATENCY = 2;
  localparam int RESET_LAG      = 4;
  localparam int EVENT_LAG      = 3;
  localparam int ERROR_LIMIT    = 30;
  localparam int XBAR_CREDITS   = 2;
  localparam int CORE           = 0;

  // RUN SETTINGS
  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed = 1;
  bit     verbose;
  logic   clk = 1'b0;

  // PORTS
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         vic_valid;
  logic         vic_ready;
  logic [37:0]  vic_addr;
  logic         vic_dirty;
  logic [127:0] vic_data;
  logic         fill_valid;
  logic [9:0]   fill_set;
  logic [2:0]   fill_way;
  logic [27:0]  fill_tag;
  logic         fill_install;
  logic         fill_credit;
  logic         lk_valid;
  logic [37:0]  lk_addr;
  logic         lk_own;
  logic         lk_probed;
  logic         lk_inflight;
  logic         lk_hold;
  logic         probe_valid;
  logic         probe_hit;
  logic         probe_perr;
  logic         probe_inflight;
  logic [37:0]  probe_addr;
  logic         l3v_valid;
  logic [37:0]  l3v_addr;
  logic         l3v_dirty;
  logic [4:0]   l3v_entry;
  logic [255:0] l3v_data;
  logic         l3v_last;
  logic         l3v_credit;
  logic [7:0]   l3v_slice_ready;
  logic         l3v_done;
  logic [4:0]   l3v_done_entry;
  logic         cfg_inject;
  logic         diag_valid;
  logic [9:0]   diag_set;
  logic [2:0]   diag_way;
  logic         diag_rvalid;
  logic [29:0]  diag_rdata;
  logic         evt_victim;
  logic         evt_notice;
  logic         evt_probe;
  logic         evt_perr;
  logic [9:0]   evt_perr_set;
  logic [7:0]   evt_perr_ways;
  logic         evt_hold;
  logic         evt_inject;
  logic         init_busy;

  // DESIGN
  pf_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .vic_valid       (vic_valid),
    .vic_ready       (vic_ready),
    .vic_addr        (vic_addr),
    .vic_dirty       (vic_dirty),
    .vic_data        (vic_data),
    .fill_valid      (fill_valid),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_tag        (fill_tag),
    .fill_install    (fill_install),
    .fill_credit     (fill_credit),
    .lk_valid        (lk_valid),
    .lk_addr         (lk_addr),
    .lk_own          (lk_own),
    .lk_probed       (lk_probed),
    .lk_inflight     (lk_inflight),
    .lk_hold         (lk_hold),
    .probe_valid     (probe_valid),
    .probe_hit       (probe_hit),
    .probe_perr      (probe_perr),
    .probe_inflight  (probe_inflight),
    .probe_addr      (probe_addr),
    .l3v_valid       (l3v_valid),
    .l3v_addr        (l3v_addr),
    .l3v_dirty       (l3v_dirty),
    .l3v_entry       (l3v_entry),
    .l3v_data        (l3v_data),
    .l3v_last        (l3v_last),
    .l3v_credit      (l3v_credit),
    .l3v_slice_ready (l3v_slice_ready),
    .l3v_done        (l3v_done),
    .l3v_done_entry  (l3v_done_entry),
    .cfg_inject      (cfg_inject),
    .diag_valid      (diag_valid),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid),
    .diag_rdata      (diag_rdata),
    .evt_victim      (evt_victim),
    .evt_notice      (evt_notice),
    .evt_probe       (evt_probe),
    .evt_perr        (evt_perr),
    .evt_perr_set    (evt_perr_set),
    .evt_perr_ways   (evt_perr_ways),
    .evt_hold        (evt_hold),
    .evt_inject      (evt_inject),
    .init_busy       (init_busy)
  );

  // BOOKKEEPING
  class lookup_item;
    addr_t  address;
    bit     own;             // serves this partition's core
    int     expect_inflight; // 0 or 1 where a directed case fixes it, -1 otherwise
    longint not_before;
    longint sample_edge;
    bit     optional;        // sampled in the cycle init_busy falls
  endclass

  class sent_line;
    pf_line line;
    int     entry;
    longint start_edge;
    longint credit_edge;     // edge of the credit pulse back to the partition
    longint done_edge;       // edge of the done pulse
    bit     credited;
  endclass

  class diag_item;
    logic [9:0]  set;
    logic [2:0]  way;
    logic [29:0] expected;
    longint      request_edge;
  endclass

  pf_random     random;
  pf_random     own_random;
  pf_core_model model;
  pf_core_side  side;

  lookup_item   lookup_queue[$];
  lookup_item   lookup_sent[$];
  pf_line       core_line;
  int           core_beat;
  bit           core_waiting;
  bit           core_holding;
  pf_notice     core_notice;
  bit           inject_next;
  pf_line       accepted_lines[$];      // taken from the core, not yet sent, oldest first
  sent_line     sent_lines[$];          // sent, done not yet given
  sent_line     beat_due;               // line whose second beat is due
  bit           entry_busy [32];
  int           partition_credits;
  diag_item     diag_queue[$];
  diag_item     diag_sent[$];
  longint       event_due [string][$];
  pf_expect     perr_outcomes[$];       // results with perr whose event is due
  logic [9:0]   perr_sets[$];
  pf_expect     perr_maybe[$];          // own results whose parity error is not known
  logic [9:0]   perr_maybe_sets[$];
  longint       perr_maybe_edges[$];

  // STIMULUS KNOBS
  int  slice_ready_percent;
  bit  slice_stalled [NUM_SLICES];
  bit  slice_toggle;                    // each slice alternates ready and stalled stretches
  bit  slice_state [NUM_SLICES];
  longint slice_flip_edge [NUM_SLICES];
  int  victim_gap_percent;
  int  credit_delay;
  int  done_delay;
  int  done_least;
  int  hold_delay;
  bit  hold_gap_off;                    // the top's arbiter leaves no gap after a hold
  bit  traffic_on;
  bit  victims_on;
  bit  lookups_on;
  int  lookup_percent;
  int  own_percent;
  bit  done_shuffle;                    // done for any finished line, not the oldest
  int  lookup_held_percent;
  int  lookup_recent_percent;
  bit  lookup_bank_only;
  addr_t lookup_list[$];                 // traffic lookups of these lines in turn
  int  lookup_turn;
  logic [1:0] lookup_bank;
  bit  expect_no_stall;
  bit  check_oldest;
  int  inject_request;

  // RUN STATE
  longint edge_next;
  int     errors;
  bit     in_reset;
  longint fall_edge;
  longint release_edge;
  int     reset_request;
  longint busy_end_edge;
  bit     busy_seen_low;
  longint gap_until;
  longint last_hold_edge;
  int     bank_notices [4];              // notices accepted per bank since reset
  bit     hold_watch;
  longint hold_update_edge;               // first update accepted while watching
  longint hold_edges[$];
  logic [7:0] slice_ready_history [8];
  int     credits_since_reset;
  int     notices_since_reset;
  int     port_credits;                   // credits held, counted at the port alone
  longint ready_rise_edge;                // first edge with vic_ready 1 after a reset, -1 before

  // FIGURES AND COUNTS
  longint count_lookups;
  longint count_results;
  longint count_probed;
  longint count_lines;
  longint count_beats;
  longint count_notices;
  longint count_holds;
  longint count_injects;
  longint count_cut;
  longint count_passed;      // older buffered lines passed while their slice was stalled
  longint count_own;
  longint count_own_hit;     // own lookups that another core's lookup would have probed
  longint count_own_perr;
  longint count_own_inflight;
  longint count_done_passed; // dones given ahead of an older line still in flight
  longint window_start;
  longint window_end;
  longint window_lookups;
  longint window_beats;
  bit     window_open;
  int     event_lag_worst [string];
  int     deepest_notices;

  // CHECK REPORTING
  // Every kind of failure is shown at least once, however many came before it.
  bit error_kinds [string];

  function void fail(string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"]}))
        kind = {kind, string'(text[i])};
    errors++;
    if (errors <= ERROR_LIMIT || !error_kinds.exists(kind))
      $display("ERROR edge %0d: %s", edge_next, text);
    error_kinds[kind] = 1;
  endfunction

  // CLOCK
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (edge_next > 30000) begin
        fail("watchdog: run did not finish in 30000 edges");
        finish_run();
      end
    end
  end

  // EVENT PULSES
  // Each pulse must follow its cause by at most EVENT_LAG edges, one pulse a cause.
  // An injection shows when its notice enters the tag update, which may wait behind its bank.
  function int event_lag(string name);
    return EVENT_LAG;
  endfunction

  function void expect_event(string name, longint at_edge);
    event_due[name].push_back(at_edge);
  endfunction

  function void check_event(string name, bit pulse);
    longint shown;
    shown = edge_next - 1;
    if (pulse) begin
      if (!event_due.exists(name) || event_due[name].size() == 0 || event_due[name][0] > shown) begin
        fail($sformatf("%s pulse without a cause", name));
      end
      else begin
        int lag;
        lag = int'(shown - event_due[name][0]);
        if (!event_lag_worst.exists(name) || lag > event_lag_worst[name])
          event_lag_worst[name] = lag;
        void'(event_due[name].pop_front());
      end
    end
    if (event_due.exists(name) && event_due[name].size() > 0 && shown - event_due[name][0] > event_lag(name)) begin
      fail($sformatf("%s pulse missing for the cause at edge %0d", name, event_due[name][0]));
      void'(event_due[name].pop_front());
    end
  endfunction

  function void flush();
    side.reset();
    model.reset();
    lookup_queue.delete();
    lookup_sent.delete();
    core_line = null;
    core_beat = 0;
    core_waiting = 0;
    core_holding = 0;
    core_notice = null;
    inject_next = 0;
    accepted_lines.delete();
    sent_lines.delete();
    beat_due = null;
    foreach (entry_busy[i])
      entry_busy[i] = 0;
    partition_credits = XBAR_CREDITS;
    diag_queue.delete();
    diag_sent.delete();
    event_due.delete();
    perr_outcomes.delete();
    perr_sets.delete();
    perr_maybe.delete();
    perr_maybe_sets.delete();
    perr_maybe_edges.delete();
    credits_since_reset = 0;
    notices_since_reset = 0;
    port_credits = 0;
    ready_rise_edge = -1;
    foreach (bank_notices[b])
      bank_notices[b] = 0;
    busy_seen_low = 0;
    gap_until = 0;
    inject_request = 0;
  endfunction

  function bit lag_window();
    return in_reset && edge_next < fall_edge + RESET_LAG;
  endfunction

  function bit quiet_window();
    if (in_reset)
      return edge_next >= fall_edge + RESET_LAG;
    return edge_next < release_edge + 250;
  endfunction

  // DRIVE
  function void drive_reset();
    if (reset_request > 0) begin
      if (!in_reset) begin
        in_reset = 1;
        fall_edge = edge_next;
        flush();
      end
      reset_request--;
      rst_n = 1'b0;
    end
    else if (in_reset) begin
      in_reset = 0;
      release_edge = edge_next;
      rst_n = 1'b1;
    end
  endfunction

  function void drive_core();
    vic_valid = 1'b0;
    fill_valid = 1'b0;
    core_notice = null;
    if (!in_reset) begin
      if (core_line == null && side.lines.size() > 0 && side.lines[0].not_before <= edge_next
          && (side.lines[0].after_notice == null || side.lines[0].after_notice.sent)
          && !random.chance(victim_gap_percent)) begin
        core_line = side.lines.pop_front();
        core_beat = 0;
      end
      if (core_line != null && (core_holding || core_beat == 0 || !random.chance(victim_gap_percent))) begin
        vic_valid = 1'b1;
        vic_addr = core_line.address;
        vic_dirty = core_line.dirty;
        vic_data = core_line.beats[core_beat];
        if (core_beat == 0 && core_line.first_offer < 0) begin
          core_line.first_offer = edge_next;
          side.offered_serial = core_line.serial;
        end
      end
      if (side.notices.size() > 0 && side.credits > 0 && side.notices[0].not_before <= edge_next
          && (side.notices[0].after_line == 0 || side.offered_serial >= side.notices[0].after_line)) begin
        core_notice = side.notices.pop_front();
        core_notice.sent = 1;
        side.credits--;
        fill_valid = 1'b1;
        fill_set = core_notice.set;
        fill_way = core_notice.way;
        fill_tag = core_notice.tag;
        fill_install = core_notice.install;
      end
    end
    if (!vic_valid) begin
      vic_addr = random.address();
      vic_data = {random.word(), random.word(), random.word(), random.word()};
      vic_dirty = random.chance(50);
    end
    if (!fill_valid) begin
      fill_set = 10'(random.word());
      fill_way = 3'(random.word());
      fill_tag = 28'(random.word());
      fill_install = random.chance(50);
    end
  endfunction

  // The top's arbiter: one lookup a cycle, two empty cycles after a hold
  function void drive_lookup();
    lk_valid = 1'b0;
    lk_addr = random.address();
    lk_own = own_random.chance(50);
    if (in_reset || edge_next <= gap_until)
      return;
    if (lookup_queue.size() > 0 && lookup_queue[0].not_before <= edge_next) begin
      lk_valid = 1'b1;
      lk_addr = lookup_queue[0].address;
      lk_own = lookup_queue[0].own;
    end
  endfunction

  function void drive_crossbar();
    l3v_credit = 1'b0;
    l3v_done = 1'b0;
    l3v_done_entry = 5'(random.word());
    cfg_inject = 1'b0;
    diag_valid = 1'b0;
    diag_set = 10'(random.word());
    diag_way = 3'(random.word());
    for (int j = 0; j < NUM_SLICES; j++) begin
      if (slice_toggle && edge_next >= slice_flip_edge[j]) begin
        slice_state[j] = !slice_state[j];
        slice_flip_edge[j] = edge_next + 2 + random.below(15);
      end
      l3v_slice_ready[j] = !in_reset && !slice_stalled[j] && random.chance(slice_ready_percent)
                           && (!slice_toggle || slice_state[j]);
    end
    if (in_reset)
      return;

    // one credit and one done a cycle, oldest first unless shuffled
    foreach (sent_lines[i]) begin
      if (!sent_lines[i].credited && sent_lines[i].credit_edge <= edge_next
          && !slice_stalled[home_of(sent_lines[i].line.address)]) begin
        sent_lines[i].credited = 1;
        l3v_credit = 1'b1;
        break;
      end
    end
    if (!l3v_credit) begin
      int due[$];
      due.delete();
      foreach (sent_lines[i])
        if (sent_lines[i].credited && sent_lines[i].done_edge <= edge_next)
          due.push_back(i);
      if (due.size() > 0) begin
        int pick;
        pick = done_shuffle ? due[random.below(due.size())] : due[0];
        if (pick > 0)
          count_done_passed++;
        l3v_done = 1'b1;
        l3v_done_entry = 5'(sent_lines[pick].entry);
        model.victim_done(sent_lines[pick].line.address, edge_next);
        if (verbose)
          $display("edge %0d: done of %h entry %0d", edge_next, sent_lines[pick].line.address,
                   sent_lines[pick].entry);
        entry_busy[sent_lines[pick].entry] = 0;
        sent_lines.delete(pick);
      end
    end

    if (inject_request > 0) begin
      cfg_inject = 1'b1;
      inject_request--;
    end
    if (diag_queue.size() > 0) begin
      diag_item item;
      item = diag_queue.pop_front();
      item.request_edge = edge_next;
      diag_valid = 1'b1;
      diag_set = item.set;
      diag_way = item.way;
      diag_sent.push_back(item);
    end
  endfunction

  // SAMPLE
  function void sample_core();
    bit quiet;
    quiet = quiet_window();
    if (lag_window())
      return;
    if (quiet && vic_ready)
      fail("vic_ready is 1 in reset or sweep");
    if (quiet && fill_credit)
      fail("fill_credit is 1 in reset or sweep");
    if (in_reset)
      return;
    if (!init_busy && !busy_seen_low && edge_next > release_edge + 2) begin
      busy_seen_low = 1;
      busy_end_edge = edge_next - 1;
      if (verbose)
        $display("edge %0d: init_busy fell, R %0d", busy_end_edge, release_edge);
      if (busy_end_edge != release_edge + SWEEP_WORDS - 1)
        fail($sformatf("init_busy fell at S+%0d", busy_end_edge - release_edge));
    end
    if (busy_seen_low && init_busy)
      fail("init_busy rose again without a reset");
    if (init_busy && (vic_ready || fill_credit))
      fail("a port accepts while init_busy is 1");
    if (vic_ready && ready_rise_edge < 0)
      ready_rise_edge = edge_next - 1;
    if (fill_credit && ready_rise_edge < 0)
      fail("fill_credit before vic_ready rose after the reset");

    // The core sends a notice only on a credit that it already holds.
    notice_on_credit: assert (!fill_valid || port_credits > 0)
      else fail("the core sent a notice without a credit");
    port_credits += int'(fill_credit) - int'(fill_valid);

    core_waiting = 0;
    core_holding = 0;
    if (core_line != null && core_beat > 0 && !vic_ready)
      fail("vic_ready fell inside a line");
    if (expect_no_stall && !vic_ready)
      fail("vic_ready fell with every slice ready");
    if (vic_valid) begin
      if (vic_ready) begin
        core_line.beat_edges[core_beat] = edge_next;
        if (core_beat == 0) begin
          if (verbose)
            $display("edge %0d: victim %h first beat", edge_next, core_line.address);
          if (hold_watch && hold_update_edge < 0)
            hold_update_edge = edge_next;
          model.victim_first(core_line.address, edge_next);
          accepted_lines.push_back(core_line);
        end
        count_beats++;
        if (window_open)
          window_beats++;
        if (core_beat == 3) begin
          count_lines++;
          expect_event("evt_victim", edge_next);
          core_line = null;
          core_beat = 0;
        end
        else begin
          core_beat++;
        end
      end
      else begin
        core_holding = 1;
        core_waiting = core_beat == 0;
      end
    end

    if (core_notice != null) begin
      bit flip;
      flip = 0;
      if (core_notice.install && inject_next) begin
        flip = 1;
        inject_next = 0;
        expect_event("evt_inject", edge_next);
        count_injects++;
      end
      model.notice(core_notice.set, core_notice.way, core_notice.tag, core_notice.install, flip, edge_next,
                   core_waiting);
      if (verbose)
        $display("edge %0d: notice set %03x way %0d tag %07x install %0d", edge_next, core_notice.set, core_notice.way,
                 core_notice.tag, core_notice.install);
      expect_event("evt_notice", edge_next);
      count_notices++;
      notices_since_reset++;
      bank_notices[bank_of({28'd0, core_notice.set})]++;
      if (hold_watch && hold_update_edge < 0)
        hold_update_edge = edge_next;
    end

    if (fill_credit) begin
      if (credits_since_reset < NUM_CREDITS && edge_next - 1 != busy_end_edge + credits_since_reset)
        fail($sformatf("credit %0d after reset at edge %0d, init_busy fell at %0d", credits_since_reset,
                       edge_next - 1, busy_end_edge));
      side.credits++;
      credits_since_reset++;
      model.credit(edge_next);
      if (side.credits > NUM_CREDITS)
        fail($sformatf("core holds %0d credits", side.credits));
      if (credits_since_reset > NUM_CREDITS + notices_since_reset)
        fail($sformatf("%0d credits returned since the reset for %0d notices", credits_since_reset,
                       notices_since_reset));
    end
  endfunction

  // A lookup sampled while init_busy is 1 has no result, but one sampled as it falls has.
  function void drop_optional();
    if (busy_seen_low && lookup_sent[0].sample_edge == busy_end_edge)
      fail($sformatf("no result for the lookup of %h sampled as init_busy fell", lookup_sent[0].address));
    void'(lookup_sent.pop_front());
  endfunction

  function void sample_lookup();
    if (lag_window())
      return;
    if (quiet_window() && (probe_valid || lk_probed || lk_inflight || lk_hold || diag_rvalid))
      fail("a result, hold or diagnostic answer in reset or sweep");
    if (in_reset)
      return;

    // lookups sampled at this edge
    if (lk_valid) begin
      lookup_item item;
      item = lookup_queue.pop_front();
      item.sample_edge = edge_next;
      item.optional = init_busy;
      lookup_sent.push_back(item);
      if (!init_busy) begin
        count_lookups++;
        if (window_open)
          window_lookups++;
      end
    end

    // results shown from L+2
    if (!probe_valid && (lk_probed || lk_inflight))
      fail("lk_probed or lk_inflight without a result");
    if (lookup_sent.size() > 0 && lookup_sent[0].optional && lookup_sent[0].sample_edge + RESULT_LATENCY == edge_next - 1
        && !probe_valid)
      drop_optional();
    while (lookup_sent.size() > 0 && lookup_sent[0].optional && lookup_sent[0].sample_edge + RESULT_LATENCY < edge_next - 1)
      drop_optional();
    if (lookup_sent.size() > 0 && lookup_sent[0].sample_edge + RESULT_LATENCY < edge_next - 1) begin
      fail($sformatf("no result for the lookup of %h sampled at %0d", lookup_sent[0].address,
                     lookup_sent[0].sample_edge));
      void'(lookup_sent.pop_front());
    end
    if (probe_valid) begin
      if (lookup_sent.size() == 0 || lookup_sent[0].sample_edge + RESULT_LATENCY != edge_next - 1) begin
        fail($sformatf("result for %h without a lookup two edges before", probe_addr));
      end
      else begin
        lookup_item item;
        pf_expect   outcome;
        item = lookup_sent.pop_front();
        if (item.optional && !(busy_seen_low && item.sample_edge == busy_end_edge))
          fail($sformatf("result for the lookup of %h sampled in the sweep", item.address));
        outcome = model.expect_lookup(item.address, item.sample_edge, 0, item.sample_edge);
        count_results++;
        if (verbose)
          $display("edge %0d: lookup %h L %0d own %0d hit %0d perr %0d inflight %0d, model %s", edge_next - 1,
                   item.address, item.sample_edge, item.own, probe_hit, probe_perr, probe_inflight,
                   outcome.describe());
        if (probe_addr != item.address)
          fail($sformatf("result address %h for the lookup of %h", probe_addr, item.address));
        if (item.own && (probe_hit || probe_perr || lk_probed))
          fail($sformatf("own lookup %h (L %0d) must neither hit nor probe: hit %0d perr %0d probed %0d inflight %0d",
                         item.address, item.sample_edge, probe_hit, probe_perr, lk_probed, probe_inflight));
        else if (!outcome.part_ok(probe_hit, probe_perr, probe_inflight, item.own))
          fail($sformatf("lookup %h (L %0d, own %0d): hit %0d perr %0d inflight %0d, model %s", item.address,
                         item.sample_edge, item.own, probe_hit, probe_perr, probe_inflight, outcome.describe()));
        if (item.expect_inflight >= 0 && probe_inflight != item.expect_inflight[0])
          fail($sformatf("lookup %h (L %0d): inflight %0d, the line is %s", item.address, item.sample_edge,
                         probe_inflight, item.expect_inflight ? "still on its way" : "delivered"));
        if (item.own) begin
          count_own++;
          if (outcome.inflight_must)
            count_own_inflight++;
          else if (!outcome.part_ok(0, 0, 0))
            count_own_hit++;
          if (!outcome.perr_can(0))
            count_own_perr++;
        end
        if (lk_probed != ((probe_hit || probe_perr) && !probe_inflight) || lk_inflight != probe_inflight)
          fail($sformatf("lookup %h: lk_probed %0d lk_inflight %0d disagree with the terms", item.address,
                         lk_probed, lk_inflight));
        if (lk_probed) begin
          count_probed++;
          expect_event("evt_probe", edge_next - 1);
        end
        // An own result carries no parity flag, but its parity event still comes.
        if (probe_perr || (item.own && !outcome.perr_can(0))) begin
          expect_event("evt_perr", edge_next - 1);
          perr_outcomes.push_back(outcome);
          perr_sets.push_back(set_of(item.address));
        end
        else if (item.own && outcome.perr_can(1)) begin
          perr_maybe.push_back(outcome);
          perr_maybe_sets.push_back(set_of(item.address));
          perr_maybe_edges.push_back(edge_next - 1);
        end
      end
    end

    // hold requests
    if (lk_hold) begin
      count_holds++;
      expect_event("evt_hold", edge_next - 1);
      if (last_hold_edge > 0 && edge_next - 1 - last_hold_edge < HOLD_WAIT)
        fail($sformatf("lk_hold again after %0d cycles", edge_next - 1 - last_hold_edge));
      if (verbose)
        $display("edge %0d: lk_hold", edge_next - 1);
      if (hold_watch)
        hold_edges.push_back(edge_next - 1);
      last_hold_edge = edge_next - 1;
      if (!hold_gap_off)
        gap_until = edge_next + hold_delay + 2;
    end

    // diagnostic answers
    if (diag_rvalid) begin
      if (diag_sent.size() == 0) begin
        fail("diagnostic answer without a request");
      end
      else begin
        diag_item item;
        item = diag_sent.pop_front();
        if (diag_rdata !== item.expected)
          fail($sformatf("diagnostic read of set %03x way %0d gave %08x, expected %08x", item.set, item.way,
                         diag_rdata, item.expected));
        if (edge_next - 1 - item.request_edge > 64)
          fail($sformatf("diagnostic read took %0d cycles", edge_next - 1 - item.request_edge));
      end
    end
    else if (diag_sent.size() > 0 && edge_next - 1 - diag_sent[0].request_edge > 200) begin
      fail("diagnostic read not answered");
      void'(diag_sent.pop_front());
    end

    check_event("evt_probe", evt_probe);

    // an own result that may or may not meet a parity error not yet written, with its event one edge later
    while (perr_maybe.size() > 0 && perr_maybe_edges[0] < edge_next - 2) begin
      void'(perr_maybe.pop_front());
      void'(perr_maybe_sets.pop_front());
      void'(perr_maybe_edges.pop_front());
    end
    if (evt_perr && perr_maybe.size() > 0 && perr_maybe_edges[0] == edge_next - 2
        && (!event_due.exists("evt_perr") || event_due["evt_perr"].size() == 0
            || event_due["evt_perr"][0] > perr_maybe_edges[0])) begin
      if (!perr_maybe[0].ways_ok(evt_perr_ways))
        fail($sformatf("evt_perr_ways %02x, model %s", evt_perr_ways, perr_maybe[0].describe()));
      if (evt_perr_set != perr_maybe_sets[0])
        fail($sformatf("evt_perr_set %03x for a lookup of set %03x", evt_perr_set, perr_maybe_sets[0]));
      void'(perr_maybe.pop_front());
      void'(perr_maybe_sets.pop_front());
      void'(perr_maybe_edges.pop_front());
      check_event("evt_perr", 0);
    end
    else begin
      perr_checks();
    end
    check_event("evt_hold", evt_hold);
  endfunction

  // set and ways of the oldest result with perr
  function void perr_checks();
    if (evt_perr && perr_outcomes.size() > 0) begin
      if (!perr_outcomes[0].ways_ok(evt_perr_ways))
        fail($sformatf("evt_perr_ways %02x, model %s", evt_perr_ways, perr_outcomes[0].describe()));
      if (evt_perr_set != perr_sets[0])
        fail($sformatf("evt_perr_set %03x for a lookup of set %03x", evt_perr_set, perr_sets[0]));
    end
    if (perr_outcomes.size() > 0 && (evt_perr || edge_next - 1 - event_due["evt_perr"][0] > EVENT_LAG)) begin
      void'(perr_outcomes.pop_front());
      void'(perr_sets.pop_front());
    end
    check_event("evt_perr", evt_perr);
  endfunction

  function void sample_crossbar();
    if (lag_window())
      return;
    if (quiet_window() && l3v_valid)
      fail("l3v_valid is 1 in reset or sweep");
    if (in_reset)
      return;
    if (l3v_credit)
      partition_credits++;

    if (beat_due != null) begin
      pf_line line;
      line = beat_due.line;
      if (!l3v_valid || !l3v_last)
        fail($sformatf("second beat of %h not on the next cycle", line.address));
      else if (l3v_addr != line.address || l3v_dirty != line.dirty || l3v_entry != 5'(beat_due.entry))
        fail($sformatf("second beat %h entry %0d does not match %h entry %0d", l3v_addr, l3v_entry, line.address,
                       beat_due.entry));
      else if (!line.l3_beat_known(1, edge_next - 1))
        fail($sformatf("line %h beat 1 leaves before its data came", line.address));
      else if (l3v_data != line.l3_beat(1))
        fail($sformatf("line %h beat 1 data differs", line.address));
      beat_due = null;
    end
    else if (l3v_valid) begin
      sent_line sent;
      int       found;
      int       home;
      home = home_of(l3v_addr);
      if (l3v_last)
        fail("a line opens with last 1");
      if (partition_credits == 0)
        fail("line sent without a crossbar credit");
      partition_credits--;
      if (!slice_ready_history[1][home])
        fail($sformatf("line %h sent for slice %0d, not ready at the last edge", l3v_addr, home));
      if (entry_busy[l3v_entry])
        fail($sformatf("entry %0d sent again before its done", l3v_entry));

      // first undelivered line of that slice
      found = -1;
      foreach (accepted_lines[i]) begin
        if (home_of(accepted_lines[i].address) == 3'(home)) begin
          found = i;
          break;
        end
      end
      if (found < 0 || accepted_lines[found].address != l3v_addr) begin
        if (found < 0)
          fail($sformatf("line %h sent, not the oldest of slice %0d", l3v_addr, home));
        else
          fail($sformatf("line %h (entry %0d) starts at edge %0d ahead of the older line %h of slice %0d", l3v_addr,
                         l3v_entry, edge_next - 1, accepted_lines[found].address, home));
        foreach (accepted_lines[i])
          if (accepted_lines[i].address == l3v_addr)
            found = i;
      end
      if (found >= 0) begin
        // A cut-through line, sent as soon as its words are paired, may pass older lines of other slices.
        if (check_oldest && !(accepted_lines[found].beat_edges[3] >= 0 && accepted_lines[found].beat_edges[3] + 2 >= edge_next - 1)) begin
          for (int i = 0; i < found; i++) begin
            int other;
            bit ready_throughout;
            other = home_of(accepted_lines[i].address);
            ready_throughout = 1;
            for (int h = 1; h < 8; h++)
              ready_throughout &= slice_ready_history[h][other];
            // The choice is made a few edges before the line leaves, while the buffer is read.
            if (accepted_lines[i].beat_edges[3] >= 0 && accepted_lines[i].beat_edges[3] + 12 < edge_next
                && ready_throughout)
              fail($sformatf("line %h sent ahead of older ready line %h", l3v_addr, accepted_lines[i].address));
            else if (accepted_lines[i].beat_edges[3] >= 0)
              count_passed++;
          end
        end
        sent = new();
        sent.line = accepted_lines[found];
        accepted_lines.delete(found);
        sent.entry = l3v_entry;
        sent.start_edge = edge_next - 1;
        sent.credit_edge = edge_next + 1 + random.below(credit_delay + 1);
        sent.done_edge = sent.credit_edge + 1 + done_least + random.below(done_delay + 1);
        entry_busy[l3v_entry] = 1;
        if (sent.line.beat_edges[3] < 0 || sent.line.beat_edges[3] + 2 >= edge_next - 1)
          count_cut++;
        if (sent.line.dirty != l3v_dirty)
          fail($sformatf("line %h dirty %0d", l3v_addr, l3v_dirty));
        if (!sent.line.l3_beat_known(0, edge_next - 1))
          fail($sformatf("line %h beat 0 leaves before its data came", l3v_addr));
        else if (l3v_data != sent.line.l3_beat(0))
          fail($sformatf("line %h beat 0 data differs", l3v_addr));
        sent_lines.push_back(sent);
        beat_due = sent;
        if (verbose)
          $display("edge %0d: line %h entry %0d sent, slice %0d, beats taken %0d..%0d, ready history %b %b %b",
                   edge_next - 1, l3v_addr, l3v_entry, home, sent.line.beat_edges[0], sent.line.beat_edges[3],
                   slice_ready_history[1], slice_ready_history[2], slice_ready_history[3]);
      end
    end

    for (int i = 7; i > 0; i--)
      slice_ready_history[i] = slice_ready_history[i - 1];
    slice_ready_history[0] = l3v_slice_ready;
    if (partition_credits > XBAR_CREDITS)
      fail("crossbar credits above two");
  endfunction

  function void sample_all();
    sample_core();
    sample_lookup();
    sample_crossbar();
    if (!lag_window() && !in_reset) begin
      check_event("evt_victim", evt_victim);
      check_event("evt_notice", evt_notice);
      check_event("evt_inject", evt_inject);
      model.commit(lookup_sent.size() > 0 ? lookup_sent[0].sample_edge : edge_next);
    end
    if (!in_reset && edge_next == release_edge + SWEEP_LIMIT + NUM_CREDITS + 2 && credits_since_reset < NUM_CREDITS)
      fail($sformatf("%0d credits by R+%0d", credits_since_reset, SWEEP_LIMIT + NUM_CREDITS + 2));
  endfunction

  // MAIN LOOP
  initial begin : cycle_loop
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive_reset();
      drive_core();
      drive_lookup();
      drive_crossbar();
      #(period_ns * 0.3);
      sample_all();
      edge_next++;
    end
  end

  // TRAFFIC
  function addr_t pick_lookup_address();
    int    choice;
    addr_t address;
    if (lookup_list.size() > 0) begin
      lookup_turn = (lookup_turn + 1) % lookup_list.size();
      return lookup_list[lookup_turn];
    end
    choice = random.below(100);
    if (choice < lookup_held_percent && side.held.size() > 0)
      address = side.any_held();
    else if (choice < lookup_held_percent + lookup_recent_percent && side.recent.size() > 0)
      address = side.any_recent();
    else if (side.mode == ADDRESS_RANDOM && side.narrow_sets == 0)
      address = random.address();
    else
      address = side.fresh_address();
    if (lookup_bank_only) begin
      address = random.address();
      address[8:7] = address[4:3] ^ address[6:5] ^ lookup_bank;
    end
    return address;
  endfunction

  function addr_t address_in_bank(logic [1:0] bank);
    addr_t address;
    address = random.address();
    address[8:7] = address[4:3] ^ address[6:5] ^ bank;
    return address;
  endfunction

  // Own lookups are drawn from a generator of their own, so the rest of the traffic stays as it was.
  function void push_lookup(addr_t address, longint not_before, int own = -1);
    lookup_item item;
    item = new();
    item.address = address;
    item.not_before = not_before;
    item.own = own < 0 ? own_random.chance(own_percent) : own[0];
    item.expect_inflight = -1;
    lookup_queue.push_back(item);
  endfunction

  function void traffic_step();
    if (side.notices.size() > deepest_notices)
      deepest_notices = side.notices.size();
    if (victims_on && side.lines.size() < 2 && side.notices.size() < 24) begin
      if (side.held.size() < 8)
        void'(side.fill_one());
      else
        side.replace_one('0, 0);
    end
    if (lookups_on && lookup_queue.size() < 2 && random.chance(lookup_percent))
      push_lookup(pick_lookup_address(), 0);
  endfunction

  initial begin : traffic
    forever begin
      @(posedge clk);
      if (traffic_on && !in_reset)
        traffic_step();
    end
  end

  // RUN TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function void all_ready();
    slice_ready_percent = 100;
    slice_toggle = 0;
    foreach (slice_stalled[j])
      slice_stalled[j] = 0;
    victim_gap_percent = 0;
    credit_delay = 2;
    done_delay = 4;
    done_least = 0;
  endfunction

  function bit idle();
    return lookup_queue.size() == 0 && lookup_sent.size() == 0 && core_line == null && side.lines.size() == 0
        && side.notices.size() == 0 && side.credits == NUM_CREDITS && accepted_lines.size() == 0
        && sent_lines.size() == 0 && beat_due == null && diag_queue.size() == 0 && diag_sent.size() == 0;
  endfunction

  task automatic settle(int limit);
    longint start;
    traffic_on = 0;
    all_ready();
    start = edge_next;
    while (!idle() && edge_next - start < limit)
      @(posedge clk);
    if (!idle())
      fail($sformatf("traffic did not drain: lookups %0d/%0d lines %0d/%0d/%0d notices %0d credits %0d diag %0d",
                     lookup_queue.size(), lookup_sent.size(), side.lines.size(), accepted_lines.size(),
                     sent_lines.size(), side.notices.size(), side.credits, diag_sent.size()));
    cycles(8);
  endtask

  task automatic reset_part(int length);
    reset_request = length;
    while (!in_reset)
      @(posedge clk);
    while (in_reset || reset_request > 0)
      @(posedge clk);
    while (edge_next <= release_edge + SWEEP_LIMIT + NUM_CREDITS + 4)
      @(posedge clk);
  endtask

  task automatic warm_up(int lines);
    int tries;
    tries = 0;
    while (side.held.size() < lines && tries < 4 * lines) begin
      void'(side.fill_one());
      tries++;
    end
    settle(400);
  endtask

  task automatic diag_check(logic [9:0] set, logic [2:0] way);
    diag_item item;
    item = new();
    item.set = set;
    item.way = way;
    item.expected = model.way_now(set, way);
    diag_queue.push_back(item);
    while (diag_queue.size() > 0 || diag_sent.size() > 0)
      @(posedge clk);
  endtask

  function void open_window();
    window_open = 1;
    window_start = edge_next;
    window_lookups = 0;
    window_beats = 0;
  endfunction

  function void close_window();
    window_open = 0;
    window_end = edge_next;
  endfunction

  function real window_rate(longint count);
    return real'(count) / real'(window_end - window_start);
  endfunction

  task automatic finish_run();
    string lags;
    lags = "";
    foreach (event_lag_worst[name])
      lags = {lags, $sformatf(" %s:%0d", name, event_lag_worst[name])};
    $display("event lags seen:%s", lags);
    $display("SUMMARY test=%s seed=%0d edges=%0d lookups=%0d results=%0d probed=%0d lines=%0d (%0d cut through) notices=%0d (%0d waiting at most) holds=%0d injections=%0d own=%0d errors=%0d",
             test_name, seed, edge_next, count_lookups, count_results, count_probed, count_lines, count_cut,
             count_notices, deepest_notices, count_holds, count_injects, count_own, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real lookup_rate;
    real victim_rate;
    all_ready();
    warm_up(32);
    lookup_percent = 100;
    lookup_held_percent = 45;
    lookup_recent_percent = 15;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(60);
    expect_no_stall = 1;
    open_window();
    cycles(1600);
    close_window();
    expect_no_stall = 0;
    settle(600);
    lookup_rate = window_rate(window_lookups);
    victim_rate = window_rate(window_beats);
    $display("FIGURE lookup_rate %0.3f", lookup_rate);
    $display("FIGURE victim_rate %0.3f", victim_rate);
    if (victim_rate < 0.999)
      fail($sformatf("victim rate %0.3f", victim_rate));
  endtask

  // RUN: UPDATE ORDER AND BYPASS
  // Victims, notices and lookups on two sets, so updates of one set follow each other closely.
  task automatic run_ordering();
    all_ready();
    side.narrow_sets = 2;
    side.invalidate_percent = 20;
    warm_up(16);
    lookup_percent = 100;
    lookup_held_percent = 40;
    lookup_recent_percent = 30;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(1200);

    // removal and notice of one set at one edge
    for (int round = 0; round < 16; round++) begin
      addr_t    victim;
      addr_t    fresh;
      pf_line   line;
      pf_notice notice;
      longint   start;
      settle(300);
      victim = side.any_held();
      fresh = random.address();
      fresh[9:0] = victim[9:0];
      start = edge_next + 4;
      line = side.give_up(victim, 1);
      line.not_before = start;
      notice = side.take(fresh, side.way_of(victim) >= 0 ? side.way_of(victim) : side.free_way(set_of(fresh)), 0);
      notice.not_before = start;
      for (int i = 0; i < 12; i++) begin
        push_lookup(i % 2 == 0 ? victim : fresh, start - 3 + i);
      end
      cycles(30);
    end
    settle(600);
  endtask

  // RUN: HOLD REQUEST
  // Lookups of one bank in every cycle leave its updates only the gaps that a hold opens. Each bank
  // is tried with notices and with a removal, and the hold must follow the oldest update by the same
  // delay in every case, never by less than the threshold. The removed line is delivered long before
  // its removal is written, and lookups of it follow all along.
  task automatic run_hold();
    int delays[$];
    int spacings[$];
    int banks[4];
    all_ready();
    hold_delay = 1;
    foreach (banks[b])
      banks[b] = b;
    for (int b = 3; b > 0; b--) begin
      int other;
      int value;
      other = random.below(b + 1);
      value = banks[b];
      banks[b] = banks[other];
      banks[other] = value;
    end

    for (int round = 0; round < 8; round++) begin
      logic [1:0] bank;
      bit         removal;
      addr_t      line;
      bank = 2'(banks[round % 4]);
      removal = round >= 4;
      line = address_in_bank(bank);
      if (removal) begin
        void'(side.take(line, side.free_way(set_of(line)), 0));
        settle(200);
      end
      lookup_bank = bank;
      lookup_bank_only = 1;
      lookup_percent = 100;
      lookups_on = 1;
      traffic_on = 1;
      cycles(10);

      hold_edges.delete();
      hold_update_edge = -1;
      hold_watch = 1;
      if (removal) begin
        void'(side.give_up(line, 1));
      end
      else begin
        for (int i = 0; i < 3; i++) begin
          addr_t other;
          other = random.address();
          other[9:0] = line[9:0] ^ 10'(i);
          void'(side.take(other, side.free_way(set_of(other)), 0));
        end
      end
      for (int i = 0; i < 30; i++) begin
        if (removal)
          push_lookup(line, 0);
        cycles(4);
      end
      hold_watch = 0;

      if (hold_edges.size() == 0 || hold_update_edge < 0) begin
        fail($sformatf("no hold with bank %0d busy", bank));
      end
      else begin
        int delay;
        delay = int'(hold_edges[0] - hold_update_edge);
        $display("bank %0d, %s: holds at %0d cycles after the oldest update, %0d in all", bank,
                 removal ? "removal" : "notices", delay, hold_edges.size());
        if (delay < HOLD_WAIT || delay > HOLD_WAIT + 8)
          fail($sformatf("hold %0d cycles after the oldest update of bank %0d", delay, bank));
        delays.push_back(delay);
        for (int i = 1; i < hold_edges.size(); i++)
          spacings.push_back(int'(hold_edges[i] - hold_edges[i - 1]));
      end
      lookups_on = 0;
      settle(300);
      lookup_bank_only = 0;
    end

    foreach (delays[i])
      if (delays[i] != delays[0])
        fail($sformatf("hold delays differ between banks or updates: %0d and %0d", delays[0], delays[i]));
    if (spacings.size() == 0)
      fail("never two holds in a row");
    foreach (spacings[i])
      if (spacings[i] != spacings[0])
        fail($sformatf("hold spacings differ: %0d and %0d", spacings[0], spacings[i]));
    hold_delay = 0;
  endtask

  // RUN: HOLD COUNT RESTART
  // Two notices wait in one bank, lookups of that bank come at every edge and the top leaves no gap.
  // Every hold must then come exactly 20 lookup cycles after the count last restarted: at a hold, at
  // a free edge that the bank uses to read, and at a free edge while its next update is still loading.
  logic [1:0] restart_bank;
  int         restart_free [longint];     // edges without a lookup of the bank: 0 none, 1 another bank
  int         restart_credits;
  longint     restart_credit_edges[$];

  function void restart_lookup();
    if (!restart_free.exists(edge_next))
      push_lookup(address_in_bank(restart_bank), edge_next, 0);
    else if (restart_free[edge_next] == 1)
      push_lookup(address_in_bank(restart_bank ^ 2'(1 + random.below(3))), edge_next, 0);
  endfunction

  // Lookups as planned for every edge up to and including last, or until the first hold.
  task automatic restart_stream(longint last, bit to_first_hold);
    while (edge_next <= last && !(to_first_hold && hold_edges.size() > 0)) begin
      restart_lookup();
      @(posedge clk);
      if (credits_since_reset > restart_credits) begin
        restart_credit_edges.push_back(edge_next - 2);
        restart_credits = credits_since_reset;
      end
    end
  endtask

  function string edge_list(longint edges [$]);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, i > 0 ? " " : "", $sformatf("%0d", edges[i])};
    return text;
  endfunction

  function void restart_expect(string step, longint expected [$]);
    bit same;
    same = hold_edges.size() == expected.size();
    foreach (expected[i])
      if (same && hold_edges[i] != expected[i])
        same = 0;
    if (!same)
      fail($sformatf("bank %0d, %s: holds at edges {%s}, expected {%s}", restart_bank, step,
                     edge_list(hold_edges), edge_list(expected)));
  endfunction

  task automatic hold_restart_round(logic [1:0] bank, bit other_bank, int loading_offset);
    addr_t    lines [2];
    longint   start;
    longint   first;
    longint   free_edge;
    longint   write_edge;
    longint   loading_edge;
    longint   expected[$];
    int       holds;
    string    free_kind;
    settle(300);
    hold_gap_off = 1;
    restart_bank = bank;
    restart_free.delete();
    restart_credit_edges.delete();
    restart_credits = credits_since_reset;
    hold_edges.delete();
    hold_update_edge = -1;
    hold_watch = 1;

    // two notices of the bank, sent while its lookups already take every cycle
    start = edge_next;
    foreach (lines[i]) begin
      pf_notice notice;
      do
        lines[i] = address_in_bank(bank);
      while (side.free_way(set_of(lines[i])) < 0 || (i > 0 && set_of(lines[i]) == set_of(lines[0])));
      notice = side.take(lines[i], side.free_way(set_of(lines[i])), 0);
      notice.not_before = start + 4 + i;
    end

    // lookups in every cycle
    restart_stream(start + 4 + HOLD_WAIT + 12, 1);
    if (hold_update_edge < 0 || hold_edges.size() == 0) begin
      fail($sformatf("bank %0d: no hold with two notices waiting", bank));
      hold_watch = 0;
      hold_gap_off = 0;
      restart_free.delete();
      settle(400);
      return;
    end
    first = hold_edges[0];
    $display("hold_restart bank %0d: first notice at edge %0d, first hold at %0d (+%0d)", bank, hold_update_edge,
             first, first - hold_update_edge);
    if (first < hold_update_edge + HOLD_WAIT || first > hold_update_edge + HOLD_WAIT + 8)
      fail($sformatf("bank %0d: first hold %0d cycles after the notice", bank, first - hold_update_edge));
    restart_stream(first + HOLD_WAIT + 1, 0);
    expected = '{first, first + HOLD_WAIT};
    restart_expect("lookups in every cycle", expected);

    // one free edge, in which the bank reads its first notice and leaves the write waiting
    free_edge = first + 2 * HOLD_WAIT - 1;
    restart_free[free_edge] = other_bank;
    free_kind = other_bank ? "another bank's lookup" : "no lookup";
    restart_stream(free_edge + HOLD_WAIT + 2, 0);
    expected.push_back(free_edge + 1 + HOLD_WAIT);
    restart_expect($sformatf("%s at edge %0d", free_kind, free_edge), expected);
    if (restart_credit_edges.size() > 0)
      fail($sformatf("bank %0d: credit at edge %0d, before the bank had two free cycles", bank,
                     restart_credit_edges[0]));

    // The write takes one free edge. The second notice is loaded over the next two edges and
    // cannot read in them, yet a free edge there restarts the count all the same.
    write_edge = free_edge + HOLD_WAIT + 6;
    loading_edge = write_edge + loading_offset;
    restart_free[write_edge] = 0;
    restart_free[loading_edge] = 0;
    restart_stream(loading_edge + HOLD_WAIT + 2, 0);
    expected.push_back(loading_edge + 1 + HOLD_WAIT);
    restart_expect($sformatf("write at edge %0d, no lookup at %0d while the next notice loads", write_edge,
                             loading_edge), expected);
    $display("hold_restart bank %0d: free edge %0d (%s), write at %0d, loading edge %0d; holds at {%s}, credits at {%s}",
             bank, free_edge, free_kind, write_edge, loading_edge,
             edge_list(hold_edges), edge_list(restart_credit_edges));
    if (restart_credit_edges.size() != 1)
      fail($sformatf("bank %0d: %0d credits back by edge %0d, expected the first notice's alone", bank,
                     restart_credit_edges.size(), edge_next - 2));
    else if (restart_credit_edges[0] <= write_edge || restart_credit_edges[0] > write_edge + 4)
      fail($sformatf("bank %0d: credit at edge %0d for a write at %0d", bank, restart_credit_edges[0], write_edge));

    // drain: no further hold once the lookups stop
    holds = hold_edges.size();
    restart_free.delete();
    settle(300);
    if (hold_edges.size() != holds)
      fail($sformatf("bank %0d: hold at edge %0d after the lookups stopped", bank, hold_edges[holds]));
    hold_watch = 0;
    hold_gap_off = 0;
  endtask

  task automatic run_hold_restart();
    all_ready();
    for (int round = 0; round < 4; round++)
      hold_restart_round(2'(round + seed), round % 2, 1 + (round / 2 + round) % 2);
  endtask

  // RUN: CREDITS
  task automatic run_credits();
    int taken;
    all_ready();

    // eight notices in adjacent cycles
    for (int round = 0; round < 4; round++) begin
      longint start;
      start = edge_next + 4;
      for (int i = 0; i < NUM_CREDITS; i++) begin
        pf_notice notice;
        addr_t    line;
        line = random.address();
        notice = side.take(line, side.free_way(set_of(line)), 0);
        notice.not_before = start;
      end
      settle(200);
    end

    // crossbar credits held back: lines wait in the partition
    warm_up(48);
    credit_delay = 60;
    done_delay = 4;
    victims_on = 1;
    traffic_on = 1;
    cycles(400);
    victims_on = 0;
    settle(2000);

    // no done for a long time: the table fills and vic_ready falls between lines
    warm_up(48);
    credit_delay = 2;
    done_least = 600;
    taken = int'(count_lines);
    victims_on = 1;
    traffic_on = 1;
    lookups_on = 1;
    lookup_percent = 50;
    lookup_held_percent = 30;
    lookup_recent_percent = 60;
    cycles(300);
    taken = int'(count_lines) - taken + (core_line != null && core_beat > 0);
    $display("%0d lines taken with no done returned", taken);
    if (taken != N_INFLIGHT)
      fail($sformatf("%0d lines taken with no done returned", taken));
    victims_on = 0;
    lookups_on = 0;
    settle(3000);
  endtask

  // RUN: IN-FLIGHT CAPACITY
  // With every slice stalled the core fills the table, and the line after the last one that fits
  // waits while the notice that displaces it is sent. The slices then drain the table, and the next
  // round must find the same room. Line I of round R lies in bank (I + R) mod 4, so every entry
  // serves every bank.
  task automatic run_capacity();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      addr_t    lines [N_INFLIGHT + 1];
      int       ways [N_INFLIGHT + 1];
      pf_line   victims [N_INFLIGHT + 1];
      pf_notice displacing;
      addr_t    fresh;
      int       delivered;
      longint   start;

      // lines the core holds, written before the round
      for (int i = 0; i <= N_INFLIGHT; i++) begin
        bit taken;
        do begin
          lines[i] = address_in_bank(2'((i + round) % 4));
          ways[i] = side.free_way(set_of(lines[i]));
          taken = 0;
          for (int k = 0; k < i; k++)
            taken |= set_of(lines[k]) == set_of(lines[i]);
        end while (taken || ways[i] < 0 || side.holds(lines[i]));
        void'(side.take(lines[i], ways[i], 0));
      end
      settle(400);

      // fill with every slice stalled
      foreach (slice_stalled[j])
        slice_stalled[j] = 1;
      for (int i = 0; i <= N_INFLIGHT; i++)
        victims[i] = side.give_up(lines[i], random.chance(50));
      start = edge_next;
      while (victims[N_INFLIGHT - 1].beat_edges[3] < 0 && edge_next - start < 400)
        @(posedge clk);
      cycles(6);

      // the waiting line keeps its tag while its replacement is held back
      fresh = random.address();
      fresh[9:0] = lines[N_INFLIGHT][9:0];
      displacing = side.take(fresh, ways[N_INFLIGHT], victims[N_INFLIGHT].serial);
      for (int i = 0; i < 24; i++) begin
        push_lookup(i % 3 == 0 ? fresh : lines[N_INFLIGHT], edge_next + 2 + i);
        if (i % 2 == 0)
          push_lookup(lines[random.below(N_INFLIGHT)], edge_next + 2 + i);
      end
      cycles(60);

      delivered = 0;
      for (int i = 0; i <= N_INFLIGHT; i++)
        delivered += victims[i].beat_edges[3] >= 0;
      $display("round %0d: %0d lines taken with every slice stalled", round, delivered);
      if (delivered != N_INFLIGHT)
        fail($sformatf("%0d lines taken with every slice stalled, round %0d", delivered, round));
      if (victims[N_INFLIGHT].beat_edges[0] >= 0)
        fail($sformatf("line %0d taken with every slice stalled", N_INFLIGHT + 1));
      if (side.credits == NUM_CREDITS)
        fail("the notice that displaces a waiting victim was written before it");

      // drain, then one notice in each bank follows every removal
      settle(1200);
      for (int b = 0; b < 4; b++) begin
        addr_t line;
        line = address_in_bank(2'(b));
        if (side.free_way(set_of(line)) >= 0 && !side.holds(line))
          void'(side.take(line, side.free_way(set_of(line)), 0));
      end
      settle(200);

      // every removal is written and every entry free
      for (int i = 0; i <= N_INFLIGHT; i++)
        push_lookup(lines[i], 0);
      push_lookup(fresh, 0);
      settle(200);
    end
  endtask

  // RUN: WAYS OF ONE SET
  // One set in each bank gets all eight ways, which are then invalidated, installed again and given
  // up one at a time, while lookups of the eight lines meet the modified word before its write.
  // Lookups and diagnostic reads of the eight ways follow each phase.
  task automatic check_set(logic [9:0] set, addr_t lines [NUM_WAYS]);
    for (int w = 0; w < NUM_WAYS; w++)
      push_lookup(lines[w], 0);
    settle(200);
    for (int w = 0; w < NUM_WAYS; w++)
      diag_check(set, 3'(w));
  endtask

  function void shuffle_ways(ref int order [NUM_WAYS]);
    foreach (order[w])
      order[w] = w;
    for (int w = NUM_WAYS - 1; w > 0; w--) begin
      int other;
      int value;
      other = random.below(w + 1);
      value = order[w];
      order[w] = order[other];
      order[other] = value;
    end
  endfunction

  function addr_t line_in_set(logic [9:0] set);
    addr_t line;
    do begin
      line = random.address();
      line[9:0] = set;
    end while (side.holds(line));
    return line;
  endfunction

  task automatic run_tag_ways();
    all_ready();
    for (int bank = 0; bank < 4; bank++) begin
      addr_t      lines [NUM_WAYS];
      int         order [NUM_WAYS];
      logic [9:0] set;
      do
        set = set_of(address_in_bank(2'(bank)));
      while (side.l2_valid[set] != 0);

      // all eight ways
      shuffle_ways(order);
      for (int i = 0; i < NUM_WAYS; i++) begin
        lines[order[i]] = line_in_set(set);
        void'(side.take(lines[order[i]], order[i], 0));
      end
      settle(300);
      check_set(set, lines);

      // each way invalidated, then installed with the complement of its tag. Lookups in most cycles
      // leave single free cycles, in which an update reads its set and then waits to write it.
      lookup_list.delete();
      foreach (lines[w])
        lookup_list.push_back(lines[w]);
      lookup_percent = 70;
      lookups_on = 1;
      traffic_on = 1;
      shuffle_ways(order);
      for (int i = 0; i < NUM_WAYS; i++) begin
        int    way;
        addr_t other;
        way = order[i];
        void'(side.drop(lines[way]));
        wait_written(400);
        other = {~tag_of(lines[way]), set};
        lines[way] = side.holds(other) ? line_in_set(set) : other;
        lookup_list[way] = lines[way];
        void'(side.take(lines[way], way, 0));
        wait_written(400);
      end

      // each way given up as a victim, its replacement installed after it
      shuffle_ways(order);
      for (int i = 0; i < NUM_WAYS; i++) begin
        int     way;
        pf_line victim;
        way = order[i];
        victim = side.give_up(lines[way], random.chance(50));
        lines[way] = line_in_set(set);
        void'(side.take(lines[way], way, victim.serial));
        wait_written(400);
        lookup_list[way] = lines[way];
      end
      lookups_on = 0;
      lookup_list.delete();
      settle(300);
      check_set(set, lines);
    end
  endtask

  // Updates written and lines delivered, whatever the lookups do
  task automatic wait_written(int limit);
    longint start;
    start = edge_next;
    while (edge_next - start < limit && (side.notices.size() > 0 || side.credits != NUM_CREDITS || core_line != null
           || side.lines.size() > 0 || accepted_lines.size() > 0 || sent_lines.size() > 0 || beat_due != null))
      @(posedge clk);
    if (edge_next - start >= limit)
      fail("updates not written while lookups keep the bank busy");
  endtask

  // RUN: REMOVALS WAITING IN ONE BANK
  // Quiet but for lines that wait for a stalled slice
  function bit quiet_but_stalled();
    if (lookup_queue.size() > 0 || lookup_sent.size() > 0 || core_line != null || side.lines.size() > 0
        || side.notices.size() > 0 || side.credits != NUM_CREDITS || beat_due != null)
      return 0;
    foreach (accepted_lines[i])
      if (!slice_stalled[home_of(accepted_lines[i].address)])
        return 0;
    foreach (sent_lines[i])
      if (!slice_stalled[home_of(sent_lines[i].line.address)])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = edge_next;
    while (!quiet_but_stalled() && edge_next - start < limit)
      @(posedge clk);
    if (!quiet_but_stalled())
      fail("traffic did not drain beside the stalled slice");
  endtask

  task automatic lone_removal(addr_t line, int way);
    pf_line victim;
    victim = side.give_up(line, random.chance(50));
    void'(side.take(line, way, victim.serial));
    wait_quiet(200);
    push_lookup(line, 0);
    wait_quiet(20);
  endtask

  function addr_t quiet_slice_line(logic [1:0] bank);
    addr_t line;
    do begin
      line = address_in_bank(bank);
      line[2:0] = 3'(random.below(NUM_SLICES - 1));
    end while (side.holds(line) || side.free_way(set_of(line)) < 0);
    return line;
  endfunction

  // A line's removal alone in its bank, with the line installed again at the same edge, at every
  // count of entries held by a stalled slice and in every bank. Other installs in the bank go first
  // and bring its count of notices to 15 modulo 16 before the line's removal, and a line installed
  // earlier is then given up at a count of 0 modulo 16, so the removal's place among the bank's
  // notices is tried at both ends of the count.
  // In a bank kept busy by lookups: a removal that waits past its line's delivery, with removals
  // of the other banks behind it, and a line given up right after its install
  task automatic busy_removals(logic [1:0] bank);
    addr_t    first;
    addr_t    others [3];
    addr_t    short_lived;
    pf_notice notice;
    pf_line   follower;
    first = quiet_slice_line(bank);
    void'(side.take(first, side.free_way(set_of(first)), 0));
    foreach (others[i]) begin
      others[i] = quiet_slice_line(bank + 2'(i + 1));
      void'(side.take(others[i], side.free_way(set_of(others[i])), 0));
    end
    wait_quiet(200);

    lookup_bank = bank;
    lookup_bank_only = 1;
    lookup_percent = 100;
    lookups_on = 1;
    traffic_on = 1;
    cycles(4);
    void'(side.give_up(first, random.chance(50)));
    foreach (others[i])
      void'(side.give_up(others[i], random.chance(50)));
    short_lived = quiet_slice_line(bank);
    notice = side.take(short_lived, side.free_way(set_of(short_lived)), 0);
    follower = side.give_up(short_lived, random.chance(50));
    follower.after_notice = notice;
    for (int i = 0; i < 48; i++) begin
      push_lookup(i % 2 == 0 ? first : short_lived, 0);
      cycles(1);
    end
    lookups_on = 0;
    traffic_on = 0;
    lookup_bank_only = 0;
    wait_quiet(800);
    push_lookup(first, 0);
    push_lookup(short_lived, 0);
    wait_quiet(50);
  endtask

  task automatic lone_removals();
    slice_stalled[NUM_SLICES - 1] = 1;
    for (int count = 0; count < N_INFLIGHT; count++) begin
      addr_t line;
      busy_removals(2'(count % 4));
      for (int bank = 0; bank < 4; bank++) begin
        addr_t early;
        int    others;
        others = (30 - bank_notices[bank] % 16) % 16;
        if (others == 0)
          others = 16;
        for (int i = 0; i < others; i++) begin
          early = quiet_slice_line(2'(bank));
          void'(side.take(early, side.free_way(set_of(early)), 0));
        end
        line = quiet_slice_line(2'(bank));
        void'(side.take(line, side.free_way(set_of(line)), 0));
        wait_quiet(200);
        lone_removal(line, side.way_of(line));
        lone_removal(early, side.way_of(early));
      end

      // one more entry held by the stalled slice
      do begin
        line = random.address();
        line[2:0] = 3'(NUM_SLICES - 1);
      end while (side.holds(line) || side.free_way(set_of(line)) < 0);
      void'(side.take(line, side.free_way(set_of(line)), 0));
      wait_quiet(100);
      void'(side.give_up(line, random.chance(50)));
      wait_quiet(100);
    end
    settle(400);
  endtask

  // Installs wait in a busy bank while the core gives up another line of the same tag, which
  // must not hide them.
  task automatic neighbours();
    for (int round = 0; round < 4; round++) begin
      logic [27:0] tag;
      addr_t       given;
      tag = 28'(random.word());
      do
        given = {tag, set_of(address_in_bank(2'(round + 1)))};
      while (side.holds(given) || side.free_way(set_of(given)) < 0);
      void'(side.take(given, side.free_way(set_of(given)), 0));
      settle(200);

      lookup_list.delete();
      for (int i = 0; i < NUM_CREDITS - 1; i++) begin
        addr_t line;
        do
          line = {tag, set_of(address_in_bank(2'(round)))};
        while (side.holds(line) || side.free_way(set_of(line)) < 0);
        lookup_list.push_back(line);
      end
      lookup_percent = 100;
      lookups_on = 1;
      traffic_on = 1;
      cycles(4);
      foreach (lookup_list[i])
        void'(side.take(lookup_list[i], side.free_way(set_of(lookup_list[i])), 0));
      cycles(4);
      void'(side.give_up(given, random.chance(50)));
      wait_written(600);
      lookups_on = 0;
      settle(300);
      foreach (lookup_list[i])
        push_lookup(lookup_list[i], 0);
      lookup_list.delete();
      settle(200);
    end
  endtask

  // Lookups keep one bank busy while many entries wait to remove their lines from it. Some lines
  // are installed again right after their victims, and some new lines are given up right after
  // their install, so the bank must apply removals and notices in acceptance order.
  task automatic run_removals();
    all_ready();
    lone_removals();
    neighbours();
    hold_delay = 1;
    for (int round = 0; round < 4; round++) begin
      addr_t  lines [$];
      addr_t  again [$];
      addr_t  passing [$];
      pf_line victims [$];
      longint start;
      for (int i = 0; i < 16; i++) begin
        addr_t line;
        do
          line = address_in_bank(2'(round));
        while (side.holds(line) || side.free_way(set_of(line)) < 0);
        void'(side.take(line, side.free_way(set_of(line)), 0));
        lines.push_back(line);
      end
      settle(400);

      foreach (slice_stalled[j])
        slice_stalled[j] = 1;
      lookup_bank = 2'(round);
      lookup_bank_only = 1;
      lookup_percent = 100;
      lookups_on = 1;
      traffic_on = 1;
      foreach (lines[i]) begin
        int     way;
        pf_line victim;
        way = side.way_of(lines[i]);
        victim = side.give_up(lines[i], random.chance(50));
        victims.push_back(victim);
        if (i % 4 == 1) begin
          void'(side.take(lines[i], way, victim.serial));
          again.push_back(lines[i]);
        end
        if (i % 4 == 3) begin
          addr_t    fresh;
          pf_notice notice;
          pf_line   follower;
          fresh = line_in_set(set_of(lines[i]));
          notice = side.take(fresh, way, victim.serial);
          follower = side.give_up(fresh, random.chance(50));
          follower.after_notice = notice;
          victims.push_back(follower);
          passing.push_back(fresh);
        end
      end
      start = edge_next;
      while (victims[victims.size() - 1].beat_edges[3] < 0 && edge_next - start < 2000)
        @(posedge clk);

      // the victims while their removals wait
      foreach (lines[i])
        push_lookup(lines[i], 0);
      cycles(300);

      // deliver, then one notice in each bank follows every removal
      lookups_on = 0;
      lookup_bank_only = 0;
      settle(3000);
      for (int b = 0; b < 4; b++) begin
        addr_t line;
        line = address_in_bank(2'(b));
        if (side.free_way(set_of(line)) >= 0 && !side.holds(line))
          void'(side.take(line, side.free_way(set_of(line)), 0));
      end
      settle(200);
      foreach (lines[i])
        push_lookup(lines[i], 0);
      foreach (passing[i])
        push_lookup(passing[i], 0);
      settle(200);
      $display("bank %0d: %0d victims, %0d lines installed again, %0d given up after their install", round,
               victims.size(), again.size(), passing.size());
    end
    hold_delay = 0;
  endtask

  // RUN: SWEEP AND RESET IN MID-TRAFFIC
  task automatic run_sweep();
    all_ready();
    warm_up(24);
    lookup_percent = 100;
    lookup_held_percent = 45;
    lookup_recent_percent = 15;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    for (int round = 0; round < 2; round++) begin
      pf_line   first;
      pf_notice notice;
      cycles(200 + random.below(50));
      reset_request = 5 + round;
      while (!in_reset)
        @(posedge clk);
      traffic_on = 0;

      // an access at the first accepting edge
      first = side.give_up(random.address(), 1);
      notice = side.take(random.address(), 3, 0);
      for (int i = 0; i < 300; i++)
        push_lookup(random.address(), 0);
      while (in_reset || reset_request > 0)
        @(posedge clk);
      while (!busy_seen_low)
        @(posedge clk);
      cycles(20);
      if (first.beat_edges[0] != busy_end_edge + 1)
        fail($sformatf("first victim beat after the sweep taken at %0d, sweep ended at %0d", first.beat_edges[0],
                       busy_end_edge));
      lookup_queue.delete();
      settle(400);
      warm_up(16);
      traffic_on = 1;
    end
    settle(600);
  endtask

  // RUN: DIAGNOSTIC READS AND PARITY INJECTION
  task automatic run_diag_inject();
    addr_t line_x;
    addr_t line_y;
    addr_t other;
    all_ready();
    warm_up(24);
    for (int i = 0; i < 8; i++) begin
      addr_t line;
      line = side.any_held();
      diag_check(set_of(line), 3'(side.way_of(line)));
      diag_check(set_of(line) ^ 10'h2aa, 3'(random.below(8)));
    end

    // a read queued behind updates of its bank
    for (int round = 0; round < 4; round++) begin
      addr_t    line;
      diag_item item;
      line = random.address();
      void'(side.take(line, 4, 0));
      for (int i = 1; i < 4; i++) begin
        addr_t more;
        more = random.address();
        more[9:0] = line[9:0] ^ 10'(i);
        void'(side.take(more, 4, 0));
      end
      while (side.notices.size() > 0)
        @(posedge clk);
      cycles(2);
      item = new();
      item.set = set_of(line);
      item.way = 4;
      item.expected = model.way_now(set_of(line), 4);
      diag_queue.push_back(item);
      settle(200);
    end

    // injection, armed twice, then a second install that stays clean
    line_x = side.any_held();
    inject_request = 2;
    cycles(6);
    line_y = random.address();
    line_y[9:0] = line_x[9:0];
    inject_next = 1;
    void'(side.take(line_y, side.free_way(set_of(line_y)), 0));
    settle(200);
    other = random.address();
    other[9:0] = line_x[9:0];
    void'(side.take(other, side.free_way(set_of(other)), 0));
    settle(200);
    for (int w = 0; w < NUM_WAYS; w++)
      diag_check(set_of(line_x), 3'(w));
    for (int i = 0; i < 6; i++) begin
      addr_t probe;
      probe = random.address();
      probe[9:0] = line_x[9:0];
      push_lookup(i == 0 ? line_y : (i == 1 ? line_x : probe), 0);
    end
    settle(100);

    // removals keep the bad way, a fill of it ends the error
    void'(side.give_up(line_y, 1));
    void'(side.give_up(line_x, 0));
    for (int i = 0; i < 20; i++)
      push_lookup(i % 2 == 0 ? line_y : line_x, edge_next + 2 + i);
    settle(300);
    other = random.address();
    other[9:0] = line_x[9:0] ^ 10'h200;
    void'(side.take(other, side.free_way(set_of(other)), 0));
    settle(300);
    push_lookup(line_y, 0);
    push_lookup(line_x, 0);
    settle(100);
    for (int w = 0; w < NUM_WAYS; w++)
      diag_check(set_of(line_x), 3'(w));
    begin
      int way;
      for (int w = 0; w < NUM_WAYS; w++)
        if (way_bad(model.way_now(set_of(line_x), 3'(w))))
          way = w;
      other = random.address();
      other[9:0] = line_x[9:0];
      void'(side.take(other, way, 0));
      settle(200);
      push_lookup(other, 0);
      push_lookup(line_y, 0);
      settle(100);
      diag_check(set_of(line_x), 3'(way));
    end

    // a read dropped by a reset
    begin
      diag_item item;
      item = new();
      item.set = 10'h3ff;
      item.way = 7;
      item.expected = '0;
      diag_queue.push_back(item);
      inject_request = 1;
      cycles(1);
      reset_part(4);
      if (diag_sent.size() > 0)
        fail("diagnostic read survived a reset");
    end

    // the reset disarmed the injection
    begin
      addr_t line;
      line = random.address();
      void'(side.take(line, 1, 0));
      settle(200);
      push_lookup(line, 0);
      settle(100);
      diag_check(set_of(line), 1);
    end
    if (count_injects != 1)
      fail($sformatf("%0d injections applied", count_injects));
  endtask

  // RUN: SLICE STALLS
  task automatic run_slice_stall();
    all_ready();
    warm_up(32);
    victim_gap_percent = 20;
    slice_ready_percent = 85;
    lookup_percent = 60;
    lookup_held_percent = 30;
    lookup_recent_percent = 50;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(400);
    for (int round = 0; round < 3; round++) begin
      int stalled;
      stalled = random.below(NUM_SLICES);
      slice_stalled[stalled] = 1;
      cycles(150);
      slice_stalled[stalled] = 0;
      cycles(100);
    end
    settle(1000);
  endtask

  // RUN: SEND ORDER
  // Each slice is ready and stalled in turn for stretches of a few lines, and the crossbar returns
  // its credits late, so lines queue in the buffer. In the second half the core's lines go to two
  // slices only, so that lines of one slice queue behind each other.
  task automatic send_phase();
    victim_gap_percent = 20;
    slice_toggle = 1;
    credit_delay = 10;
    check_oldest = 1;
    lookup_percent = 60;
    lookup_held_percent = 30;
    lookup_recent_percent = 50;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(800);
    check_oldest = 0;
    lookups_on = 0;
    victims_on = 0;
    settle(1500);
  endtask

  task automatic run_send_order();
    all_ready();
    warm_up(32);
    send_phase();
    while (side.held.size() > 0)
      void'(side.give_up(side.held[0], random.chance(50)));
    settle(1500);
    side.narrow_homes = 2;
    warm_up(32);
    send_phase();

    // Both slices are ready in two cycles of three, at random and each on its own, so the output
    // buffer often gives up its line for an older one and takes another.
    while (side.held.size() > 0)
      void'(side.give_up(side.held[0], random.chance(50)));
    settle(1500);
    warm_up(32);
    slice_ready_percent = 65;
    lookup_percent = 60;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(6000);
    lookups_on = 0;
    victims_on = 0;
    settle(1500);
    side.narrow_homes = 0;
    lone_lines();
    $display("%0d older lines passed while their slices were stalled", count_passed);
  endtask

  // With every slice stalled, the buffer holds a number of lines for the first seven slices and
  // then the only line of the last slice, so that line takes each place of the send queue in turn.
  // The last slice then turns ready as one more of its lines comes in, which must not cut through.
  task automatic lone_lines();
    for (int count = 0; count <= N_INFLIGHT - 2; count++) begin
      addr_t  lines [$];
      pf_line queued;
      pf_line extra;
      longint start;
      for (int i = 0; i < count + 2; i++) begin
        addr_t line;
        bit    taken;
        do begin
          line = random.address();
          line[2:0] = i < count ? 3'(random.below(NUM_SLICES - 1)) : 3'(NUM_SLICES - 1);
          taken = side.holds(line) || side.free_way(set_of(line)) < 0;
          foreach (lines[k])
            taken |= set_of(lines[k]) == set_of(line);
        end while (taken);
        void'(side.take(line, side.free_way(set_of(line)), 0));
        lines.push_back(line);
      end
      settle(400);

      foreach (slice_stalled[j])
        slice_stalled[j] = 1;
      for (int i = 0; i <= count; i++)
        queued = side.give_up(lines[i], random.chance(50));
      start = edge_next;
      while (queued.beat_edges[3] < 0 && edge_next - start < 400)
        @(posedge clk);
      cycles(4);
      extra = side.give_up(lines[count + 1], random.chance(50));
      extra.not_before = edge_next + count % 3;
      slice_stalled[NUM_SLICES - 1] = 0;
      cycles(40);
      settle(1000);
    end
  endtask

  // RUN: VICTIM AND NOTICE TIMING AROUND A LOOKUP
  task automatic run_victim_timing();
    all_ready();
    for (int offset = -3; offset <= 3; offset++) begin
      for (int round = 0; round < 2; round++) begin
        addr_t    line;
        longint   start;
        pf_line   victim;
        pf_notice notice;
        line = random.address();
        void'(side.take(line, side.free_way(set_of(line)), 0));
        settle(100);
        start = edge_next + 6;
        push_lookup(line, start);
        victim = side.give_up(line, random.chance(50));
        victim.not_before = start + offset;
        line = random.address();
        notice = side.take(line, side.free_way(set_of(line)), 0);
        notice.not_before = start + offset;
        push_lookup(line, start + 1);
        cycles(20);
        if (victim.beat_edges[0] != start + offset)
          fail($sformatf("victim beat planned at %0d taken at %0d", start + offset, victim.beat_edges[0]));
        settle(200);
      end
    end
  endtask

  // RUN: LOOKUPS OF THE CORE'S OWN MISSES
  // The core's install notice goes with its miss, so its own lookup finds the notice or the tag,
  // and must not probe it. A parity error in its set still counts, and its own earlier victim of
  // the line is still reported in flight. Other lookups of the same lines are mixed in.
  function void expect_next(int inflight);
    lookup_queue[lookup_queue.size() - 1].expect_inflight = inflight;
  endfunction

  task automatic run_own_lookups();
    all_ready();
    count_own = 0;
    count_own_hit = 0;
    count_own_perr = 0;
    count_own_inflight = 0;
    warm_up(16);

    // own notice before its write, then its tag
    for (int round = 0; round < 4; round++) begin
      addr_t    line;
      pf_notice notice;
      longint   start;
      line = address_in_bank(2'(round));
      start = edge_next + 6;
      notice = side.take(line, side.free_way(set_of(line)), 0);
      notice.not_before = start;
      for (int i = 0; i < 12; i++)
        push_lookup(line, start - 2 + i, i % 3 != 2);
      cycles(30);
      settle(200);
      push_lookup(line, 0, 1);
      push_lookup(line, 0, 0);
      settle(100);
    end

    // parity error in the set, looked up around the injected notice and after its write
    for (int round = 0; round < 2; round++) begin
      addr_t    bad;
      addr_t    other;
      pf_notice notice;
      longint   start;
      inject_request = 1;
      cycles(6);
      bad = random.address();
      start = edge_next + 6;
      inject_next = 1;
      notice = side.take(bad, side.free_way(set_of(bad)), 0);
      notice.not_before = start;
      for (int i = 0; i < 10; i++)
        push_lookup(bad, start - 2 + i, i % 4 != 3);
      cycles(30);
      settle(200);
      other = random.address();
      other[9:0] = bad[9:0];
      push_lookup(bad, 0, 1);
      push_lookup(other, 0, 1);
      push_lookup(bad, 0, 0);
      push_lookup(other, 0, 0);
      settle(100);
    end

    // own victim of the line on its way, before and after the line comes back
    for (int round = 0; round < 4; round++) begin
      addr_t  line;
      int     way;
      pf_line victim;
      longint start;
      line = side.any_held();
      way = side.way_of(line);
      slice_stalled[home_of(line)] = 1;
      victim = side.give_up(line, random.chance(50));
      start = edge_next;
      while (victim.beat_edges[3] < 0 && edge_next - start < 100)
        @(posedge clk);
      push_lookup(line, 0, 1);
      expect_next(1);
      push_lookup(line, 0, 0);
      expect_next(1);
      void'(side.take(line, way, victim.serial));
      cycles(2);
      for (int i = 0; i < 8; i++) begin
        push_lookup(line, edge_next + i, i % 2);
        expect_next(1);
      end
      cycles(30);
      slice_stalled[home_of(line)] = 0;
      settle(300);
      push_lookup(line, 0, 1);
      expect_next(0);
      settle(100);
    end

    $display("own lookups: %0d, %0d finding the line, %0d a parity error, %0d its own victim in flight", count_own,
             count_own_hit, count_own_perr, count_own_inflight);
    if (count_own_hit == 0 || count_own_perr == 0 || count_own_inflight == 0)
      fail("an own lookup case was not reached");
  endtask

  // RUN: DONE FOR EACH LINE
  // Line X waits for a stalled slice while line Y of a ready slice is done ahead of it. Then dones
  // come in random order for many lines, and the table must still take exactly its 28 lines.
  function bit line_finished(pf_line line);
    if (line.beat_edges[3] < 0 || (beat_due != null && beat_due.line == line))
      return 0;
    foreach (accepted_lines[i])
      if (accepted_lines[i] == line)
        return 0;
    foreach (sent_lines[i])
      if (sent_lines[i].line == line)
        return 0;
    return 1;
  endfunction

  function addr_t line_for_slice(int slice);
    addr_t line;
    do begin
      line = random.address();
      line[2:0] = 3'(slice);
    end while (side.holds(line) || side.free_way(set_of(line)) < 0);
    return line;
  endfunction

  task automatic table_room(string what);
    addr_t  lines [N_INFLIGHT + 1];
    pf_line victims [N_INFLIGHT + 1];
    int     taken;
    longint start;
    foreach (lines[i]) begin
      lines[i] = line_for_slice(random.below(NUM_SLICES));
      void'(side.take(lines[i], side.free_way(set_of(lines[i])), 0));
    end
    settle(400);
    foreach (slice_stalled[j])
      slice_stalled[j] = 1;
    foreach (lines[i])
      victims[i] = side.give_up(lines[i], random.chance(50));
    start = edge_next;
    while (victims[N_INFLIGHT - 1].beat_edges[3] < 0 && edge_next - start < 400)
      @(posedge clk);
    cycles(20);
    taken = 0;
    foreach (victims[i])
      taken += victims[i].beat_edges[0] >= 0;
    $display("%s: %0d lines taken with every slice stalled", what, taken);
    if (taken != N_INFLIGHT)
      fail($sformatf("%s: %0d lines taken with every slice stalled, not %0d", what, taken, N_INFLIGHT));
    settle(1500);
  endtask

  task automatic run_done_order();
    all_ready();
    for (int round = 0; round < 8; round++) begin
      addr_t  line_x;
      addr_t  line_y;
      pf_line victim_x;
      pf_line victim_y;
      longint start;
      line_x = line_for_slice(round % 4);
      void'(side.take(line_x, side.free_way(set_of(line_x)), 0));
      line_y = line_for_slice(4 + round % 4);
      void'(side.take(line_y, side.free_way(set_of(line_y)), 0));
      settle(200);

      slice_stalled[home_of(line_x)] = 1;
      victim_x = side.give_up(line_x, random.chance(50));
      victim_y = side.give_up(line_y, random.chance(50));
      start = edge_next;
      while (!line_finished(victim_y) && edge_next - start < 200)
        @(posedge clk);
      if (!line_finished(victim_y))
        fail($sformatf("line %h got no done while line %h waits", line_y, line_x));
      for (int i = 0; i < 6; i++) begin
        push_lookup(line_x, edge_next + i);
        expect_next(1);
        push_lookup(line_y, edge_next + i);
        expect_next(0);
      end
      cycles(30);
      slice_stalled[home_of(line_x)] = 0;
      settle(300);
    end

    done_shuffle = 1;
    for (int round = 0; round < 3; round++) begin
      warm_up(32);
      slice_ready_percent = 80;
      done_delay = 16;
      lookup_percent = 60;
      lookup_held_percent = 20;
      lookup_recent_percent = 60;
      lookups_on = 1;
      victims_on = 1;
      traffic_on = 1;
      cycles(400);
      victims_on = 0;
      lookups_on = 0;
      settle(1500);
      table_room($sformatf("after random dones, round %0d", round));
    end
    done_shuffle = 0;
    $display("%0d dones given ahead of an older line", count_done_passed);
    if (count_done_passed == 0)
      fail("no done came ahead of an older line");
  endtask

  // RUN: DIAGNOSTIC READ BESIDE A HELD NOTICE
  // Every slice is stalled, so the table fills and the next victim waits at the port with a notice
  // held behind it. Reads of that notice's bank must not wait for it.
  task automatic diag_beside(logic [9:0] set, logic [2:0] way, logic [29:0] expected, string what,
                             output bit answered);
    diag_item item;
    longint   start;
    item = new();
    item.set = set;
    item.way = way;
    item.expected = expected;
    diag_queue.push_back(item);
    start = edge_next;
    while ((diag_queue.size() > 0 || diag_sent.size() > 0) && edge_next - start <= 66)
      @(posedge clk);
    answered = diag_queue.size() == 0 && diag_sent.size() == 0;
    if (!answered)
      fail($sformatf("%s: diagnostic read of set %03x way %0d not answered in 64 cycles with a notice held behind a waiting victim",
                     what, set, way));
  endtask

  task automatic run_diag_held_notice();
    logic [1:0] bank;
    addr_t      lines [N_INFLIGHT + 2];
    pf_line     victims [N_INFLIGHT + 1];
    addr_t      line_held;
    addr_t      line_beside;
    pf_notice   held;
    longint     start;
    int         taken;
    bit         answered;
    all_ready();

    // sets S and S' of one bank, and 30 other sets with a line in way 0
    bank = 2'(random.below(4));
    line_beside = address_in_bank(bank);
    do
      line_held = address_in_bank(bank);
    while (set_of(line_held) == set_of(line_beside));
    foreach (lines[i]) begin
      bit clash;
      do begin
        lines[i] = address_in_bank(2'(i % 4));
        clash = set_of(lines[i]) == set_of(line_held) || set_of(lines[i]) == set_of(line_beside);
        for (int other = 0; other < i; other++)
          clash |= set_of(lines[other]) == set_of(lines[i]);
      end while (clash);
      void'(side.take(lines[i], 0, 0));
    end
    void'(side.take(line_beside, 2, 0));
    settle(600);

    // the table fills and the 29th line waits at the port
    foreach (slice_stalled[j])
      slice_stalled[j] = 1;
    for (int i = 0; i <= N_INFLIGHT; i++)
      victims[i] = side.give_up(lines[i], random.chance(50));
    start = edge_next;
    while (!(victims[N_INFLIGHT - 1].beat_edges[3] >= 0 && victims[N_INFLIGHT].first_offer >= 0)
           && edge_next - start < 400)
      @(posedge clk);
    cycles(8);
    taken = 0;
    foreach (victims[i])
      taken += victims[i].beat_edges[0] >= 0;
    if (taken != N_INFLIGHT || victims[N_INFLIGHT].first_offer < 0)
      fail($sformatf("%0d lines taken with every slice stalled, the next %0s offered", taken,
                     victims[N_INFLIGHT].first_offer < 0 ? "not" : "was"));

    // the notice that is held
    held = side.take(line_held, 5, 0);
    start = edge_next;
    while (!held.sent && edge_next - start < 100)
      @(posedge clk);
    cycles(6);
    if (!held.sent || victims[N_INFLIGHT].beat_edges[0] >= 0)
      fail("the notice was not sent while its victim waited");
    if (side.credits != NUM_CREDITS - 1)
      fail($sformatf("%0d credits held with the notice held behind a waiting victim", side.credits));

    diag_beside(set_of(line_beside), 2, way_bits(1, tag_of(line_beside), 0), "held notice in the bank", answered);
    if (answered)
      diag_beside(set_of(line_held), 5, '0, "way of the held notice", answered);

    // the slices resume
    foreach (slice_stalled[j])
      slice_stalled[j] = 0;
    settle(1500);
    if (victims[N_INFLIGHT].beat_edges[0] < 0)
      fail("the waiting line was not taken once the slices resumed");
    diag_check(set_of(line_held), 5);
    diag_check(set_of(lines[N_INFLIGHT]), 0);
    diag_check(set_of(lines[N_INFLIGHT + 1]), 0);
    push_lookup(line_held, 0, 0);
    push_lookup(lines[N_INFLIGHT], 0, 0);
    settle(200);
  endtask

  // RUN SELECTION
  // A run may name several tests, separated by commas, with a reset between them.
  task automatic run_test(string name);
    case (name)
      "workload":      run_workload();
      "ordering":      run_ordering();
      "hold":          run_hold();
      "hold_restart":  run_hold_restart();
      "credits":       run_credits();
      "sweep":         run_sweep();
      "diag_inject":   run_diag_inject();
      "slice_stall":   run_slice_stall();
      "send_order":    run_send_order();
      "victim_timing": run_victim_timing();
      "capacity":      run_capacity();
      "tag_ways":      run_tag_ways();
      "removals":      run_removals();
      "own_lookups":   run_own_lookups();
      "done_order":    run_done_order();
      "diag_held_notice": run_diag_held_notice();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : run
    string names[$];
    int    from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new(longint'(seed));
    own_random = new(longint'(seed) * 131 + 7);
    model = new();
    side = new(CORE, longint'(seed) * 7919 + 17);
    edge_next = 2;
    last_hold_edge = 0;
    hold_delay = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    vic_valid = 1'b0;
    vic_addr = '0;
    vic_dirty = 1'b0;
    vic_data = '0;
    fill_valid = 1'b0;
    fill_set = '0;
    fill_way = '0;
    fill_tag = '0;
    fill_install = 1'b0;
    lk_valid = 1'b0;
    lk_addr = '0;
    lk_own = 1'b0;
    l3v_credit = 1'b0;
    l3v_slice_ready = '0;
    l3v_done = 1'b0;
    l3v_done_entry = '0;
    cfg_inject = 1'b0;
    diag_valid = 1'b0;
    diag_set = '0;
    diag_way = '0;
    all_ready();
    lookup_percent = 100;
    lookup_held_percent = 45;
    lookup_recent_percent = 15;
    own_percent = 25;

    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[n]) begin
      if (n > 0)
        settle(2000);
      reset_part(12);
      run_test(names[n]);
    end
    finish_run();
  end

endmodule
