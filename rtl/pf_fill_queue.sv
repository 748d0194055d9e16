// Fill notice queue: pending notices, install match and credit return.
module pf_fill_queue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             init_busy,
  input  logic             init_done_next,

  input  logic             fill_valid,
  input  logic [9:0]       fill_set,
  input  logic [2:0]       fill_way,
  input  logic [27:0]      fill_tag,
  input  logic             fill_install,
  output logic             fill_credit,

  input  logic             victim_waiting,   // a victim beat is presented and not accepted
  input  logic             cfg_inject,

  // victim allocation
  input  logic             alloc_valid,
  input  logic [37:0]      alloc_addr,

  // operation order
  output logic             notice_accept,
  output logic [1:0]       notice_bank,
  input  logic [3:0][3:0]  accept_count,
  input  logic [3:0][3:0]  issue_count,

  // lookup match in cycle 3
  input  logic [37:0]      lookup_addr,
  output logic             lookup_match,

  // tag update
  output logic [3:0]       notice_ready,
  output logic [3:0][2:0]  notice_slot,
  output logic [3:0][3:0]  held_count,      // notices per bank still held after this edge
  input  logic             notice_issue,
  input  logic [2:0]       notice_issue_slot,
  input  logic [2:0]       notice_read_slot,
  output logic [7:0]       notice_read_word,
  output logic [2:0]       notice_read_way,
  output logic [27:0]      notice_read_tag,
  output logic             notice_read_install,
  output logic             notice_read_inject,
  input  logic [3:0]       notice_written,
  input  logic [3:0][2:0]  notice_written_slot,

  output logic             evt_notice,
  output logic             evt_inject
);

  // PORT REGISTERS
  logic        valid_q;
  logic [9:0]  set_q;
  logic [2:0]  way_q;
  logic [27:0] tag_q;
  logic        install_q;

  always_ff @(posedge clk) begin
    valid_q <= fill_valid;
    set_q <= fill_set;
    way_q <= fill_way;
    tag_q <= fill_tag;
    install_q <= fill_install;
  end

  assign notice_accept = valid_q & ~init_busy;
  assign notice_bank = set_q[4:3] ^ set_q[6:5] ^ set_q[8:7];

  // ERROR INJECTION
  // The first install accepted after arming carries the mark, so that a
  // victim allocated later knows which of its line's installs the removal
  // will leave in place.
  logic inject_q;
  logic inject_armed;
  logic inject_now;
  logic inject_take;

  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_q <= 1'b0;
    else
      inject_q <= cfg_inject;
  end

  assign inject_now = inject_armed | inject_q;
  assign inject_take = notice_accept & install_q & inject_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      evt_inject <= 1'b0;
    end
    else begin
      inject_armed <= inject_now & ~inject_take;
      evt_inject <= inject_take;
    end
  end

  // SLOTS
  // A notice holds its slot from acceptance until its write is in the macros.
  // It leaves for the tag update only once no victim is left waiting at the
  // port, so that it cannot remove the tag of a line that is not yet in flight.
  logic [7:0] used;
  logic [7:0] released;
  logic [7:0] issued;
  logic [3:0] order [8];
  logic [9:0] slot_set [8];
  logic [2:0] slot_way [8];
  logic [27:0] slot_tag [8];
  logic       slot_install [8];
  logic       slot_inject [8];
  logic [7:0] matching;      // install still seen by lookups
  logic [2:0] free_slot;
  logic [7:0] written;

  always_comb begin
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--)
      if (!used[s])
        free_slot = 3'(s);
  end

  always_comb begin
    written = '0;
    for (int b = 0; b < 4; b++)
      if (notice_written[b])
        written[notice_written_slot[b]] = 1'b1;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic take;
    logic superseded;
    logic slot_clk;
    logic [9:0] set_r;
    logic [2:0] way_r;
    logic [27:0] tag_r;
    logic install_r;
    logic inject_r;

    assign take = notice_accept & (free_slot == 3'(s));
    assign superseded = alloc_valid & ~inject_r & (set_r == alloc_addr[9:0]) & (tag_r == alloc_addr[37:10]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        used[s] <= 1'b0;
        released[s] <= 1'b0;
        issued[s] <= 1'b0;
      end
      else begin
        used[s] <= take | (used[s] & ~written[s]);
        released[s] <= ~written[s] & (released[s] | (used[s] & ~victim_waiting));
        issued[s] <= ~take & ~written[s] & (issued[s] | (notice_issue & notice_issue_slot == 3'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (take)
        order[s] <= accept_count[notice_bank];
    end

    // A victim's removal comes after every install of its line already
    // queued and will clear their ways, so its allocation ends their match.
    always_ff @(posedge clk) begin
      if (take)
        matching[s] <= install_q;
      else if (superseded)
        matching[s] <= 1'b0;
    end

    pf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      set_r <= set_q;
      way_r <= way_q;
      tag_r <= tag_q;
      install_r <= install_q;
      inject_r <= inject_take;
    end

    assign slot_set[s] = set_r;
    assign slot_way[s] = way_r;
    assign slot_tag[s] = tag_r;
    assign slot_install[s] = install_r;
    assign slot_inject[s] = inject_r;
  end

  // HEAD OF EACH BANK
  // The head is registered; the bank that takes it stays busy for longer
  // than the head is stale.
  logic [1:0]      slot_bank [8];
  logic [3:0]      head_ready;
  logic [3:0][2:0] head_slot;

  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_bank[s] = slot_set[s][4:3] ^ slot_set[s][6:5] ^ slot_set[s][8:7];
    for (int b = 0; b < 4; b++) begin
      head_ready[b] = 1'b0;
      head_slot[b] = 3'd0;
      for (int s = 0; s < 8; s++) begin
        if (used[s] && released[s] && !issued[s] && slot_bank[s] == 2'(b) && order[s] == issue_count[b]) begin
          head_ready[b] = 1'b1;
          head_slot[b] = 3'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      notice_ready <= 4'd0;
    else
      notice_ready <= head_ready;
    notice_slot <= head_slot;
  end

  // HELD NOTICES
  // Notices are released in acceptance order, so those still held are the
  // latest of each bank.
  always_comb begin
    held_count = '0;
    for (int s = 0; s < 8; s++)
      if (used[s] && !released[s] && victim_waiting)
        held_count[slot_bank[s]] = held_count[slot_bank[s]] + 4'd1;
  end

  assign notice_read_word = {slot_set[notice_read_slot][9:5], slot_set[notice_read_slot][2:0]};
  assign notice_read_way = slot_way[notice_read_slot];
  assign notice_read_tag = slot_tag[notice_read_slot];
  assign notice_read_install = slot_install[notice_read_slot];
  assign notice_read_inject = slot_inject[notice_read_slot];

  // INSTALL MATCH
  always_comb begin
    lookup_match = notice_accept & install_q & (set_q == lookup_addr[9:0]) & (tag_q == lookup_addr[37:10]);
    for (int s = 0; s < 8; s++)
      lookup_match |= used[s] & matching[s] & (slot_set[s] == lookup_addr[9:0]) & (slot_tag[s] == lookup_addr[37:10]);
  end

  // CREDIT RETURN
  logic [3:0] credits;
  logic       send_credit;
  logic [2:0] returned;

  always_comb begin
    returned = 3'd0;
    for (int b = 0; b < 4; b++)
      returned += 3'(notice_written[b]);
  end

  assign send_credit = init_done_next & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'd8;
      fill_credit <= 1'b0;
      evt_notice <= 1'b0;
    end
    else begin
      credits <= credits - 4'(send_credit) + 4'(returned);
      fill_credit <= send_credit;
      evt_notice <= notice_accept;
    end
  end

endmodule
