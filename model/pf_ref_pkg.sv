// Reference model of one core's shadow tags, in-flight victims and lookup results.
package pf_ref_pkg;

  // SIZES
  localparam int NUM_CORES     = 8;
  localparam int NUM_SLICES    = 8;
  localparam int NUM_SETS      = 1024;
  localparam int NUM_WAYS      = 8;
  localparam int NUM_CREDITS   = 8;
  localparam int N_INFLIGHT    = 28;    // lines a partition holds in flight
  localparam int SWEEP_LIMIT   = 264;   // edges from R until the ports accept at the latest
  localparam int SWEEP_WORDS   = 256;
  localparam int HOLD_WAIT     = 20;

  localparam int DONE_WINDOW   = 64;    // edges a delivered line is kept for lookups judged late

  typedef logic [37:0] addr_t;

  // ADDRESS FIELDS
  function automatic logic [9:0] set_of(addr_t address);
    return address[9:0];
  endfunction

  function automatic logic [27:0] tag_of(addr_t address);
    return address[37:10];
  endfunction

  function automatic logic [1:0] bank_of(addr_t address);
    return address[4:3] ^ address[6:5] ^ address[8:7];
  endfunction

  function automatic logic [7:0] word_of(addr_t address);
    return {address[9:5], address[2:0]};
  endfunction

  function automatic logic [2:0] home_of(addr_t address);
    return address[2:0];
  endfunction

  function automatic addr_t line_of(logic [27:0] tag, logic [9:0] set);
    return {tag, set};
  endfunction

  // WAY ENCODING
  function automatic logic [29:0] way_bits(logic valid, logic [27:0] tag, logic flip);
    logic parity;
    parity = (^{valid, tag}) ^ flip;
    return {parity, valid, tag};
  endfunction

  function automatic bit way_bad(logic [29:0] way);
    return ^way;
  endfunction

  // RANDOM NUMBERS
  // A generator of our own keeps runs repeatable across simulators and netlists.
  class pf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      longint unsigned value;
      value = state;
      value = value ^ (value >> 12);
      value = value ^ (value << 25);
      value = value ^ (value >> 27);
      state = value;
      return value * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 32;
    endfunction

    function addr_t address();
      return {word(), word()};
    endfunction
  endclass

  // EVENTS
  typedef struct {
    longint      accept_edge;
    longint      order_edge;     // at_edge from which the update can take effect
    bit          removal;
    logic [9:0]  set;
    logic [27:0] tag;
    logic [2:0]  way;
    bit          install;
    bit          flip;
    int          serial;         // notice count since reset, from 1
  } tag_event_t;

  typedef struct {
    addr_t  address;
    longint first_edge;
    longint done_edge;           // -1 while on its way
    int     late;                // cycles after done_edge in which it may still be in flight
  } victim_t;

  typedef struct {
    bit         hit;             // a matching way with good parity, or a pending install
    bit         hit_any;         // a matching way of any parity
    logic [7:0] bad_ways;
  } variant_t;

  // LOOKUP EXPECTATION
  class pf_expect;
    bit       inflight_must;
    bit       inflight_may;
    variant_t variants[$];

    function bit inflight_ok(bit inflight);
      if (inflight)
        return inflight_must || inflight_may;
      return !inflight_must;
    endfunction

    // Top view: probed and in-flight bits of one core. The core that asked for the line is never
    // probed by its own lookup, whatever its tags hold.
    function bit top_ok(bit probed, bit inflight, bit own = 0);
      if (!inflight_ok(inflight))
        return 0;
      if (own)
        return !probed;
      if (inflight)
        return !probed;
      foreach (variants[i]) begin
        if (probed == (variants[i].hit || variants[i].bad_ways != 0))
          return 1;
        if (probed == (variants[i].hit_any || variants[i].bad_ways != 0))
          return 1;
      end
      return 0;
    endfunction

    // Top view: parity flag of a back-probe
    function bit perr_ok(bit perr);
      foreach (variants[i])
        if ((variants[i].bad_ways != 0) == perr && (variants[i].hit_any || perr))
          return 1;
      return 0;
    endfunction

    // Partition view: all three terms. The hit term is free while the line is in flight.
    function bit part_ok(bit hit, bit perr, bit inflight, bit own = 0);
      if (!inflight_ok(inflight))
        return 0;
      if (own)
        return !hit && !perr;
      foreach (variants[i]) begin
        if ((variants[i].bad_ways != 0) != perr)
          continue;
        if (inflight || hit == variants[i].hit || hit == variants[i].hit_any)
          return 1;
      end
      return 0;
    endfunction

    // Whether the set may show a parity error, for results that do not carry the flag
    function bit perr_can(bit perr);
      foreach (variants[i])
        if ((variants[i].bad_ways != 0) == perr)
          return 1;
      return 0;
    endfunction

    function bit ways_ok(logic [7:0] ways);
      foreach (variants[i])
        if (variants[i].bad_ways == ways)
          return 1;
      return 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("inflight must %0d may %0d;", inflight_must, inflight_may);
      foreach (variants[i])
        text = {text, $sformatf(" {hit %0d/%0d bad %02x}", variants[i].hit, variants[i].hit_any,
                                variants[i].bad_ways)};
      return text;
    endfunction
  endclass

  // CORE MODEL
  class pf_core_model;
    logic [NUM_WAYS-1:0][29:0] tags [NUM_SETS];
    logic [NUM_WAYS-1:0][29:0] work;          // set under evaluation
    logic [27:0] work_pending[$];             // installs seen before their write
    tag_event_t  events[$];
    tag_event_t  deferred[$];
    victim_t     victims[$];
    longint      credit_edges[$];
    longint      known_done[$];             // edge by which each notice is known written, -1 before
    int          drained;                   // notices with a known write
    int          notices;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (tags[s])
        tags[s] = '0;
      events.delete();
      deferred.delete();
      victims.delete();
      credit_edges.delete();
      known_done.delete();
      drained = 0;
      notices = 0;
    endfunction

    // Credits of different banks return out of order and carry no name, so a notice counts
    // as written only once every notice accepted up to then has its credit back.
    function bit credit_back(int serial, longint accept_edge);
      if (serial < 1 || serial > known_done.size())
        return 0;
      return known_done[serial - 1] >= 0 && known_done[serial - 1] <= accept_edge;
    endfunction

    function void credit(longint at_edge);
      credit_edges.push_back(at_edge);
      if (credit_edges.size() - NUM_CREDITS == notices)
        while (drained < notices) begin
          known_done[drained] = at_edge;
          drained++;
        end
    endfunction

    function int credits_returned();
      return credit_edges.size();
    endfunction

    // Victim intake. A waiting first beat holds later notices back until it is taken, and they
    // then go just ahead of its removal.
    function void victim_first(addr_t address, longint at_edge);
      victim_t    victim;
      tag_event_t removal;
      victim.address = address;
      victim.first_edge = at_edge;
      victim.done_edge = -1;
      victim.late = 0;
      victims.push_back(victim);
      while (deferred.size() > 0) begin
        tag_event_t held;
        held = deferred.pop_front();
        held.order_edge = at_edge;
        events.push_back(held);
      end
      removal = '{accept_edge: at_edge, order_edge: at_edge, removal: 1, set: set_of(address),
                  tag: tag_of(address), way: 0, install: 0, flip: 0, serial: 0};
      events.push_back(removal);
    endfunction

    function void notice(logic [9:0] set, logic [2:0] way, logic [27:0] tag, bit install,
                         bit flip, longint at_edge, bit victim_waiting);
      tag_event_t update;
      notices++;
      known_done.push_back(-1);
      update = '{accept_edge: at_edge, order_edge: at_edge, removal: 0, set: set, tag: tag, way: way,
                 install: install, flip: flip, serial: notices};
      if (victim_waiting || deferred.size() > 0)
        deferred.push_back(update);
      else
        events.push_back(update);
    endfunction

    // The oldest undelivered line of this address
    function void victim_done(addr_t address, longint at_edge, int late = 0);
      foreach (victims[i]) begin
        if (victims[i].address == address && victims[i].done_edge < 0) begin
          victims[i].done_edge = at_edge;
          victims[i].late = late;
          return;
        end
      end
    endfunction

    function bit event_sure(tag_event_t update, longint cutoff);
      if (update.order_edge > cutoff)
        return 0;
      if (update.removal)
        return 1;
      return credit_back(update.serial, cutoff - 2);
    endfunction

    function void apply(tag_event_t update);
      if (update.removal) begin
        for (int w = 0; w < NUM_WAYS; w++)
          if (work[w][28] && work[w][27:0] == update.tag && !way_bad(work[w]))
            work[w] = '0;
        for (int i = work_pending.size() - 1; i >= 0; i--)
          if (work_pending[i] == update.tag)
            work_pending.delete(i);
      end
      else if (update.install) begin
        work[update.way] = way_bits(1, update.tag, update.flip);
      end
      else begin
        work[update.way] = '0;
      end
    endfunction

    // Everything older than the earliest cutoff still to be judged is folded into the tags.
    function void commit(longint cutoff);
      while (events.size() > 0 && event_sure(events[0], cutoff)) begin
        tag_event_t update;
        update = events.pop_front();
        work = tags[update.set];
        apply(update);
        tags[update.set] = work;
      end
      for (int i = victims.size() - 1; i >= 0; i--)
        if (victims[i].done_edge >= 0 && victims[i].done_edge < cutoff - DONE_WINDOW)
          victims.delete(i);
    endfunction

    // Lookup of address with the last at_edge whose updates it must see (cutoff), a number of
    // later edges whose updates it may see (slack), and the last delivery at_edge that takes the
    // line out of flight (done_limit).
    function pf_expect expect_lookup(addr_t address, longint cutoff, int slack, longint done_limit);
      pf_expect    result;
      logic [9:0]  set;
      int          open_count;
      result = new();
      set = set_of(address);

      foreach (victims[i]) begin
        if (victims[i].address != address)
          continue;
        if (victims[i].first_edge <= cutoff) begin
          if (victims[i].done_edge < 0 || victims[i].done_edge > done_limit)
            result.inflight_must = 1;
          else if (victims[i].done_edge + victims[i].late > done_limit)
            result.inflight_may = 1;
        end
        else if (victims[i].first_edge <= cutoff + slack) begin
          result.inflight_may = 1;
        end
      end

      open_count = 0;
      foreach (events[i])
        if (events[i].set == set && events[i].order_edge <= cutoff + slack && !event_sure(events[i], cutoff))
          open_count++;
      foreach (deferred[i])
        if (deferred[i].set == set && deferred[i].install && deferred[i].accept_edge > cutoff
            && deferred[i].accept_edge <= cutoff + slack)
          open_count++;

      for (int prefix = 0; prefix <= open_count; prefix++) begin
        variant_t variant;
        int       taken;
        work = tags[set];
        work_pending.delete();
        taken = 0;
        foreach (events[i]) begin
          bit applied;
          if (events[i].set != set)
            continue;
          if (events[i].order_edge > cutoff + slack) begin
            applied = 0;
          end
          else if (event_sure(events[i], cutoff)) begin
            applied = 1;
          end
          else begin
            applied = taken < prefix;
            taken++;
          end
          if (applied)
            apply(events[i]);
          else if (!events[i].removal && events[i].install && events[i].accept_edge <= cutoff)
            work_pending.push_back(events[i].tag);
        end
        foreach (deferred[i]) begin
          if (deferred[i].set != set || !deferred[i].install)
            continue;
          if (deferred[i].accept_edge <= cutoff) begin
            work_pending.push_back(deferred[i].tag);
          end
          else if (deferred[i].accept_edge <= cutoff + slack) begin
            if (taken < prefix)
              work_pending.push_back(deferred[i].tag);
            taken++;
          end
        end

        variant.hit = 0;
        variant.hit_any = 0;
        variant.bad_ways = '0;
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (way_bad(work[w]))
            variant.bad_ways[w] = 1;
          if (work[w][28] && work[w][27:0] == tag_of(address)) begin
            variant.hit_any = 1;
            if (!way_bad(work[w]))
              variant.hit = 1;
          end
        end
        foreach (work_pending[i]) begin
          if (work_pending[i] == tag_of(address)) begin
            variant.hit = 1;
            variant.hit_any = 1;
          end
        end
        result.variants.push_back(variant);
      end
      return result;
    endfunction

    // Way as the macros hold it once every accepted update is written
    function logic [29:0] way_now(logic [9:0] set, logic [2:0] way);
      work = tags[set];
      work_pending.delete();
      foreach (events[i])
        if (events[i].set == set)
          apply(events[i]);
      foreach (deferred[i])
        if (deferred[i].set == set)
          apply(deferred[i]);
      return work[way];
    endfunction

    function bit set_quiet(logic [9:0] set);
      foreach (events[i])
        if (events[i].set == set)
          return 0;
      foreach (deferred[i])
        if (deferred[i].set == set)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
