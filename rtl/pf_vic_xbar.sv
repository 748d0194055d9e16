// Victim crossbar: line slots for each partition, one output register a slice.
module pf_vic_xbar #(
  parameter int DEPTH = 3            // line slots a partition, 2 or 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   init_busy,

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

  // Slot DEPTH*P+s is slot s of partition P. The partition starts with two
  // credits, and a third slot's credit is sent once its sweep has ended.
  // With two slots a line every four cycles needs each slot back within
  // about four cycles of its second beat, which a busy or stalled slice
  // breaks; the third slot keeps the core at full rate meanwhile.
  localparam int SLOTS = 8 * DEPTH;

  // LINE SLOTS
  logic [SLOTS-1:0] slot_full;
  logic [2:0]       slot_slice [SLOTS];
  logic [37:0]      slot_addr [SLOTS];
  logic [SLOTS-1:0] slot_dirty;
  logic [4:0]       slot_entry [SLOTS];
  logic [255:0]     slot_beat0 [SLOTS];
  logic [255:0]     slot_beat1 [SLOTS];
  logic [SLOTS-1:0] landing;         // second beat comes next cycle
  logic [SLOTS-1:0] earlier [SLOTS]; // line of slot a arrived before that of slot b
  logic [7:0]       bonus_due;       // third credit not yet sent
  logic [1:0]       credit_owed [8];

  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_read_beat1;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_request;
  logic [SLOTS-1:0] arrival_request;
  logic [255:0]     slot_view [SLOTS];

  // SLICE STATE
  logic [7:0]       cur_active;
  logic [SLOTS-1:0] cur_slot [8];    // one-hot, zero when idle
  logic [7:0]       cur_beat;
  logic [4:0]       out_entry [8];
  logic [7:0]       stalled;         // beat held one cycle already
  logic [7:0]       done_request;
  logic [2:0]       done_src [8];
  logic [4:0]       done_entry [8];

  logic [SLOTS-1:0] last_grant [8];
  logic [SLOTS-1:0] slice_request [8];
  logic [SLOTS-1:0] masked [8];
  logic [SLOTS-1:0] grant [8];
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
      logic lower_full;
      lower_full = 1'b1;
      for (int s = 0; s < DEPTH; s++) begin
        target[DEPTH*p+s] = lower_full && !slot_full[DEPTH*p+s];
        write_first[DEPTH*p+s] = l3v_valid[p] && !l3v_last[p] && target[DEPTH*p+s];
        lower_full = lower_full && slot_full[DEPTH*p+s];
      end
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
      slice <= l3v_addr[i/DEPTH][2:0];
      addr <= l3v_addr[i/DEPTH];
      dirty <= l3v_dirty[i/DEPTH];
      entry <= l3v_entry[i/DEPTH];
      beat0 <= l3v_data[i/DEPTH];
    end

    always_ff @(posedge second_clk) begin
      beat1 <= l3v_data[i/DEPTH];
    end

    assign slot_slice[i] = slice;
    assign slot_addr[i] = addr;
    assign slot_dirty[i] = dirty;
    assign slot_entry[i] = entry;
    assign slot_beat0[i] = beat0;
    assign slot_beat1[i] = beat1;
  end

  // A landing line is younger than every line its partition holds.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int o = 0; o < SLOTS; o++) begin
        if (o / DEPTH == i / DEPTH && o != i && write_first[i]) begin
          earlier[o][i] <= 1'b1;
          earlier[i][o] <= 1'b0;
        end
      end
    end
  end

  // SLOT STATE
  // A slot is freed at the edge where its second beat moves to the slice
  // output, and its credit leaves at once. This takes the slice's ready
  // through to the slot flags, to keep the credit loop short.
  always_comb begin
    slot_free = '0;
    slot_taken = '0;
    slot_read_beat1 = '0;
    for (int j = 0; j < 8; j++) begin
      slot_free = slot_free | (cur_slot[j] & {SLOTS{finish[j]}});
      slot_taken = slot_taken | cur_slot[j];
      slot_read_beat1 = slot_read_beat1 | (cur_slot[j] & {SLOTS{cur_beat[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      landing <= '0;
      l3v_credit <= '0;
      bonus_due <= {8{DEPTH > 2}};
      for (int p = 0; p < 8; p++) begin
        credit_owed[p] <= '0;
      end
    end else begin
      slot_full <= (slot_full & ~slot_free) | write_first;
      landing <= write_first;
      for (int p = 0; p < 8; p++) begin
        logic [2:0] freed;
        logic       bonus;
        freed = '0;
        for (int s = 0; s < DEPTH; s++) begin
          freed = freed + 3'(slot_free[DEPTH*p+s]);
        end
        bonus = bonus_due[p] && !init_busy[p];
        // Slots of a partition can free at one edge; the further credits
        // follow one a cycle.
        if (credit_owed[p] != 2'd0 || freed != 3'd0 || bonus) begin
          l3v_credit[p] <= 1'b1;
          credit_owed[p] <= 2'(3'(credit_owed[p]) + freed + 3'(bonus) - 3'd1);
        end else begin
          l3v_credit[p] <= 1'b0;
        end
        if (bonus) begin
          bonus_due[p] <= 1'b0;
        end
      end
    end
  end

  // REQUESTS
  // A slot waits behind an older slot of its partition that holds a line
  // for the same slice, so lines of a core to a slice leave in order. A
  // line requests already in the cycle its first beat lands, which lets its
  // first beat leave the slot at the next edge and shortens the credit loop
  // by a cycle.
  always_comb begin
    slot_waiting = slot_full & ~slot_taken;
    for (int i = 0; i < SLOTS; i++) begin
      slot_request[i] = slot_waiting[i];
      arrival_request[i] = write_first[i];
      for (int o = 0; o < SLOTS; o++) begin
        if (o / DEPTH == i / DEPTH && o != i) begin
          if (slot_waiting[o] && earlier[o][i] && slot_slice[o] == slot_slice[i]) begin
            slot_request[i] = 1'b0;
          end
          if (slot_waiting[o] && slot_slice[o] == l3v_addr[i/DEPTH][2:0]) begin
            arrival_request[i] = 1'b0;
          end
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        slice_request[j][i] = (slot_request[i] && slot_slice[i] == 3'(j))
                              || (arrival_request[i] && l3v_addr[i/DEPTH][2:0] == 3'(j));
      end
    end
  end

  // ROUND ROBIN PER SLICE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      masked[j] = slice_request[j] & ~((last_grant[j] << 1) - SLOTS'(1));
      if (masked[j] != '0) begin
        grant[j] = masked[j] & (~masked[j] + SLOTS'(1));
      end else begin
        grant[j] = slice_request[j] & (~slice_request[j] + SLOTS'(1));
      end
    end
  end

  // SLICE DATA SELECT
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_view[i] = slot_read_beat1[i] ? slot_beat1[i] : slot_beat0[i];
    end
    for (int j = 0; j < 8; j++) begin
      mux_data[j] = '0;
      mux_addr[j] = '0;
      mux_dirty[j] = 1'b0;
      mux_entry[j] = '0;
      mux_src[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        mux_data[j] = mux_data[j] | (slot_view[i] & {256{cur_slot[j][i]}});
        mux_addr[j] = mux_addr[j] | (slot_addr[i] & {38{cur_slot[j][i]}});
        mux_dirty[j] = mux_dirty[j] | (slot_dirty[i] & cur_slot[j][i]);
        mux_entry[j] = mux_entry[j] | (slot_entry[i] & {5{cur_slot[j][i]}});
        mux_src[j] = mux_src[j] | (3'(i / DEPTH) & {3{cur_slot[j][i]}});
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
        cur_slot[j] <= '0;
        cur_beat[j] <= 1'b0;
        last_grant[j] <= SLOTS'(1);
        vic_valid[j] <= 1'b0;
        done_request[j] <= 1'b0;
      end else begin
        if (take[j]) begin
          cur_active[j] <= grant[j] != '0;
          cur_slot[j] <= grant[j];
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
  // beat, so a lookup accepted before that edge still finds the line in
  // flight.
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
  // or two slots hold lines for it that are not yet granted, so a stalled
  // slice cannot fill the slots of every partition. Lines already granted
  // are not counted: they leave at the port's rate, and counting them held
  // random traffic near 6.8 core beats a cycle against the 8 required.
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
