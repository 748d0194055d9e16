// Victim crossbar: two line slots and a head a partition, an output register a slice.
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
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] start_slot;
  logic [SLOTS-1:0] free_slot;

  // PARTITION HEADS
  logic [7:0]       second_request [8];  // by partition, one bit a slice
  logic [7:0]       second_serve;
  logic [7:0]       second_slice [8];    // one-hot
  logic [7:0]       second_slot;
  logic [7:0]       offer_valid;
  logic [7:0]       offer_slot;
  logic [2:0]       offer_slice [8];
  logic [7:0]       granted;
  logic [7:0]       finished;
  logic [255:0]     head_data [8];
  logic [37:0]      head_addr [8];
  logic [7:0]       head_dirty;
  logic [4:0]       head_entry [8];

  // SLICE PORTS
  logic [7:0]       owner [8];       // one-hot partition whose second beat is due
  logic [7:0]       line_slot;       // its slot
  logic [7:0]       second_due;
  logic [7:0]       second_now;
  logic [7:0]       room;
  logic [7:0]       open;
  logic [7:0]       above_last [8];  // partitions after the last grant
  logic [7:0]       request [8];
  logic [7:0]       masked [8];
  logic [7:0]       grant [8];
  logic [7:0]       take;
  logic [7:0]       pick [8];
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
  logic [7:0]       last_shown;      // by partition: a slice shows its last beat

  // DONE REPORTS
  logic [7:0]       done_wait;
  logic [7:0]       done_pick;       // the waiting report goes out this cycle
  logic [2:0]       done_src [8];
  logic [4:0]       done_entry [8];
  logic [7:0]       wait_next;
  logic [7:0]       pick_next;
  logic [2:0]       src_next [8];

  // LANDING
  // A line lands in a free slot, slot 0 first. The partition sends only on
  // a credit, so a slot is free at every first beat. Only a few gates follow
  // the partition's outputs, because they reach the top late in the cycle.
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
  assign waiting = slot_full & ~started;

  always_comb begin
    start_slot = '0;
    free_slot = '0;
    for (int p = 0; p < 8; p++) begin
      start_slot[2*p] = granted[p] && !offer_slot[p];
      start_slot[2*p+1] = granted[p] && offer_slot[p];
      free_slot[2*p] = finished[p] && !second_slot[p];
      free_slot[2*p+1] = finished[p] && second_slot[p];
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

  // SECOND BEATS
  // A slice whose first beat has left waits for the second from the same
  // head. The head serves it when the slice's register is free or was not
  // held at the last edge, and is free for other lines while the slice
  // stalls, so a stalled slice holds up only its own lines. A head moves no
  // second beat while another slice shows its partition's last beat, so that
  // each done goes out one edge after its beat was taken. The rule gives way
  // once that beat has been held seven cycles, to keep the stalled slice from
  // holding the other one too. Two last beats of one partition may then be
  // taken at one edge, and the report order below delays one done a cycle.
  assign accept = vic_valid & vic_ready;
  assign accept_last = accept & vic_last;

  always_comb begin
    last_shown = '0;
    for (int j = 0; j < 8; j++) begin
      second_due[j] = owner[j] != '0;
      room[j] = (!vic_valid[j] || !stalled[j]) && (!done_wait[j] || done_pick[j]);
      if (vic_valid[j] && vic_last[j] && held[j] != 3'd7) begin
        last_shown = last_shown | (8'd1 << vic_src[j]);
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic found;
      found = 1'b0;
      second_slice[p] = '0;
      second_slot[p] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        second_request[p][j] = owner[j][p] && room[j] && !last_shown[p];
        if (second_request[p][j] && !found) begin
          found = 1'b1;
          second_slice[p][j] = 1'b1;
          second_slot[p] = line_slot[j];
        end
      end
      second_serve[p] = found;
    end
    for (int j = 0; j < 8; j++) begin
      second_now[j] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        second_now[j] = second_now[j] | (owner[j][p] && second_slice[p][j]);
      end
    end
  end

  // HEAD OFFER
  // A head with no second beat to move offers the oldest waiting line of
  // its partition whose slice is open. A line waits behind the other slot's
  // line when that is older and for the same slice, so lines of a core to a
  // slice keep their order.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      open[j] = !second_due[j] && (!vic_valid[j] || !stalled[j]);
    end
    for (int p = 0; p < 8; p++) begin
      logic [2:0] slice0;
      logic [2:0] slice1;
      logic       same_slice;
      logic       eligible0;
      logic       eligible1;
      slice0 = slot_addr[2*p][2:0];
      slice1 = slot_addr[2*p+1][2:0];
      same_slice = slice0 == slice1;
      eligible0 = waiting[2*p] && open[slice0] && !(slot_full[2*p+1] && older[p] && same_slice);
      eligible1 = waiting[2*p+1] && open[slice1] && !(slot_full[2*p] && !older[p] && same_slice);
      offer_valid[p] = !second_serve[p] && (eligible0 || eligible1);
      offer_slot[p] = older[p] ? eligible1 : !eligible0;
      offer_slice[p] = offer_slot[p] ? slice1 : slice0;
    end
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 8; p++) begin
        request[j][p] = offer_valid[p] && offer_slice[p] == 3'(j);
      end
    end
  end

  // ROUND ROBIN PER SLICE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      masked[j] = request[j] & above_last[j];
      if (masked[j] != '0) begin
        grant[j] = masked[j] & (~masked[j] + 8'd1);
      end else begin
        grant[j] = request[j] & (~request[j] + 8'd1);
      end
      take[j] = grant[j] != '0 && (!vic_valid[j] || vic_ready[j]);
    end
  end

  always_comb begin
    granted = '0;
    finished = '0;
    for (int j = 0; j < 8; j++) begin
      granted = granted | (grant[j] & {8{take[j]}});
      finished = finished | (owner[j] & {8{second_now[j] && (!vic_valid[j] || vic_ready[j])}});
    end
  end

  // HEAD DATA
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic       slot;
      logic [3:0] view;
      slot = second_serve[p] ? second_slot[p] : offer_slot[p];
      view[0] = !slot && !second_serve[p];
      view[1] = !slot && second_serve[p];
      view[2] = slot && !second_serve[p];
      view[3] = slot && second_serve[p];
      head_data[p] = (slot_beat0[2*p] & {256{view[0]}}) | (slot_beat1[2*p] & {256{view[1]}})
                     | (slot_beat0[2*p+1] & {256{view[2]}}) | (slot_beat1[2*p+1] & {256{view[3]}});
      head_addr[p] = slot ? slot_addr[2*p+1] : slot_addr[2*p];
      head_dirty[p] = slot ? slot_dirty[2*p+1] : slot_dirty[2*p];
      head_entry[p] = slot ? slot_entry[2*p+1] : slot_entry[2*p];
    end
  end

  // CREDITS
  // A slot's credit leaves as its second beat moves to the slice register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3v_credit <= '0;
    end else begin
      l3v_credit <= finished;
    end
  end

  // SLICE CHOICE
  // Each slice takes its beat from one head through an eight-to-one choice.
  // The address bits of the home slice are known from the port.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pick[j] = second_due[j] ? owner[j] : grant[j];
      load[j] = take[j] || (second_now[j] && (!vic_valid[j] || vic_ready[j]));
      in_data[j] = '0;
      in_addr[j] = '0;
      in_dirty[j] = 1'b0;
      in_entry[j] = '0;
      in_src[j] = '0;
      for (int p = 0; p < 8; p++) begin
        in_data[j] = in_data[j] | (head_data[p] & {256{pick[j][p]}});
        in_addr[j] = in_addr[j] | (head_addr[p][37:3] & {35{pick[j][p]}});
        in_dirty[j] = in_dirty[j] | (head_dirty[p] & pick[j][p]);
        in_entry[j] = in_entry[j] | (head_entry[p] & {5{pick[j][p]}});
        in_src[j] = in_src[j] | (3'(p) & {3{pick[j][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (!rst_n) begin
        owner[j] <= '0;
        above_last[j] <= 8'b1111_1110;
        vic_valid[j] <= 1'b0;
      end else begin
        if (take[j]) begin
          owner[j] <= grant[j];
          above_last[j] <= ~((grant[j] << 1) - 8'd1);
        end else if (load[j]) begin
          owner[j] <= '0;
        end
        vic_valid[j] <= load[j] || (vic_valid[j] && !vic_ready[j]);
      end
      if (take[j]) begin
        line_slot[j] <= |(grant[j] & offer_slot);
      end
    end
  end

  // SLICE REGISTERS
  // The registers hold the complement of the beat, so that the port takes
  // the scan flop's inverted output without an inverter.
  for (genvar j = 0; j < 8; j++) begin : g_out
    logic out_clk;

    pf_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    logic [255:0] data_n;
    logic [34:0]  addr_n;
    logic         dirty_n;
    logic [2:0]   src_n;
    logic         last_n;
    logic [4:0]   entry;

    always_ff @(posedge out_clk) begin
      data_n <= ~in_data[j];
      addr_n <= ~in_addr[j];
      dirty_n <= ~in_dirty[j];
      src_n <= ~in_src[j];
      last_n <= ~second_due[j];
      entry <= in_entry[j];
    end

    assign vic_data[j] = ~data_n;
    assign vic_addr[j] = {~addr_n, 3'(j)};
    assign vic_dirty[j] = ~dirty_n;
    assign vic_src[j] = ~src_n;
    assign vic_last[j] = ~last_n;
    assign out_entry[j] = entry;
  end

  // DONE REPORTS
  // Slices that took last beats of one partition report in slice order, one
  // a cycle. The report goes out the edge after the slice took the beat, so
  // a lookup sees the line in flight until its last beat is at the slice. A
  // slice whose report waits moves no second beat. The order is settled a
  // cycle ahead, which keeps the slices' ready off the second-beat choice.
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
