// Tag update: reset sweep, bank order, read-modify-write, injection and hold.
module pf_tag_update (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               diag_valid,
  input  logic [9:0]         diag_set,
  input  logic [2:0]         diag_way,
  output logic               diag_rvalid,
  output logic [29:0]        diag_rdata,

  output logic               init_busy,
  output logic               init_done_next,

  // lookup in cycle 3
  input  logic               lookup_read,
  input  logic [1:0]         lookup_bank,
  input  logic [7:0]         lookup_word,

  // operation order
  input  logic               notice_accept,
  input  logic [1:0]         notice_bank,
  output logic [3:0][3:0]    accept_count,
  output logic [3:0][3:0]    issue_count,
  input  logic [3:0][3:0]    held_count,

  // removals
  input  logic [3:0]         removal_ready,
  input  logic [3:0][4:0]    removal_entry,
  output logic               removal_issue,
  output logic [4:0]         removal_issue_entry,
  output logic               removal_read,
  output logic [4:0]         removal_read_entry,
  input  logic [27:0]        removal_read_tag,
  input  logic [7:0]         removal_read_word,
  output logic [3:0]         removal_written,
  output logic [3:0][4:0]    removal_written_entry,

  // notices
  input  logic [3:0]         notice_ready,
  input  logic [3:0][2:0]    notice_slot,
  output logic               notice_issue,
  output logic [2:0]         notice_issue_slot,
  output logic [2:0]         notice_read_slot,
  input  logic [7:0]         notice_read_word,
  input  logic [2:0]         notice_read_way,
  input  logic [27:0]        notice_read_tag,
  input  logic               notice_read_install,
  input  logic               notice_read_inject,
  output logic [3:0]         notice_written,
  output logic [3:0][2:0]    notice_written_slot,

  // banks
  output logic               sweep,
  output logic [7:0]         sweep_addr,
  output logic [3:0]         update_read,
  output logic [3:0]         update_write,
  output logic [3:0][7:0]    update_word,
  output logic [3:0][239:0]  update_data,
  output logic [3:0]         bypass_select,
  output logic [3:0][239:0]  bypass_data,
  output logic [3:0][7:0]    bypass_perr,
  output logic [3:0]         compare_update,
  output logic [3:0][27:0]   compare_tag,
  input  logic [3:0][239:0]  bank_ways,
  input  logic [3:0][7:0]    bank_match,
  input  logic [3:0][7:0]    bank_perr,

  output logic               lk_hold,
  output logic               evt_hold
);

  localparam logic [1:0] KIND_REMOVAL = 2'd0;
  localparam logic [1:0] KIND_NOTICE = 2'd1;
  localparam logic [1:0] KIND_DIAG = 2'd2;

  localparam logic [1:0] PHASE_WAIT = 2'd0;    // read not yet done
  localparam logic [1:0] PHASE_MERGE = 2'd1;   // read data on the macro outputs
  localparam logic [1:0] PHASE_WRITE = 2'd2;   // modified word waits for the port

  localparam int HOLD_WAIT = 20;

  // PORT REGISTERS
  logic       diag_q;
  logic [9:0] diag_set_q;
  logic [2:0] diag_way_q;

  always_ff @(posedge clk) begin
    diag_q <= diag_valid;
    diag_set_q <= diag_set;
    diag_way_q <= diag_way;
  end

  // RESET SWEEP
  logic sweep_last;

  assign sweep_last = init_busy & (sweep_addr == 8'hff);
  assign init_done_next = ~init_busy | sweep_last;
  assign sweep = init_busy & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy <= 1'b1;
      sweep_addr <= 8'd0;
    end
    else if (init_busy) begin
      init_busy <= ~sweep_last;
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // DIAGNOSTIC REQUEST
  // One diagnostic read is kept at a time. It goes behind the notices of its
  // bank that have been released to the tag update, and ahead of those held
  // behind a waiting victim, so that the slices cannot stall it.
  logic       diag_accept;
  logic [1:0] diag_bank_in;
  logic       diag_pending;
  logic       diag_aged;
  logic       diag_issued;
  logic [1:0] diag_bank;
  logic [3:0] diag_order;
  logic [7:0] diag_word;
  logic [2:0] diag_way_r;
  logic       diag_done;

  assign diag_accept = diag_q & ~init_busy & ~diag_pending;
  assign diag_bank_in = diag_set_q[4:3] ^ diag_set_q[6:5] ^ diag_set_q[8:7];

  // ACCEPT AND ISSUE COUNTS
  logic       fetch_found;
  logic [1:0] fetch_pick;
  logic [1:0] fetch_pick_kind;
  logic       fetch_valid;
  logic [1:0] fetch_bank;
  logic [1:0] fetch_kind;
  logic [4:0] fetch_index;
  logic       fetch_removal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_count <= '0;
      issue_count <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        accept_count[b] <= accept_count[b] + 4'(notice_accept && notice_bank == 2'(b));
        if (fetch_valid && fetch_bank == 2'(b) && fetch_kind == KIND_NOTICE)
          issue_count[b] <= issue_count[b] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      diag_pending <= 1'b0;
      diag_aged <= 1'b0;
      diag_issued <= 1'b0;
    end
    else begin
      diag_aged <= diag_pending & ~diag_done;
      if (diag_accept) begin
        diag_pending <= 1'b1;
        diag_issued <= 1'b0;
      end
      else begin
        if (diag_done)
          diag_pending <= 1'b0;
        if (fetch_valid && fetch_kind == KIND_DIAG)
          diag_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diag_accept) begin
      diag_bank <= diag_bank_in;
      diag_order <= accept_count[diag_bank_in] - held_count[diag_bank_in];
      diag_word <= {diag_set_q[9:5], diag_set_q[2:0]};
      diag_way_r <= diag_way_q;
    end
  end

  // FETCH, FIRST STAGE
  // One bank a cycle, round robin, picks its next operation: a removal whose
  // notices are all ahead of it, else the notice or diagnostic read next in order.
  logic [3:0] op_valid;
  logic [1:0] fetch_turn;
  logic [3:0] diag_ready;
  logic [3:0] diag_block;       // the bank's next notice comes after the diagnostic read
  logic [3:0] notice_go;
  logic [3:0] fetch_need;
  logic [3:0] fetch_request;

  always_ff @(posedge clk) begin
    if (!reset_n)
      diag_ready <= 4'd0;
    else
      for (int b = 0; b < 4; b++)
        diag_ready[b] <= diag_aged & ~diag_issued & (diag_bank == 2'(b)) & (diag_order == issue_count[b]);
  end

  logic [3:0]      fetch_busy;      // bank whose operation is in the second stage
  logic [3:0]      fetch_onehot;
  logic [3:0][1:0] bank_kind;
  logic [3:0][4:0] bank_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      diag_block[b] = diag_pending & ~diag_issued & (diag_bank == 2'(b)) & (diag_order == issue_count[b]);
      notice_go[b] = notice_ready[b] & ~diag_block[b];
      fetch_need[b] = ~op_valid[b] & ~fetch_busy[b];
      fetch_request[b] = fetch_need[b] & (removal_ready[b] | notice_go[b] | diag_ready[b]);
      if (removal_ready[b]) begin
        bank_kind[b] = KIND_REMOVAL;
        bank_index[b] = removal_entry[b];
      end
      else begin
        bank_kind[b] = notice_go[b] ? KIND_NOTICE : KIND_DIAG;
        bank_index[b] = {2'd0, notice_slot[b]};
      end
    end
  end

  always_comb begin
    fetch_found = 1'b0;
    fetch_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (fetch_request[fetch_turn + 2'(i)]) begin
        fetch_found = 1'b1;
        fetch_pick = fetch_turn + 2'(i);
      end
    end
    fetch_onehot = {4{fetch_found}} & (4'd1 << fetch_pick);
    fetch_pick_kind = 2'd0;
    for (int b = 0; b < 4; b++)
      fetch_pick_kind |= {2{fetch_onehot[b]}} & bank_kind[b];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_busy <= 4'd0;
      fetch_removal <= 1'b0;
      fetch_turn <= 2'd0;
    end
    else begin
      fetch_valid <= fetch_found;
      fetch_busy <= fetch_onehot;
      fetch_removal <= |(fetch_onehot & removal_ready);
      if (fetch_found)
        fetch_turn <= fetch_pick + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= fetch_pick;
    fetch_kind <= fetch_pick_kind;
    fetch_index <= 5'd0;
    for (int b = 0; b < 4; b++)
      if (fetch_onehot[b])
        fetch_index <= bank_index[b];
  end

  // FETCH, SECOND STAGE
  logic [27:0] fetch_tag;
  logic [7:0]  fetch_word;
  logic [2:0]  fetch_way;
  logic        fetch_install;
  logic        fetch_parity;

  // The chosen operation is marked as issued from this stage on.
  assign removal_read = fetch_removal;
  assign removal_read_entry = fetch_index;
  assign removal_issue = removal_read;
  assign removal_issue_entry = fetch_index;
  assign notice_issue = fetch_valid & (fetch_kind == KIND_NOTICE);
  assign notice_issue_slot = fetch_index[2:0];
  assign notice_read_slot = fetch_index[2:0];

  always_comb begin
    case (fetch_kind)
      KIND_REMOVAL: begin
        fetch_tag = removal_read_tag;
        fetch_word = removal_read_word;
      end
      KIND_NOTICE: begin
        fetch_tag = notice_read_tag;
        fetch_word = notice_read_word;
      end
      default: begin
        fetch_tag = notice_read_tag;
        fetch_word = diag_word;
      end
    endcase
  end

  assign fetch_way = (fetch_kind == KIND_NOTICE) ? notice_read_way : diag_way_r;
  assign fetch_install = notice_read_install;

  assign fetch_parity = ~(^notice_read_tag) ^ notice_read_inject;

  // BANK OPERATIONS
  logic [1:0]   op_phase [4];
  logic [1:0]   op_kind [4];
  logic [7:0]   op_word [4];
  logic [27:0]  op_tag [4];
  logic [2:0]   op_way [4];
  logic         op_install [4];
  logic         op_parity [4];
  logic [4:0]   op_index [4];
  logic [239:0] modified [4];
  logic [7:0]   modified_perr [4];

  logic [3:0] lookup_here;
  logic [3:0] read_start;
  logic [3:0] merging;
  logic [3:0] write_now;
  logic [3:0] finish;
  logic [3:0] load;
  logic [239:0] merged [4];
  logic [7:0]   merged_perr [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic op_clk;
    logic modified_clk;
    logic [1:0]   kind_r;
    logic [7:0]   word_r;
    logic [27:0]  tag_r;
    logic [2:0]   way_r;
    logic         install_r;
    logic         parity_r;
    logic [4:0]   index_r;
    logic [239:0] modified_r;
    logic [7:0]   modified_perr_r;

    assign op_kind[b] = kind_r;
    assign op_word[b] = word_r;
    assign op_tag[b] = tag_r;
    assign op_way[b] = way_r;
    assign op_install[b] = install_r;
    assign op_parity[b] = parity_r;
    assign op_index[b] = index_r;
    assign modified[b] = modified_r;
    assign modified_perr[b] = modified_perr_r;

    assign load[b] = fetch_valid & (fetch_bank == 2'(b));
    assign lookup_here[b] = lookup_read & (lookup_bank == 2'(b));
    assign read_start[b] = op_valid[b] & (op_phase[b] == PHASE_WAIT) & ~lookup_here[b];
    assign merging[b] = op_valid[b] & (op_phase[b] == PHASE_MERGE);
    assign write_now[b] = op_valid[b] & (op_kind[b] != KIND_DIAG) & (op_phase[b] != PHASE_WAIT) & ~lookup_here[b];
    assign finish[b] = write_now[b] | (merging[b] & (op_kind[b] == KIND_DIAG));

    // Merge: a removal clears matching ways with good parity, a notice
    // writes its own way.
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        merged[b][30*i +: 30] = bank_ways[b][30*i +: 30];
        if (op_kind[b] == KIND_REMOVAL) begin
          if (bank_match[b][i] && !bank_perr[b][i])
            merged[b][30*i +: 30] = 30'd0;
        end
        else if (op_way[b] == 3'(i)) begin
          merged[b][30*i +: 30] = op_install[b] ? {op_parity[b], 1'b1, op_tag[b]} : 30'd0;
        end
      end
    end

    // Parity of the merged ways for the bypass. A removal clears only ways
    // with good parity, so only the notice's own way differs from the read.
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        merged_perr[b][i] = bank_perr[b][i];
        if (op_kind[b] != KIND_REMOVAL && op_way[b] == 3'(i))
          merged_perr[b][i] = op_install[b] & ~(^{op_parity[b], op_tag[b]});
      end
    end

    assign update_read[b] = read_start[b];
    assign update_write[b] = write_now[b];
    assign update_word[b] = op_word[b];
    assign update_data[b] = (op_phase[b] == PHASE_MERGE) ? merged[b] : modified[b];
    assign bypass_data[b] = modified[b];
    assign bypass_perr[b] = modified_perr[b];
    assign compare_tag[b] = op_tag[b];
    assign removal_written[b] = write_now[b] & (op_kind[b] == KIND_REMOVAL);
    assign removal_written_entry[b] = op_index[b];
    assign notice_written[b] = write_now[b] & (op_kind[b] == KIND_NOTICE);
    assign notice_written_slot[b] = op_index[b][2:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        op_valid[b] <= 1'b0;
        op_phase[b] <= PHASE_WAIT;
        bypass_select[b] <= 1'b0;
        compare_update[b] <= 1'b0;
      end
      else begin
        if (load[b]) begin
          op_valid[b] <= 1'b1;
          op_phase[b] <= PHASE_WAIT;
        end
        else if (read_start[b]) begin
          op_phase[b] <= PHASE_MERGE;
        end
        else if (finish[b]) begin
          op_valid[b] <= 1'b0;
        end
        else if (merging[b]) begin
          op_phase[b] <= PHASE_WRITE;
        end
        bypass_select[b] <= lookup_here[b] & op_valid[b] & (op_kind[b] != KIND_DIAG)
                            & (op_phase[b] != PHASE_WAIT) & (op_word[b] == lookup_word);
        compare_update[b] <= read_start[b];
      end
    end

    pf_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      kind_r <= fetch_kind;
      word_r <= fetch_word;
      tag_r <= fetch_tag;
      way_r <= fetch_way;
      install_r <= fetch_install;
      parity_r <= fetch_parity;
      index_r <= fetch_index;
    end

    // The modified word is kept for the bypass while its write waits.
    pf_clock_gate u_modified_gate (
      .clk         (clk),
      .enable      (merging[b] & (op_kind[b] != KIND_DIAG)),
      .test_enable (scan_en),
      .gated_clk   (modified_clk)
    );

    always_ff @(posedge modified_clk) begin
      modified_r <= merged[b];
      modified_perr_r <= merged_perr[b];
    end
  end

  // DIAGNOSTIC ANSWER
  // Each bank registers its way beside its macros; the four meet one cycle
  // later, because the banks lie far apart along the macro row.
  logic [3:0]  diag_bank_done;
  logic [29:0] diag_bank_way [4];
  logic [29:0] diag_way_data;

  always_comb begin
    diag_done = 1'b0;
    for (int b = 0; b < 4; b++)
      diag_done |= merging[b] & (op_kind[b] == KIND_DIAG);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      diag_bank_done <= 4'd0;
      diag_rvalid <= 1'b0;
    end
    else begin
      for (int b = 0; b < 4; b++)
        diag_bank_done[b] <= merging[b] & (op_kind[b] == KIND_DIAG);
      diag_rvalid <= |diag_bank_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (merging[b] && op_kind[b] == KIND_DIAG)
        diag_bank_way[b] <= bank_ways[b][30*op_way[b] +: 30];
  end

  always_comb begin
    diag_way_data = 30'd0;
    for (int b = 0; b < 4; b++)
      if (diag_bank_done[b])
        diag_way_data = diag_bank_way[b];
  end

  always_ff @(posedge clk) begin
    if (|diag_bank_done)
      diag_rdata <= diag_way_data;
  end

  // HOLD REQUEST
  // A bank with work waiting counts the cycles in which lookups take its
  // port. Any cycle without a lookup restarts the count, so every partition
  // restarts in the same broadcast gap.
  logic [3:0] hold_pending;
  logic [3:0] hold_progress;
  logic [4:0] hold_count [4];
  logic       hold_fire;

  always_comb begin
    hold_fire = 1'b0;
    for (int b = 0; b < 4; b++) begin
      hold_pending[b] = op_valid[b] | ~fetch_need[b] | removal_ready[b] | notice_ready[b] | diag_ready[b];
      hold_progress[b] = read_start[b] | write_now[b] | ~lookup_here[b];
      if (hold_pending[b] && !hold_progress[b] && hold_count[b] == 5'(HOLD_WAIT - 1))
        hold_fire = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++)
        hold_count[b] <= 5'd0;
      lk_hold <= 1'b0;
      evt_hold <= 1'b0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        if (!hold_pending[b] || hold_progress[b] || hold_fire)
          hold_count[b] <= 5'd0;
        else
          hold_count[b] <= hold_count[b] + 5'd1;
      end
      lk_hold <= hold_fire;
      evt_hold <= hold_fire;
    end
  end

endmodule
