// Victim crossbar: two line slots and one head a partition, one output register a slice.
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
  logic [2:0]       slot_slice [SLOTS];
  logic [37:0]      slot_addr [SLOTS];
  logic [SLOTS-1:0] slot_dirty;
  logic [4:0]       slot_entry [SLOTS];
  logic [255:0]     slot_beat0 [SLOTS];
  logic [255:0]     slot_beat1 [SLOTS];
  logic [SLOTS-1:0] landing;         // second beat comes next cycle
  logic [7:0]       older_slot;      // slot 1 holds the older line

  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_waiting;

  // PARTITION HEADS
  logic [7:0]       head_busy;       // the head's line is granted to a slice
  logic [7:0]       head_slot;       // slot of the granted line
  logic [7:0]       head_beat1;
  logic [7:0]       offer_valid;
  logic [7:0]       offer_slot;
  logic [2:0]       offer_slice [8];
  logic [7:0]       granted;
  logic [7:0]       released;
  logic [255:0]     head_data [8];
  logic [37:0]      head_addr [8];
  logic [7:0]       head_dirty;
  logic [4:0]       head_entry [8];

  // SLICE STATE
  logic [7:0]       cur_active;
  logic [7:0]       cur_src [8];     // one-hot partition, zero when idle
  logic [7:0]       cur_beat;
  logic [4:0]       out_entry [8];
  logic [7:0]       stalled;         // beat held one cycle already
  logic [7:0]       done_request;
  logic [2:0]       done_src [8];
  logic [4:0]       done_entry [8];

  logic [7:0]       slice_open;
  logic [7:0]       last_grant [8];
  logic [7:0]       slice_request [8];
  logic [7:0]       masked [8];
  logic [7:0]       grant [8];
  logic [7:0]       load_enable;
  logic [7:0]       beat1_ok;
  logic [7:0]       advance;
  logic [7:0]       finish;
  logic [7:0]       take;
  logic [7:0]       accept_last;
  logic [7:0]       done_pick;
  logic [7:0]       two_lines;
  logic [255:0]     mux_data [8];
  logic [37:0]      mux_addr [8];
  logic [7:0]       mux_dirty;
  logic [4:0]       mux_entry [8];
  logic [2:0]       mux_src [8];

  // LANDING
  // A line lands in the free slot, slot 0 first. The partition sends only on
  // a credit, so one slot is always free at a first beat. The slot registers
  // load on every cycle while the slot is the target or is landing, which
  // keeps the partition's l3v_valid off their enables; the partition's
  // outputs leave little time before the first top register.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      target[2*p] = !slot_full[2*p];
      target[2*p+1] = slot_full[2*p] && !slot_full[2*p+1];
      write_first[2*p] = l3v_valid[p] && !l3v_last[p] && target[2*p];
      write_first[2*p+1] = l3v_valid[p] && !l3v_last[p] && target[2*p+1];
    end
  end

  // The wide slot and output registers are clock gated by their enables.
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

    logic [2:0]   slice;
    logic [37:0]  addr;
    logic         dirty;
    logic [4:0]   entry;
    logic [255:0] beat0;
    logic [255:0] beat1;

    always_ff @(posedge first_clk) begin
      slice <= l3v_addr[i/2][2:0];
      addr <= l3v_addr[i/2];
      dirty <= l3v_dirty[i/2];
      entry <= l3v_entry[i/2];
      beat0 <= l3v_data[i/2];
    end

    always_ff @(posedge second_clk) begin
      beat1 <= l3v_data[i/2];
    end

    assign slot_slice[i] = slice;
    assign slot_addr[i] = addr;
    assign slot_dirty[i] = dirty;
    assign slot_entry[i] = entry;
    assign slot_beat0[i] = beat0;
    assign slot_beat1[i] = beat1;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (l3v_valid[p] && !l3v_last[p]) begin
        older_slot[p] <= !slot_full[2*p] && slot_full[2*p+1];
      end
    end
  end

  // SLOT STATE
  // A slot is freed at the edge where its second beat moves to the slice
  // output, and its credit leaves at once. This takes the slice's ready
  // through to the slot flags, to keep the credit loop short.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot_free[2*p] = released[p] && !head_slot[p];
      slot_free[2*p+1] = released[p] && head_slot[p];
      slot_waiting[2*p] = slot_full[2*p] && !(head_busy[p] && !head_slot[p]);
      slot_waiting[2*p+1] = slot_full[2*p+1] && !(head_busy[p] && head_slot[p]);
    end
  end

  // A partition's head releases at most one slot an edge, so its credit
  // goes out at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      landing <= '0;
      l3v_credit <= '0;
    end else begin
      slot_full <= (slot_full & ~slot_free) | write_first;
      landing <= write_first;
      l3v_credit <= released;
    end
  end

  // HEAD OFFER
  // Each partition offers one line at a time: its oldest landed line whose
  // slice is open, that is not stalled and free or on the last beat of its
  // line. A line waits behind the older slot of its partition when both
  // hold lines for one slice, so lines of a core to a slice leave in order.
  // A line is offered already in the cycle its first beat lands when no
  // landed line is eligible, which lets its first beat leave at the next
  // edge and shortens the credit loop by a cycle. The offer binds nothing
  // until a slice takes it.
  assign slice_open = ~stalled & (~cur_active | cur_beat);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic       eligible0;
      logic       eligible1;
      logic       eligible_new;
      logic       arriving;
      logic [2:0] arrival_slice;
      logic       same_slice;
      same_slice = slot_slice[2*p] == slot_slice[2*p+1];
      eligible0 = slot_waiting[2*p] && slice_open[slot_slice[2*p]]
                  && !(slot_waiting[2*p+1] && older_slot[p] && same_slice);
      eligible1 = slot_waiting[2*p+1] && slice_open[slot_slice[2*p+1]]
                  && !(slot_waiting[2*p] && !older_slot[p] && same_slice);
      arriving = write_first[2*p] || write_first[2*p+1];
      arrival_slice = l3v_addr[p][2:0];
      eligible_new = arriving && slice_open[arrival_slice]
                     && !(slot_waiting[2*p] && slot_slice[2*p] == arrival_slice)
                     && !(slot_waiting[2*p+1] && slot_slice[2*p+1] == arrival_slice);
      offer_valid[p] = !head_busy[p] && (eligible0 || eligible1 || eligible_new);
      if (eligible0 || eligible1) begin
        offer_slot[p] = older_slot[p] ? eligible1 : !eligible0;
        offer_slice[p] = offer_slot[p] ? slot_slice[2*p+1] : slot_slice[2*p];
      end else begin
        offer_slot[p] = write_first[2*p+1];
        offer_slice[p] = arrival_slice;
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 8; p++) begin
        slice_request[j][p] = offer_valid[p] && offer_slice[p] == 3'(j);
      end
    end
  end

  // ROUND ROBIN PER SLICE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      masked[j] = slice_request[j] & ~((last_grant[j] << 1) - 8'd1);
      if (masked[j] != '0) begin
        grant[j] = masked[j] & (~masked[j] + 8'd1);
      end else begin
        grant[j] = slice_request[j] & (~slice_request[j] + 8'd1);
      end
    end
  end

  // HEAD STATE
  // The head's slot stays fixed from the grant to the move of the second
  // beat.
  always_comb begin
    granted = '0;
    released = '0;
    head_beat1 = '0;
    for (int j = 0; j < 8; j++) begin
      granted = granted | (grant[j] & {8{take[j]}});
      released = released | (cur_src[j] & {8{finish[j]}});
      head_beat1 = head_beat1 | (cur_src[j] & {8{cur_beat[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy <= '0;
    end else begin
      head_busy <= (head_busy & ~released) | granted;
    end
    for (int p = 0; p < 8; p++) begin
      if (granted[p]) begin
        head_slot[p] <= offer_slot[p];
      end
    end
  end

  // HEAD DATA
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [3:0] pick;
      pick[0] = !head_slot[p] && !head_beat1[p];
      pick[1] = !head_slot[p] && head_beat1[p];
      pick[2] = head_slot[p] && !head_beat1[p];
      pick[3] = head_slot[p] && head_beat1[p];
      head_data[p] = (slot_beat0[2*p] & {256{pick[0]}}) | (slot_beat1[2*p] & {256{pick[1]}})
                     | (slot_beat0[2*p+1] & {256{pick[2]}}) | (slot_beat1[2*p+1] & {256{pick[3]}});
      head_addr[p] = head_slot[p] ? slot_addr[2*p+1] : slot_addr[2*p];
      head_dirty[p] = head_slot[p] ? slot_dirty[2*p+1] : slot_dirty[2*p];
      head_entry[p] = head_slot[p] ? slot_entry[2*p+1] : slot_entry[2*p];
    end
  end

  // SLICE DATA SELECT
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mux_data[j] = '0;
      mux_addr[j] = '0;
      mux_dirty[j] = 1'b0;
      mux_entry[j] = '0;
      mux_src[j] = '0;
      for (int p = 0; p < 8; p++) begin
        mux_data[j] = mux_data[j] | (head_data[p] & {256{cur_src[j][p]}});
        mux_addr[j] = mux_addr[j] | (head_addr[p] & {38{cur_src[j][p]}});
        mux_dirty[j] = mux_dirty[j] | (head_dirty[p] & cur_src[j][p]);
        mux_entry[j] = mux_entry[j] | (head_entry[p] & {5{cur_src[j][p]}});
        mux_src[j] = mux_src[j] | (3'(p) & {3{cur_src[j][p]}});
      end
    end
  end

  // DONE SELECT
  // Slices that took last beats of one partition at one edge report in
  // slice order. A slice whose report still waits holds back its next
  // second beat, so it never has two reports.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      done_pick[j] = done_request[j];
      for (int other = 0; other < j; other++) begin
        if (done_request[other] && done_src[other] == done_src[j]) begin
          done_pick[j] = 1'b0;
        end
      end
    end
  end

  // SLICE CONTROL
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      load_enable[j] = !vic_valid[j] || vic_ready[j];
      beat1_ok[j] = !done_request[j] || done_pick[j];
      advance[j] = load_enable[j] && cur_active[j] && (!cur_beat[j] || beat1_ok[j]);
      finish[j] = advance[j] && cur_beat[j];
      take[j] = !cur_active[j] || finish[j];
      accept_last[j] = vic_valid[j] && vic_ready[j] && vic_last[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (!rst_n) begin
        cur_active[j] <= 1'b0;
        cur_src[j] <= '0;
        cur_beat[j] <= 1'b0;
        last_grant[j] <= 8'd1;
        vic_valid[j] <= 1'b0;
        done_request[j] <= 1'b0;
      end else begin
        if (take[j]) begin
          cur_active[j] <= grant[j] != '0;
          cur_src[j] <= grant[j];
          cur_beat[j] <= 1'b0;
          if (grant[j] != '0) begin
            last_grant[j] <= grant[j];
          end
        end else if (advance[j]) begin
          cur_beat[j] <= 1'b1;
        end
        if (load_enable[j]) begin
          vic_valid[j] <= advance[j];
        end
        if (accept_last[j]) begin
          done_request[j] <= 1'b1;
        end else if (done_pick[j]) begin
          done_request[j] <= 1'b0;
        end
      end

      if (accept_last[j]) begin
        done_src[j] <= vic_src[j];
        done_entry[j] <= out_entry[j];
      end
    end
  end

  // SLICE OUTPUT REGISTERS
  for (genvar j = 0; j < 8; j++) begin : g_out
    logic out_clk;

    pf_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (advance[j]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    logic [255:0] data;
    logic [37:0]  addr;
    logic         dirty;
    logic [2:0]   src;
    logic         last;
    logic [4:0]   entry;

    always_ff @(posedge out_clk) begin
      data <= mux_data[j];
      addr <= mux_addr[j];
      dirty <= mux_dirty[j];
      src <= mux_src[j];
      last <= cur_beat[j];
      entry <= mux_entry[j];
    end

    assign vic_data[j] = data;
    assign vic_addr[j] = addr;
    assign vic_dirty[j] = dirty;
    assign vic_src[j] = src;
    assign vic_last[j] = last;
    assign out_entry[j] = entry;
  end

  // DONE REGISTERS
  // The done register is loaded the edge after the slice took the last
  // beat. A lookup broadcast at B+1 reaches the partition at B+2, and a line
  // whose last beat reached the slice after B must still be in flight for
  // it, so done must be sampled no earlier than two edges after acceptance.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        l3v_done[p] <= 1'b0;
      end else begin
        l3v_done[p] <= 1'b0;
        for (int j = 0; j < 8; j++) begin
          if (done_pick[j] && done_src[j] == 3'(p)) begin
            l3v_done[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [4:0] entry;
      entry = '0;
      for (int j = 0; j < 8; j++) begin
        entry = entry | (done_entry[j] & {5{done_pick[j] && done_src[j] == 3'(p)}});
      end
      l3v_done_entry[p] <= entry;
    end
  end

  // SLICE READY
  // A slice is closed to new lines while its port has stalled two cycles
  // or two slots wait for it, so a stalled slice cannot fill the slots of
  // every partition.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic seen;
      seen = 1'b0;
      two_lines[j] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_waiting[i] && slot_slice[i] == 3'(j)) begin
          two_lines[j] = two_lines[j] | seen;
          seen = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= '0;
      l3v_slice_ready <= '0;
    end else begin
      stalled <= vic_valid & ~vic_ready;
      l3v_slice_ready <= ~(vic_valid & ~vic_ready & stalled) & ~two_lines;
    end
  end

endmodule
