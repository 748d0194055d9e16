// In-flight victim table with lookup match, removal order and send queue.
module pf_inflight #(
  parameter int N_INFLIGHT = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // allocation at the first beat
  input  logic             alloc_valid,
  input  logic [4:0]       alloc_entry,
  input  logic [37:0]      alloc_addr,
  input  logic             alloc_dirty,
  input  logic [3:0][3:0]  accept_count,    // notice-class operations accepted per bank
  output logic             free_any,
  output logic [4:0]       free_entry,

  // lookup match in cycle 3
  input  logic [37:0]      lookup_addr,
  output logic             lookup_match,
  output logic             lookup_mask,     // hide the line's good ways until its removal is written

  // slice done
  input  logic             l3v_done,
  input  logic [4:0]       l3v_done_entry,

  // removals
  input  logic [3:0][3:0]  issue_count,     // notice-class operations issued per bank
  output logic [3:0]       removal_ready,
  output logic [3:0][4:0]  removal_entry,
  input  logic             removal_issue,
  input  logic [4:0]       removal_issue_entry,
  input  logic [3:0]       removal_written,
  input  logic [3:0][4:0]  removal_written_entry,
  input  logic             removal_read,
  input  logic [4:0]       removal_read_entry,

  // send queue of buffered lines, oldest at position 0
  input  logic [7:0]       slice_ready,
  input  logic             queue_push,
  input  logic [4:0]       queue_push_entry,
  input  logic [2:0]       queue_push_slice,
  input  logic             queue_pop,
  input  logic [4:0]       queue_pop_position,
  input  logic             queue_hide,         // the output buffer holds this line
  input  logic [4:0]       queue_hide_position,
  output logic             queue_valid,
  output logic [4:0]       queue_entry,
  output logic [4:0]       queue_position,
  output logic [7:0]       queue_slice_out,    // one-hot
  output logic [7:0]       queue_slices,       // slices with a line in the queue
  output logic             queue_older,        // an older line than the hidden one is ready
  input  logic [4:0]       send_read_entry,
  output logic             send_read_ok,

  // shared read port, removals first
  output logic [37:0]      read_addr,
  output logic             read_dirty
);

  // DONE PORT REGISTERS
  logic       done_q;
  logic [4:0] done_entry_q;

  always_ff @(posedge clk) begin
    done_q <= l3v_done;
    done_entry_q <= l3v_done_entry;
  end

  // ENTRY STATE
  logic [N_INFLIGHT-1:0] valid;
  logic [N_INFLIGHT-1:0] done;
  logic [N_INFLIGHT-1:0] removal_wait;   // removal not yet issued to its bank
  logic [N_INFLIGHT-1:0] removal_busy;   // removal issued, write not yet done
  logic [3:0]            epoch [N_INFLIGHT];
  logic [37:0]           addr [N_INFLIGHT];
  logic                  dirty [N_INFLIGHT];

  logic [N_INFLIGHT-1:0] done_seen;      // done sampled, at this edge included
  logic [1:0] alloc_bank;
  logic [1:0] entry_bank [N_INFLIGHT];

  assign alloc_bank = alloc_addr[4:3] ^ alloc_addr[6:5] ^ alloc_addr[8:7];

  for (genvar e = 0; e < N_INFLIGHT; e++) begin : g_entry
    logic allocate;
    logic issued;
    logic written;
    logic finished;
    logic release_entry;
    logic entry_clk;
    logic [37:0] entry_addr;
    logic entry_dirty;
    logic [1:0] bank_r;

    assign allocate = alloc_valid & (alloc_entry == 5'(e));
    assign issued = removal_issue & (removal_issue_entry == 5'(e));
    assign finished = done_q & (done_entry_q == 5'(e));
    assign release_entry = valid[e] & done[e] & ~removal_wait[e] & ~removal_busy[e];
    assign done_seen[e] = done[e] | finished;

    always_comb begin
      written = 1'b0;
      for (int b = 0; b < 4; b++)
        written |= removal_written[b] & (removal_written_entry[b] == 5'(e));
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[e] <= 1'b0;
        done[e] <= 1'b0;
        removal_wait[e] <= 1'b0;
        removal_busy[e] <= 1'b0;
      end
      else begin
        valid[e] <= allocate | (valid[e] & ~release_entry);
        done[e] <= ~allocate & (done[e] | finished);
        removal_wait[e] <= allocate | (removal_wait[e] & ~issued);
        removal_busy[e] <= ~allocate & ((removal_busy[e] & ~written) | issued);
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        epoch[e] <= accept_count[alloc_bank];
        bank_r <= alloc_bank;
      end
    end

    assign entry_bank[e] = bank_r;

    pf_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= alloc_addr;
      entry_dirty <= alloc_dirty;
    end

    assign addr[e] = entry_addr;
    assign dirty[e] = entry_dirty;
  end

  // FREE ENTRY
  always_comb begin
    free_any = 1'b0;
    free_entry = 5'd0;
    for (int e = N_INFLIGHT - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_any = 1'b1;
        free_entry = 5'(e);
      end
    end
  end

  // LOOKUP MATCH
  // A line is in flight until its done is sampled. From then until its
  // removal is written, the tag macros may still hold the line in ways that
  // the removal will clear, so the lookup is told to hide them.
  logic [N_INFLIGHT-1:0] entry_equal;

  always_comb begin
    lookup_match = alloc_valid & (alloc_addr == lookup_addr);
    lookup_mask = 1'b0;
    for (int e = 0; e < N_INFLIGHT; e++) begin
      entry_equal[e] = addr[e] == lookup_addr;
      lookup_match |= entry_equal[e] & valid[e] & ~done_seen[e];
      lookup_mask |= entry_equal[e] & done_seen[e] & (removal_wait[e] | removal_busy[e]);
    end
  end

  // REMOVAL ORDER
  // A removal may go once every notice of its bank accepted before it has
  // been issued, which is when its epoch equals the bank's issue count.
  logic [N_INFLIGHT-1:0] epoch_due;

  always_ff @(posedge clk) begin
    if (!reset_n)
      epoch_due <= '0;
    else
      for (int e = 0; e < N_INFLIGHT; e++)
        epoch_due[e] <= removal_wait[e] & ~(removal_issue & removal_issue_entry == 5'(e))
                        & (epoch[e] == issue_count[entry_bank[e]]);
  end

  // The choice is registered in two steps. A bank that takes a removal is
  // busy with it for longer than the choice is stale, so no removal is taken
  // twice, and a notice or diagnostic read becomes ready no earlier than a
  // removal accepted at the same edge, which then goes first.
  logic [3:0]      ready_next;
  logic [3:0][4:0] entry_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ready_next[b] = 1'b0;
      entry_next[b] = 5'd0;
      for (int e = N_INFLIGHT - 1; e >= 0; e--) begin
        if (epoch_due[e] && entry_bank[e] == 2'(b)) begin
          ready_next[b] = 1'b1;
          entry_next[b] = 5'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      removal_ready <= 4'd0;
    else
      removal_ready <= ready_next;
    removal_entry <= entry_next;
  end

  // SEND QUEUE
  logic [N_INFLIGHT-1:0] queue_used;
  logic [4:0]            queue_line [N_INFLIGHT];
  logic [2:0]            queue_slice [N_INFLIGHT];
  logic [N_INFLIGHT-1:0] queue_ready;
  logic [N_INFLIGHT-1:0] queue_below;
  logic [N_INFLIGHT-1:0] queue_shift;
  logic [N_INFLIGHT-1:0] queue_kept;
  logic [N_INFLIGHT-1:0] queue_fill;
  logic [N_INFLIGHT-1:0] queue_tail;
  logic [N_INFLIGHT-1:0] queue_tail_after_pop;

  always_comb begin
    queue_slices = 8'd0;
    for (int p = 0; p < N_INFLIGHT; p++) begin
      queue_ready[p] = queue_used[p] & slice_ready[queue_slice[p]] & ~(queue_hide & (queue_hide_position == 5'(p)));
      queue_below[p] = 5'(p) < queue_hide_position;
      if (queue_used[p])
        queue_slices[queue_slice[p]] = 1'b1;
    end
  end

  // The oldest ready line is found in two steps: its place is registered
  // one-hot, and its entry and slice are read in the next cycle. A pop at the
  // edge between moves the place down by one. The popped line is never the
  // one chosen, because it is hidden while the output buffer holds it.
  logic [N_INFLIGHT-1:0] ready_below;
  logic [N_INFLIGHT-1:0] chosen;
  logic [N_INFLIGHT-1:0] chosen_now;
  logic                  popped;
  logic [4:0]            popped_position;
  logic [2:0]            chosen_slice;
  logic [4:0]            chosen_place;

  always_comb begin
    ready_below = queue_ready << 1;
    for (int span = 1; span < N_INFLIGHT; span = span * 2)
      ready_below = ready_below | (ready_below << span);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen <= '0;
      queue_older <= 1'b0;
      popped <= 1'b0;
    end
    else begin
      chosen <= queue_ready & ~ready_below;
      queue_older <= queue_hide & (|(queue_ready & queue_below));
      popped <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    popped_position <= queue_pop_position;
  end

  always_comb begin
    for (int p = 0; p < N_INFLIGHT; p++) begin
      if (popped && 5'(p) >= popped_position)
        chosen_now[p] = (p + 1 < N_INFLIGHT) ? chosen[(p + 1) % N_INFLIGHT] : 1'b0;
      else
        chosen_now[p] = chosen[p];
    end
    queue_valid = |chosen;
    queue_entry = 5'd0;
    chosen_place = 5'd0;
    chosen_slice = 3'd0;
    for (int p = 0; p < N_INFLIGHT; p++) begin
      queue_entry |= {5{chosen_now[p]}} & queue_line[p];
      chosen_place |= {5{chosen[p]}} & 5'(p);
      chosen_slice |= {3{chosen_now[p]}} & queue_slice[p];
    end
  end

  assign queue_position = chosen_place - 5'(popped && chosen_place > popped_position);

  assign queue_slice_out = 8'd1 << chosen_slice;

  // Positions at and above the popped one move down by one. A push goes to
  // the first empty position, or to the one below it when a line leaves.
  always_comb begin
    for (int p = 0; p < N_INFLIGHT; p++) begin
      queue_shift[p] = queue_pop & (5'(p) >= queue_pop_position);
      if (queue_shift[p])
        queue_kept[p] = (p + 1 < N_INFLIGHT) ? queue_used[(p + 1) % N_INFLIGHT] : 1'b0;
      else
        queue_kept[p] = queue_used[p];
    end
    for (int p = 0; p < N_INFLIGHT; p++)
      queue_tail[p] = ~queue_used[p] & ((p == 0) ? 1'b1 : queue_used[(p + N_INFLIGHT - 1) % N_INFLIGHT]);
    for (int p = 0; p < N_INFLIGHT; p++) begin
      queue_tail_after_pop[p] = (p + 1 < N_INFLIGHT) ? queue_tail[(p + 1) % N_INFLIGHT] : 1'b0;
      queue_fill[p] = queue_push & (queue_pop ? queue_tail_after_pop[p] : queue_tail[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      queue_used <= '0;
    else
      queue_used <= queue_kept | queue_fill;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < N_INFLIGHT; p++) begin
      if (queue_fill[p]) begin
        queue_line[p] <= queue_push_entry;
        queue_slice[p] <= queue_push_slice;
      end
      else if (queue_shift[p] && p + 1 < N_INFLIGHT) begin
        queue_line[p] <= queue_line[(p + 1) % N_INFLIGHT];
        queue_slice[p] <= queue_slice[(p + 1) % N_INFLIGHT];
      end
    end
  end

  // READ PORT
  logic [4:0] read_entry;
  logic       read_valid_entry;

  assign send_read_ok = ~removal_read;
  assign read_entry = removal_read ? removal_read_entry : send_read_entry;
  // Entry numbers past the table read as zero, so that no read is left
  // undefined when N_INFLIGHT is not a power of two.
  assign read_valid_entry = 32'(read_entry) < N_INFLIGHT;
  assign read_addr = read_valid_entry ? addr[read_entry] : '0;
  assign read_dirty = read_valid_entry & dirty[read_entry];

endmodule
