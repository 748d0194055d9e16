// Core-side traffic for the testbenches: the core's own L2 view, victim lines and fill notices.
package pf_tb_pkg;
  import pf_ref_pkg::*;

  typedef enum int {ADDRESS_RANDOM, ADDRESS_STRIDE_2K, ADDRESS_STRIDE_4K} address_mode_t;

  // FILL NOTICE
  class pf_notice;
    addr_t       line;              // line installed or invalidated
    logic [9:0]  set;
    logic [2:0]  way;
    logic [27:0] tag;
    bit          install;
    int          after_line;        // serial of the victim that must be offered first, 0 for none
    longint      not_before;
    bit          sent;

    function void init(logic [9:0] notice_set, logic [2:0] notice_way, logic [27:0] notice_tag, bit notice_install,
                       int wait_line);
      set = notice_set;
      way = notice_way;
      tag = notice_tag;
      install = notice_install;
      after_line = wait_line;
      not_before = 0;
      sent = 0;
    endfunction
  endclass

  // VICTIM LINE
  class pf_line;
    int           serial;
    int           core;
    addr_t        address;
    bit           dirty;
    logic [127:0] beats [4];
    longint       beat_edges [4];   // edge at which each core beat was accepted, -1 before
    longint       not_before;       // first edge at which the core offers it
    longint       first_offer;      // first edge at which beat 0 was offered, -1 before
    longint       delivered_edge;   // edge at which the slice took its last beat, -1 before
    pf_notice     after_notice;     // install notice that must be sent first, null for none

    // Values are set here rather than through new(), whose arguments the simulator can mangle.
    function void init(int line_core, int line_serial, addr_t line_address, bit line_dirty, pf_random random);
      core = line_core;
      serial = line_serial;
      address = line_address;
      dirty = line_dirty;
      for (int b = 0; b < 4; b++) begin
        beats[b] = {random.word(), random.word(), random.word(), random.word()};
        beat_edges[b] = -1;
      end
      not_before = 0;
      first_offer = -1;
      delivered_edge = -1;
      after_notice = null;
    endfunction

    function logic [255:0] l3_beat(int index);
      return {beats[2 * index + 1], beats[2 * index]};
    endfunction

    function bit l3_beat_known(int index, longint at_edge);
      return beat_edges[2 * index] >= 0 && beat_edges[2 * index] < at_edge
          && beat_edges[2 * index + 1] >= 0 && beat_edges[2 * index + 1] < at_edge;
    endfunction
  endclass

  // CORE SIDE
  // What the core believes it holds, and the lines and notices it still has to send.
  class pf_core_side;
    int            core;
    pf_random      random;
    logic [7:0]    l2_valid [NUM_SETS];
    logic [27:0]   l2_tag [NUM_SETS][NUM_WAYS];
    addr_t         held[$];           // oldest first
    addr_t         recent[$];         // lines lately given up
    pf_line        lines[$];          // waiting to be offered, oldest first
    pf_notice      notices[$];
    int            line_serial;
    int            offered_serial;    // last line whose first beat was offered
    int            freed_by [int];    // victim that emptied a way, by set * 8 + way
    int            credits;
    address_mode_t mode;
    longint        stride_index;
    int            dirty_percent;
    int            invalidate_percent;
    int            narrow_sets;       // fresh lines only in this many sets, 0 for all
    logic [9:0]    narrow_base;
    int            narrow_homes;      // fresh lines only for this many slices, 0 for all
    logic [7:0]    avoid_homes;       // slices whose lines are not given up for now

    function new(int core, longint unsigned seed);
      this.core = core;
      random = new(seed);
      mode = ADDRESS_RANDOM;
      dirty_percent = 50;
      invalidate_percent = 8;
      narrow_sets = 0;
      narrow_base = 10'(random.word());
      narrow_homes = 0;
      avoid_homes = '0;
      reset();
    endfunction

    function void reset();
      foreach (l2_valid[s])
        l2_valid[s] = '0;
      held.delete();
      recent.delete();
      lines.delete();
      notices.delete();
      freed_by.delete();
      line_serial = 0;
      offered_serial = 0;
      credits = 0;
      stride_index = random.below(1 << 16);
    endfunction

    function bit holds(addr_t address);
      logic [9:0] set;
      set = set_of(address);
      for (int w = 0; w < NUM_WAYS; w++)
        if (l2_valid[set][w] && l2_tag[set][w] == tag_of(address))
          return 1;
      return 0;
    endfunction

    function int way_of(addr_t address);
      logic [9:0] set;
      set = set_of(address);
      for (int w = 0; w < NUM_WAYS; w++)
        if (l2_valid[set][w] && l2_tag[set][w] == tag_of(address))
          return w;
      return -1;
    endfunction

    function int free_way(logic [9:0] set);
      int start;
      start = random.below(NUM_WAYS);
      for (int i = 0; i < NUM_WAYS; i++)
        if (!l2_valid[set][(start + i) % NUM_WAYS])
          return (start + i) % NUM_WAYS;
      return -1;
    endfunction

    // A fresh address by mode. Strided lines of core K keep A[2:0] = K, so each core's
    // victims go to their own slice while the sets walk the stride.
    function addr_t fresh_address();
      addr_t address;
      case (mode)
        ADDRESS_STRIDE_2K: begin
          stride_index++;
          address = addr_t'(stride_index) * 38'd32 + 38'(core);
          address[37:20] = 18'(core + 1);
        end
        ADDRESS_STRIDE_4K: begin
          stride_index++;
          address = addr_t'(stride_index) * 38'd64 + 38'(core);
          address[37:22] = 16'(core + 1);
        end
        default: begin
          address = random.address();
          if (narrow_sets > 0)
            address[9:0] = narrow_base + 10'(random.below(narrow_sets));
          if (narrow_homes > 0)
            address[2:0] = 3'(random.below(narrow_homes));
        end
      endcase
      return address;
    endfunction

    // L2 VIEW CHANGES
    function pf_line give_up(addr_t address, bit dirty);
      pf_line line;
      int     way;
      way = way_of(address);
      if (way >= 0)
        l2_valid[set_of(address)][way] = 0;
      line_serial++;
      if (way >= 0)
        freed_by[int'(set_of(address)) * NUM_WAYS + way] = line_serial;
      foreach (held[i]) begin
        if (held[i] == address) begin
          held.delete(i);
          break;
        end
      end
      recent.push_back(address);
      if (recent.size() > 16)
        void'(recent.pop_front());
      line = new();
      line.init(core, line_serial, address, dirty, random);

      // a line goes out only after its own install notice
      foreach (notices[i])
        if (notices[i].install && notices[i].line == address)
          line.after_notice = notices[i];
      lines.push_back(line);
      return line;
    endfunction

    // A notice into a way that a victim emptied goes only once that victim is offered, even when
    // the caller did not name it, so the core never displaces a line it has not yet presented.
    function pf_notice take(addr_t address, int way, int after_line);
      pf_notice notice;
      int       key;
      key = int'(set_of(address)) * NUM_WAYS + way;
      if (freed_by.exists(key)) begin
        if (freed_by[key] > offered_serial && freed_by[key] > after_line)
          after_line = freed_by[key];
        freed_by.delete(key);
      end
      l2_valid[set_of(address)][way] = 1;
      l2_tag[set_of(address)][way] = tag_of(address);
      held.push_back(address);
      notice = new();
      notice.init(set_of(address), 3'(way), tag_of(address), 1, after_line);
      notice.line = address;
      notices.push_back(notice);
      return notice;
    endfunction

    function pf_notice drop(addr_t address);
      pf_notice notice;
      int       way;
      way = way_of(address);
      l2_valid[set_of(address)][way] = 0;
      foreach (held[i]) begin
        if (held[i] == address) begin
          held.delete(i);
          break;
        end
      end
      notice = new();
      notice.init(set_of(address), 3'(way), '0, 0, 0);
      notice.line = address;
      notices.push_back(notice);
      return notice;
    endfunction

    // Install a new line without giving one up, if its set has room
    function bit fill_one();
      addr_t address;
      int    way;
      address = fresh_address();
      if (holds(address))
        return 0;
      way = free_way(set_of(address));
      if (way < 0)
        return 0;
      void'(take(address, way, 0));
      return 1;
    endfunction

    // One victim and the install that replaces it, as a core in steady state does
    function void replace_one(addr_t wanted, bit use_wanted);
      addr_t    address;
      addr_t    victim_address;
      int       way;
      pf_line   line;
      address = use_wanted ? wanted : fresh_address();
      if (holds(address) || held.size() == 0)
        address = fresh_address();
      // New lines go to slices that are not avoided, so that victims for those slices remain.
      for (int i = 0; i < NUM_SLICES && avoid_homes[address[2:0]]; i++)
        address[2:0] = address[2:0] + 3'd1;
      if (holds(address))
        return;
      way = free_way(set_of(address));
      if (way < 0) begin
        logic [9:0] set;
        set = set_of(address);
        way = random.below(NUM_WAYS);
        for (int i = 0; i < NUM_WAYS && avoid_homes[home_of(line_of(l2_tag[set][way], set))]; i++)
          way = (way + 1) % NUM_WAYS;
        victim_address = line_of(l2_tag[set][way], set);
        if (avoid_homes[home_of(victim_address)])
          return;
        line = give_up(victim_address, random.chance(dirty_percent));
        void'(take(address, way, line.serial));
      end
      else begin
        victim_address = held[0];
        foreach (held[i])
          if (!avoid_homes[home_of(held[i])]) begin
            victim_address = held[i];
            break;
          end
        if (avoid_homes[home_of(victim_address)])
          return;
        line = give_up(victim_address, random.chance(dirty_percent));
        void'(take(address, way, 0));
      end
      if (held.size() > 4 && random.chance(invalidate_percent))
        void'(drop(held[random.below(held.size() / 2)]));
    endfunction

    function addr_t any_held();
      return held[random.below(held.size())];
    endfunction

    function addr_t any_recent();
      return recent[random.below(recent.size())];
    endfunction
  endclass

endpackage
