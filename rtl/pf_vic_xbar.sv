// Victim crossbar: five line slots and a registered head offer a partition, an output register a slice.
module pf_vic_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PARTITION SIDE
  input  logic [7:0]   l3v_valid,
  input  logic [37:0]  l3v_addr [8],
  input  logic [7:0]   l3v_dirty,
  input  logic [4:0]   l3v_entry [8],
  input  logic [255:0] l3v_data [8],
  input  logic [7:0]   l3v_last,
  output logic [7:0]   l3v_credit,
  output logic [7:0]   l3v_slice_ready [8],
  output logic [7:0]   l3v_done,
  output logic [4:0]   l3v_done_entry [8],

  // SLICE SIDE
  output logic [7:0]   vic_valid,
  input  logic [7:0]   vic_ready,
  output logic [37:0]  vic_addr [8],
  output logic [7:0]   vic_dirty,
  output logic [2:0]   vic_src [8],
  output logic [255:0] vic_data [8],
  output logic [7:0]   vic_last
);

  localparam int SLOTS = 5;         // line slots a partition

  // A last beat held this many cycles no longer keeps other last beats of
  // its partition off the slice ports.
  localparam logic [2:0] HELD_LIMIT = 3'd7;

  // LINE SLOTS
  logic [SLOTS-1:0] slot_full [8];
  logic [SLOTS-1:0] landing [8];     // second beat lands at the next edge
  logic [SLOTS-1:0] started [8];     // first beat has left
  logic [9:0]       order [8];       // one bit a pair of slots, set when the lower slot is older
  logic [37:0]      slot_addr [8][SLOTS];
  logic             slot_dirty [8][SLOTS];
  logic [4:0]       slot_entry [8][SLOTS];
  logic [255:0]     slot_beat0 [8][SLOTS];
  logic [255:0]     slot_beat1 [8][SLOTS];
  logic [SLOTS-1:0] target [8];      // lowest free slot
  logic [SLOTS-1:0] write_first [8];
  logic [SLOTS-1:0] start_slot [8];
  logic [SLOTS-1:0] free_slot [8];
  logic [7:0]       arriving;        // first beat lands at this edge
  logic [7:0]       lines_one [8];   // by slice: a slot holds a line for it
  logic [7:0]       lines_two [8];   // by slice: two or more slots do

  // CREDITS
  logic [1:0]       credits [8];     // held by the partition or on their way to it
  logic [7:0]       below_two;
  logic [7:0]       room;            // credits and full slots below five
  logic [7:0]       freed;

  // HEAD OFFERS
  logic [7:0]       offer_valid;
  logic [7:0]       offer_second;    // second beat of a started line
  logic [SLOTS-1:0] offer_slot [8];
  logic [7:0]       offer_slice [8]; // one-hot
  logic [9:0]       offer_view [8];  // one-hot: beat 0 then beat 1 of each slot
  logic [7:0]       moved;           // the slice took the offered beat
  logic [7:0]       open;
  logic [7:0]       choice_valid [2];  // by outcome: nothing moved, or the offered second beat
  logic [7:0]       choice_second [2];
  logic [SLOTS-1:0] choice_slot [2][8];
  logic [7:0]       choice_slice [2][8];
  logic [7:0]       next_valid;
  logic [7:0]       next_second;
  logic [SLOTS-1:0] next_slot [8];
  logic [7:0]       next_slice [8];
  logic [9:0]       next_view [8];
  logic [255:0]     head_data [8];
  logic [37:0]      head_addr [8];
  logic [7:0]       head_dirty;
  logic [4:0]       head_entry [8];

  // PARTITION LAST BEATS
  logic [7:0]       last_out;        // a slice shows the partition's last beat
  logic [7:0]       last_out_next;
  logic [7:0]       blocked;         // no slice takes a last beat of the partition

  // SLICE PORTS
  logic [7:0]       second_due;      // the line's first beat has left, its second not
  logic [7:0]       line_part [8];   // one-hot partition of the line at the port
  logic [7:0]       above_last [8];  // partitions after the last grant
  logic [7:0]       request [8];
  logic [7:0]       masked [8];
  logic [7:0]       grant [8];
  logic [7:0]       pick [8];
  logic [7:0]       drain;
  logic [7:0]       take_first;
  logic [7:0]       take_second;
  logic [7:0]       load;
  logic [255:0]     in_data [8];
  logic [34:0]      in_addr [8];
  logic [7:0]       in_dirty;
  logic [4:0]       in_entry [8];
  logic [2:0]       in_src [8];
  logic [7:0]       accept;
  logic [7:0]       accept_last;
  logic [4:0]       out_entry [8];
  logic [7:0]       stalled;         // beat held one cycle already
  logic [2:0]       held [8];        // cycles the beat has been held, to 7

  // DONE REPORTS
  logic [7:0]       done_wait;
  logic [7:0]       done_pick;       // the waiting report goes out this cycle
  logic [7:0]       report_waits;    // a report stays for another cycle
  logic [2:0]       done_src [8];
  logic [4:0]       done_entry [8];
  logic [7:0]       wait_next;
  logic [7:0]       pick_next;
  logic [2:0]       src_next [8];

  // SLOT AGE
  function automatic int pair(input int low, input int high);
    return low * (9 - low) / 2 + high - low - 1;
  endfunction

  function automatic logic is_older(input logic [9:0] bits, input int first, input int second);
    if (first < second) begin
      return bits[pair(first, second)];
    end
    return !bits[pair(second, first)];
  endfunction

  // One-hot oldest slot of a set.
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] set, input logic [9:0] bits);
    for (int s = 0; s < SLOTS; s++) begin
      oldest[s] = set[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && set[t] && is_older(bits, t, s)) begin
          oldest[s] = 1'b0;
        end
      end
    end
  endfunction

  // LANDING
  // A line lands in the lowest free slot. Only a few gates follow the
  // partition's outputs, because they reach the top late in the cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      arriving[p] = l3v_valid[p] && !l3v_last[p];
      for (int s = 0; s < SLOTS; s++) begin
        target[p][s] = !slot_full[p][s];
        for (int lower = 0; lower < s; lower++) begin
          if (!slot_full[p][lower]) begin
            target[p][s] = 1'b0;
          end
        end
      end
      write_first[p] = target[p] & {SLOTS{arriving[p]}};
    end
  end

  // The slot registers load in every cycle in which the slot is the target
  // or is landing, which keeps l3v_valid off their clock gates.
  for (genvar p = 0; p < 8; p++) begin : g_part
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic first_clk;
      logic second_clk;

      pf_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (target[p][s]),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      pf_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (landing[p][s]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      logic [37:0]  addr;
      logic         dirty;
      logic [4:0]   entry;
      logic [255:0] beat0;
      logic [255:0] beat1;

      always_ff @(posedge first_clk) begin
        addr <= l3v_addr[p];
        dirty <= l3v_dirty[p];
        entry <= l3v_entry[p];
        beat0 <= l3v_data[p];
      end

      always_ff @(posedge second_clk) begin
        beat1 <= l3v_data[p];
      end

      assign slot_addr[p][s] = addr;
      assign slot_dirty[p][s] = dirty;
      assign slot_entry[p][s] = entry;
      assign slot_beat0[p][s] = beat0;
      assign slot_beat1[p][s] = beat1;
    end
  end

  // SLOT STATE
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      start_slot[p] = offer_slot[p] & {SLOTS{moved[p] && !offer_second[p]}};
      free_slot[p] = offer_slot[p] & {SLOTS{moved[p] && offer_second[p]}};
    end
  end

  // The target slot is made the youngest whether or not a line lands, since
  // the age of an empty slot is never read.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        slot_full[p] <= '0;
        landing[p] <= '0;
        started[p] <= '0;
      end else begin
        slot_full[p] <= (slot_full[p] & ~free_slot[p]) | write_first[p];
        landing[p] <= write_first[p];
        started[p] <= (started[p] | start_slot[p]) & ~free_slot[p];
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (target[p][s] && other < s) begin
            order[p][pair(other, s)] <= 1'b1;
          end
          if (target[p][s] && other > s) begin
            order[p][pair(s, other)] <= 1'b0;
          end
        end
      end
    end
  end

  // LINES BY SLICE
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      lines_one[p] = '0;
      lines_two[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        logic [7:0] slice;
        slice = 8'd1 << slot_addr[p][s][2:0];
        slice = slice & {8{slot_full[p][s]}};
        lines_two[p] = lines_two[p] | (lines_one[p] & slice);
        lines_one[p] = lines_one[p] | slice;
      end
    end
  end

  // CREDITS
  // The crossbar keeps count of the partition's credits, those on their way
  // included. A credit goes back while, after this edge's landing and freed
  // slot, the count is below two and the count and the full slots are below
  // five. A landing line thus always finds a free slot.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      below_two[p] = credits[p] < 2'd2;
      room[p] = 3'(credits[p]) + 3'($countones(slot_full[p])) < 3'd5;
      freed[p] = moved[p] && offer_second[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic pulse;
      pulse = (arriving[p] || below_two[p]) && (freed[p] || room[p]);
      if (!rst_n) begin
        l3v_credit[p] <= 1'b0;
        credits[p] <= 2'd2;
      end else begin
        l3v_credit[p] <= pulse;
        credits[p] <= credits[p] - 2'(arriving[p]) + 2'(pulse);
      end
    end
  end

  // HEAD CHOICE
  // Each head registers its offer a cycle ahead: one beat, to one slice.
  // Slices thus never read each other's state, or a landing slot, in the
  // cycle they move a beat. After a first beat the head offers the line's
  // second beat to the same slice. Otherwise it offers, oldest first, a
  // second beat owed to a port that is not held, then the first beat of a
  // waiting line whose slice is open, then a line landing at this edge, and
  // last a second beat owed to a held port. The head is free between the
  // beats of a line, so a stalled slice holds up only its own lines. A line,
  // landing or waiting, waits behind an older waiting line of its partition
  // for the same slice.

  // A slice counts as open next cycle if its port is not held and it takes
  // its owed second beat now, or owes none and has no first beat on offer,
  // because a first beat taken now leaves it owing the second.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] first_offer;
      logic [7:0] second_offer;
      for (int p = 0; p < 8; p++) begin
        first_offer[p] = offer_valid[p] && !offer_second[p] && offer_slice[p][j];
        second_offer[p] = offer_valid[p] && offer_second[p] && offer_slice[p][j];
      end
      if (second_due[j]) begin
        open[j] = !stalled[j] && (line_part[j] & second_offer & ~blocked) != '0;
      end else begin
        open[j] = !stalled[j] && first_offer == '0;
      end
    end
  end

  // The partition's outputs come late in the cycle, so a line landing at
  // this edge enters the choice last, through the open slices that have no
  // waiting line of the partition.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [SLOTS-1:0] waiting;
      logic [SLOTS-1:0] eligible;
      logic [SLOTS-1:0] first_pick;
      logic [7:0]       waiting_for;
      logic [7:0]       slot_slice [SLOTS];
      logic [7:0]       arrival_slice;
      logic             arrival_ok;

      waiting = slot_full[p] & ~started[p];
      waiting_for = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_slice[s] = 8'd1 << slot_addr[p][s][2:0];
        if (waiting[s]) begin
          waiting_for = waiting_for | slot_slice[s];
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        eligible[s] = waiting[s] && (open & slot_slice[s]) != '0;
        for (int t = 0; t < SLOTS; t++) begin
          if (t != s && waiting[t] && slot_slice[t] == slot_slice[s] && is_older(order[p], t, s)) begin
            eligible[s] = 1'b0;
          end
        end
      end
      first_pick = oldest(eligible, order[p]);

      arrival_slice = 8'd1 << l3v_addr[p][2:0];
      arrival_ok = arriving[p] && (open & ~waiting_for & arrival_slice) != '0;

      for (int outcome = 0; outcome < 2; outcome++) begin
        logic [SLOTS-1:0] owed;
        logic [SLOTS-1:0] ready;
        logic [SLOTS-1:0] slot;

        owed = slot_full[p] & started[p];
        if (outcome == 1) begin
          owed = owed & ~offer_slot[p];
        end
        for (int s = 0; s < SLOTS; s++) begin
          ready[s] = owed[s] && (stalled & slot_slice[s]) == '0 && !blocked[p];
        end

        choice_valid[outcome][p] = 1'b1;
        if (ready != '0) begin
          choice_second[outcome][p] = 1'b1;
          slot = oldest(ready, order[p]);
        end else if (first_pick != '0) begin
          choice_second[outcome][p] = 1'b0;
          slot = first_pick;
        end else if (arrival_ok) begin
          choice_second[outcome][p] = 1'b0;
          slot = target[p];
        end else begin
          choice_valid[outcome][p] = owed != '0;
          choice_second[outcome][p] = 1'b1;
          slot = oldest(owed, order[p]);
        end
        choice_slot[outcome][p] = slot;

        choice_slice[outcome][p] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (slot[s]) begin
            choice_slice[outcome][p] = choice_slice[outcome][p] | slot_slice[s];
          end
        end
        if (ready == '0 && first_pick == '0 && arrival_ok) begin
          choice_slice[outcome][p] = arrival_slice;
        end
      end
    end
  end

  // The move is known last in the cycle, through the slice's ready, so the
  // next offers are prepared without it and the move selects one.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (moved[p] && !offer_second[p]) begin
        next_valid[p] = 1'b1;
        next_second[p] = 1'b1;
        next_slot[p] = offer_slot[p];
        next_slice[p] = offer_slice[p];
      end else if (moved[p]) begin
        next_valid[p] = choice_valid[1][p];
        next_second[p] = choice_second[1][p];
        next_slot[p] = choice_slot[1][p];
        next_slice[p] = choice_slice[1][p];
      end else begin
        next_valid[p] = choice_valid[0][p];
        next_second[p] = choice_second[0][p];
        next_slot[p] = choice_slot[0][p];
        next_slice[p] = choice_slice[0][p];
      end
      for (int s = 0; s < SLOTS; s++) begin
        next_view[p][2*s] = next_slot[p][s] && !next_second[p];
        next_view[p][2*s+1] = next_slot[p][s] && next_second[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        offer_valid[p] <= 1'b0;
        offer_second[p] <= 1'b0;
      end else begin
        offer_valid[p] <= next_valid[p];
        offer_second[p] <= next_second[p];
      end
      offer_slot[p] <= next_slot[p];
      offer_slice[p] <= next_slice[p];
      offer_view[p] <= next_view[p];
    end
  end

  // HEAD DATA
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      head_data[p] = '0;
      head_addr[p] = '0;
      head_dirty[p] = 1'b0;
      head_entry[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        head_data[p] = head_data[p] | (slot_beat0[p][s] & {256{offer_view[p][2*s]}});
        head_data[p] = head_data[p] | (slot_beat1[p][s] & {256{offer_view[p][2*s+1]}});
        head_addr[p] = head_addr[p] | (slot_addr[p][s] & {38{offer_slot[p][s]}});
        head_dirty[p] = head_dirty[p] | (slot_dirty[p][s] & offer_slot[p][s]);
        head_entry[p] = head_entry[p] | (slot_entry[p][s] & {5{offer_slot[p][s]}});
      end
    end
  end

  // SLICE CHOICE
  // A slice reads its own registers and ready, and the partitions' offers
  // and last-beat flags, all registered. It takes an owed second beat when
  // its partition offers it, or else a first beat, round robin.
  assign accept = vic_valid & vic_ready;
  assign accept_last = accept & vic_last;
  assign drain = ~vic_valid | vic_ready;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] second_offer;
      for (int p = 0; p < 8; p++) begin
        request[j][p] = offer_valid[p] && !offer_second[p] && offer_slice[p][j];
        second_offer[p] = offer_valid[p] && offer_second[p] && offer_slice[p][j];
      end
      masked[j] = request[j] & above_last[j];
      if (masked[j] != '0) begin
        grant[j] = masked[j] & (~masked[j] + 8'd1);
      end else begin
        grant[j] = request[j] & (~request[j] + 8'd1);
      end
      take_second[j] = second_due[j] && drain[j] && !report_waits[j]
                       && (line_part[j] & second_offer & ~blocked) != '0;
      take_first[j] = !second_due[j] && drain[j] && grant[j] != '0;
      load[j] = take_first[j] || take_second[j];
      pick[j] = second_due[j] ? line_part[j] : grant[j];
    end
  end

  // Only the slice named in an offer can take it. The ready enters last.
  always_comb begin
    moved = '0;
    for (int j = 0; j < 8; j++) begin
      logic [7:0] wants;
      for (int p = 0; p < 8; p++) begin
        wants[p] = second_due[j] ? line_part[j][p] && offer_second[p] && !blocked[p] && !report_waits[j]
                                 : grant[j][p];
        wants[p] = wants[p] && offer_valid[p] && offer_slice[p][j];
      end
      moved = moved | (wants & {8{drain[j]}});
    end
  end

  // The address bits of the home slice are known from the port.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      in_data[j] = '0;
      in_addr[j] = '0;
      in_dirty[j] = 1'b0;
      in_entry[j] = '0;
      in_src[j] = '0;
      for (int p = 0; p < 8; p++) begin
        in_data[j] = in_data[j] | (head_data[p] & {256{pick[j][p]}});
        in_addr[j] = in_addr[j] | (head_addr[p][37:3] & {35{grant[j][p]}});
        in_dirty[j] = in_dirty[j] | (head_dirty[p] & grant[j][p]);
        in_entry[j] = in_entry[j] | (head_entry[p] & {5{grant[j][p]}});
        in_src[j] = in_src[j] | (3'(p) & {3{grant[j][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (!rst_n) begin
        second_due[j] <= 1'b0;
        above_last[j] <= 8'b1111_1110;
        vic_valid[j] <= 1'b0;
      end else begin
        second_due[j] <= take_first[j] || (second_due[j] && !take_second[j]);
        if (take_first[j]) begin
          above_last[j] <= ~((grant[j] << 1) - 8'd1);
        end
        vic_valid[j] <= load[j] || (vic_valid[j] && !vic_ready[j]);
      end
      if (take_first[j]) begin
        line_part[j] <= grant[j];
      end
    end
  end

  // SLICE REGISTERS
  // The registers hold the complement of the beat, so that the port takes
  // the scan flop's inverted output without an inverter.
  for (genvar j = 0; j < 8; j++) begin : g_out
    logic out_clk;
    logic line_clk;

    pf_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    pf_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (take_first[j]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [255:0] data_n;
    logic [34:0]  addr_n;
    logic         dirty_n;
    logic [2:0]   src_n;
    logic         last_n;
    logic [4:0]   entry;

    always_ff @(posedge out_clk) begin
      data_n <= ~in_data[j];
      last_n <= take_first[j];
    end

    always_ff @(posedge line_clk) begin
      addr_n <= ~in_addr[j];
      dirty_n <= ~in_dirty[j];
      src_n <= ~in_src[j];
      entry <= in_entry[j];
    end

    assign vic_data[j] = ~data_n;
    assign vic_addr[j] = {~addr_n, 3'(j)};
    assign vic_dirty[j] = ~dirty_n;
    assign vic_src[j] = ~src_n;
    assign vic_last[j] = ~last_n;
    assign out_entry[j] = entry;
  end

  // PARTITION LAST BEATS
  // A slice takes a second beat only while no slice shows a last beat of
  // that partition, and a head offers one second beat a cycle, so that each
  // done goes out one edge after its beat was taken. A last beat held seven
  // cycles stops counting, to keep a stalled slice from holding the other
  // slices' lines too. Two last beats of one partition may then be taken at
  // one edge, and the report order below delays one done a cycle.
  always_comb begin
    last_out_next = '0;
    for (int j = 0; j < 8; j++) begin
      logic shows;
      shows = take_second[j] || (vic_valid[j] && vic_last[j] && !vic_ready[j] && held[j] < HELD_LIMIT - 3'd1);
      last_out_next = last_out_next | (line_part[j] & {8{shows}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_out <= '0;
    end else begin
      last_out <= last_out_next;
    end
  end

  // DONE REPORTS
  // Slices that took last beats of one partition at one edge report in slice
  // order, one a cycle. Otherwise the report goes out the edge after the
  // slice took the beat, so a lookup sees the line in flight until its last
  // beat is at the slice.
  // A port keeps one report. While it waits, the port takes no second beat,
  // because the next last beat would load over the waiting report and its
  // done would be lost.
  assign report_waits = done_wait & ~done_pick;

  // While a report of a partition waits, no slice takes a last beat of that
  // partition. Otherwise a port whose report has gone could put another
  // ahead of it, again and again, and the wait would pass seven cycles.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      blocked[p] = last_out[p];
      for (int j = 0; j < 8; j++) begin
        if (report_waits[j] && done_src[j] == 3'(p)) begin
          blocked[p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wait_next[j] = accept_last[j] || (done_wait[j] && !done_pick[j]);
      src_next[j] = accept_last[j] ? vic_src[j] : done_src[j];
    end
    for (int j = 0; j < 8; j++) begin
      pick_next[j] = wait_next[j];
      for (int other = 0; other < j; other++) begin
        if (wait_next[other] && src_next[other] == src_next[j]) begin
          pick_next[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wait <= '0;
      done_pick <= '0;
    end else begin
      done_wait <= wait_next;
      done_pick <= pick_next;
    end
    done_src <= src_next;
    for (int j = 0; j < 8; j++) begin
      if (accept_last[j]) begin
        done_entry[j] <= out_entry[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic       done;
      logic [4:0] entry;
      done = 1'b0;
      entry = '0;
      for (int j = 0; j < 8; j++) begin
        if (done_pick[j] && done_src[j] == 3'(p)) begin
          done = 1'b1;
          entry = entry | done_entry[j];
        end
      end
      if (!rst_n) begin
        l3v_done[p] <= 1'b0;
      end else begin
        l3v_done[p] <= done;
      end
      l3v_done_entry[p] <= entry;
    end
  end

  // SLICE READY
  // A slice is closed to new lines once its port has held a beat two cycles.
  // It is closed to one partition while two of that partition's lines for it
  // are in its slots, a first beat landing at this edge counted, so that a
  // stalled slice catches at most three of its slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= '0;
    end else begin
      stalled <= vic_valid & ~vic_ready;
    end
    for (int p = 0; p < 8; p++) begin
      logic [7:0] arrival_slice;
      arrival_slice = (8'd1 << l3v_addr[p][2:0]) & {8{arriving[p]}};
      if (!rst_n) begin
        l3v_slice_ready[p] <= '0;
      end else begin
        l3v_slice_ready[p] <= ~(vic_valid & ~vic_ready & stalled) & ~lines_two[p] & ~(lines_one[p] & arrival_slice);
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (!rst_n || !vic_valid[j] || vic_ready[j]) begin
        held[j] <= '0;
      end else if (held[j] != 3'd7) begin
        held[j] <= held[j] + 3'd1;
      end
    end
  end

endmodule
