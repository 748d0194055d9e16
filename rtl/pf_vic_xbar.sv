// Victim crossbar: two line slots and a registered head offer a partition, an output register a slice.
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
  output logic [7:0]   l3v_slice_ready,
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

  // Slot 2P+s is slot s of partition P.
  localparam int SLOTS = 16;

  // A last beat held this many cycles no longer keeps other last beats of
  // its partition off the slice ports.
  localparam logic [2:0] HELD_LIMIT = 3'd7;

  // LINE SLOTS
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] landing;         // second beat lands at the next edge
  logic [SLOTS-1:0] started;         // first beat has left
  logic [7:0]       older;           // slot 1 holds the older line
  logic [37:0]      slot_addr [SLOTS];
  logic [SLOTS-1:0] slot_dirty;
  logic [4:0]       slot_entry [SLOTS];
  logic [255:0]     slot_beat0 [SLOTS];
  logic [255:0]     slot_beat1 [SLOTS];
  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] start_slot;
  logic [SLOTS-1:0] free_slot;

  // HEAD OFFERS
  logic [7:0]       offer_valid;
  logic [7:0]       offer_second;    // second beat of a started line
  logic [7:0]       offer_slot;
  logic [7:0]       offer_slice [8]; // one-hot
  logic [3:0]       offer_view [8];  // one-hot: slot 0 beat 0, slot 0 beat 1, slot 1 beat 0, slot 1 beat 1
  logic [7:0]       moved;           // the slice took the offered beat
  logic [7:0]       open;
  logic [7:0]       choice_valid [2];  // by outcome: nothing moved, or the offered second beat
  logic [7:0]       choice_second [2];
  logic [7:0]       choice_slot [2];
  logic [7:0]       choice_slice [2][8];
  logic [7:0]       moved_valid;       // next offer when the offered beat moved
  logic [7:0]       moved_second;
  logic [7:0]       moved_slot;
  logic [7:0]       moved_slice [8];
  logic [3:0]       moved_view [8];
  logic [3:0]       still_view [8];
  logic [255:0]     head_data [8];
  logic [37:0]      head_addr [8];
  logic [7:0]       head_dirty;
  logic [4:0]       head_entry [8];

  // PARTITION LAST BEATS
  logic [7:0]       last_out;        // a slice shows the partition's last beat
  logic [7:0]       last_out_next;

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

  // LANDING
  // A line lands in a free slot, slot 0 first. Only a few gates follow the
  // partition's outputs, because they reach the top late in the cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      target[2*p] = !slot_full[2*p];
      target[2*p+1] = slot_full[2*p] && !slot_full[2*p+1];
      write_first[2*p] = l3v_valid[p] && !l3v_last[p] && target[2*p];
      write_first[2*p+1] = l3v_valid[p] && !l3v_last[p] && target[2*p+1];
    end
  end

  // The slot registers load in every cycle in which the slot is the target
  // or is landing, which keeps l3v_valid off their clock gates.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic first_clk;
    logic second_clk;

    pf_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (target[i]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    pf_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (landing[i]),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    logic [37:0]  addr;
    logic         dirty;
    logic [4:0]   entry;
    logic [255:0] beat0;
    logic [255:0] beat1;

    always_ff @(posedge first_clk) begin
      addr <= l3v_addr[i/2];
      dirty <= l3v_dirty[i/2];
      entry <= l3v_entry[i/2];
      beat0 <= l3v_data[i/2];
    end

    always_ff @(posedge second_clk) begin
      beat1 <= l3v_data[i/2];
    end

    assign slot_addr[i] = addr;
    assign slot_dirty[i] = dirty;
    assign slot_entry[i] = entry;
    assign slot_beat0[i] = beat0;
    assign slot_beat1[i] = beat1;
  end

  // SLOT STATE
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      start_slot[2*p] = moved[p] && !offer_second[p] && !offer_slot[p];
      start_slot[2*p+1] = moved[p] && !offer_second[p] && offer_slot[p];
      free_slot[2*p] = moved[p] && offer_second[p] && !offer_slot[p];
      free_slot[2*p+1] = moved[p] && offer_second[p] && offer_slot[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      landing <= '0;
      started <= '0;
    end else begin
      slot_full <= (slot_full & ~free_slot) | write_first;
      landing <= write_first;
      started <= (started | start_slot) & ~free_slot;
    end
    for (int p = 0; p < 8; p++) begin
      if (l3v_valid[p] && !l3v_last[p]) begin
        older[p] <= !slot_full[2*p] && slot_full[2*p+1];
      end
    end
  end

  // CREDITS
  // A slot's credit leaves as its second beat moves to the slice register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3v_credit <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        l3v_credit[p] <= moved[p] && offer_second[p];
      end
    end
  end

  // HEAD CHOICE
  // Each head registers its offer a cycle ahead: one beat, to one slice.
  // Slices thus never read each other's state, or a landing slot, in the
  // cycle they move a beat. After a first beat the head offers the line's
  // second beat to the same slice. Otherwise it offers, in this order, a
  // second beat owed to a port that is not held, the first beat of the
  // oldest waiting line whose slice is open, or a second beat owed to a held
  // port. The head is free between the beats of a line, so a stalled slice
  // holds up only its own lines. A line waits behind an older line of its
  // partition for the same slice whose first beat has not left.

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
        open[j] = !stalled[j] && (line_part[j] & second_offer & ~last_out) != '0;
      end else begin
        open[j] = !stalled[j] && first_offer == '0;
      end
    end
  end

  // The partition's outputs come late in the cycle, so a line landing at
  // this edge enters the choice last. Being the youngest line, it goes only
  // when no landed line or second beat is ready.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic       waiting0;
      logic       waiting1;
      logic [2:0] slice0;
      logic [2:0] slice1;
      logic       eligible0;
      logic       eligible1;
      logic       landed_slot;
      logic       arriving;
      logic       arrival_slot;
      logic [2:0] arrival_slice;
      logic       arrival_ok;

      waiting0 = slot_full[2*p] && !started[2*p];
      waiting1 = slot_full[2*p+1] && !started[2*p+1];
      slice0 = slot_addr[2*p][2:0];
      slice1 = slot_addr[2*p+1][2:0];
      eligible0 = waiting0 && open[slice0] && !(waiting1 && older[p] && slice0 == slice1);
      eligible1 = waiting1 && open[slice1] && !(waiting0 && !older[p] && slice0 == slice1);
      landed_slot = older[p] ? eligible1 : !eligible0;

      arriving = l3v_valid[p] && !l3v_last[p] && !(slot_full[2*p] && slot_full[2*p+1]);
      arrival_slot = slot_full[2*p];
      arrival_slice = l3v_addr[p][2:0];
      arrival_ok = arriving && open[arrival_slice] && !(waiting0 && slice0 == arrival_slice)
                   && !(waiting1 && slice1 == arrival_slice);

      for (int outcome = 0; outcome < 2; outcome++) begin
        logic owed0;
        logic owed1;
        logic ready0;
        logic ready1;
        owed0 = started[2*p] && !(outcome == 1 && !offer_slot[p]);
        owed1 = started[2*p+1] && !(outcome == 1 && offer_slot[p]);
        ready0 = owed0 && !stalled[slice0] && !last_out[p];
        ready1 = owed1 && !stalled[slice1] && !last_out[p];
        choice_valid[outcome][p] = 1'b1;
        if (ready0 || ready1) begin
          choice_second[outcome][p] = 1'b1;
          choice_slot[outcome][p] = older[p] ? ready1 : !ready0;
        end else if (eligible0 || eligible1) begin
          choice_second[outcome][p] = 1'b0;
          choice_slot[outcome][p] = landed_slot;
        end else if (arrival_ok) begin
          choice_second[outcome][p] = 1'b0;
          choice_slot[outcome][p] = arrival_slot;
        end else begin
          choice_valid[outcome][p] = owed0 || owed1;
          choice_second[outcome][p] = 1'b1;
          choice_slot[outcome][p] = !owed0;
        end
        if (!(ready0 || ready1) && !(eligible0 || eligible1) && arrival_ok) begin
          choice_slice[outcome][p] = 8'd1 << arrival_slice;
        end else begin
          choice_slice[outcome][p] = 8'd1 << (choice_slot[outcome][p] ? slice1 : slice0);
        end
      end
    end
  end

  // The move is known last in the cycle, through the slice's ready, so both
  // next offers are prepared without it and the move selects one.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (offer_second[p]) begin
        moved_valid[p] = choice_valid[1][p];
        moved_second[p] = choice_second[1][p];
        moved_slot[p] = choice_slot[1][p];
        moved_slice[p] = choice_slice[1][p];
      end else begin
        moved_valid[p] = 1'b1;
        moved_second[p] = 1'b1;
        moved_slot[p] = offer_slot[p];
        moved_slice[p] = offer_slice[p];
      end
      moved_view[p] = {moved_slot[p] && moved_second[p], moved_slot[p] && !moved_second[p],
                       !moved_slot[p] && moved_second[p], !moved_slot[p] && !moved_second[p]};
      still_view[p] = {choice_slot[0][p] && choice_second[0][p], choice_slot[0][p] && !choice_second[0][p],
                       !choice_slot[0][p] && choice_second[0][p], !choice_slot[0][p] && !choice_second[0][p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        offer_valid[p] <= 1'b0;
        offer_second[p] <= 1'b0;
      end else begin
        offer_valid[p] <= moved[p] ? moved_valid[p] : choice_valid[0][p];
        offer_second[p] <= moved[p] ? moved_second[p] : choice_second[0][p];
      end
      offer_slot[p] <= moved[p] ? moved_slot[p] : choice_slot[0][p];
      offer_slice[p] <= moved[p] ? moved_slice[p] : choice_slice[0][p];
      offer_view[p] <= moved[p] ? moved_view[p] : still_view[p];
    end
  end

  // HEAD DATA
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      head_data[p] = (slot_beat0[2*p] & {256{offer_view[p][0]}}) | (slot_beat1[2*p] & {256{offer_view[p][1]}})
                     | (slot_beat0[2*p+1] & {256{offer_view[p][2]}}) | (slot_beat1[2*p+1] & {256{offer_view[p][3]}});
      head_addr[p] = offer_slot[p] ? slot_addr[2*p+1] : slot_addr[2*p];
      head_dirty[p] = offer_slot[p] ? slot_dirty[2*p+1] : slot_dirty[2*p];
      head_entry[p] = offer_slot[p] ? slot_entry[2*p+1] : slot_entry[2*p];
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
                       && (line_part[j] & second_offer & ~last_out) != '0;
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
        wants[p] = second_due[j] ? line_part[j][p] && offer_second[p] && !last_out[p] && !report_waits[j]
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= '0;
      l3v_slice_ready <= '0;
    end else begin
      stalled <= vic_valid & ~vic_ready;
      l3v_slice_ready <= ~(vic_valid & ~vic_ready & stalled);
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
